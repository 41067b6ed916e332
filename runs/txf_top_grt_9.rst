txf_top global route with the lane words at fixed rows
=======================================================

The top was taken from global placement through global route (``make top-grt8``, 4 threads) with
the partition of commit 4716b98, in five variants side by side. The last one, D, is the flow from
this record's commit on, and its global route is the first of the revised floorplan to meet the rule
for starting detailed routing: no overflow and timing nearly met.

Cause
-----

In runs/txf_top_grt_8.rst the lane repeaters of a channel took their rows channel by channel, 12
to a row, so that the middle channel's 1,169 repeaters stood in a block 10 um wide and 26 um tall,
and a word changed its height at every channel. The block's 2,338 inputs and outputs had to leave
it sideways, where over the partitions only M6 runs (about 4.2 tracks for each 0.27 um row), or up
and down the channel on M3, M5 and M7. The overflow (1,412 gcells in the last variant) lay on M5 to
M7 there and in the band above it.

Fixes, in every variant below
-----------------------------

- Each word gets one row for all the channels that it crosses. The longest words are placed first,
  each at the highest row that is free in all of its channels. A channel's column runs from the
  partitions' south edge to the top of the band. A band row takes six repeaters and a row beside
  the partitions three.
- The middle register of the slot-map write enable is anchored with the rest of the middle stage.
  It drives only the partitions' stages and the slices, not a partition pin, so the anchoring
  missed it, and the placer put it beside partition 0 (the 577 um hop of runs/txf_top_grt_8.rst).
  The floorplan check now counts it: on the placed top of commit dc131fe it fails (48 registers,
  one of them away from the middle), and on this flow's placement it passes.

Variants
--------

=============================  ==========  ==========  ==========  ==========  ==========
figure                         A           B           C           D           E
=============================  ==========  ==========  ==========  ==========  ==========
north band (um)                22.14       28.08       28.08       28.08       25.11
words with repeaters           1,774       n/r         1,341       1,341       1,630
of them at band rows           729         n/r         908         908         921
overflow (gcells)              93,041      0           0           0           not ended
global-route time              26 min      3.5 min     4.6 min     3.7 min     over 26 min
setup WNS at SS                -1,331.3    -121.0      -239.4      -39.7
setup TNS at SS (ns)           -264.9      -13.8       -19.5       -0.81
hold WNS at SS                 -456.4      -61.4       +35.9       -69.9
hold WNS at FF                 -421.1      -72.8       +9.2        -52.9
partition pins at SS, mean     954.9       578.8       487.0       492.4
partition pins at SS, spread   266.1       41.4        17.9        22.0
M7 nets at partition 3's edge  1,155       n/r         470         464
=============================  ==========  ==========  ==========  ==========  ==========

Times in ps unless marked; n/r: not read from that run. The figures are the flow's own report on
global-route parasitics (reports/8_grt.rpt, reports/8_grt_north_edge.rpt).

- **A** keeps the band at 22 um. The band rows of the channel columns fill, the words beside the
  partitions need 1,155 M7 branches across partition 3's north edge against 1,087 free tracks, and
  global routing breaks down (M2 to M7 all overflow, at x = 250 to 550 um and y = 40 to 100 um).
- **B** makes the band 28 um (die 108 um high). It routes without overflow. The worst path is the
  core reset from the west block's synchronizer to ``lane_take`` of lane 7, about 700 um in one
  cycle. Hold misses on the lane inputs at FF: global route took every clock rule off, and the
  clock read 105 ps later at the partition pins than on the placement estimate.
- **C** is B with the trunk's rule kept in global route, now that the band does not overflow, and
  the core reset synchronizer anchored at the middle of the strip. The clock now reads 13 ps later
  than on the placement estimate, and hold is met. Setup is worse: the reset still runs through a
  chain of synthesis buffers with ten loads each, which ran west and back east (-239.4 ps), and
  the lane_valid fanout to the 128 word gates sits behind two HB4 hold cells (-83.2 ps).
- **D** is C with the core reset's synthesis buffers taken out and a BUFx12f tap for each column
  (as ``scan_en`` has), and a second setup pass after hold repair in the clock-tree stage that
  sizes the lane_valid fanout without removing the hold cells. Setup is -39.7 ps at SS (TNS
  -0.81 ns); the worst paths are a slice's far request to its ``in_data`` register, the lane data
  into the lane registers, and the configuration bridge into the source registers. The second
  setup pass costs hold: -94.5 ps at SS and -77.0 ps at FF at the clock-tree stage, on the lane
  inputs into the lane registers. These are left to a hold repair with new cells on the routed top
  (the top's ECO stage), since hold repair before routing cannot see the routed clock.
- **E** is D with a 25 um band, to see whether a smaller step from the plan's height would do.
  It did not: after fifteen rounds of congestion repair the global router dropped the rule of two
  clock nets and started again (GRT-0273, ``partition_clock__clock`` and
  ``clknet_0_local_clock_4_clock``), as the 22 um band of runs/txf_top_grt_8.rst did, and the run
  was stopped 26 minutes into global routing with overflow left.

Hops
----

The longest Manhattan hop through repeaters is 421.4 um in C and D, from lane 7's input register
to its west station, against the reach of 375.4 um, so the hop check stays BEYOND. The placement of
the lane registers under their pins and of the stations over their partitions leaves it 12% over
the four pitches.

What the height costs
---------------------

The die is 765.990 x 108.000 um against the plan's 765 x 102 um: the encoder and the DSP must
stand 6 um further apart. The specification (Floorplan, Strip) and the README list it as a missed
plan figure.
