Partition bench from random starts
==================================

The partition bench (``tb/txf_sc_tb.sv``) was built with Verilator as ``make eco-bench`` builds it,
on the frozen RTL of ``designs/txf_sc.json``, and each of its three runs (``registers``, ``traffic``
with ``ROUND_TRIP`` 15 and 2) was started from random starts 1 to 16. No make target or ``signoff``
check passes a random start to this bench. ``signoff`` gives random starts only to the design's own
bench in gate simulation, and the earlier record "Mutants of both levels: a check of the data-path
clock gate" chose them by hand with the same run-time arguments used here.

Cause
-----

From starts 2 and 7 every run stopped at the first rising edge of the clock (0.5 ns, which
Verilator prints as its rounded ``$time`` of 1 ns)::

   [1000] %Error: txf_gearbox.sv:67: Assertion failed in txf_sc_tb.dut.u_gearbox.pop_matches_schedule: 'assert' failed.
   %Error: rtl/txf_gearbox.sv:67: Verilog $stop
   Aborting...

The gearbox judges ``take == pop`` whenever its reset input is low. That input comes from the
partition's reset register, which takes ``rst_core_n`` only at the first rising edge, so at that edge
it still holds its start value. From starts 2 and 7 the value is 0, and the assertion judges a data
path that has never been reset. The top bench turns the design's assertions off at time zero and on
again when its first reset ends, and the partition bench did not.

Fix
---

The partition bench now calls ``$assertoff(0, dut)`` first in its main ``initial`` block and
``$asserton(0, dut)`` right after its first ``core_reset(4)``, as the top bench does. The call is
made at the falling edge where ``rst_core_n`` rises, before the reset register can take the high
level, so every edge at which the design's own reset is low is judged. The later resets of both
tests leave the assertions on. The RTL is unchanged.

The check still fails on a fault. A copy of the RTL under ``/tmp`` with the gearbox fill level
reset to 2 instead of 0 was built with the fixed bench. Both traffic runs stop from starts 2 and 7,
from zeros and from all ones, and ``registers``, which sends no traffic, passes::

   [212000] %Error: txf_gearbox.sv:67: Assertion failed in txf_sc_tb.dut.u_gearbox.pop_matches_schedule: 'assert' failed.

A fill level reset to 1 instead keeps ``take`` equal to ``pop`` in DP-QPSK, and is caught by the
bench's own output check instead::

   ERROR traffic cycle 214: sym_data in superframe cycle 4

Results
-------

A start passes when each of its three runs ends in ``BENCH PASS`` with no ``ERROR``, ``%Error`` or
failed assertion. Every passing ``registers`` run ended at 930 ns, and every passing ``traffic``
run printed ``checked 6360 symbol cycles, 33 blocks`` and ended at 9 us. Times are the wall time of
the three runs together, four starts at a time beside a layout run.

=====  ===============  ===============  =========
start  before           after            after, ms
=====  ===============  ===============  =========
1      pass             pass             159
2      fail, 0.5 ns     pass             186
3      pass             pass             187
4      pass             pass             194
5      pass             pass             211
6      pass             pass             240
7      fail, 0.5 ns     pass             215
8      pass             pass             228
9      pass             pass             199
10     pass             pass             189
11     pass             pass             191
12     pass             pass             183
13     pass             pass             166
14     pass             pass             169
15     pass             pass             169
16     pass             pass             197
=====  ===============  ===============  =========

Both benches also pass all three runs from zeros and from all ones. The build and the runs were::

   python3 scripts/sims/cell_models.py --vt L R SL --out /tmp/txf_seeds/asap7_cells.v \
     $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v $FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v
   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module txf_sc_tb \
     --Mdir /tmp/txf_seeds/after/obj rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_64x28.sv \
     /tmp/txf_seeds/asap7_cells.v rtl/txf_clock_gate.sv rtl/txf_ram_128x64.sv rtl/txf_ram_64x28.sv \
     rtl/txf_param_set.sv rtl/txf_interleaver.sv rtl/txf_gearbox.sv rtl/txf_mapper.sv \
     rtl/txf_marker_insert.sv rtl/txf_sc.sv tb/txf_sc_tb.sv
   /tmp/txf_seeds/after/obj/Vtxf_sc_tb +verilator+rand+reset+2 +verilator+seed+N PLUSARGS +period_ns=1.0

with N from 1 to 16 and PLUSARGS each entry of the partition's ``[[extra_bench]]`` in
``signoff/txf_sc.toml``. With the fixed bench, ``signoff run signoff/txf_sc.toml --only
lock,design,bench,mutants -j 4`` passes every check, and the mutants check, which runs the partition
bench from zeros and from all ones, catches 28 of 30 and 19 of 20 with the same three survivors
(5, 27 and 110) as before.

Not run
-------

Coverage and gate simulation were not run, and no check of the top was run, since the top bench is
unchanged. ``make eco-bench`` was not run. ``eco/tb.patch`` was applied with ``-F0`` to a copy of the
fixed benches under ``/tmp`` without an offset, and the patched partition bench on the patched RTL
passes its three runs from zeros and from starts 2 and 7. The traffic run from a random start still
depends on the start for one mutant (27), as the earlier record showed, and that was not looked at
again.
