Clean-checkout run of commit a359657, continued at c42e207 from the top's last stage
====================================================================================

``make signoff SIGNOFF_ARGS=--record`` at commit a359657, in a fresh clone with ``build`` an empty
folder in ``/var/cache``, an empty ``HOME`` and no other environment than ``PATH`` (``env -i``),
started at 16:17:15 UTC on 25 December 2026. The host, as ``build/host.txt`` gave it: an Intel Xeon
at 2.00 GHz with AVX-512, 15 cores, 47 GB, kernel 7.3.0, the host of release_7. A probe build of the
top ran its clock-tree stage and global route at four threads beside the partition stages
(runs/txf_top_gpl_1.rst), and one continuous-integration check ran at low priority; nothing else
ran beside the top's detailed routes.

It is the first run to lay out the six-stage core reset synchronizer (369364a), the hand-off SDC
per mode and corner written after the extraction and the Liberty views with the derates in their
check arcs (d2baeca), the 0.87 derate of the views' early delays at the top (327b60a), the top's
first detailed route stopped after one iteration (956c237), and the top's global placement stopped
at an overflow of 0.12 (a359657, runs/txf_top_gpl_1.rst). Release_8, at 7c7c38c, was stopped in
the top's placement for the reason that record gives.

The run was stopped at 19:52 UTC, in the top's last stage (``8_slew``), after the threshold swaps
(``8_post``) had left hold at FF at -9.1 ps on the flow's extraction, which read the top's port
and register paths as sign-off does (runs/txf_top_route_7.rst). It was continued twice in the same
clone and the same ``build`` folder, each time after a commit to the last stage's script:

==========  ===========  ==================================================================
start       commit       what it ran
==========  ===========  ==================================================================
16:17:15    a359657      everything up to the top's ``8_post``; stopped in ``8_slew``
19:52:58    c42e207      ``make signoff``: both partition sign-off runs again, and the top's
                         ``8_slew`` with a hold repair; stopped at 20:54 in ``9_final``
21:02:42    b24e1d7      the top from ``8_slew`` on, its sign-off, the ECO top's, the
                         hand-off and the project's scripts (the same make targets as
                         ``make signoff``, less the partition sign-off runs)
==========  ===========  ==================================================================

The flow rebuilds a stage when the checksum of its inputs changes, so each continuation rebuilt the
top from ``8_slew`` on and reused every earlier stage of both levels, whose scripts those commits
do not change. This is therefore no run of one commit from an empty folder: the stages up to
``8_post`` come from a359657 and the rest from b24e1d7. The partition's sign-off ran twice in the
same folder, at a359657 and at c42e207, and gave the same figures to the last digit both times.

The partition
-------------

==============  ================  =========================================================
level           verdict           figures
==============  ================  =========================================================
txf_sc          **SIGNOFF PASS**  28 checks; setup +45.4 ps at SS, hold +9.2 ps at FF,
                                  40.249 mW
txf_sc_eco      **SIGNOFF PASS**  29 checks; setup +38.1 ps, hold +9.8 ps, 40.307 mW
==============  ================  =========================================================

::

   SIGNOFF PASS txf_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txf_sc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Timing, area and wire length are release_7's to the last digit. The bench's measuring window starts
4 ns later (8,687 against 8,683 ns), since the six-stage synchronizer lets the core leave reset four
cycles later, and the power read over it is 40.249 mW against 40.245 (40.307 against 40.303 with
the ECO). The ECO partition took 374 cells, reused 25 spares and routed to 0 violations.

The top's stages
----------------

The first two lines of each stage's report (``reports/STAGE.rpt``), setup and hold at SS and FF:

======================  ========================================================================
stage                   report
======================  ========================================================================
7_cts                   ``ss  setup WNS   -11.6 ps  TNS     -11.6 ps   hold WNS   -15.5 ps  TNS     -62.5 ps``
                        ``ff  setup WNS   274.6 ps  TNS       0.0 ps   hold WNS   -39.9 ps  TNS    -198.0 ps``
8_grt                   ``ss  setup WNS   -42.4 ps  TNS    -253.5 ps   hold WNS    -1.6 ps  TNS      -1.9 ps``
                        ``ff  setup WNS   267.8 ps  TNS       0.0 ps   hold WNS   -27.9 ps  TNS    -130.1 ps``
8_eco_before            ``ss  setup WNS   -30.8 ps  TNS   -1215.3 ps   hold WNS   -15.4 ps  TNS     -35.0 ps``
(first detailed route)  ``ff  setup WNS   242.7 ps  TNS       0.0 ps   hold WNS   -44.6 ps  TNS    -869.4 ps``
8_repair_before         ``ss  setup WNS   -30.8 ps  TNS   -1215.3 ps   hold WNS   -15.4 ps  TNS     -35.0 ps``
(after swaps)           ``ff  setup WNS   242.7 ps  TNS       0.0 ps   hold WNS   -44.6 ps  TNS    -869.4 ps``
8_repair_taps           ``ss  setup WNS   -60.5 ps  TNS   -1357.5 ps   hold WNS   -18.0 ps  TNS     -73.1 ps``
                        ``ff  setup WNS   245.1 ps  TNS       0.0 ps   hold WNS   -44.9 ps  TNS    -234.3 ps``
8_repair_placed         ``ss  setup WNS    -0.0 ps  TNS      -0.0 ps   hold WNS    37.5 ps  TNS       0.0 ps``
                        ``ff  setup WNS   253.8 ps  TNS       0.0 ps   hold WNS    10.2 ps  TNS       0.0 ps``
8_eco_grt_before        ``ss  setup WNS   -65.9 ps  TNS   -1770.1 ps   hold WNS    22.2 ps  TNS       0.0 ps``
(second slew pass)      ``ff  setup WNS   235.9 ps  TNS       0.0 ps   hold WNS    -3.3 ps  TNS     -22.0 ps``
8_post_before           ``ss  setup WNS   -90.9 ps  TNS   -1288.7 ps   hold WNS    34.6 ps  TNS       0.0 ps``
(after the ECO route)   ``ff  setup WNS   224.3 ps  TNS       0.0 ps   hold WNS    -9.1 ps  TNS     -69.1 ps``
8_post                  ``ss  setup WNS    10.0 ps  TNS       0.0 ps   hold WNS    37.5 ps  TNS       0.0 ps``
                        ``ff  setup WNS   256.9 ps  TNS       0.0 ps   hold WNS    -9.1 ps  TNS     -50.7 ps``
8_slew                  ``ss  setup WNS   -26.5 ps  TNS    -124.8 ps   hold WNS    37.4 ps  TNS       0.0 ps``
(b24e1d7)               ``ff  setup WNS   251.5 ps  TNS       0.0 ps   hold WNS     5.0 ps  TNS       0.0 ps``
======================  ========================================================================

Stage times at a359657: ``7_cts`` 676 s, ``8_grt`` 923 s, first detailed route 1,658 s (18,830
violations left after its one iteration, as intended), ``8_eco`` 238 s, ``8_eco_repair`` 294 s,
``8_eco_slew_grt`` 704 s, the ECO stage's route of every net 4,977 s (17,856, 4,548, 3,684, 129, 7
and 0 violations), ``8_post`` 210 s. The ECO stage took 1,269 cells (357 delay cells at register
inputs), split or resized the drivers of 533 nets over 260 ps in its first slew pass and of 48 nets
over 250 ps in its second (39 cells). The threshold swaps took 210 cells to a lower threshold.

Hold after the ECO stage's route
--------------------------------

The ECO stage repairs hold with 10 ps of margin on its own extraction and then routes every net
again. Here that route took hold at FF from +10.2 ps to -9.1 ps, where release_6's lost about 6 ps.
The five worst paths after it (``reports/8_post_before_hold.rpt``) cross between neighbouring
columns:

==============================================================  ============================================  =======
startpoint                                                      endpoint                                      slack
==============================================================  ============================================  =======
``g_sc[1].u_slice.equal_word[98]`` (scan shift)                 ``g_sc[0].u_slice.equal_word[100]``           -9.1 ps
``g_lane[3].g_east.u_station.lane_word[90]``                    ``g_sc[1].u_slice.equal_word[90]``            -8.0 ps
``g_lane[3].g_east.u_station.lane_word[95]``                    ``g_sc[1].u_slice.equal_word[95]``            -7.9 ps
``g_sc[2].u_slice.equal_word[110]``                             ``east_word[123]``                            -7.4 ps
``g_lane[3].g_east.u_station.lane_word[90]``                    ``g_sc[0].u_slice.equal_word[90]``            -6.8 ps
==============================================================  ============================================  =======

On the worst, the launching register's clock arrives 114 ps before the capturing one's (416.1
against 530.4 ps at FF), with 43.3 ps of reconvergence pessimism removed. The last stage now repairs
hold on the routed extraction (flow/txf_top/hold_delay.tcl, called from
flow/txf_top/slew_route.tcl) with delay cells at 5 ps of margin, and routes only their nets again.

Its first form (c42e207) reversed the path's list of pins and took the first input pin whose setup
had room for a delay cell, as the ECO stage's repair does. The reversed list runs from the clock
source, not from the endpoint, so on most paths this took the first data pin after the startpoint,
and on four it took a clock buffer's input: delay cells went on ``clock_trunk_0/A`` (three in a row)
and ``partition_clock_0_r1/A``. The partition pins' late clock moved from about 435 ps to 521 to 585
ps at SS, and setup read -46.3 ps (TNS -2,503.7 ps) after the stage. The second form stopped at the
startpoint, which in that order left only clock pins (one delay cell a round). The third (b24e1d7)
takes the pins between the startpoint and the endpoint, in whichever order the path lists them,
and tries the endpoint's side first: 65 paths under 5 ps, 65 delay cells in the first round, none
left in the second. The ECO stage's loop walks the same list; in this build its 357 delay cells all
stand on data pins (checked on ``8_post.odb``: inputs of hold buffers, of logic cells and of one
wire buffer), but a path whose clock pins carry a slack can send it into the clock network too.
That is listed and not changed, since a change there rebuilds the ECO stage.

The last stage at b24e1d7
-------------------------

The last stage repaired hold as intended: 65 delay cells, hold at FF from -9.1 to +5.0 ps. Its
slew pass resized 12 drivers and split 23 nets (30 cells); 207 nets were routed again, to 0
violations; the stage took 3,922 s, most of it in the detailed route's first two iterations. The clock did
not move: the partition pins read 446.8 to 470.5 ps late at SS before and after.

But setup at SS fell from +10.0 to -26.5 ps (TNS -124.8 ps), on nine word registers of lane 4's west
station, and one pin is over the slew limit (``lane_repeater_162329672/A``, 336.4 ps against 320).
A timing run on the stage's own extraction (``8_slew.spef``) shows the worst setup path: from
``lane_valid[4]`` through ``_22992_`` (AND2x2, 12.3 fF, output slew 77.5 ps) into the delay cell
``final_hold_delay37299`` (HB2xp67), which takes 102.0 ps at SS before
``g_lane[4].g_west.u_station.lane_word[26]/D``. The repair chose that cell because the pin had 70
ps or more of setup room, counting on about 50 ps from an HB2xp67 at 1.5 fF; behind a slow input
slew the cell takes twice that. The ECO stage's loop uses the same table, but there the global
route, the threshold swaps and the route that follow absorb the difference; in the last stage
nothing follows. The repair needs to time setup after each round and take a smaller cell, or none,
where a cell leaves setup short. That was not done in this session.

Sign-off of the top
-------------------

The top's and the ECO top's sign-off runs both fail two checks, which reproduces the flow's reading
to 0.1 ps. No SIGNOFF line had been printed when this record was written (both runs were still in
their DRC check), but a failed check leaves no other verdict:

::

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.02651 ns (at least 0), lane_valid[4] to g_lane[4].g_west.u_station.lane_word[26]$_DFF_P_/D; 9 of 12405 endpoints miss, by 0.1248 ns in all
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst lane_repeater_162329672/A 0.3364 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst lane_repeater_162329672/A 0.3364 ns (at most 0.32)

(``txf_top``; ``txf_top_eco`` the same, setup -0.026515 ns and 0.1249 ns in all). The worst slack
in each of sign-off's timing reports (``timing/MODE/CORNER/*.rpt`` of ``txf_top``): hold +5.0 ps at
FF, +19.7 ps at TT and +37.4 ps at SS in both modes; setup -26.5 ps at SS in func, +555.0 ps in
shift. The hand-off, the flat timing and the project's scripts had not run when this record was
written, and are not reported.
