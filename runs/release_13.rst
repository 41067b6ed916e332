Release_12's build continued at 9a034aa from the top's last stage: the tap chains set again
===========================================================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 9a034aa, in the clone and the ``build`` folder of
release_12 (runs/release_12.rst), with an empty ``HOME`` and no other environment than ``PATH``
(``env -i``), started at 09:40:40 UTC on 26 December 2026 on the same host (an AMD EPYC with 15
cores). The flow rebuilds a stage when the checksum of its inputs changes. 9a034aa changes, against
945611a, only the top's last stage (``flow/txf_top/slew_route.tcl``, the new
``flow/txf_top/slew_taps.tcl`` and that stage's rule in ``flow/top.mk``) and documents, so the run
rebuilt the top from ``8_slew`` on and reused every earlier stage of both levels. This is no run of
one commit from an empty folder: the partition levels and the top's stages up to ``8_post`` come
from release_12's build of f734f5f; the top's last stage, its final stage, both top sign-off runs,
the hand-off and the project's scripts from 9a034aa.

The last stage now sets the tap chains again before its slew and hold passes, on its own
extraction (``8_post_before.spef``) and to the tap-skew target's own limits, with the table code that
the target uses (``flow/txf_top/taps.tcl``).

The first start, at d0d22bc
---------------------------

An earlier version of the chain code (d0d22bc) was run the same way from 07:50 UTC. It edited each
chain at its first cell, the one on the tap net, and used a setup floor of 3 ps. On its estimate
(the new chain nets with no wire) it left 17 misses at SS and setup at SS at +2.6 ps. Routed, the
stage read setup at SS at -3.2 ps, on one path (``g_sc[0].u_slice.far_5[7]`` to
``g_sc[0].in_data[114]``, +24.0 ps before the stage). Resizing the first cell of columns 0 and west
had sent their tap nets back to the router: column 0's partition pin came 3.4 ps and its registers
6.4 ps earlier than the estimate. The path also starts in column 2's tree, which the change had made
6.9 ps later, and the setup check of that version looked only at the endpoint's column. The tap-skew
check on that ``8_slew`` read 18 misses at SS. The run was stopped in the views, before the top's
sign-off. Its ``8_slew`` took 1,834 s and ``9_final`` 289 s.

The chain code at 9a034aa edits each chain inside its stack: the tree stage stacks a column's chain
cells in adjacent rows beside the tap, so the nets inside the stack are a row long, while the tap
net and the net into the head run 10 to 12 um (46 um in the west block). Whole BUFx4 cells are added
or removed at the cell before the last one, then that cell's size and threshold are chosen, then one
cell more or fewer, then the size and threshold of the cell ahead of it. Choices are ranked by the
target's limits missed at SS and FF (a miss at FF counting twice, since sixteen of the SS limits
are the pins and heads, which no chain moves), then by the change still wanted. A path left under
5 ps of setup at SS takes its shortfall back from the column of its endpoint or of its startpoint,
each found by its register's local tree. Each step is in the stage's log (lines ``slew_taps:``).

The last stage
--------------

``reports/8_slew_taps.rpt``: the change wanted at SS was -15.6, -6.0, +4.1, -14.2, -14.6 and -19.5 ps
in columns 0, 1, 2, 6, 7 and the west block; columns 3 to 5 were within their windows and were left
as they were. The setup check took 1.1 ps back from column 6 and 1.0 ps from column 2. Chain cells
after the change: 5, 6, 5, 3, 3, 5, 6, 6 and 4 in columns 0 to 7 and west (6, 6, 5, 3, 3, 5, 6, 6 and
5 before). On the estimate the check's misses went from 25 at SS and none at FF to 18 at SS and none
at FF, and setup at SS read +6.7 ps.

The stage then split or resized the drivers of 29 nets over 290 ps (9 resized, 20 split into 54
groups, 24 of their buffers set halfway to the driver), placed one delay cell for hold, turned
``local_delay_7_eco4`` to its row's orientation, and routed 120 nets again to 0 violations
(57 cells added in all). No pin was over the slew limit on its extraction. Its report
(``reports/8_slew.rpt``)::

   ss  setup WNS     6.2 ps  TNS       0.0 ps   hold WNS    26.1 ps  TNS       0.0 ps
   ff  setup WNS   264.8 ps  TNS       0.0 ps   hold WNS    10.1 ps  TNS       0.0 ps
   partition pins     8  clock late   mean  417.8 ps  from  409.7 to  427.6  (-8.1 / +9.8)

against setup +10.3 ps and hold +7.2 ps in release_12. Stage times: ``8_slew`` 1,820 s, ``9_final``
286 s.

Sign-off
--------

==============  ================  =========================================================
level           verdict           figures (sign-off's own)
==============  ================  =========================================================
txf_sc          **SIGNOFF PASS**  28 checks; setup +45.4 ps at SS, hold +9.2 ps at FF,
                                  40.249 mW (the figures of release_12)
txf_sc_eco      **SIGNOFF PASS**  29 checks; setup +38.1 ps, hold +9.8 ps
txf_top         **SIGNOFF PASS**  29 checks; setup +6.2 ps at SS, hold +10.1 ps at FF; worst
                                  slew 0.289 ns at SS (limit 0.32), worst load 12.9 fF of
                                  23.04; port skew 8.3 ps in func and 9.4 ps in shift at
                                  SS; IR drop 1.78% on VDD and 1.37% on VSS; 353.5 mW;
                                  0 routing violations, no DRC marker in a judged rule
txf_top_eco     **SIGNOFF PASS**  30 checks, [frozen] among them; setup +6.2 ps, hold +10.1 ps
==============  ================  =========================================================

::

   SIGNOFF PASS txf_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txf_sc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS txf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The checks that were not applicable say why in each report, as in runs/release_12.rst; with
``--record`` the figures were written to runs/signoff.csv and not compared. Sign-off's DRC ran the
deck on 170 of the die's 847 windows (its default draw); 123,707 markers lie in the 18 rules that
stock blocks break too, and are not judged. The top's worst setup path at SS is the one that the
first start missed, from column 2's tree into column 0's
(``g_sc[0].u_slice.far_5[7]`` to ``g_sc[0].in_data[114]``, +6.2 ps). The top's worst hold in each of
sign-off's timing reports: +10.1 ps at FF, +15.7 ps at TT and +26.1 ps at SS; setup +557.4 ps at SS
in shift. Against release_12: setup at SS 4.1 ps less, hold at FF 2.9 ps more, port skew in func
from 14.7 to 8.3 ps and in shift from 21.3 to 9.4 ps.

Figures asked for by the short-reset repair's layout
----------------------------------------------------

=========================================  =============  ====================  ============  ============
figure                                     plan           release 1.1           release 1.2   release 1.3
=========================================  =============  ====================  ============  ============
longest hop (``reports/8_grt_hops.rpt``)   375 um         421.7 um (release_6)  388.1 um      388.1 um
partition pins, late at SS (last stage)    400 ps         422.4 to 454.6 ps     409.7 to      409.7 to
                                                                                427.6 ps      427.6 ps
tap-skew misses at SS / FF                 0 / 0          22 / 2                25 / 0        18 / 0
=========================================  =============  ====================  ============  ============

The hop is the global route's, which release_13 did not rebuild (release_12's ``8_grt``). The pins
are the final stage's report; the chain change does not touch the tap nets.

``make target-tap-skew`` on the final database and extraction::

   tap               pin   head   top registers mean/min/max   partition  offset   port registers mean/min/max   offset
   g_sc\[0\].u_sc  414.1  414.8     649.4  646.3  652.3 ( 410)     634.0   +15.4     649.5  647.9  651.3 ( 130)    -0.1
   g_sc\[1\].u_sc  413.4  412.7     648.0  644.1  650.6 ( 376)     633.3   +14.7     648.5  647.0  650.4 ( 130)    -1.0
   g_sc\[2\].u_sc  421.0  419.1     647.5  641.7  653.2 ( 472)     640.9    +6.6     646.0  642.1  648.0 ( 130)    -3.6
   g_sc\[3\].u_sc  427.6  425.8     647.9  644.3  651.1 (1235)     647.5    +0.4     647.4  646.0  648.9 ( 130)    -2.2
   g_sc\[4\].u_sc  425.6  423.8     645.6  640.7  651.5 (1328)     645.4    +0.2     646.5  644.1  648.2 ( 130)    -3.0
   g_sc\[5\].u_sc  420.6  419.0     649.4  643.7  656.7 ( 716)     640.5    +8.9     647.4  644.1  651.7 ( 130)    -2.1
   g_sc\[6\].u_sc  410.3  409.2     655.5  651.6  658.7 ( 353)     630.2   +25.3     655.6  653.9  656.9 ( 130)    +6.0
   g_sc\[7\].u_sc  409.7  408.7     650.2  647.4  657.4 ( 352)     629.6   +20.6     650.6  647.7  654.8 ( 130)    +1.1
   west                -      -     650.3  648.4  652.4 ( 148)     637.7   +12.7
     miss: ss g_sc\[6\].u_sc top registers 651.6 to 658.7 ps against 630.2 +- 20
     miss: ss g_sc\[7\].u_sc top registers 647.4 to 657.4 ps against 629.6 +- 20
   FAIL  tap skew at ss: 18 misses (pins and local heads within 400 ps of clk_core, top registers within 20 ps of their partition's, port registers within 10 ps of one arrival)
   ff  partition insertion: view 149.7 ps, registers 129.5 ps, port registers 131.9 ps; port target 382.1 ps
   g_sc\[0\].u_sc  246.2  246.6     373.6  371.2  375.6 ( 410)     375.6    -2.1     373.9  372.5  375.4 ( 130)    -8.2
   g_sc\[6\].u_sc  244.5  243.5     377.4  374.5  379.5 ( 353)     374.0    +3.3     377.4  375.7  378.5 ( 130)    -4.7
   g_sc\[7\].u_sc  244.1  243.2     377.6  375.4  381.8 ( 352)     373.6    +4.0     377.9  375.6  379.7 ( 130)    -4.2
   PASS  tap skew at ff: top registers within 20 ps of their partition's, port registers within 10 ps of one arrival

(The other 16 misses at SS are the eight pins and eight heads over 400 ps; three FF rows shown.) On
the routed extraction the registers' mean arrival at SS came within 0.9 ps of the stage's estimate
in every changed column (columns 0, 1, 2, 6, 7 and west: -0.6, +0.2, +0.3, +0.9, +0.7 and -0.2 ps),
where the first start's tap-net edits had moved column 0 by 6.4 ps.

Columns 6 and 7 lie under the earliest partition pins (410.3 and 409.7 ps, against 427.6 ps in
column 3), so their partitions' registers (630.2 and 629.6 ps) are early against the one port
arrival of all columns (649.6 ps). Their registers spread 7 to 10 ps at SS, and the port registers
must stay within 10 ps of 649.6 ps at SS and of 382.1 ps at FF. Among the chains that the stage tried
(trace in the log), none held both the registers at SS and the port registers at FF; each such
column keeps its port registers in their windows and misses the registers' window, which counts at
SS, where the budget of misses has room, rather than at FF.

Scripts
-------

Passed on the final databases: partition utilization (52.9%, 53.6% with the ECO), channels (11.90
um), SLVT share (3.8% of the partition's cells, 3.6% with the ECO, 2.9% of the top's), port latency
(3 cycles from every lane to every partition) and broadcast depth, the top's floorplan check, scan
shift at both levels (17 chains and 24,939 scan flops at the top, 744 s; 2 chains at the partition,
and again on the ECO partition), x-propagation at RTL and gate level at both levels, the hand-off SDC
(1,872 of 1,872 port delays at the partition and 12,888 of 12,888 at the top, in func and shift at
SS, TT and FF, and the ECO partition's), the partition's views against flat timing on its 129 lane
inputs (largest difference 0.00 ps at SS and FF), and **flat timing**:

======  ======  ==========  =========  =====================================
mode    corner  setup WNS   hold WNS   source
======  ======  ==========  =========  =====================================
func    SS      +6.8 ps     +26.1 ps   ``build/flat``
func    FF      +264.4 ps   +10.2 ps
shift   SS      +557.5 ps   +26.1 ps
shift   FF      +783.5 ps   +10.2 ps
======  ======  ==========  =========  =====================================

With the ECO partition (``build/flat_eco``): setup +6.8 ps at SS and hold at FF +10.2 ps in func
and in shift. Inside the partitions flat timing reads setup +0.0 ps and hold +3.0 ps against the
partition's own sign-off (-7.3 and +2.7 ps for the ECO partition against the plain partition's
sign-off, whose setup is 7.3 ps above the ECO partition's own).

Failed, as listed in ``signoff/pending``:

- partition insertion at SS: 250.3 ps from the pin against 200 ps (252.1 ps with the ECO);
- tap skew at SS: 18 misses, as above; at FF it passes.

``make signoff`` therefore ended with the status 2 of those two targets, at 11:37:58 UTC. The
hand-off (``build/handoff/``) was built for all four levels.
