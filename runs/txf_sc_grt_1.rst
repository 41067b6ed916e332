txf_sc global route: channels beside the regfiles
=================================================

A trial global route of the placed partition, before the fences, ran out of its 50 extra
congestion iterations with overflow left on M2, all of it on edges of capacity zero over the
regfiles::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   M2              104310         39646           38.01%             1 /  0 / 30
   violation type: Horizontal congestion
           srcs: net:net1288
           comment: capacity:0 usage:1 overflow:1
           bbox = (57.0000, 73.5300) - (57.5700, 74.1000) on Layer -

No horizontal layer of the partition crosses a regfile (M2 and M4 are blocked over it, M6 belongs
to the top), so a net with pins in both channels, or in a channel and a strip beside the regfiles,
must go round their south end. The router's first trees cut straight across and are then pushed
out one maze expansion at a time. A census of the placed netlist found 87 such nets, 74 of them with
no pin south of the regfiles. The placer had filled the channels with unrelated logic: part of the
128-bit rotate (its mux levels joined the two channels), the read-back multiplexer of
``cfg_rdata`` and ``status`` (driving output registers in the east strip), the input registers of
``rst_core_n``, ``sf_start`` and ``sf_swap``, and scan_en fanout buffers that joined a strip to a
channel. Net ``net1288`` above is one of those buffers. The bank addresses and enables, which
reach all four regfiles, were the smallest part.

The fix is in the placement stages, not in the router. The two channels and the two strips are
exclusive fences (``flow/txf_sc/fences.tcl``), and each holds only the cells found from its own
pins: the input registers under the north pins over it, and for a channel the write-data gates,
the read-data multiplexers and registers of the regfile pins that face it. A cell reached from two
fences stays outside. The single tie cell that held all 256 write-mask pins is split into one per
regfile. Later stages add a new cell to a fence when all its loads are inside and no pin on its nets
is in another fence (hold buffers on ``in_data``, clock leaves), move other new cells out below the
regfiles, and give a net that still joins two fences a buffer below the second one (the bank
addresses and enables). The scan stitch visits each fence as a loop entered and left at its south
end.

=============================================  ==================  ==================
figure                                          before the fences   with the fences
=============================================  ==================  ==================
nets with pins on both sides of a regfile       87                  0
extra congestion iterations                     50, stopped         9 (placed), 2 (after the tree)
overflow                                        30                  0
global-route wire length (placed netlist)      87,977 um           87,688 um
setup WNS at placement, ideal clocks            +43.5 ps            +30.4 ps
cell area at placement                          1,683.3 um2         1,687.1 um2
=============================================  ==================  ==================

The fences hold 395 and 392 cells in the channels (22% of their area) and 38 and 69 in the strips.
The placement WNS fell by 13 ps because the port registers of ``rst_core_n`` and ``sf_start`` now
sit beside their pins in the east strip, 30 um from the parameter-set logic that they feed; the
tree stage recovers it. Layer adjustments were left at 0.25 on M2 to M5, since the overflow had one
cause and the router converges without a change there.

The congestion map was read from the router's report and a heat-map picture of the trial; neither
is kept. The fenced flow was not run without the tie split or without the scan loops, so their
share of the gain is not known.
