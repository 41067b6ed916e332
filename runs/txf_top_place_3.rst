txf_top placement on the revised floorplan
==========================================

The top was placed again on the 74 um partition, with a 22 um north band, the broadcast copies
kept apart in synthesis, a buffer at every port, the middle stage of the broadcast anchored at the
middle of the strip and the lane repeaters in the channel columns (``make top-place``).

Global placement diverged three times before it converged::

   [INFO GPL-0015] Region area:                  1985.096 um^2
   [INFO GPL-0017] Fixed instances area:         8372.419 um^2
   [INFO GPL-0019] Utilization:                    -1.517 %
   [INFO GPL-0023] Placement target density:      -0.0100
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

- Soft placement blockages over the channels and the south band: the placer adds every blockage
  to the fixed area of each region, so the west fence (2,000 um2) counted 8,400 um2 of fixed area
  and got a negative target density. Blockages were replaced by fixed decap tiles that are taken
  out after placement.
- Tiles laid over taps, anchored output buffers and the partitions' keep-outs left 1,519 bins with
  more fixed area than the bin holds. Overflow then stayed at 0.16 to 0.17 for 2,000 iterations,
  with and without timing-driven mode, and at 0.20 to 0.22 at a target density of 0.5, until the
  step length diverged. A probe without tiles converged (overflow 0.10 at iteration 1,440). Tiles
  now go only on free sites, and placement converges.
- Timing-driven placement kept the repairs that it made while cells were still far from their
  final places. The port buffer of ``lane_take[7]`` stood at its pin, but its net had been
  buffered through x = 192 um and back (-486 ps at SS after the tree). Placement now keeps none
  of its repairs (``-keep_resize_below_overflow 0``); repair follows in the placement stage.

The floorplan check on the placed top (``make top-floorplan-check``) passes every rule::

   pass  north band: 22.39 um above the partitions, at least 21.0
   pass  broadcast copies: own stage registers per partition [40, 40, 40, 40, 40, 40, 40, 40], at least 40 wanted
   pass  broadcast stages above their partitions: 320 in the band over their own partition
   pass  broadcast middle stage: 47 registers, 47 within 30.0 um of the middle (393.1 um) in the band
   pass  channels: only repeaters and clock buffers between the partitions
   pass  south band: only the 2064 output buffers

On the earlier merged netlist the same check fails (39 registers drive the broadcast pins of
several partitions), and on the first pass's placed top it fails the band, copies, middle stage,
channels (2,857 other cells) and south band (343 other cells).

=====================================  ==================  ==================
figure                                 txf_top_place_2     txf_top_place_3
=====================================  ==================  ==================
strip                                  631 x 102 um        766 x 102 um
north band                             12 um               22 um
registers                              5,248               5,531
pin-stage copies                       1 (merged)          8 x 41
port buffers                           outputs only        3,219
lane repeaters in the channels         none                3,250
=====================================  ==================  ==================
