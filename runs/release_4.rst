Clean-checkout sign-off run of all four levels with the clock cells in SLVT
============================================================================

``make signoff SIGNOFF_ARGS=--record`` at commit a0ca427, in a fresh clone with ``build`` an empty
folder, an empty ``HOME`` and no other environment than ``PATH`` (``env -i``). It ran from
22:40:46 on 23 December to 02:47:57 UTC on 24 December 2026, **4 h 7 min** (14,831 s), and stopped
with exit status 2. The hand-off was built in full. Against release 1.0 (runs/release_3.rst) the
commit changes three things: every clock cell at both levels is SLVT, the top's tap chains are set
again on the first detailed route's extraction (flow/txf_top/eco_taps.tcl), and the stage after
the ECO route takes setup cells and slew drivers to SLVT.

Result
------

====================  ================  ===========================================================
level                 verdict           what failed or stayed open
====================  ================  ===========================================================
txf_sc                **SIGNOFF PASS**  28 checks; setup +33.9 ps at SS, hold +9.5 ps at FF
txf_sc_eco            **SIGNOFF PASS**  29 checks; setup +25.2 ps, hold +9.3 ps
txf_top               SIGNOFF FAIL      27 passed. slack failed on one item only, the pending row
                                        ``txf_top:slack``, under which nothing failed any more
                                        (setup +8.3 ps at SS, hold +6.3 ps at FF). electrical
                                        open: 13 pins over the 0.32 ns slew limit at SS (7 at
                                        TT, 2 at FF), worst ``lane_repeater_169729938/A`` at
                                        0.358 ns.
txf_top_eco           SIGNOFF FAIL      28 passed, [frozen] among them; as txf_top (setup +8.4
                                        ps, hold +6.3 ps, the same 13 slews).
====================  ================  ===========================================================

The slack check's own line::

   FAIL  slack        36 of 37 items passed, 580 s
           fail pending/*: nothing fails under the pending row txf_top:slack: remove the row

Every timing item passed, and the row has been removed since. With the new pending list,
``signoff run signoff/txf_top.toml --only slack -j 4`` on this run's build read::

   PASS  slack        36 of 36 items passed, 263 s

No other check was run again. The top still is not signed off,
because of the slews. Clocks (port skew 31.0 ps against 50 ps), LVS, IR drop (1.65%), DRC, routing,
gate simulation, crossings, equivalence and mutants pass.

The top
-------

============================  =============  =============  ==========================================
figure                        release_3      release_4      source
============================  =============  =============  ==========================================
setup at SS                   -2.2 ps        +8.3 ps        sign-off, func
hold at FF                    +4.1 ps        +6.3 ps        sign-off, func
slews over 0.32 ns at SS      38 (0.467 ns)  13 (0.358 ns)  sign-off
port skew at SS               25.1 ps        31.0 ps        sign-off
partition pins at SS          492.4-529.1    421.7-453.3    ``reports/9_final.rpt``
registers, late mean at SS    not read       653.8 ps       ``reports/9_final.rpt``
routed before the ECO stage   -83.8 / -68.6  -28.2 / -72.1  ``reports/8_eco_before.rpt``, setup / hold
ECO delay cells               368            328            ``8_eco_repair.log``
cells, cell area              34,243         33,763         5,569.7 um2 in release_4
============================  =============  =============  ==========================================

At the tree stage the partition pins came at 420.7 ps on the placement estimate (474.0 ps with LVT),
and at global route the setup TNS was -131.2 ps against -414.0 ps in a build of release 1.0's
commit on this machine, with zero overflow.

The chains on the first detailed route's extraction (``reports/8_eco_taps.rpt``, the delay still
wanted in each column at SS)::

   before: 0/+5.2 1/+8.8 2/+4.3 3/-0.7 4/-32.6 5/-6.5 6/+13.2 7/+16.6 west/+8.2
   after:  0/+1.3 1/-0.3 2/+0.2 3/+0.3 4/-0.1 5/-0.6 6/-0.2 7/+0.0 west/+2.2

Column 4, whose port registers set the window in release 1.0, was 32.6 ps late and lost three of
its five chain cells. Hold repair then needed 328 delay cells. After the ECO stage's route of every
net the partition pins spread by 31.6 ps, the taps over the middle again the latest, but no longer
in the order of the first route: the final tap table reads columns 6 and 7's top registers 29 ps
after their partitions' at SS. 8_post took 449 cells to LVT for setup and 34 to RVT for hold, and
its SLVT pass for setup found no path under its margin.

Slews
-----

8_post read 38 pins over 310 ps at SS and took the 14 drivers of the real ones to SLVT (the eight
``test_mode`` partition pins are held by case analysis and have no limit in sign-off). Thirteen pins
stayed over 0.32 ns. They hang on four nets of the north band: two driven by BUFx3 cells from
synthesis (``_14405_`` and ``_14355_`` at x = 468 to 475 um) with loads 50 to 85 um to the west, one
lane driver and one net of the ECO stage's split. A larger driver or a split on the final
extraction would mend them, which needs new cells and a route of those nets after the last route.
That was not tried.

Scripts
-------

Passed: floorplan check, scan shift at both levels (17 chains at the top), x-propagation at RTL and
gate level, utilization (53.1%, 53.8% with the ECO), channels (11.90 um), SLVT share (3.7% of the
partition's cells, 2.8% of the top's), port latency and broadcast depth, and **flat timing**: setup
+13.8 ps at SS, hold at FF +3.4 ps in func and in shift; with the ECO partition +12.4, +3.2 and
+4.3 ps. Failed: partition insertion at SS (288.6 ps against 200 ps; 289.7 ps with the ECO) and tap
skew (22 misses at SS, 16 of them the 400 ps budget of the pins and local heads, and 2 at FF).

The insertion script of this commit still counted the BUFx2 that the partition's constraints put on
the clock pin. The script corrected after the run (commit 7f68b56) reads this run's partition at
251.3 ps from the pin (runs/txf_sc_clock_vt_1.rst)::

   origin: 37.3 ps at the cells on the clk_core net
     all sinks         2441  min  201.6  mean  216.6  max  251.3 ps  spread  49.7 ps
   FAIL  clock insertion at ss: at most 251.3 ps from clk_core to registers and macro clock pins, budget 200 ps

Hand-off
--------

``build/handoff/`` holds, for txf_sc, txf_sc_eco, txf_top and txf_top_eco: GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF named for each corner, the SDC of func and shift, the ECO partition's
database and ``txf_top/txf_sc_port_budgets.csv``.
