Top: global placement stopped before the placer's stall
=======================================================

The clean-checkout run release_8 (commit 7c7c38c, started 15:22 UTC on 25 December 2026, the first
to carry the six-stage core reset synchronizer through the top's layout) was stopped in the top's
placement, since its global placement repeated, to the digit, that of a probe build of the same
scripts (commit 327b60a) whose global route had not ended after three and a half hours. Release_8
is no release; its partition stages ran to the partition's sign-off and are not reported here.

The cause
---------

Both runs' ``5_1_gpl.log`` show the same trace. The timing-driven global placement takes the
overflow down smoothly to about 0.104 by its 460th iteration, as in release_7 (commit 23c7c92),
and then stalls:

==========  =======================  =======================
iteration   release_7: overflow      release_8: overflow
==========  =======================  =======================
400         0.1332                   0.1335
460         0.1044                   0.1086
512         0.0997 (stops)           ..
520         ..                       0.1021
640         ..                       0.1013
755         ..                       0.0996 (stops)
==========  =======================  =======================

From the 520th to the 755th iteration release_8's density penalty grew from 8.2e-3 to 75.8 and
the half-perimeter wire length from 642,000 to 772,000 um. What holds the last tenth of the movable
area was not traced. The difference between the two netlists is four registers of the core reset
synchronizer, anchored at the middle of the band with the other two; release_7 crossed the
placer's default target of 0.10 by 0.0003, so the stall itself was already there.

=============================================  ==============  =====================
figure                                         release_7       release_8 (probe)
=============================================  ==============  =====================
legalized wire length after 5_1_gpl            708,990 um      848,577 um
lane repeaters in the channels                 2,951           3,208
global route, usage of the derated tracks      19.7%           27.4%
global route, overflow                         0 (11 rounds)   see below
global route, wire length                      898,618 um      1,274,665 um
=============================================  ==============  =====================

The probe's global route (flow/txf_top/grt.tcl, clock rules kept) ran its 15 rounds, then dropped
the rule of one congested clock net after another and started its rounds again
(``GRT-0273``: ``clknet_0_local_clock_4_clock``, ``partition_clock__clock``,
``clock_trunk_7_clock``, ``clknet_0_local_clock_3_clock``, ``partition_clock_10_clock``); it was
stopped after 81 rounds. Two trials from the probe's ``7_cts.odb``, at four threads beside the
release_8 run, separated the clock rules from the placement: with the trunk's rule at the detailed
router's single width and double spacing (33 nets), and with every rule removed (53 nets), each
showed the same progress round by round; the second, which has no rule to drop, ended after 15
rounds with 7,061 gcells of overflow (M7 2,818, M4 1,150, M5 1,026) in 36 min 37 s. The rules were
not the cause.

The mend
--------

flow/txf_top/global_place.tcl stops the placer at an overflow of 0.12 (``-overflow 0.12``),
ahead of the stall in both traces. On the probe's inputs with that script the placer stopped at its
420th iteration at 626,917 um of half-perimeter wire length (release_7: 637,044 um at its 512th),
and the lane words took 2,869 repeaters in the channels.

The same probe build then ran the clock-tree stage and the global route with the mended placement
(at four threads, beside the release_9 run's partition stages; the scripts are those of a359657,
whose comment in flow/txf_top/global_place.tcl differs from the probe's copy only in its words):

==============================  ===========================  ===========================
figure                          release_7                    probe, mended placement
==============================  ===========================  ===========================
legalized wire length           708,990 um                   692,573 um
7_cts, SS                       setup -16.6, hold -78.0 ps   setup -11.6, hold -15.5 ps
7_cts, FF                       hold -69.1 ps                hold -39.9 ps
global route                    0 overflow in 11 rounds      0 overflow in 12 rounds
global route, tracks used       19.7%                        19.4%
global route, wire length       898,618 um                   888,643 um
8_grt, SS                       setup -27.9, hold -63.8 ps   setup -42.4, hold -1.6 ps
8_grt, FF                       hold -53.7 ps                hold -27.9 ps
partition pins, late, at SS     ..                           428.0 to 445.3 ps
longest lane hop                421.7 um (release_6)         436.4 um
==============================  ===========================  ===========================

The global route took 8 min 38 s. The stage report lines are the first two of
``reports/7_cts.rpt`` and ``reports/8_grt.rpt``; the longest hop is from ``reports/8_grt_hops.rpt``.
