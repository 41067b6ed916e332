Mutants of both levels: a check of the data-path clock gate
===========================================================

The function checks of both levels were run on commit 19e6725, whose benches are those of the
record "Mutants of both levels: tests for the survivors"::

   signoff run signoff/txf_sc.toml --only lock,design,bench,mutants -j 4 --out build/mut_sc_before
   signoff run signoff/txf_top.toml --only lock,design,bench,mutants -j 4 --out build/mut_top_before

All four checks passed at both levels, and the same five mutants survived::

   note: survivor 5 (all): rtl/txf_clock_gate.sv:8: u_datapath_gate.test_enable inverted at pin SE of u_datapath_gate.u_icg
   note: survivor 27 (all): rtl/txf_param_set.sv:324: 'reset || live' stuck at 0 in 'reset || live || (hold != 3'd0)', in the logic of u_param_set.datapath_enable
   note: survivor 110 (control): rtl/txf_param_set.sv:311: bit 1 of the value after 'hold <= 3'd4;' stuck at 0 in 'if (reset) begin', in the logic of u_param_set.hold (Yosys's $mux, pin A, bit 1 of 3)
   note: survivor 19 (all): rtl/txf_clock_gate.sv:8: g_sc[0].u_sc.u_datapath_gate.test_enable stuck at 0 at pin SE of g_sc[6].u_sc.u_datapath_gate.u_icg
   note: survivor 105 (control): rtl/txf_param_set.sv:196: g_sc[5].u_sc.u_param_set.entry_available stuck at 1

A check of the gated clock
--------------------------

The gate must open while the partition is in reset, while either enable is high (``live``), and
while a hold count, loaded with 4 while ``live`` is high and counted down after, is not zero.
``test_mode`` holds it open. The four clock-gate survivors break exactly this rule. A check was
written in the partition bench of a copy of the project under ``/tmp``. It counts the rising
edges of ``gclk`` and compares them in every cycle with the rule, taken from ``reset`` and
``live`` of ``u_param_set`` and a bench copy of the hold count. A ``+test_mode`` argument raises
``test_mode`` for a traffic run. The bench was built with Verilator as ``make eco-bench`` builds
it, once on the design and once on each of four copies of the RTL with the mutant made by hand.
The copy for survivor 19 ties ``SE`` to 0 in the clock gate module, so every partition has it,
where the drawn mutant has it in ``g_sc[6]`` alone.

=============================================  =========  ==============  =============  ===============
RTL                                            registers  traffic, RT 15  traffic, RT 2  traffic with
                                                                                         ``test_mode`` 1
=============================================  =========  ==============  =============  ===============
design                                         pass       pass            pass           pass
``SE`` inverted (partition 5)                  fail       fail            fail           fail
``SE`` stuck at 0 (top 19)                     pass       pass            pass           fail
``reset || live`` stuck at 0 (partition 27)    fail       fail            fail           pass
hold count bit 1 stuck at 0 (partition 110)    pass       fail            fail           pass
=============================================  =========  ==============  =============  ===============

The first failing line of each::

   ERROR traffic cycle 7: data-path clock gave 1 edges, the gate rule 0         (partition 5)
   ERROR traffic cycle 7: data-path clock gave 0 edges, the gate rule 1         (top 19, test_mode 1)
   ERROR traffic cycle 4: data-path clock gave 0 edges, the gate rule 1         (partition 27)
   ERROR traffic cycle 4272: data-path clock gave 0 edges, the gate rule 1      (partition 110)

Why the benches do not carry it
-------------------------------

The check has to name nets inside the partition. With the same edge count in the top bench for
every partition, ``signoff run signoff/txf_sc.toml --only design,bench,mutants -j 4 --out
build/probe_sc`` on the copy gave::

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/txf_tb.sv:100 dut.g_sc
   ERROR mutants      0 of 1 items passed, 19 s
           error run: the bench does not build: %Error: tb/txf_tb.sv:100:39: Can't find definition of 'gclk' in dotted variable/method: 'dut.g_sc__BRA__??__KET__.u_sc.gclk'

With the check in the partition bench alone, which the design check does not read, ``--only
design,mutants --out build/probe_sc2`` gave::

   PASS  design       14 of 14 items passed, 5 s
   ERROR mutants      0 of 1 items passed, 21 s
           error run: the bench does not build: %Error: tb/txf_sc_tb.sv:394:24: Can't find definition of 'gclk' in dotted variable/method: 'dut.gclk'

The mutants check simulates the flattened design with one wire for each cell's output. In its
``mutated.v`` the gate is the instance ``\u_datapath_gate.u_icg`` and ``gclk``, ``live``,
``hold`` and ``datapath_enable`` have no names, so no bench that reads them builds there. The
check was therefore not committed, and both benches are unchanged.

Tests at the pins
-----------------

The earlier record ran all eleven top runs with ``test_mode`` at 1 on the design, and they passed.
Raising ``test_mode`` thus changes nothing at the pins, and neither does a gate that ignores it.

From a random start the mutant without ``reset || live`` does show at the pins. The partition
bench's traffic run was built on that copy and on the design and run from 16 random starts
(``+verilator+rand+reset+2 +verilator+seed+1`` to ``16``). The design passed from 14, and the
mutant failed from 3 of those 14::

   ERROR traffic cycle 3: sym_sf_start 1 in superframe cycle 0

In those starts the hold count came up at zero, the gate stayed shut through the reset, and the
output register kept its start value. A run whose verdict rests on the simulator's start values is
not a test of the design, and the mutants check starts its runs from all ones, where the hold
count is 7 and the first reset edge reaches the data path. The copies with the test enable
inverted and with the short hold window passed from all 14 starts.

Top mutant 105 stays for the reason given in the earlier record. No calendar that the arm accepts
ends before its superframe, and only the partition bench drives ``sf_start`` itself. The partition
bench catches the same change, but the partition's draw does not hold it.

Figures
-------

The specification's Verification section now lists the level of each survivor and says why no
bench check of the gate can stand. With that change only, the checks were run again::

   signoff run signoff/txf_sc.toml --only lock,design,bench,mutants -j 4 --out build/mut_sc
   signoff run signoff/txf_top.toml --only lock,design,bench,mutants -j 4 --out build/mut_top

=================================================  ===========  ===========
figure                                             before       after
=================================================  ===========  ===========
txf_top mutants, all                               29 of 30     29 of 30
txf_top mutants, control                           19 of 20     19 of 20
txf_sc mutants, all, design's own bench            27 of 30     27 of 30
txf_sc mutants, all, with the partition bench      28 of 30     28 of 30
txf_sc mutants, control, design's own bench        18 of 20     18 of 20
txf_sc mutants, control, with the partition bench  19 of 20     19 of 20
txf_top mutants check                              418 s        434 s
txf_sc mutants check                               109 s        106 s
=================================================  ===========  ===========

``make eco-bench`` applies both patches unchanged and passes all twelve top runs and all three
partition runs, so ``eco/tb.patch`` was not regenerated.

Not run or failed: gate simulation and coverage, since neither RTL nor bench changed. The edge
check was run with the partition bench only, and on the top bench only as far as the design and
mutants checks above. From random starts 2 and 7 the partition bench stops at the first clock edge
on the design as well, on the gearbox assertion ``pop_matches_schedule``, because unlike the top
bench it does not hold the design's assertions off until its first reset ends. ``signoff`` never
runs that bench from a random start, so no check fails on it today.
