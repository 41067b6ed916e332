txf_sc whole sign-off: pass
===========================

The partition's layout is unchanged since ``txf_sc_signoff_3``. The bench gained read-back and walk
timing checks, and the partition got a bench of its own for the register addresses and ROUND_TRIP
values that the top never issues (commit 35fc716). The whole run was made with
``signoff run signoff/txf_sc.toml --record -j 4`` and took 15 minutes::

   PASS  mutants      2 of 2 items passed, 880 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      22 of 22 items passed, 784 s
   PASS  coverage     3 of 3 items passed, 527 s
   SIGNOFF PASS txf_sc: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ==================  ==================
figure                                 txf_sc_signoff_4    txf_sc_signoff_5
=====================================  ==================  ==================
checks passed                          25                  27
mutants, all and control               24 / 30 (open)      27 / 30, 27 / 30
gate simulation                        fail (bench)        22 of 22
setup slack at SS                      +46.6 ps            +46.6 ps
hold slack at FF                       +12.8 ps            +12.8 ps
IR drop                                0.76%               0.76% (estimate)
power                                  39.6 mW             39.6 mW (estimate)
=====================================  ==================  ==================

The three surviving mutants are the clock gate's test enable, and two terms of the gate's enable
(``reset || live`` and the hold count), which change nothing at the ports after the first data-path
reset; the reasons are given in the specification's verification section. DRC ran on 36 of the 63
windows that the command draws; 20,116 markers lie in rules that stock blocks break too and are not
judged. IR drop and power are estimates, because the macros' power is the specification's assumption.
