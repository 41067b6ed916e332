Clean-checkout sign-off run of all four levels
==============================================

``make signoff SIGNOFF_ARGS=--record`` at commit a928665, in a fresh clone with ``build`` an empty
folder, an empty ``HOME`` and no other environment than ``PATH`` (``env -i``). It ran from
04:58:37 to 07:54:33 UTC on 23 December 2026, **2 h 56 min** (10,556 s), and stopped with exit
status 2. It is the third clean-checkout attempt at this stage of the flow; the first two stopped
in the top's ECO stage or were stopped, and are listed in runs/txf_top_route_5.rst.

Result
------

====================  ================  ===========================================================
level                 verdict           what failed or stayed open
====================  ================  ===========================================================
txf_sc                **SIGNOFF PASS**  28 checks
txf_sc_eco            **SIGNOFF PASS**  29 checks
txf_top               SIGNOFF FAIL      25 passed. slack: setup at SS -70.2 ps, 8 of 12,401
                                        endpoints (471.6 ps in all), ``lane_valid[4]`` into the
                                        lane-word registers of lane 4's west station. electrical:
                                        83 pins over the 0.32 ns slew limit at SS (46 at TT, 52 at
                                        FF), worst ``_18311_/B1`` at 0.423 ns. routing and drc
                                        failed only on their pending rows, under which nothing
                                        fails any more: the rows are removed.
txf_top_eco           SIGNOFF FAIL      27 passed. slack and electrical as txf_top. frozen did not
                                        run: its start and the level's database were the same file
                                        (``frozen.start is the final layout itself``).
====================  ================  ===========================================================

At txf_top, hold passes in every mode and corner (+1.9 ps, at FF), and so do the clocks (port
skew and clock slew), LVS, IR drop (1.65% on VDD and 1.35% on VSS against 2.2%), DRC (no judged
marker on the 170 of 847 windows that the deck drew; the six M6.W.3 markers of
runs/txf_top_signoff_3.rst are gone), routing (no open, short or spacing), gate simulation,
crossings, mutants, levels and goals.

The project's scripts (``signoff-scripts``, ``eco-scripts``, ``flat-timing-eco``) did not run in
this invocation: the recipe of ``make signoff`` at a928665 ran its steps as separate lines, and
make stopped at the failed sign-off step before the scripts' step. The recipe now carries on and
returns the failure at the end. The scripts' step was run afterwards on the same build and commit
(``make -k signoff-scripts eco-scripts flat-timing-eco``); its results are in the section below.

Stages
------

=====================  ==========  ==========================================================
stage                  time        result
=====================  ==========  ==========================================================
txf_sc to views        about 15 m  the partition of runs/txf_sc_signoff_7.rst, the same views
txf_sc_eco             about 10 m  the late change on the routed partition
txf_top to global      20 m        no overflow
route
txf_top detailed       39.0 m      0 violations after 8 iterations (18,830 after the first)
route
txf_top ECO            44.5 m      464 nets over 280 ps of slew on the extraction: 285 drivers
                                   resized, 178 nets split into 790 groups; hold repair and
                                   181 delay cells; 993 cells added; every signal net routed
                                   again, global route without overflow, detailed route 0
                                   violations after 7 iterations (37.0 m, 26.5 GB peak)
txf_top final          4.3 m       flow's extraction: setup -79.8 ps at SS, hold +9.3 ps at FF,
                                   partition pins 486.9 ps mean at SS (470.7 to 497.1)
sign-off, partition    beside the  both pass
levels                 top build
sign-off, top levels   38 m        both fail (above)
=====================  ==========  ==========================================================

Setup
-----

The eight failing endpoints all take ``lane_valid[4]`` through a hold cell (``hold37540``,
HB4xp67, RVT) that the ECO stage's hold repair put on the lane_valid copy of seven word gates.
The repair sized it with its new net at no wire, where it read 3.9 ps of setup slack at SS;
routed, it drives 10.4 fF at a 193 ps slew and takes 204 ps, and the path misses by 70.2 ps in
sign-off (79.8 ps on the flow's extraction). A threshold-swap stage on the extraction of the
routed top (``8_post``, flow/txf_top/post_swap.tcl, commit 5269aaf) takes 19 cells and then the
two hold cells on those paths to LVT with no new wire: +14.1 ps of setup at SS and +7.6 ps of hold
at FF on the flow's extraction. Its sign-off run is runs/txf_top_signoff_4.rst; it is not a
clean-checkout run.

Slews
-----

From 1,772 pins (runs/txf_top_signoff_3.rst) to 83 at SS. The repair aimed at 280 ps on the
flow's extraction, which reads these nets 10 to 25% faster than sign-off's. The rest are one
scan-enable net that stood under 280 ps before the repair (``net32371``, BUFx24 to 91 pins, 40 of
them over), new nets of the repair itself (a BUFx4f group driver at 0.42 ns), and single-pin nets
from INVx1 and OAI21x1 drivers in the slices. The next step is a lower target and a second pass on
the extraction of the rerouted top, which needs another detailed route.

Repeatability
-------------

The top's placement stage does not repeat exactly. flow/txf_top/place.tcl sorts the lane and
station registers with ``lsort -unique`` on the database's object handles, whose text holds memory
addresses, so the order in which the lane words take their repeater rows differs from run to run
(the line ``lane repeaters per channel`` lists the channels in another order). Two clean runs of
the same stages at the same thread count then differ from the placed top on: after the clock tree,
hold at SS read -32.9 ps in one run and -89.6 ps in the other. The fix is to sort by instance
name; it was found after this run and is not in the flow.

Scripts
-------

``make -k signoff-scripts eco-scripts flat-timing-eco`` on the release run's build, at the same
commit, from 07:55 to 08:24 UTC:

=================================  =======================================================
script                             result
=================================  =======================================================
floorplan check of the top         every rule passes
utilization, channels, SLVT        pass (53.0%; 11.90 um; 0% at both levels), and 53.7%
                                   for the ECO partition
port latency, sf_start and         pass
sf_swap depth
partition insertion at SS          324.4 ps against 200 ps (**miss**), 325.1 ps with the
                                   late change
tap skew at SS and FF              22 misses at SS and 4 at FF (**miss**): partition pins
                                   and local heads at 469 to 497 ps against 400; the port
                                   registers of five columns outside 10 ps of the common
                                   port arrival of 750.6 ps (725.8 to 769.9 ps); the top
                                   registers of column 4 up to 772.8 ps against 749.5 +- 20
scan shift                         pass: 2 chains of the partition, 17 of the top
four-state reset simulation        pass at both levels, RTL and gates
flat timing                        setup at SS -66.7 ps in func (**miss**, the lane_valid[4]
                                   paths, 3.5 ps from the top's sign-off); hold +1.1 ps at
                                   FF in func, +1.8 ps in shift; inside the partitions
                                   +0.0 ps setup and +2.0 ps hold against their own
                                   sign-off
flat timing with the ECO           setup -66.9 ps (**miss**), hold +1.4 ps
partition
=================================  =======================================================
