Top ECO stage: the causes of the 83 slews and of the thin port hold, and their fixes
===================================================================================

The release run (runs/release_1.rst, commit a928665) and the threshold-swap run after it
(runs/txf_top_signoff_4.rst, commit 5269aaf) left the top open by 83 slews at SS and with 0.2 ps
of hold at FF, -0.9 ps in flat timing. This record gives what was read on that build, the causes,
the changes of commit 45f7cd6, and the stage-alone runs that tried them. The clean-checkout run
of that commit is runs/release_2.rst.

What was read
-------------

- **The flow's extraction is sign-off's.** On the threshold-swap build's final database, the flow's
  own extraction (``extract_parasitics`` with the kit's rules, after ``setRC.tcl``, which sets the
  cut resistances of V1 to V9 in the database: 17.2 ohm on V1 to V3) reads ``_18311_/B1``,
  ``_17871_/A2`` and ``lane_repeater_200630247/A`` at SS as sign-off does, to the digit (0.4232,
  0.4054 and 0.3978 ns). Of the two other pins checked, the flow read one 0.4% slower and one (a
  scan-enable pin, which sign-off's func mode holds constant) 5.5% slower. The earlier reading, that
  the flow's extraction is 10 to 25% faster than sign-off's, was wrong: the slews came from nets
  that changed after the slew repair had judged them.
- **Where the 83 slews come from.** 25 distinct nets, by their drivers on the final database:

  =========================================  ====================================================
  nets                                       cause
  =========================================  ====================================================
  nine INVx1 (RVT) drivers of two pins, and  driver-limited: 0.30 to 0.39 ns at the driver
  three OAI21x1 slice outputs
  ten buffer and flop outputs (BUFx2 to      wire-limited: 0.02 to 0.27 ns at the driver, 0.32
  BUFx12f lane copies and drivers, one       to 0.41 ns at the far pin; nine of the 83 pins
  SDFHx2)                                    are lane-repeater inputs
  a BUFx4f of the slew repair's own split    the group's route came out longer than its
  (``eco_slew36741``)                        placement estimate: 0.19 ns at the driver, 0.42
                                             ns at ``_18311_/B1``
  a BUFx24 scan-enable column (92 pins)      0.07 ns at the driver, 0.35 to 0.37 ns at the
                                             far SE pins
  a TIEHIx1 with two pins                    the pair's tie cell sat at the pair's centre,
                                             far from both; 0.39 ns at
                                             ``u_apb_reset_core.meta$_DFF_PN0_/D``
  =========================================  ====================================================

  The slew repair ran once, on the routed top's extraction before the setup and hold repairs. The
  nets that those repairs changed, and the nets whose route changed in the stage's own global and
  detailed route, were not judged again.
- **Why sign-off reads port hold 10 ps worse than the flow.** The ports' input delay counts from the
  register nearest the mean clock arrival (the SDC helper's ``at_mean_arrival``). With SS and FF
  loaded together, as in the flow, the helper takes the register nearest the mean at both corners
  (``east_word[159]$_DFF_P_``, 425.3 ps at FF); sign-off loads one corner a session and takes the
  register nearest the FF mean (414.9 ps at FF in the flat report). A port path therefore has 10.4
  ps more hold in the flow than in sign-off. Register-to-register hold reads the same in both
  (``u_cfg_bridge.ack_sync``, +14.7 ps in each). The one flat-timing hold miss, -0.9 ps at
  ``g_lane[4].g_west.u_station.lane_word[127]``, is such a port path: its register's clock comes
  109 ps after the reference, so the path needs about 117 ps at FF, and ``hold32940``, the hold
  cell at the port that the threshold swap had made LVT for setup, is on both its setup and its
  hold path.

Changes (commit 45f7cd6)
------------------------

- flow/txf_top/eco_slew.tcl: the first pass aims at 260 ps (it was 280). A tie net gets a tie cell
  at each pin, the old one keeping the pin nearest to it.
- flow/txf_top/eco_slew_grt.tcl, a new step of the ECO stage between the repair and the route: the
  repaired top, all its signal wires removed, is routed globally, and the slew pass runs again on
  the global route's parasitics at 250 ps, so that the repairs' new nets and the nets whose route
  changes are judged. Its cells are legalized, and flow/txf_top/eco_route.tcl then makes the global
  and detailed route of the whole top again. In that step the resizer refused ``insert_buffer``
  once a resize had marked a net's parasitics for estimation again (``EST-0104 inconsistent
  parasitics state``), so there the buffers and their nets are made in the database, as the tie
  cells always were.
- flow/txf_top/eco_repair.tcl: delay cells on paths from input ports at 30 ps of hold in the flow
  (it was 20), for the 10.4 ps above.
- flow/txf_top/post_swap.tcl (stage 8_post): after the setup swaps, cells on paths under 5 ps of
  hold (20 ps from ports) at SS or FF go from LVT to RVT where their pins have 25 ps of setup at SS,
  one at a time, and are taken back if the worst setup slack falls below 5 ps or below where it
  was; then the RVT drivers of pins over 310 ps at SS go to LVT, each taken back if the worst hold
  slack falls.
- flow/txf_top/place.tcl and flow/txf_top/taps.tcl: the lane and station registers are sorted by
  name, not by database handle, so that placement repeats from run to run.

Stage-alone runs on the release build
-------------------------------------

Both ran on copies of the threshold-swap run's build, at 8 threads for the ECO steps and 4 for
8_post, by calling the stage scripts directly.

1. **8_post** on that build's ECO result (release_1's ECO stage): the setup swaps as before (21
   cells to LVT, setup at SS -79.8 to +14.1 ps on the flow's extraction); then 53 cells to RVT, which
   took hold at FF from +7.6 to +11.4 ps and setup at SS to +9.2 ps; then 18 RVT drivers to LVT,
   which took the pins over 0.32 ns at SS from 91 to 67. Nine of those are the partitions'
   ``test_mode`` pins, held constant by case analysis, which sign-off does not count. The first
   try stopped in the timer (an assertion in ``sta::Path::prevArc``): a slack query between two
   path searches drops the first search's path ends, so the paths are now read first, as in the
   delay-cell loop of the ECO stage.
2. **The new ECO stage** from that build's ``8_eco_swap.odb``: the first pass judged 536 nets over
   260 ps (320 drivers resized, 215 nets split into 875 groups), hold repair and 326 delay cells
   followed (1,224 cells added in all). On the new global route, 82 nets were over 250 ps, with
   test_mode: 51 drivers were resized and 30 nets split into 45 groups. The second global route
   had no overflow (19.7% of the tracks used). The detailed route was stopped after its first
   iteration (18,291 violations, as in the release run's ECO route) to leave the memory to the
   clean-checkout run of the same commit, whose top was about to reach its own detailed route; two
   detailed routes of the top do not fit in the machine's 47 GB together.

The figures of the whole stage come from the clean-checkout run (runs/release_2.rst).
