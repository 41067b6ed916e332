Sign-off of the top on the revised floorplan
============================================

``make signoff-top SIGNOFF_ARGS=--record`` (four threads) at commit 7882922, on the top built by
``make top-final`` in a build folder whose stages make had built in this order: the partition of
commit 4716b98 (signed off, runs/txf_sc_signoff_7.rst), the top's placement and global route of
runs/txf_top_grt_9.rst (variant D), the detailed route and repair of runs/txf_top_route_4.rst. It
is the first whole run of the top on the revised floorplan. It took 37 minutes, most of it in DRC
and mutants. It is not the clean-checkout run that the release needs.

The flow's own report on the final extraction read setup +5.6 ps at SS, hold +36.9 ps at SS and
+9.0 ps at FF, and the partition pins at 491.7 ps mean at SS.

txf_top: SIGNOFF FAIL, 23 checks passed::

   PASS  lock size structure design equiv crossings bench rtl coverage placement grid power
         parasitics corners macros gatesim ir exceptions constrained sdc mutants levels goals
   FAIL  drc          6 of 'M6 vertical width may not be an even integer multiple of its minimum
                      width' (M6.W.3) at (345.55, 82.70), (345.46, 82.70), (439.90, 82.70) and 3 more
   FAIL  lvs          only its pending row: nothing fails under txf_top:lvs
   FAIL  clocks       only its pending row: nothing fails under txf_top:clocks
   OPEN  routing      one M6 spacing between _08144_ and partition_clock_10_clock at (447.250, 61.880)
   OPEN  slack        hold/func/FF and hold/shift/FF: -3.054 ps, lane_data[580] to
                      g_lane[4].g_west.u_station.lane_word[68]$_DFF_P_/D; 19 of 12,416 endpoints miss,
                      by 19.9 ps in all
   OPEN  electrical   1,772 pins over the 0.32 ns slew limit at SS (1,179 at TT, 1,389 at FF), worst
                      g_sc[4].u_slice.equal_word[36]$_DFF_P_/SE at 0.662 ns; one load, _23644_/Y,
                      23.23 fF against 23.04 fF

Setup passes in every mode and corner (+10.1 ps), and so do port skew, clock slew, LVS (the GDS's
metal and vias traced to the cells' pins), IR drop (1.74% on VDD against 2.2%, from 88 bump sites
of each rail), gate simulation and the crossings. The pending rows of clocks and LVS have been
removed.

======================  ===============================  ===============================
item                    first floorplan (signoff_2)      revised floorplan (this run)
======================  ===============================  ===============================
setup at SS             -440.2 ps, 473 endpoints         +10.1 ps
hold, worst             -113.7 ps (TT); 789 at FF        -3.1 ps at FF, 19 endpoints
port skew at SS         74.8 ps, 599 registers over      passes
slews over the limit    5,806 at SS                      1,772 at SS
router and DRC          six router violations            one M6 spacing, six M6.W.3 markers
LVS                     two M7 shorts                    passes
======================  ===============================  ===============================

Causes
------

- **Slews.** Of the 1,772 pins, 1,148 are scan-enable pins behind the column taps of ``scan_en``,
  and most others are slice inputs and outputs in the band. ``repair_design`` ran on placement
  parasitics only (placement and clock-tree stages), and the ECO stage repairs timing but not slew
  on the routed top's extraction.
- **Hold.** The delay cells of the ECO stage were sized on the flow's extraction with a margin of
  10 ps, and with the new nets at no wire. The flow read +9.0 ps at FF where sign-off reads
  -3.1 ps.
- **M6.W.3.** The trunk and tree carry double width on M6 and M7. Where M6 runs vertically for a
  short jog near the tree's repeaters, twice the minimum width is an even multiple, which the kit's
  rule bars. The detailed router does not check this rule. The same places had the Rect Only
  violations of the first route on M4 and M5 (runs/txf_top_route_4.rst).
- **M6 spacing.** One signal passes the double-width trunk over partition 4 at the LEF spacing; the
  router held the trunk's own rule and reported nothing.

Not run
-------

txf_top_eco, the hand-off of the top and the clean-checkout ``make signoff`` were not run on this
flow. Flat timing was run (``make flat-timing``, commit 7882922): setup passes in func and shift at
SS and FF, and hold at FF misses by 5.2 ps in func (74.7 ps in all) and 4.1 ps in shift on the same
lane inputs, 2.1 ps worse than through the views.
