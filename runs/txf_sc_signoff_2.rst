txf_sc sign-off: second whole run
=================================

The whole run was repeated on the rebuilt partition of txf_sc_signoff_1 with ``--record``
(``signoff run signoff/txf_sc.toml --record``, 11.3 minutes at 6 cores), with the testbench as it
stood in the working tree. It ended ``SIGNOFF FAIL`` with 25 checks passed, gatesim failed and
mutants open::

   PASS  coverage     3 of 3 items passed
   FAIL  gatesim      0 of 22 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF FAIL txf_sc (not signed off): 25 passed; failed: gatesim; open: mutants

Every layout, netlist and timing check passed again, and coverage passed for the first time on
this partition. Gate simulation fails in every run, on the synthesized and on the final netlist,
from the two random starts and from all ones, at cycle 1::

   ERROR workload cycle 1: lane_take fe during core reset

The register that drives ``lane_take`` is reset by the first clock edge after ``rst_core_n``
falls; the bench checks it before that edge, so a start of ones or random values shows. The RTL
runs start from zeros and never show it. The cause is in the bench's check, not in the design.

==============================  ==================
figure                          value
==============================  ==================
setup slack, all modes          +46.6 ps
hold slack, all modes           +12.8 ps
synthesized cells               10,598
cell area                       1,885.3 um2
power at TT                     39.6 mW
mutants, all modules            24 of 30 (bar 26)
mutants, control logic          passing
==============================  ==================

The figures are recorded in ``runs/signoff.csv``. Levels, goals, faults and record had nothing to
judge at this level.

The bench now starts judging ``lane_take`` at the third edge of the reset that is low from time
zero, since the synchronizer then has no falling edge and clears at the first edge. Gate
simulation was run again alone (``signoff run signoff/txf_sc.toml --only gatesim``): every run
passes on the synthesized and the final netlist from all four starts (22 of 22 items).
