Late change on the routed partition: ECO and sign-off
=====================================================

The ECO starts from the routed partition that the frozen flow builds at commit 0820b52
(``build/txf_sc/9_final.odb``, setup +33.6 ps at SS and hold +9.9 ps at FF on its own extraction).
``make sc-eco sc-eco-views`` took about 15 minutes on four threads, most of it in detailed routing,
and ``signoff run signoff/txf_sc_eco.toml --record -j 4`` took 10 minutes::

   PASS  frozen       10 of 10 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 47 s
   PASS  slack        36 of 36 items passed, 138 s
   PASS  gatesim      24 of 24 items passed, 455 s
   PASS  mutants      2 of 2 items passed, 598 s
   SIGNOFF PASS txf_sc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Changed registers
-----------------

Synthesis of the patched RTL restructures logic far from the change: the inputs of 652 of the
5,809 registers, macros and output ports differ in structure from the frozen netlist, the gearbox's
and ``cfg_rdata`` among them, and the structural comparison alone asked for 3,487 new cells. The Yosys proof between the registers of the two netlists leaves 131 inputs that differ,
which are the ones the RTL change reaches: 128 bits of ``sym_data`` (the levels of marker words 4
and 5), ``u_param_set.fault[1]`` (six marker cycles in the length check) and
``u_param_set.marker_left[2:1]`` (the sequencer's marker count). The read-address logic of the
interleaver is not among them. Their cones, down to frozen nets of the same structure, need 399
cells, of which 25 are spares (17 beside the marker inserter, 8 of the read-address group) and
374 new.

Failures on the way
-------------------

- ``[WARNING DPL-0006] Site aligned check failed (392)`` and ``[ERROR DPL-0033]``: the legalizer moved
  no cell, because the handles of the removed fillers were given to the new cells, which then
  counted as frozen and were locked. The frozen cells are now listed after the fillers are removed,
  and nets by name.
- ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'eco_232/Y'``: repair on the
  incremental global route. Repair now runs on placement parasitics before the route.
- ``[ERROR RSZ-3006] Failed to insert buffer before loads for net eco_223_net``: the changed
  registers were held as dont_touch. They are left free, and all other frozen cells and nets held.
- A crash in ``sta::BfsIterator::enqueue``: the patch named two new nets alike, which joined an
  inverter's input and output. Each new cell now takes its number before its inputs are built.
- ``[ERROR DRT-0155] Guide in net _00070_ uses layer M5 (10) that is outside the allowed routing
  range [M2 (4), M4 (8)]``: new wires were first kept to M2 to M4 so that M5 could be held, but the
  router rejects the frozen nets' guides on M5. Routing uses M2 to M5 as in the frozen flow.
- Setup -22.0 ps at SS into ``u_param_set.walk_index[6]``, a frozen path: the new cone of
  ``marker_left`` loads ``sf_start_q``, whose output grew from 1.8 to 9.4 fF. A frozen net with less
  than 100 ps of slack now drives its new loads through a buffer at its driver (3 nets), and one
  with more than six new loads through buffers beside them (14 nets).
- Sign-off could not read the netlist: ``Cannot add cell `\port_clock_0_01355' because a signal
  with the same name was already created``. The frozen flow at 0820b52 gives 28 port clock buffers
  and their nets the same names, so the frozen partition's own netlist cannot be read either. The
  ECO renames those nets, and the frozen check starts from ``build/txf_sc_eco/0_start.odb``, the
  frozen database with only these renames. Main's later commit dc131fe names them apart in
  ``flow/cts.tcl``, and the rename then finds nothing.
- The first whole run failed ``frozen`` on M1: ``fail layer/M1: 972 changes: _00009_ (VIA12 new at
  20.007 18.243)``. Every new cell's pins take new vias to M2, so ``[frozen]`` holds M6 to M9 and
  not M1.

Result
------

===================================  =======================  =======================
figure                               frozen (0820b52)         after the ECO
===================================  =======================  =======================
setup WNS at SS, flow extraction     +33.6 ps                 +28.5 ps
hold WNS at SS / FF                  +34.9 / +9.9 ps          +34.3 / +10.1 ps
setup / hold, sign-off               not run (names clash)    +28.5 / +9.9 ps
cells (flow count)                   12,860                   13,251
cell area                            1,880.1 um2              1,920.2 um2
utilization with macros and taps     53.1%                    53.8%
wire length, detailed router's sum   80,465 um                86,598 um
power (estimate)                                              39.8 mW
detailed-route violations            0                        0
===================================  =======================  =======================

The frozen check reports 391 cells added (374 logic cells and 17 buffers), none removed, resized or
moved, and 1,075 nets rerouted: the 416 new nets, the 245 frozen nets that gained a load, and
neighbours that the detailed router moved. Outline, pin shapes, pin order, ports, placement, clock
tree and the empty layers M6 to M9 are unchanged, and the abstract LEF is byte for byte the frozen
one. In the DEF the special nets (the power grid), the pins and the die area are identical to the
frozen partition's; this was a comparison of the two files, not a sign-off check. The old logic of the 131 register inputs stays in place with 131 outputs open, 345 cells in
all, so that no frozen net loses a load. The bench on the final netlist (gatesim), equivalence with
the new netlist and with the RTL, DRC, LVS and IR drop pass; mutants are 86.7% of 30 by the design's
own bench.

The project's own scripts on the ECO partition (``make eco-scripts``): the scan shift passes
through both chains (1,214 and 1,213 flops, 2,461 shift cycles) and the four-state reset
simulation of the netlist passes. Utilization is 53.8% against 53% within 2 points, and no cell is
SLVT. The clock insertion at SS is 323.4 ps against 200 ps (320.4 ps in the frozen partition), the
miss that ``signoff/pending`` lists as ``clock_insertion``. The channel check fails in the frozen
partition of 0820b52 and the ECO alike (12.63 um against 12 um), since the ECO moves no macro.

The frozen top with the ECO partition (``txf_top_eco``) was run only in part, because the top's
routed database does not exist yet. With ``--only lock,design,bench,coverage,mutants`` its five
checks pass (mutants with two survivors, a clock gate's test enable and
``entry_available``, as in the frozen top), and ``--early`` on the top's synthesized netlist with
the ECO partition's views passes ``sdc``, ``constrained`` and ``exceptions``. Its layout and timing
checks and flat timing across both levels have not been run.

Second run on the partition of commit 4716b98
---------------------------------------------

The frozen partition was rebuilt with distinct names for its inserted clock buffers and with the
regfile pairs 2.2 um apart, and the ECO was made again on it (``make sc-eco sc-eco-views``). No
net needed a new name (``nets renamed: 0``), and the ECO again added 374 cells, reused 25 spares
and put 17 buffers on frozen nets. ``make signoff-sc-eco SIGNOFF_ARGS=--record`` gave SIGNOFF PASS
in 875 s, 29 checks passed:

===========================  ==================  ==================
Figure                       frozen (4716b98)    ECO
===========================  ==================  ==================
setup, SS                    +34.3 ps            +33.0 ps
hold, FF                     +9.5 ps             +9.3 ps
cell area                    1,874.9 um2         1,915.0 um2
utilization, routed          53.0%               53.7%
===========================  ==================  ==================

The channel check passes on the rebuilt partition (11.90 um). The project's own scripts were not
run again on this ECO, and ``txf_top_eco`` stays as above.
