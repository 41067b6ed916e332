Mutants of both levels: the survivors compared at the ports
===========================================================

The function checks of both levels were run on commit df69ce5, whose benches are those of the
record "Mutants of both levels: a check of the data-path clock gate"::

   signoff run signoff/txf_sc.toml --only lock,design,bench,mutants -j 4 --out build/before_sc
   signoff run signoff/txf_top.toml --only lock,design,bench,mutants -j 4 --out build/before_top

All checks that ran passed, and the same five mutants survived::

   note: survivor 5 (all): rtl/txf_clock_gate.sv:8: u_datapath_gate.test_enable inverted at pin SE of u_datapath_gate.u_icg
   note: survivor 27 (all): rtl/txf_param_set.sv:324: 'reset || live' stuck at 0 in 'reset || live || (hold != 3'd0)', in the logic of u_param_set.datapath_enable
   note: survivor 110 (control): rtl/txf_param_set.sv:311: bit 1 of the value after 'hold <= 3'd4;' stuck at 0 in 'if (reset) begin', in the logic of u_param_set.hold (Yosys's $mux, pin A, bit 1 of 3)
   note: survivor 19 (all): rtl/txf_clock_gate.sv:8: g_sc[0].u_sc.u_datapath_gate.test_enable stuck at 0 at pin SE of g_sc[6].u_sc.u_datapath_gate.u_icg
   note: survivor 105 (control): rtl/txf_param_set.sv:196: g_sc[5].u_sc.u_param_set.entry_available stuck at 1

Stimuli that were tried
-----------------------

Four candidate tests were worked through against the specification before any bench was changed.

A reset of the shortest length while the partition is idle was meant for mutant 27. The partition
registers ``rst_core_n`` once, so a pin held low for one cycle gives one cycle of reset, and
Interface, Timing at the pins sets no minimum. Through the top the reset synchronizer asserts at
once and releases two edges later, so the shortest pulse on the top's ``rst_core_n`` gives two
cycles at the partition pins. On the RTL top a pulse of 0.05 or 0.2 ns between two edges held the
partition's reset register high for 2 cycles, and one of 0.45 ns across an edge for 3. Neither
length exposes the mutant. A reset that finds the hold count at zero finds the data path already
at its reset values, because every edge without reset comes after an enabled cycle, which loads
the count with 4, and the count only reaches zero after a reset edge.

For mutant 110 the hold count runs 4, 1, 0 instead of 4, 3, 2, 1, 0, so the gate closes after one
reset edge instead of three. Resets and enables placed in each cycle of the window leave the same
registers with a reset at the same values, and the registers without one are loaded before they
are read.

For the test enable (5 and 19), RTL has no scan chains and reads ``scan_en`` nowhere, so a shift or
capture sequence at the RTL pins is a run with ``test_mode`` at 1. With the test enable inverted the
gate stays open in ``func``. Stuck at 0, it follows its rule in test mode. In both cases the edges
that differ come while the data path is idle and held in synchronous reset.

For mutant 105 the reason of the record "Mutants of both levels: tests for the survivors" still
holds. Every calendar that the arm accepts fills its superframe, so at the top the last run ends in
the cycle of the next superframe start, and the sequencer never consults the mutated condition.

The comparison at the ports
---------------------------

Each candidate was then simulated against the design itself. A copy of the partition bench under
``/tmp`` held a second instance, the design with its modules renamed, on the same inputs and
compared every output port in every cycle. Beside the bench's three runs it ran registers and
traffic with ``test_mode`` at 1, and a sweep (``+test=gate``, ROUND_TRIP 6 and 15) of 24 passes
that places a one- or two-cycle reset at each cycle from the last enabled cycles through the hold
window to idle time, a one-cycle reset after the count ran out with an access in the first cycle
after it, ``test_mode`` raised and lowered while idle, and a one-cycle reset in each of the first
cycles of an enable, the cycle in which the count is still zero included. The same was done at the
top with a copy of the top bench, for all eleven runs with ``test_mode`` at 0 and at 1. Every run
started from all ones, as the mutants check runs them.

=========================================================  ==========================  ==================
copy under test                                            partition runs (7)          top runs (22)
=========================================================  ==========================  ==================
design                                                     no difference               no difference
hand-made: ``SE`` inverted, ``SE`` at 0, no                no difference               not run
``reset || live``, hold count bit 1 at 0
mutants check's ``mutated.v``, mutants 5, 27 and 110       no difference               not run
mutants check's ``mutated.v``, mutants 19 and 105          not run                     no difference
hand-made: gate enable ``live`` alone                      differs in 4 runs           not run
mutants check's ``mutated.v``, mutants 0 and 1             differ in 5 runs            not run
mutants check's ``mutated.v``, mutant 3                    not run                     differs in 22 runs
=========================================================  ==========================  ==================

The last three rows are the comparison's own check. With the gate enable reduced to ``live`` the
data path keeps its last output at a disable::

   ERROR traffic cycle 4270: PORT DIFFERS take 0/0 status 0/0 valid 1/0 sf 0/0 rdata 0000000/0000000 data_eq 0
   ERROR traffic cycle 4270: sym_valid 1, expected 0

No legal stimulus at either level tells any of the five from the design, so none gets a new test
and both benches are unchanged. The comparison bench was not committed, because it instantiates
the design twice and reads the mutants check's netlist, which is not a test of the design. The
reasons for each survivor now stand in Specification, Verification.

Figures
-------

With the specification change only (commit 347e5f7), the checks were run again::

   signoff run signoff/txf_sc.toml --only lock,design,bench,mutants -j 4 --out build/mut_sc
   signoff run signoff/txf_top.toml --only lock,design,bench,mutants -j 4 --out build/mut_top

Both runs passed every check that ran, and their survivor lines are those quoted above. The
before figures come from ``build/before_sc`` and ``build/before_top``, the after figures from
``build/mut_sc`` and ``build/mut_top``::

   PASS  mutants      2 of 2 items passed, 120 s        (txf_sc, after)
   PASS  mutants      2 of 2 items passed, 484 s        (txf_top, after)

=================================================  ===============  ==============
figure                                             before, df69ce5  after, 347e5f7
=================================================  ===============  ==============
txf_top mutants, all                               29 of 30         29 of 30
txf_top mutants, control                           19 of 20         19 of 20
txf_sc mutants, all, design's own bench            27 of 30         27 of 30
txf_sc mutants, all, with the partition bench      28 of 30         28 of 30
txf_sc mutants, control, design's own bench        18 of 20         18 of 20
txf_sc mutants, control, with the partition bench  19 of 20         19 of 20
survivors at txf_top                               19, 105          19, 105
survivors at txf_sc                                5, 27, 110       5, 27, 110
txf_top RTL simulation, all runs                   4.22 s           4.18 s
txf_sc bench check                                 48.1 s           47.0 s
txf_top mutants check                              448 s            484 s
txf_sc mutants check                               123 s            120 s
=================================================  ===============  ==============

The benches did not change, so the differences in time are the load of the machine.
``make eco-bench`` applies both patches unchanged and passes all twelve top runs and all three
partition runs, so ``eco/tb.patch`` was not regenerated.

Not run or failed
-----------------

``lock`` reported N/A in all four runs, because the checks ran in a clone beside which the locked
files do not stand, so these runs did not compare them. Coverage and gate simulation were not run, since neither RTL nor bench
changed. The comparison was made with the partition bench's stimulus, the sweep and the top
bench's eleven runs only, so it supports the reasons in the specification and does not replace
them. It was not run from random starts, where mutant 27 differs, as the previous record showed,
whenever the hold count starts at zero.
