txf_top global route of the revised floorplan
=============================================

The top of runs/txf_top_place_3.rst was taken through the clock-tree stage and global route with
the partition of runs/txf_sc_port_clock_1.rst (``make top-grt8``, 4 threads). Four global routes
were made. None reached the state in which detailed routing should start.

The trunk's spacing rule in global route
----------------------------------------

With the 32 trunk and tree nets kept at double width and spacing, the global router dropped the
rule of one congested clock net after each set of 15 rounds and started again::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: partition_clock__clock
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_3_clock
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: partition_clock_01_clock

Each set took about 9 minutes, and the run was stopped after 40. Global route now takes every
rule off, and the detailed-routing stage puts the trunk's rule back from the list that the
clock-tree stage writes (reports/7_cts_trunk_nets.rpt).

Tree stage length
-----------------

A probe with the trunk and tree repeaters 100 um apart instead of 50 read the same 472 ps to the
partition pins on the placement estimate, and 795 ps on global-route parasitics against 584 ps
(the wires between repeaters are resistive on M4 to M7 at default width). The 50 um stage stays.

Lane repeaters
--------------

The lane repeaters stood in rows from the partitions' north edge down, 10 um of channel for the
middle channel's 1,016 repeaters. The overflow lay in the channels between partitions 3 and 4
(x = 380 to 400 um: 4,108) and 4 and 5 (912), at y = 60 to 80 um. They are now spread over the
upper 48 um of every channel with one row stride (every third row, 21 to a row). The overflow fell
to 1,958, but the words now run down the channel to their repeaters and back up, and the station
registers drive those wires themselves::

   g_lane[2].g_east.u_station.lane_word[57]$_DFF_P_/QN   56.9 fF  slew 559.9 ps  150.0 ps
   lane_repeater_216528580/Y (BUFx4)                      52.2 fF  slew 139.6 ps  630.6 ps
   _17056_/Y (OA222x2)                                     1.8 fF  slew  60.1 ps  655.8 ps

Repair before the tree works from placement parasitics, which do not see the detours of the
congested band, so these drivers were left as synthesis made them.

Figures
-------

Global-route parasitics, the flow's report (reports/8_grt.rpt):

==================================  ===============  ===============  ===============
Figure                              stacked, 50 um   stacked, 100 um  spread, 50 um
==================================  ===============  ===============  ===============
overflow (gcells)                   6,876            6,836            1,958
setup WNS at SS                     -451.4 ps        -565.5 ps        -913.9 ps
setup TNS at SS                     -74.3 ns         -92.1 ns         -42.3 ns
hold WNS at FF                      -77.5 ps         -90.3 ps         -120.0 ps
partition pins at SS, mean          584.1 ps         795.0 ps         631.9 ps
partition pins at SS, spread        44.5 ps          104.0 ps         68.2 ps
longest hop through repeaters       not reported     not reported     573 um (reach 375 um)
==================================  ===============  ===============  ===============

On the placement estimate after the tree the partition pins read 472.1 ps at SS (budget 400 ps),
every column's port registers lay within 10 ps of the port target at SS and FF, and setup was
-26.9 ps. Global routing takes the clock and the lane words through the congested middle of the
band, so the tree, balanced on the estimate, spreads by 44 to 68 ps at the pins once routed.

Station drivers and the trunk's height
--------------------------------------

Two more global routes were made from the spread placement. In the first the trunk and tree were
built 16 rows above the partitions' north edge instead of 2, out of the band's most congested rows.
In the second every lane and station register also got a BUFx12f beside it to drive its word, and
the lane repeaters became BUFx8. The placement stage now also lifts the few logic cells that
legalization pushed into a channel back into the band, because the floorplan check failed on two
or three of them in every placement of this floorplan.

=====================================  ===============  ===============  ===============
Figure                                 spread           trunk raised     drivers, BUFx8
=====================================  ===============  ===============  ===============
overflow (gcells)                      1,958            2,041            1,412
setup WNS at SS                        -913.9 ps        -579.4 ps        -282.4 ps
setup TNS at SS                        -42.3 ns         -60.5 ns         -28.1 ns
hold WNS at FF                         -120.0 ps        -74.4 ps         -78.9 ps
partition pins at SS, mean             631.9 ps         625.9 ps         603.8 ps
partition pins at SS, spread           68.2 ps          24.0 ps          37.1 ps
=====================================  ===============  ===============  ===============

The worst path now runs from a station of lane 2 to the slice of partition 4. The word takes
377.7 ps and 206.4 ps through two repeaters and 352.9 ps on the wire from the last one up to the
slice, and the launch and capture clocks, 160 ps apart, leave 94 ps to OCV after the common path's
credit. Hold misses by up to 78.9 ps at FF on the ``lane_valid`` inputs into the stations.

What was not done
-----------------

No global route here meets the rule for starting detailed routing (no overflow, timing nearly
met). The clean-checkout run of ``make signoff`` was started at commit dc131fe, from the spread
variant, before the last two routes were made, so its routed figures are those of the spread
variant. The last variant is the flow's from commit 43792ab on and has not been routed in detail.
The remaining misses point at the vertical runs in the channels, which land on M2 to M5 and take
detours in the congested band, and at the clock's length, which gives 94 ps of OCV on a hop.
