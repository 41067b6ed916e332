txf_sc port registers drawn together
====================================

The review of the revised floorplan (R14) holds the partition's port registers within 10 ps of
each other at SS, so that the top can clock its own port registers to one arrival and keep port
skew under 30 ps. The routed partition of the 74 um outline (``make sc-final`` at commit 247fd70)
spread them over 42.1 ps::

   port registers   338  clock late   mean  316.1 ps  from  285.2 to  327.4  (-30.8 / +11.3)

The early ones sit on the ungated tree of the configuration registers (``clk_core_regs``, 285 to
309 ps) and on the leaves of ``gclk`` nearest its root, while the lane inputs in the north-west
corner come last (324 ps).

Fix
---

The clock-tree stage (flow/cts.tcl) now takes the latest port register after the tree as the top
of a 10 ps window. Every leaf net with port registers more than 9 ps below it gets a buffer for
those registers alone, and the size and threshold of each buffer are chosen from 16 trims for the
smallest error against the window's middle. Three rounds are allowed; the first left none early.
A probe that first moved early registers to a later leaf nearby (161 moves) loaded those leaves
and spread the registers over 33.6 ps at the tree, against 23.2 ps for the buffers alone, and was
dropped.

Figures
-------

Routed partition, the flow's own report at SS and FF (build/txf_sc/reports/9_final.rpt):

=================================  ==========  ==========
Figure                             247fd70     0820b52
=================================  ==========  ==========
port registers, late, SS           285.2-327.4 310.6-332.3
spread                             42.1 ps     21.7 ps
all registers, late mean           315.9 ps    315.2 ps
setup WNS, SS                      +39.5 ps    +33.6 ps
hold WNS, FF                       +3.2 ps     +9.9 ps
cells                              12,941      12,860
utilization (routed)               53.2%       53.1%
=================================  ==========  ==========

The spread is half of what it was but still twice the 10 ps of R14. The buffers come in steps of
8 to 10 ps, so a leaf a few picoseconds early cannot be moved without passing the window, and the
routed wires move the leaves by a few picoseconds against the placement estimate that the rounds
use. This stays listed as a miss. The top's port registers are set to the mean of these (port
target in the top's tap report), so the remaining spread enters the top's port skew only through
the partition's output ports.
