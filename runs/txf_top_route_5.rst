txf_top route and ECO stage after the first whole sign-off
=========================================================

The first whole sign-off of the top on the revised floorplan (runs/txf_top_signoff_3.rst, commit
7882922) missed by hold at FF on 19 lane inputs, by 1,772 slews at SS, by one load, by one M6
spacing and by six M6.W.3 markers. Three changes went into the flow, and the ECO stage then needed
two more before it ran through. Every run below is a ``make signoff`` from a clean checkout
(``build`` empty, an empty ``HOME``) or a stage of one; the last of them is the release run
(runs/release_1.rst).

Causes and changes
------------------

- **M6.W.3 and the M6 spacing.** The kit's technology LEF lists the widths that M6 and M7 allow
  (LEF58_WIDTHTABLE: 32, 160, 288, 416 and 544 nm), and its deck flags every M6 or M7 wire end
  whose width is an even multiple of 32 nm (M6.W.3 and M7.W.3 measure the edge across the wire's
  end). The trunk's 64 nm wires broke that at six sampled ends, and a wire of 64 nm needs 72 nm to
  its neighbours (the layer's SPACINGTABLE), which the detailed router did not hold against
  ``_08144_``. The routing stage's rule for the trunk and tree (``clock_trunk_route``) is now the
  minimum width at double spacing on M4 to M7 (commit f2556ea).
- **Slews.** On the routed top's extraction, 30 scan-enable nets behind the column taps (a BUFx24
  for 60 to 121 scan-enable pins) read up to 0.66 ns at their far pins, and a few hundred nets of
  one to twelve pins from small drivers (the slices' OAI21x1 outputs, BUFx2 lane copies, flop
  outputs and one TIEHIx1 with twelve pins) read 0.33 to 0.59 ns. The placement estimate had seen
  none of them. flow/txf_top/eco_slew.tcl now repairs them in the ECO stage on the extraction,
  against 280 ps (the limit is 320 ps): the smallest larger driver of the same function and
  threshold that is enough; otherwise the pins in groups of at most ten by halving the longer side,
  with a BUFx4f at each group's centre (halfway along the wire for a single group), and a tie cell
  of its own for every two pins of a tie net. ``test_mode``, held constant by case analysis in
  every mode, is left out.
- **Hold.** The delay cells of the ECO stage were sized on the flow's extraction with 10 ps of
  margin, and sign-off read the lane inputs 12 ps worse. Paths from input ports now get delay
  cells at 20 ps of margin, the rest at 10 ps.

ECO stage attempts
------------------

===========  =========  ===================================================================
attempt      commit     result
===========  =========  ===================================================================
1            f2556ea    clean-checkout ``make signoff``: the top routed with 0 violations
                        (36.6 min, 25.2 GB peak); in the ECO stage, hold repair at 20 ps
                        everywhere found 2,029 endpoints under the margin and stopped at
                        its buffer limit after 804 buffers (RSZ-0060). The run stopped after
                        68 minutes.
2            b225e24    hold repair at 10 ps with a buffer limit of 5%, delay cells at 20 ps
                        on paths from input ports. Run as a stage alone on attempt 1's
                        routed top: 1,001 new cells (736 for slew, 215 delay cells) and
                        16,004 nets routed again beside them; the detailed router stopped
                        in its third iteration on ``u_sf_ctrl.arm_state[4]$_DFF_P_/SE``
                        without an access point (DRT-1231). The clean-checkout run of this
                        commit was stopped in its detailed route.
3            a928665    every signal net routed again from a new global route after the
                        repair. Run alone on attempt 1's routed top: no overflow, 18,228
                        violations after the first iteration and 4,193 after the second,
                        stopped there to give the machine to the clean-checkout run of the
                        same commit (runs/release_1.rst), whose ECO stage routed with no
                        violation.
===========  =========  ===================================================================

The detailed router's pin access is computed with the wires in place. Where a repair changes a
scan-enable net and leaves its neighbours' wires, the SDFHx1's SE pin can be left with no access
point. The help of the installed ``signoff`` (closing, ECOs) reports the same stop and the same
cure, destroying every wire and keeping the guides, at a slack change within 7 ps. Here the
global route is made again as well, in the global-route stage's own settings.

Result in the clean-checkout run (runs/release_1.rst)
-----------------------------------------------------

==========================  ==========================  ==========================
figure                      7882922 (signoff_3)         a928665 (release_1)
==========================  ==========================  ==========================
slews over 0.32 ns at SS    1,772                       83
loads over their limit      1                           0
M6.W.3 markers              6                           0
routing rule violations     1 (M6 spacing)              0
setup at SS                 +10.1 ps                    -70.2 ps (8 endpoints)
hold at FF                  -3.1 ps (19 endpoints)      +1.9 ps
partition pins at SS        491.7 ps mean               486.9 ps mean (flow)
cells added in the ECO      99                          993
==========================  ==========================  ==========================

The setup miss is new: a hold cell that the repair sized at no wire took 204 ps once routed
(runs/release_1.rst, Setup). The threshold-swap stage that follows the ECO stage from commit
5269aaf closes it without new wire (runs/txf_top_signoff_4.rst).
