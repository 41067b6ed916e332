Clean-checkout sign-off run of all four levels, third attempt: release 1.0
=========================================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 56216c0, in a fresh clone with ``build`` an empty
folder, an empty ``HOME`` and no other environment than ``PATH`` (``env -i``). It ran from
15:56:26 to 19:40:41 UTC on 23 December 2026, **3 h 44 min** (13,455 s), and stopped with exit
status 2. ``make signoff`` builds the hand-off too (``make handoff``, ``eco-handoff`` and
``top-eco-handoff``), and all of it was built. This run is release 1.0: the misses below are listed
in ``signoff/pending`` after three attempts or more each. The change against release_2 is in
runs/txf_top_route_7.rst: the top's flow times port paths as sign-off does.

Result
------

====================  ================  ===========================================================
level                 verdict           what failed or stayed open
====================  ================  ===========================================================
txf_sc                **SIGNOFF PASS**  28 checks; setup +34.3 ps at SS, hold +9.5 ps at FF
txf_sc_eco            **SIGNOFF PASS**  29 checks; setup +33.0 ps, hold +9.3 ps
txf_top               SIGNOFF OPEN      27 passed; open (pending rows): slack, setup at SS -2.2
                                        ps, ``lane_data[597]`` into
                                        ``g_lane[4].g_west.u_station.lane_word[85]``, 17 of 12,401
                                        endpoints (18.2 ps in all); hold passes (+4.1 ps at FF).
                                        electrical: 38 pins over the 0.32 ns slew limit at SS (23
                                        at TT, 18 at FF), worst ``_17789_/A2`` at 0.467 ns.
txf_top_eco           SIGNOFF OPEN      28 passed, [frozen] among them; slack and electrical as
                                        txf_top (setup -2.2 ps, hold +4.1 ps, 38 slews).
====================  ================  ===========================================================

signoff reports a check whose item is listed in ``signoff/pending`` as open, not failed. Neither top
level is signed off.

At txf_top, clocks (port skew 25.1 ps at SS against 50 ps), LVS, IR drop (1.73% VDD, 1.43% VSS),
DRC, routing, gate simulation, crossings, equivalence and mutants pass. The partition's figures are
those of release_2 to the digit: its build repeats.

The top
-------

============================  =============  =============  ==========================================
figure                        release_2      release_3      source
============================  =============  =============  ==========================================
setup at SS                   +13.4 ps       -2.2 ps        sign-off, func
hold at FF                    -9.4 ps        +4.1 ps        sign-off, func
slews over 0.32 ns at SS      40 (0.844 ns)  38 (0.467 ns)  sign-off
flow's final report           +10.0 / +2.5   -2.2 / +4.1    ``reports/9_final.rpt``, setup / hold
routed before the ECO stage   -9.7 / -72.3   -83.8 / -68.6  ``reports/8_eco_before.rpt``
ECO delay cells               284            368            ``8_eco_repair.log``
cells, cell area              33,950         34,243         5,619.0 um2 in release_3
============================  =============  =============  ==========================================

The flow's final report now reads the top as sign-off does (setup -2.2 ps, hold +4.1 ps): in
release_2 it read +10.0 and +2.5 ps against sign-off's +13.4 and -9.4 ps.

ECO stage: first slew pass at 260 ps on 525 nets (322 drivers resized, 202 nets split into 863
groups); delay cells in four rounds (342, 17, 9, 0; 2 paths left under the margins); 1,259 cells
added; second slew pass on the global route at 250 ps on 85 nets (51 resized, 33 split into 54);
ECO route 0 violations in 47.7 min. 8_post: 631 cells to LVT for setup, 342 to RVT for hold, 4
slew drivers to LVT.

Causes of what is left
----------------------

- **Setup at SS on lane 4's port paths.** The 17 endpoints are lane 4's west-station word
  registers, from ``lane_data`` and ``lane_valid[4]``. These paths also hold the top's thinnest
  hold: the window between the two is set by the clock of lane 4's port registers, which comes
  after the mean clock arrival that the port delays count from (tap skew, 26 misses at SS and 7
  at FF in the project's check). The delay cells that hold needs at FF cost about 2.7 times as
  much at SS, while the clock scales by about 1.5. Release_1 missed setup here (-70.2 ps), release_2
  hold (-9.4 ps), release_3 setup (-2.2 ps) with hold +4.1 ps: the two sides now sum to +1.9 ps.
- **Where lane 4's clock comes late.** The partition pins' late arrival at SS, from the top's stage
  reports: 473.3 to 474.8 ps at the clock-tree stage (placement estimate), 472.1 to 495.6 ps at
  global route, 461.1 to 495.0 ps on the first detailed route, and 492.4 to 529.1 ps on the final
  extraction after the ECO stage, the taps over the middle of the strip (3, 4 and 5) latest. The
  ECO stage moved their mean from 474.9 to 508.8 ps; which of its steps did so (its slew passes or
  its route of every net) was not read. Lane 4's port registers follow their tap: 797.8 to 804.1 ps
  at SS against the port target of 772.5 +- 10 ps (``make targets``). The tap chains are tuned at
  placement only (flow/txf_top/cts.tcl); nothing tunes them again on the routed top.
- **How 8_post reached it.** In 8_post's session the top read setup +5.0 ps after its swaps. Two of
  its LVT swaps were RVT trims at the ends of the tap delay chains (``local_delay_2_13``,
  ``local_delay_west_41``), on the clock paths of setup-failing paths. They moved column 2's and the
  west block's registers, and with them the register nearest the mean. The final report, which
  reads the SDC again on its extraction, then read -2.2 ps, as did a session on the 8_post database
  with 8_post's own extraction (-2.2 ps setup, +4.1 ps hold). A stage-alone run from this build's
  8_eco database, with no cell that drives a clock net swapped and with the hold cells' LVT swaps
  taken one at a time where the whole round broke hold by 3.3 ps, read setup -4.1 ps and hold
  +3.9 ps at its final report: no better, so that change was not kept.
- **Slews.** 38 pins at SS, worst 0.467 ns (0.844 ns in release_2), on the lane-broadcast nets of
  the north band whose detailed routes run longer than their global routes; runs/release_2.rst
  gives the cause. The two ECO passes stay as they were.

Scripts
-------

Passed: floorplan check, scan shift at both levels (17 chains at the top), x-propagation at RTL and
gate level, utilization (53.0%, 53.7% with the ECO), channels (11.90 um), SLVT share (0%), port
latency and broadcast depth, and **flat timing**: setup +1.8 ps at SS, hold at FF +2.2 ps in func
and +2.9 ps in shift; with the ECO partition +0.7, +2.6 and +3.0 ps. Flat timing reads the top's
port paths through the partitions' own netlists and its own mean clock arrival, so its setup passes
where the top's sign-off through the views does not. Failed: partition insertion at SS (324.4 ps
against 200 ps; 325.1 ps with the ECO) and tap skew (26 misses at SS, 7 at FF).

Hand-off
--------

``build/handoff/`` holds, for txf_sc, txf_sc_eco and txf_top: GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF named for each corner, and the SDC of func and shift; the ECO partition's database;
the top's GDS with the ECO partition; and ``txf_top/txf_sc_port_budgets.csv``, 3,752 pin rows
written by flow/port_budgets.py from this run's floorplan.
