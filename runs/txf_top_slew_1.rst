txf_top last slew stage (8_slew)
================================

The clean-checkout run release_4 (runs/release_4.rst, commit a0ca427) left the top with 13 pins
over the 0.32 ns slew limit at SS (7 at TT, 2 at FF), worst ``lane_repeater_169729938/A`` at
0.358 ns. The flow's own extraction after the threshold-swap stage (``8_post``) read the same pins.
They hang on six nets of the north band, between x = 330 and 490 um, each a small net (four to six
pins) whose loads lie 50 to 100 um from the driver:

==============================  ======================  ====  =========  ========  ============
net                             driver                  pins  wire cap   wire res  worst pin
==============================  ======================  ====  =========  ========  ============
``_07998_``                     BUFx3_ASAP7_75t_SL      5     43.1 fF    4.47 kohm 357.7 ps
``lane_driver_1039_net27216``   BUFx12f_ASAP7_75t_SL    5     60.8 fF    6.15 kohm 352.6 ps
``_07966_``                     BUFx3_ASAP7_75t_SL      4     47.4 fF    4.37 kohm 350.0 ps
``_08658_``                     BUFx2_ASAP7_75t_SL      5     44.1 fF    4.48 kohm 332.1 ps
``eco_slew_net36373``           BUFx16f_ASAP7_75t_SL    5     49.3 fF    5.02 kohm 325.7 ps
``eco_slew_buffer_100003_net``  BUFx4f_ASAP7_75t_SL     6     48.9 fF    5.20 kohm 321.1 ps
==============================  ======================  ====  =========  ========  ============

(wire cap is the net's total capacitance in the SPEF and wire res the sum of its resistors,
``8_post_before.spef`` of that run). The BUFx12f and BUFx16f drivers read 25 and 14 ps at their
own outputs: the slew is the wire's, so a larger driver does not help. The ECO stage's second slew
pass had judged these nets on a global route at 250 ps; its detailed route of every net then took
them over the limit.

Change
------

A stage after the threshold swaps, ``8_slew`` (flow/txf_top/slew_route.tcl), reads the same
extraction (the swaps change no wire), runs the ECO stage's slew repair (flow/txf_top/eco_slew.tcl)
at 290 ps at SS and FF, legalizes the new and resized cells alone, removes the wires of every net
on a new, resized or moved cell and of every net whose pins changed, and routes again with an
incremental global route and a detailed route. The repair tries the larger sizes of the driver
first and, where none brings the net under the target, splits it: a few loads get a BUFx4f halfway
between the driver and their centre, a large net a BUFx4f for each group of at most ten loads.

Run
---

On the release_4 build's ``8_post.odb`` and ``8_post_before.spef``, with the stage's script as in
commit 16d6aa0 (commit 42f9411 differs only in two report file names), twelve threads, from 03:20
to 03:45 UTC on 24 December 2026, **24 min 44 s**, peak 28.5 GB:

- 17 nets over 290 ps (at SS or FF); ``net1092`` (``test_mode``, into the partition pins only and
  held by case analysis in every mode) left out as in the ECO stage.
- 3 drivers resized (BUFx4f to BUFx5, BUFx8 to BUFx12f, BUFx4 to BUFx5, each ending 278 to 290 ps).
- 13 nets split into 20 groups: the six nets above and six more between 294 and 305 ps, one
  buffer each, and ``net26168`` (a BUFx24 with 62 pins, 300.9 ps) into eight groups. 20 cells
  added, 23 cells legalized, 2.7 um of total displacement.
- The detailed router's iterations: 995, 131, 110, 2, 1, 1 and 0 violations.

The stage's own report on its extraction (``reports/8_slew.rpt``) against the one before it
(``8_slew_before``)::

    before  ss  setup WNS     8.3 ps   hold WNS    36.8 ps
            ff  setup WNS   253.1 ps   hold WNS     6.3 ps
    after   ss  setup WNS     7.4 ps   hold WNS    36.8 ps
            ff  setup WNS   252.0 ps   hold WNS     6.2 ps
    after   cells 33,783 (buffers 13,121), cell area 5,572.2 um2 (5,569.7 before)

At SS only the eight ``test_mode`` partition pins stay over the limit on the flow's extraction.
The partition pins' clock arrivals moved by at most 0.1 ps.

The final stage was then run on that database (``make top-final`` in a checkout of 42f9411 whose
build held the release_4 partitions and top up to ``8_post``), and the slew check alone
(``signoff run signoff/txf_top.toml --only electrical``, 3 min 54 s)::

    FAIL  electrical   13 of 14 items passed, 233 s
            fail pending/*: nothing fails under the pending row txf_top:electrical: remove the row

Every slew and capacitance item passes at SS, TT and FF in both modes: worst slew
``_17990_/C1`` 0.288 ns at SS, 0.278 ns at TT, 0.280 ns at FF; worst load 14.6 fF against
23.04 fF. The one failing item is the pending row, which was removed (commit 42f9411).

The whole top run on the same build (``signoff run signoff/txf_top.toml -j 4``, commit 42f9411,
39 min 45 s, from 04:03 UTC) then gave **SIGNOFF FAIL** with 28 checks passed, electrical, slack
(36 of 36, setup +7.4 ps, hold +6.2 ps), routing, drc, lvs, ir and clocks among them, and two
failed, both for a reason of this build rather than of the layout: that build held the release_4
partition's layout but no sign-off run of the partition, so ``levels`` read "no run of its own has
judged this GDS" and the power check counted each partition with what Liberty states instead of
the 40.3 mW of its own run (31.56 mW in all against 353.9 mW), which ``record`` failed against
the figure recorded from release_4. Both are judged in the clean-checkout run that follows, where
each partition's own run comes first.
