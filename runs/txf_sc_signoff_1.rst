txf_sc sign-off: first whole run
================================

The first whole run on the routed partition (``signoff run signoff/txf_sc.toml``, all checks) ended
``SIGNOFF FAIL`` with 16 checks passed. The ``[files]`` entries already named the final files
(``1_synth.v``, ``9_final.odb``, ``9_final.gds``) and were not changed. Timing, clocks, routing,
placement, grid, drc and lvs passed on the first run. The failures had five causes.

=====================================================  ===========================================  ============
check                                                  figure                                       cause
=====================================================  ===========================================  ============
rtl, structure, crossings, equiv, power, ir, gatesim   could not read the final netlist             flow
parasitics                                             6 of 13133 loaded nets without parasitics    flow
electrical                                             port_buffers: scan_out[0], scan_out[1]       flow
design                                                 bench/inside: 5 places (tb/txf_tb.sv:512)    testbench
mutants                                                76.7 % caught, at least 85 % (23 of 30)      testbench
record                                                 no row for txf_sc in runs/signoff.csv        not recorded
=====================================================  ===========================================  ============

The netlist checks all stopped on the same message from Yosys::

   final.v:50530: ERROR: Cannot add cell `\u_interleaver_u_bank0_high_u_macro_clock' because a
   signal with the same name was already created at final.v:11183.7-11183.47!

The tree stage had given each macro clock buffer and its net the same name, which Verilog does not
allow, so every check that reads the final netlist stopped, and the extractor's nets could not be
matched to those six. The buffer is now named ``..._clock_buffer``. The scan chains ended on a
flop's QN wired straight to ``scan_out``, and now end through a BUFx2. After both changes the
partition was rebuilt from global placement and the layout and netlist checks were run again with
``--only`` (``build/signoff/txf_sc_layout_2``), and all 22 that apply passed. The project's
floorplan check then lost both chains at the new buffer, because the last flop's output also fed
an inverter, so the stitch now ends each chain on a flop whose output reaches no other buffer or
inverter. A second rebuild and rerun (``build/signoff/txf_sc_layout_3``) passed the same 22 checks,
with ``antenna`` not applicable because the kit has no antenna rules.

==================================  ======================  ======================
figure                              first run               layout rerun
==================================  ======================  ======================
setup slack, func, SS               +46.3 ps                +46.6 ps
setup slack, func, FF               +309.7 ps               +307.3 ps
hold slack, func and shift, FF      +12.6 ps                +12.8 ps
clock latency (SS), skew            277 ps, 34.9 ps         280 ps, 38.1 ps
port-register skew                  20.4 ps                 23.0 ps (limit 30)
clock-pin slew at TT                22.1 ps                 18.9 ps (limit 60)
IR drop                             not run                 0.76 % (limit 0.8)
power at TT                         not run                 39.6 mW
router violations, drc              0, 0                    0, 0
cell area, utilization              1,885.7 um2, 58.8 %     1,885.3 um2, 58.8 %
==================================  ======================  ======================

The function checks (lock, design, bench, coverage, mutants) do not read the layout and were not
repeated. ``design`` and ``mutants`` still fail on the testbench, and ``record`` fails until a run
with ``--record`` is committed. The drc deck samples 36 of the die's 63 windows, and two further
draws (``--seed 2`` and ``--seed 3``) also passed. Power and IR drop are estimates, because the
macros' power is the specification's assumption and their timing views are typical only. The worst
drop (5.3 mV on VSS) sits at the two parameter macros, and leaves 0.04 % of the limit, which a
later change that adds power there can use up.
