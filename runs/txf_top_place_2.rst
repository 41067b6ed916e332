txf_top placement: zero words at the lane register
===================================================

Every slice gated each 128-bit lane word with that lane's valid, so one valid fanned out to
about a thousand gates along the band and the words crossed the middle of the strip through
gating logic and repeaters of their own. The lane input register now stores zero when
``lane_valid`` is low, as the slot contract already requires of a take without a valid, and
the slices pass the word unchanged (commit 0a18909). The run also carries the bridge's reset
guard from commit ce2d8af, which touches only the west block.

Same views and settings as txf_top_place_1 (``make -f flow/top.mk TOP_SC_VIEWS=build/txf_top/sc_views
top-place top-report``)::

   tns max 0.00
   wns max 0.00
   worst slack max 10.14
   worst slack min 0.06
   use of free horizontal tracks 67% (all nets), 50% (east-west signals)

=====================================  ===================  ===================
figure                                 txf_top_place_1      txf_top_place_2
=====================================  ===================  ===================
setup WNS at SS, ideal clocks          -52.4 ps             +10.1 ps
setup TNS                              -86.8 ps             0
hold WNS, ideal clocks                 -7.6 ps              +0.06 ps
nets across the middle line            2,254                1,441
east-west signals at the line          1,166                1,073
use of free horizontal tracks          105%                 67%
=====================================  ===================  ===================

The count is taken from the placed database: a net with pins on both sides of the line needs a
track there; free tracks are those not covered by partition obstructions or supply shapes
within 5 um of the line. Global routing of this placement, the clock tree with the partition's
insertion delay as sink latency, and everything after have not been run. An attempt to keep the
eight per-partition transport registers apart (a keep attribute) made global placement diverge
(GPL-0305) and was withdrawn; the merged flop met timing in this run.
