Top flow: port paths timed as sign-off times them
=================================================

The second clean-checkout run (runs/release_2.rst, commit 45f7cd6) left the top at hold -9.4 ps at
FF on ``lane_valid[4]`` into ``g_lane[4].g_west.u_station.lane_valid``, where the flow's own final
report read +2.5 ps. This record gives the cause of that difference, read on the release_2 build,
and the change that followed (flow/port_reference.tcl and ``constrain_with`` in flow/corners.tcl).

What was read
-------------

Each reading below loads the release_2 top's final database and its final extraction
(``build/txf_top/9_final.odb`` and ``9_final.spef``) in an OpenROAD session with the slow and fast
corners, as the flow's stages load them, and reports the three endpoints' worst hold at FF and
worst setup at SS. Sign-off's figures are from its own timing reports of that run (func mode, one
corner a session) and from an OpenROAD session that loads sign-off's inputs as its script does.

=========================================================  ==========  ==========  ==========
session                                                    lane_valid  word[127]   word[120]
                                                           hold/setup  hold/setup  hold/setup
=========================================================  ==========  ==========  ==========
A: the flow's order (SDC read before the extraction)       +9.4/46.4   +13.0/15.8  +23.5/11.1
B: extraction read before the SDC                          -7.2/74.0   -3.6/43.4   +6.9/38.7
C: as B, with the port delays counted per corner           -9.4/72.8   -5.8/42.2   +4.8/37.5
sign-off (FF for hold, SS for setup, one corner each)      -9.4/72.8   -5.8/42.2   +4.8/37.5
=========================================================  ==========  ==========  ==========

In ps. C's worst hold at FF (-9.4 ps) and worst setup at SS (+13.4 ps) over the whole top are
sign-off's too.

Cause
-----

The port delays count from the register nearest the mean clock arrival (``at_mean_arrival``, the
sign-off helper that the SDC sources). That register is chosen from the arrivals at the moment the
SDC is read.

- **Read before the parasitics (A against B).** ``load_stage`` reads the SDC straight after the
  database, so the flow chose its reference register from arrivals without wires:
  ``g_sc[0].u_slice.equal_word[16]`` in place of sign-off's. Every port path into lane 4 then read
  16.6 ps more hold at FF and 27.6 ps less setup at SS than sign-off: the ECO stage's delay-cell loop
  saw 46.4 ps of setup room at the lane_valid register (it wants 60 ps for its smallest cell) where
  sign-off has 72.8 ps, and saw hold met.
- **Both corners in one session (B against C).** With both corners loaded, the helper takes the
  register nearest the mean at both; sign-off, with one corner loaded, takes the one nearest at
  that corner (``g_lane[1].take_near[0]`` at FF, ``g_sc[3].u_slice.far_5[7]`` at SS). Their early
  arrival at FF differs by 2.1 ps and their late arrival at SS by 1.2 ps.

Change
------

- flow/corners.tcl: ``constrain_with`` sets a stage's parasitics, reads the SDC again and sets the
  parasitics once more, since a load that the SDC sets is timed wrongly until then. The top's
  clock-tree repair (placement parasitics), global-route report, ECO steps, threshold swaps and final
  report use it.
- flow/port_reference.tcl, sourced by the top's flow SDC: in a session with both corners, each port
  delay with a reference pin is moved by the difference between the arrival that the timer takes
  at the helper's register and the one at the register chosen at that side's corner alone (setup at
  SS, hold at FF). With one corner loaded the delays pass unchanged; sign-off's SDC files are
  untouched.
- flow/txf_top/eco_repair.tcl: the port-path hold margin goes from 30 ps, which covered the 10.4 ps
  read earlier between the two choices of register, to 20 ps; the delay cells ask for 20 ps of
  setup room above their own delay at SS in place of 25, and a BUFx2 (about 20 ps at SS) joins
  them for the word registers, whose setup at SS is about 40 ps.

Not changed: the partition's flow reads its SDC before its parasitics too. Its sign-off passes
(hold +9.5 ps, setup +34.3 ps at release_2), so it was left as it is, and its stages were not read
for the same difference. The tap skew at lane 4 (its port registers 29 ps after the mean at FF)
stays as listed under ``tap_skew``.

The clean-checkout run of this change is runs/release_3.rst.
