txf_top global route: band density and M6 over the partitions
==============================================================

The first global route of the placement with the top's clock tree (``txf_top_cts_3``) ran two rounds
of congestion repair in a probe and stopped far from routable::

   M2              507002        432010           85.21%            51 /  3 / 161880
   M4              505543        402075           79.53%            41 /  2 / 137093
   M6              768966        597140           77.65%            36 /  2 / 180237
   Total          3838449       2444855           63.69%            136 / 65 / 762054

Two causes were found. The north band held 4,013 um2 of cells in 7,788 um2 (52%), with the
placer's target density at 0.55, so its M2 and M4 were full and nets spilled onto M6 over the
partitions. And the global router sees M6 over a partition at about 45% of its tracks: M6 gave
1,077,917 resources with the partitions in place and 1,752,291 with them removed, while M7 was
the same in both. A small case with eight blocks whose only obstructions fill M1 to M5 gives the
same reduction, which follows the fully obstructed layer below (with M1 to M4 obstructed, M5 is
reduced and M6 is not). Neither the supply straps nor the blocks' pins change it, and an
obstruction of the block itself on M5 does not cause it::

   blocks obstruct M1 to M5                          M6  1,083,946
   blocks obstruct M1 to M4, block obstruction M5    M6  1,764,070

The top now reads a copy of the partition's LEF without its M5 obstructions
(``flow/txf_top/partition_view.py``), and the routing stage obstructs M5 over each partition for
the routers and removes the obstructions once the detailed route is written. The partition's GDS
still carries all of its M5, which the top's DRC sees.

Each fix was judged at global route on its own placement and tree, two rounds each:

=====================================  ============  ============  ============  ============
run (placement density, M6/M7 derate)  0.55, 25%     0.55, 5%      0.45, 5%      0.35, 5%
=====================================  ============  ============  ============  ============
total demand                           2,444,855     2,445,080     1,664,316     1,742,839
total overflow                         762,054       706,305       320,526       168,639
largest gcell overflow, H / V          136 / 65      139 / 71      92 / 54       51 / 23
setup WNS at SS after the tree         +1.0 ps       +1.0 ps       -3.6 ps       -2.0 ps
=====================================  ============  ============  ============  ============

The remaining overflow at 0.35 lay over the partitions in the middle of the strip (x from 250 to
500 um) on M6, where the router counted less than half the tracks. The flow takes a target density
of 0.35 with the partition view above; a target of 0.30 gave 188,943 with more wire (2,064,678).

The placement at 0.35 is drawn in doc/images/txf_top_placed.png (cell outlines only): the band logic now fills the channels between the partitions.
