Sign-off of the top with the threshold-swap stage
=================================================

The release run (runs/release_1.rst, commit a928665) missed setup at SS by 70.2 ps on eight
lane-word registers behind ``lane_valid[4]``. The threshold-swap stage ``8_post``
(flow/txf_top/post_swap.tcl, commit 5269aaf) was added between the ECO stage and the final stage,
and run on a copy of the release run's build: a clone of commit 5269aaf (43e4262 for the
sign-off step) whose ``build`` held the release run's results, so that make ran ``8_post`` and the
stages after it again (``make signoff-top-build``, then ``make -k -j2 signoff-top signoff-top-eco
SIGNOFF_ARGS=--record``, then ``make -k flat-timing flat-timing-eco``). The fresh clone's file
dates also made make rebuild the partition's views and its late-change ECO, stages that judge file
dates and not content. This is not a clean-checkout run.

The stage
---------

On the extraction of the routed top, 19 cells on paths under 10 ps of setup at SS, and then the
two hold cells on them (``hold37540`` and ``hold32940``, HB4xp67), went from RVT to LVT, with no new
wire (``build/txf_top/reports/8_post_swaps.rpt``).

==========================  ================  ================
flow's extraction           before (8_eco)    after (8_post)
==========================  ================  ================
setup WNS at SS             -79.8 ps          +14.1 ps
setup TNS at SS             -539.1 ps         0
hold WNS at FF              +9.3 ps           +7.6 ps
==========================  ================  ================

Sign-off
--------

txf_top: SIGNOFF FAIL, 25 checks passed. Slack passes in every mode and corner: **setup +18.4 ps
at SS and hold +0.2 ps at FF** (figures in runs/signoff.csv). Open: electrical, the 83 slews of the
release run, which the swaps do not touch. Failed: routing, drc and slack on their pending rows
only, which had nothing left to hold; the rows are removed.

txf_top_eco: SIGNOFF FAIL, 27 checks passed, with the same slack. Failed: electrical (as txf_top),
frozen (the start was still the level's own database in this clone; with the top's DEF as the
start it passes 17 of 17, ``signoff run --only frozen``), and levels: the partition's late-change
GDS had been rebuilt in this clone, so no partition run of its own had judged that file. These two
are artefacts of the way this run was made, not of the design.

The hold at FF, +0.2 ps in sign-off against +7.7 ps on the flow's final extraction, has almost no
margin left: sign-off reads the top's hold paths 7 to 8 ps worse than the flow (+1.9 against
+9.3 ps in the release run).

Flat timing
-----------

``make flat-timing`` on this build: setup +18.0 ps at SS in func; hold at FF -0.9 ps in func on one
endpoint (TNS -0.9 ps) and -0.3 ps in shift (**miss**), 1.1 ps worse than the top's sign-off
through the partition's views (+0.2 ps). ``make flat-timing-eco`` (the ECO partition in all eight
places): setup +17.9 ps at SS; hold at FF -0.01 ps in func (**miss**) and +0.3 ps in shift.
