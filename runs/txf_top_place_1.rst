txf_top placement: first full run on the partition views
=========================================================

The first clean run of ``make top-report`` on the placed partition's views (RTL of commit
5e4961a with the later test fixes, partition views from ``6_abstract`` before its clock tree)
placed the strip but missed timing at SS by 52 ps, with clocks still ideal::

   tns max -86.78
   wns max -52.41

The worst path ran from the single partition-reset flop, which synthesis had made of the eight
equal pin stages, to slice 0's slot-map register through 14 buffers along the strip. The next
paths were a station's valid gating 128 bits of slice 7 through a fanout of about 26 a stage
(-12 ps) and about ten levels in the bridge (-9 ps). Lane reach over four partitions and
``sf_swap`` met. Hold at the lane input registers was -7.6 ps with ideal clocks, since their
minimum input delay is 0 and the register sits at the pin.

The track count across the middle (x = 315.6 um, over partition 3) found 1,166 east-west
signals, close to the plan's 1,150, but 2,254 nets across the line, because repeater trees and
the slice logic under the line add their own nets. That is 105% of the 2,140 free horizontal
tracks (M2 368, M4 249, M6 1,523). Five rounds of global routing left an overflow of 888,586
over the strip, with the band's M2 and M4 about three times over at the line.

=====================================  ============
figure                                 value
=====================================  ============
die                                    631.206 x 102.060 um
cells (txf_sc as a macro)              24,602 after placement, 16,308 after synthesis
setup WNS / TNS at SS, ideal clocks    -52.4 / -86.8 ps
hold WNS, ideal clocks                 -7.6 ps
nets across the middle line            2,254 (105% of free tracks)
pins per edge                          north 1,040, south 2,064, west 122
=====================================  ============

Global routing was not carried further; the fix was taken into the RTL (txf_top_place_2).
