txf_top detailed route of the fixed-row floorplan
================================================

The global route of runs/txf_top_grt_9.rst (variant D, no overflow) was routed in detail with
``make top-route`` (12 threads, twenty iterations at most).

First route: the trunk's rule at double width on M4 to M7
---------------------------------------------------------

The router cleared 20,605 violations to 36 in 56 minutes, and iterations 9 to 20 did not clear the
last ones (20,605, 4,901, 4,211, 252, 102, 70, 52, 46, 46, 30, ... 27, 42, 36). All 36 were of one
kind, on the trunk and tree nets that carry the double-width rule::

   violation type: Rect Only
     srcs: net:partition_clock_1_r1_clock
     bbox = (439.9050, 82.3560) - ... on Layer M4

The kit requires every shape on M1 to M7 to be a rectangle (LEF58_RECTONLY). At twelve places on
M4 and M5 beside the tree's repeaters, a double-width wire and the enclosures of its vias merged
into shapes that are not.

Second route: double width on M6 and M7 only
--------------------------------------------

The routing stage now gives those nets a rule of its own, double width on M6 and M7 and double
spacing on M4 to M7, in place of the clock-tree stage's double width on M4 to M7. The global route
was made with the wider rule, so its guides still hold. The router reached no violation after
eight iterations (19,141, 4,569, 3,763, 205, 2, 1, 1, 0) in about 40 minutes.

==========================  ===================  ===================
figure                      double width M4-M7   double width M6-M7
==========================  ===================  ===================
violations after iteration 0  20,605             19,141
violations at the end       36 (Rect Only)       0
iterations                  20                   8
time                        56 min               about 40 min
==========================  ===================  ===================

The first route was also taken through extraction (the ECO stage's first step): setup -56.0 ps at
SS (a slice's far request register, placed two columns from the ``in_data`` registers it selects,
and the lane data into the lane registers), hold -66.0 ps at SS and -65.5 ps at FF on the lane
inputs, and the partition pins at 517.0 ps at SS.

Repair on the routed top
------------------------

The top's ECO stage (``make top-eco``) extracts the routed top, swaps RVT cells on failing setup
paths to LVT of the same layout, and then repairs with new cells on that extraction, with an
incremental global route and a detailed route of the changed nets.

==========================  ============  ============  ============  ============
figure                      extracted     LVT swaps     new cells     
==========================  ============  ============  ============  ============
setup WNS at SS             -60.3 ps      +0.6 ps       -14.8 ps      
setup TNS at SS             -1.85 ns      0             -0.08 ns      
hold WNS at SS              -63.0 ps      -63.0 ps      +36.9 ps      
hold WNS at FF              -59.3 ps      -59.3 ps      +10.2 ps      
==========================  ============  ============  ============  ============

The swaps took 592 cells to LVT in two rounds. The hold misses are the lane inputs: the port's
minimum delay of zero against the lane registers' late capture clock. The resizer's hold repair
left them (RSZ-0064, "Unable to repair all hold checks within margin"), since the same nets feed
the word gates, whose setup has no room. The stage therefore puts a delay cell (HB1 to HB4, the
largest whose delay at SS leaves 25 ps of the pin's setup slack) on the latest pin of each failing
path that can take one, which delays that pin alone: 82 cells in two rounds. The figures after the
new cells are read with the new nets at no wire, before routing.

The first detailed route of the change stopped six minutes in::

   [ERROR DRT-1231] Pin g_lane\[4\].g_west.u_station.lane_word\[8\]$_DFF_P_/SE does not have access point

a scan enable that the repair had not touched, beside a new delay cell. The stage now routes again
every net of a cell within a row and 1 um of a new or resized cell (1,495 nets besides the 102
changed ones), and the route went through.
