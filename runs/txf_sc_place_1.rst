txf_sc placement at full size
=============================

The first synthesis of the partition with its whole function gave 10,598 cells, of which 2,427
flops and 974 synthesis buffers, and 1,418 um2 of cells (LVT 31.7%, RVT 68.3%, no SLVT), against
the plan's estimate of about 22,000 cells. The design was neither padded nor cut. At the 53%
utilization target and the strip's fixed 84 um height the die comes out 67.014 x 84.000 um, not
the planned 94 x 84 um:

   cells after scan swap      1615.6 um2
   macros                     1299.1 um2
   utilization target           53.0 %
   core                       66.150 x 83.160 um

The four regfiles stand upright against the north edge in two facing pairs (bank 0 MY, bank 1
R0), each channel 11.90 um and each pair 28.62 um wide, 57.74 um for both. The parameter macros
sit 10 um below the regfiles, because at the true centre they left only a 1.9 um band for the
rotate and for every wire between the channels.

Placement at SS with scan flops, the clock gate, 5% derates (10% on the typical-only macros),
30 ps uncertainty and ideal clocks (``make sc-place``)::

   setup WNS     30.4 ps   TNS        0.0 ps   (ideal clocks)
   hold  WNS     -7.4 ps   (ideal clocks, before the tree)

=====================================  ==============
figure                                 value
=====================================  ==============
cells after placement                  10,819 (1,111 buffers, 52 spares)
scan                                   2 chains, 1,214 and 1,213 flops
setup WNS at SS                        +30.4 ps
worst functional path                  +50.8 ps, 17 levels (check walk index)
placed utilization                     54.2%
=====================================  ==============

The worst endpoints are the scan enables, which only the flow's constraints time. Hold is left to
repair after the clock tree. Spare cells stand beside the marker inserter and the interleaver's
read-address logic.
