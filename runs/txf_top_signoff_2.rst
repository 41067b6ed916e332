Sign-off of both levels: make signoff on route 3
================================================

``make -j3 signoff SIGNOFF_ARGS=--record`` at commit 4e58a78, in a build folder whose stages were
already built by make (the partition at its signed-off state, the top by
runs/txf_top_route_3.rst), so that make rebuilt only the top's views and the hand-off folder
before the two whole sign-off runs (four threads each) and the project's own scripts ran side by
side. 39 min 11 s in all. The clean-checkout rebuild of every stage in one run has not been made.

txf_sc: **SIGNOFF PASS**, 27 checks (record written; frozen, antenna, rebuilt, levels, goals and
faults not applicable), with the figures of runs/txf_sc_signoff_5.rst.

txf_top: SIGNOFF FAIL, 23 checks passed::

   PASS  lock design bench coverage mutants gatesim size equiv rtl structure crossings placement
         macros grid power ir drc corners parasitics sdc constrained exceptions goals
   FAIL  slack        setup -440.2 ps at SS (g_sc[0].pin[11] to g_sc[7]'s cfg_addr[6], 473 endpoints);
                      hold -112.0 ps at SS, -113.7 ps at TT, -113.4 ps at FF (lane_valid[2] into its
                      station's register, 789 endpoints at FF)
   FAIL  electrical   5,806 slews over 0.32 ns at SS (worst 1.65 ns), 40 loads over the capacitance
                      limit, 42 input ports (41 APB inputs and rst_core_n) with no buffer at the port
   FAIL  clocks       port skew 74.8 ps at SS against 50 ps (599 of 1,041 port registers); one leaf
                      clock pin with a 173.9 ps slew at TT against 60 ps
   FAIL  routing      the detailed router's six violations (three M2 spacings at partition edges,
                      one M7 spacing to VSS, two M7 shorts)
   FAIL  lvs          the two M7 shorts between signals
   FAIL  levels       the partition's run found under build/signoff was a scratch run of an earlier
                      session (txf_sc_whole2, FAIL)
   N/A   frozen antenna rebuilt faults record

Against the first whole run (runs/txf_top_signoff_1.rst): gatesim, ir and drc now pass.

========================  ===============================  ===============================
item                      first run (route 2)              this run (route 3)
========================  ===============================  ===============================
setup at SS               -639.7 ps, 387 endpoints         -440.2 ps, 473 endpoints
hold, worst corner        -129.8 ps (SS); 808 at FF        -113.7 ps (TT); 789 at FF
port skew at SS           78.7 ps, 900 registers over      74.8 ps, 599 registers over
slews over the limit, SS  5,399                            5,806
IR drop, VSS / VDD        2.379% (fail) / pass             1.915% / 1.863% (limit 2.2%)
DRC, judged rules         markers in 11                    none (134,557 markers in rules
                                                           that stock blocks break too)
routing markers           about 8,300, 19 M5 contacts      6, the router's own
LVS shorts                3, and 6 wires missing           2
gatesim                   22 of 22 runs fail               pass
========================  ===============================  ===============================

The stale partition report was removed from the build folder, and ``signoff run
signoff/txf_top.toml --only levels`` then passed (1 of 1); a clean build folder has no such
report. The whole run was not repeated for it.

The project's own scripts in the same run:

=======================================  =========================================================
script                                   result
=======================================  =========================================================
partition utilization                    58.8% against 53% +- 2 (miss, as before)
plain channels                           widest 11.90 um, at most 12 (pass)
SLVT share                               0% at both levels (pass)
lane port to partition pin latency       at most 3 cycles, at most 5 (pass)
partition clock insertion at SS          329.0 ps against 200 ps (miss, as before)
scan shift, txf_sc and txf_top           2 chains in 2,461 cycles; 17 chains in 3,349 cycles (pass)
four-state reset, RTL and gates          txf_sc 600 cycles, txf_top 2,000 core cycles (pass)
flat timing                              func SS setup -751.4 ps, hold -147.6 ps at SS and
                                         -138.8 ps at FF; inside each partition +46.6 / +12.8 ps
=======================================  =========================================================

Flat timing, func, setup at SS and hold at FF by partition (ps)::

   partition      setup in   setup out   hold in   hold out
   g_sc[0]          -751.4       213.0     126.0      -82.1
   g_sc[1]          -734.4       221.5     118.4      -65.5
   g_sc[2]          -681.7       201.2     118.3      -73.6
   g_sc[3]          -154.9       210.2      92.9      -86.1
   g_sc[4]           -46.0       223.8      26.4        7.6
   g_sc[5]          -582.1       211.7      45.0       -0.4
   g_sc[6]          -705.9       243.0      43.4        9.0
   g_sc[7]          -741.4       217.2      53.5        0.1

TNS by partition, the same mode and corners, from ``make flat-timing`` run again on the same
databases once the script also summed the negative slack at each partition's endpoints and at the
endpoints reached through its outputs (ps; the WNS and TNS of every session were unchanged)::

   partition      setup, inside   setup, out   hold, inside   hold, out
   g_sc[0]             -10680.2          0.0            0.0     -2417.3
   g_sc[1]              -9940.8          0.0            0.0     -2299.3
   g_sc[2]              -5873.2          0.0            0.0     -1928.4
   g_sc[3]               -321.1          0.0            0.0     -1807.8
   g_sc[4]                -51.5          0.0            0.0         0.0
   g_sc[5]              -5269.2          0.0            0.0        -0.4
   g_sc[6]             -14070.5          0.0            0.0         0.0
   g_sc[7]             -15718.5          0.0            0.0         0.0

Across the middle of the strip (``make top-route-report`` on route 3's global route): 1,299 nets,
1,025 of them east-west signals, use 61% of the free horizontal tracks (48% for the east-west
signals alone).
