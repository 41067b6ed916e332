Clean-checkout sign-off run of all four levels, second attempt
==============================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 45f7cd6, in a fresh clone with ``build`` an empty
folder, an empty ``HOME`` and no other environment than ``PATH`` (``env -i``). It ran from
09:17:43 to 12:19:28 UTC on 23 December 2026, **3 h 2 min** (10,905 s), and stopped with exit
status 2. The changes against release_1 are in runs/txf_top_route_6.rst.

Result
------

====================  ================  ===========================================================
level                 verdict           what failed or stayed open
====================  ================  ===========================================================
txf_sc                **SIGNOFF PASS**  28 checks; setup +34.3 ps at SS, hold +9.5 ps at FF
txf_sc_eco            **SIGNOFF PASS**  29 checks; setup +33.0 ps, hold +9.3 ps
txf_top               SIGNOFF FAIL      27 passed. slack: hold at FF -9.4 ps in func and shift,
                                        ``lane_valid[4]`` into
                                        ``g_lane[4].g_west.u_station.lane_valid``, 7 of 12,416
                                        endpoints (20.0 ps in all); setup passes (+13.4 ps at SS).
                                        electrical (open, pending row): 40 pins over the 0.32 ns
                                        slew limit at SS (24 at TT, 18 at FF), worst ``_18311_/B1``
                                        at 0.844 ns.
txf_top_eco           SIGNOFF FAIL      28 passed, [frozen] among them. slack and electrical as
                                        txf_top (hold -9.4 ps).
====================  ================  ===========================================================

At txf_top, clocks, LVS, IR drop (1.75%), DRC (none judged, 170 of 847 windows), routing, gate
simulation, crossings and mutants pass. The top's detailed route ended with 0 violations, and the
ECO stage's route with 0 again (36 min).

The ECO stage
-------------

First slew pass at 260 ps: 501 nets, 305 drivers resized, 195 nets split into 878 groups; 284
delay cells; 1,179 cells added. Second pass on the global route at 250 ps: 85 nets, 52 drivers
resized, 32 nets split into 39 groups. 8_post: 149 cells to LVT for setup, 70 to RVT for hold, 3
drivers to LVT for slew. The flow's final extraction read setup +10.0 ps at SS and hold +2.5 ps at
FF, and 40 pins over 0.32 ns (``build/txf_top/reports/9_final_electrical.rpt``).

Causes of what is left
----------------------

- **Hold.** The capture register's clock arrives at 561.3 ps at FF, 130.4 ps after the register
  that the ports' input delay counts from (``g_lane[1].take_near[0]``, 430.9 ps). Lane 4's port
  registers sit 23 ps after their target at FF and 38 ps at SS in the tap-skew check (the
  ``tap_skew`` row). The data path already holds three HB4xp67 delay cells (124 ps at FF); the
  ECO stage's delay-cell loop found no further pin with the setup room for one (52 paths left under
  its margin, 0 cells in its last round), and the flow read this path 11.9 ps better than sign-off,
  the reference-register effect of runs/txf_top_route_6.rst. Release_1 passed hold here (+1.9 ps)
  with less delay on the path and missed setup instead: the window of this path is set by the
  clock skew at lane 4's port registers.
- **Slews.** The worst nets are lane-broadcast nets in the north band over partitions 3 and 4, whose
  loads run from the slices' gates to lane repeaters in the channel columns: a BUFx4f of the second
  pass (``eco_slew_buffer_100001``, at 450.8, 95.6 um) drives six pins from x 390 to 475 um, one of
  them a repeater 40 um down in the channel, and reads 0.19 ns at its output and 0.84 ns at
  ``_18311_/B1``. The global route's estimate of these nets was far below the detailed route's
  wires (the grid's worst routed length is 4.16 times the Manhattan length). Slews went 1,772
  (repair at placement only) to 83 (one pass on the routed extraction) to 40 (two passes, the second
  on the global route): three attempts, and the miss stays listed with its cause.

Scripts
-------

Passed: floorplan check, scan shift at both levels (17 chains at the top), x-propagation at RTL and
gate level, utilization (53.0%, 53.7% with the ECO), channels (11.90 um), SLVT share (0%), port
latency and broadcast depth. Failed: partition insertion at SS (324.4 ps against 200 ps; 325.1 ps
with the ECO), tap skew (24 misses at SS, 6 at FF), flat timing hold at FF (-10.8 ps in func, -9.9
ps in shift; with the ECO partition -10.3 and -10.1 ps), on the same lane_valid[4] paths. Flat setup
passes (+12.9 ps at SS).
