Clean-checkout run of commit 23c7c92 on a second kind of host
=============================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 23c7c92, in a fresh clone with ``build`` an empty
folder in ``/var/cache``, an empty ``HOME`` and no other environment than ``PATH`` (``env -i``),
started at 08:28:02 UTC on 25 December 2026. The host, as ``build/host.txt`` gives it: an Intel Xeon
at 2.00 GHz with AVX-512, 15 cores, 47 GB, kernel 7.3.0. Release_6 (runs/release_6.rst) ran the same
scripts at 64e8d10 on an AMD EPYC without AVX-512; the commits between the two change documents and
run records only.

The run was stopped at 12:06:45 UTC, when the top's ECO stage began its detailed route of every
net, because the rest of the run could not end within the session that started it. It is no
release. Its top detailed route took 7,176 s, against 4,712 s in release_6, because the session
ran a probe build of the top, the continuous-integration check and the hand-off experiments beside
it during the route's first two iterations. The stages that do not run many threads took about as
long as in release_6 (``7_cts`` 745 s against 683 s, the ECO stage's first two steps 198 and 308 s
against 195 and 273 s).

The partition
-------------

==============  ================  =========================================================
level           verdict           figures
==============  ================  =========================================================
txf_sc          **SIGNOFF PASS**  28 checks; setup +45.4 ps at SS, hold +9.2 ps at FF,
                                  40.245 mW
txf_sc_eco      **SIGNOFF PASS**  29 checks; setup +38.1 ps, hold +9.8 ps, 40.303 mW
==============  ================  =========================================================

::

   SIGNOFF PASS txf_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txf_sc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both are release_6's figures to the last digit that sign-off prints (``setup_slack_ns=0.045395``,
``hold_slack_ns=0.009211``, and ``0.038073``, ``0.009843`` with the ECO). The ECO's detailed route
stopped with DRT-1231 on ``u_param_set.line_format[0][319]$_DFF_P_/SE``, as in release_6, and its
retry read the same violations in each iteration: 6,189, 1,314, 1,105, 187, 59, 9, 4, 4 and 0.

The top's stages
----------------

The first two lines of each stage's report (``reports/STAGE.rpt``), setup and hold at SS and FF:

======================  ========================================================================
stage                   report
======================  ========================================================================
7_cts                   ``ss  setup WNS   -16.6 ps  TNS     -32.8 ps   hold WNS   -78.0 ps  TNS    -103.7 ps``
                        ``ff  setup WNS   273.7 ps  TNS       0.0 ps   hold WNS   -69.1 ps  TNS    -156.1 ps``
8_grt                   ``ss  setup WNS   -27.9 ps  TNS    -211.8 ps   hold WNS   -63.8 ps  TNS     -63.8 ps``
                        ``ff  setup WNS   265.4 ps  TNS       0.0 ps   hold WNS   -53.7 ps  TNS     -98.8 ps``
8_eco_before            ``ss  setup WNS   -32.1 ps  TNS    -474.6 ps   hold WNS   -64.4 ps  TNS     -72.4 ps``
(first detailed route)  ``ff  setup WNS   246.2 ps  TNS       0.0 ps   hold WNS   -61.4 ps  TNS    -260.0 ps``
8_repair_before         ``ss  setup WNS     0.2 ps  TNS       0.0 ps   hold WNS   -64.4 ps  TNS     -72.4 ps``
(after swaps)           ``ff  setup WNS   259.9 ps  TNS       0.0 ps   hold WNS   -61.4 ps  TNS    -268.7 ps``
8_repair_taps           ``ss  setup WNS   -24.8 ps  TNS     -70.6 ps   hold WNS   -87.5 ps  TNS    -134.4 ps``
                        ``ff  setup WNS   259.9 ps  TNS       0.0 ps   hold WNS   -77.9 ps  TNS    -308.9 ps``
8_repair_placed         ``ss  setup WNS     0.2 ps  TNS       0.0 ps   hold WNS    36.5 ps  TNS       0.0 ps``
                        ``ff  setup WNS   261.0 ps  TNS       0.0 ps   hold WNS    10.2 ps  TNS       0.0 ps``
8_eco_grt_before        ``ss  setup WNS   -84.9 ps  TNS   -9241.1 ps   hold WNS    38.2 ps  TNS       0.0 ps``
(second slew pass)      ``ff  setup WNS   217.1 ps  TNS       0.0 ps   hold WNS   -13.3 ps  TNS     -50.0 ps``
======================  ========================================================================

The top's first detailed route ended with 0 violations after six iterations (19,105, 4,540,
3,791, 152, 1 and 0). The ECO stage took 300 cells to LVT, added 1,509 cells (631 delay cells at
register inputs), split or resized the drivers of 522 nets over 260 ps in its first slew pass and
of 79 nets over 250 ps in its second, which added 65 cells.

Repeatability across hosts
--------------------------

Every figure above that release_6 recorded is the same here: both partition sign-off runs, the
partition ECO's violation counts, and the top's reports of ``7_cts``, ``8_grt``, ``8_eco_before``,
``8_repair_before`` and ``8_repair_placed``, and the ECO stage's cell counts. The databases of the
two runs could not be compared byte for byte, since release_6's build was on the other host and is
gone. On this evidence the flow gives the same results on the two kinds of host up to the ECO
stage's route, and no difference from the host alone was seen. The ECO stage's route, the threshold
swaps, the last slew stage, the final stage and the top's sign-off were not reached in either run
on this host, so they have no second build, and ``make repeat-top`` was not run on them.

Not run
-------

The top's ECO route and every later stage, the top's and the ECO top's sign-off, flat timing, the
hand-off and the project's scripts.
