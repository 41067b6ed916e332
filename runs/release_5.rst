Clean-checkout sign-off run of all four levels with the last slew stage
=======================================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 42f9411, in a fresh clone with ``build`` an empty
folder, an empty ``HOME`` and no other environment than ``PATH`` (``env -i``). It ran from
04:02:11 UTC on 24 December 2026 to 08:23:02 UTC, **4 h 21 min** (15,651 s), and stopped with exit
status 2, from the project's own scripts below. The hand-off was built in full. Against the
release_4 run (runs/release_4.rst, a0ca427) the commit adds one stage to the top's flow, ``8_slew``
(flow/txf_top/slew_route.tcl, runs/txf_top_slew_1.rst), and drops the pending rows of the top's
slew check.

Result
------

====================  ================  ===========================================================
level                 verdict           figures
====================  ================  ===========================================================
txf_sc                **SIGNOFF PASS**  28 checks; setup +33.9 ps at SS, hold +9.5 ps at FF
txf_sc_eco            **SIGNOFF PASS**  29 checks; setup +25.2 ps, hold +9.3 ps
txf_top               **SIGNOFF PASS**  29 checks; setup +9.2 ps at SS, hold +5.1 ps at FF; no
                                        slew over the limit (worst 0.290 ns at SS against 0.32)
txf_top_eco           **SIGNOFF PASS**  30 checks, [frozen] among them; setup +9.2 ps, hold +5.1
                                        ps
====================  ================  ===========================================================

Each verdict's own line::

   SIGNOFF PASS txf_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txf_sc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS txf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The checks that were not applicable say why in each report: the kit has no antenna rules, no
[[rebuilt]] view or [[fault]] is listed, the partition holds no hardened block (``levels``), the
plain configurations freeze nothing, and with ``--record`` the figures were written to
runs/signoff.csv and not compared (``record``).

The top
-------

============================  =============  =============  ==========================================
figure                        release_4      release_5      source
============================  =============  =============  ==========================================
setup at SS                   +8.3 ps        +9.2 ps        sign-off, func
hold at FF                    +6.3 ps        +5.1 ps        sign-off, func
slews over 0.32 ns at SS      13 (0.358 ns)  0 (0.290 ns)   sign-off, worst in brackets
port skew at SS, func         not read       12.8 ps        sign-off (31.2 ps in shift, limit 500)
IR drop                       1.65%          1.65% VDD,     sign-off, limit 2.2%
                                             1.42% VSS
partition pins at SS          421.7-453.3    422.4-454.6    ``reports/9_final.rpt``
cells, cell area              33,763         33,790         5,573.2 um2 in release_5
============================  =============  =============  ==========================================

The run did not repeat release_4 to the digit up to ``8_post``, although the flow's scripts of those
stages are the same: the top's global route read hold at SS 0.1 ps apart, and the ECO stage's
detailed route ended differently. ``8_post`` read 15 drivers of pins over 310 ps at SS and took
them to SLVT; after it, the flow's extraction read 14 pins over 0.32 ns at SS (worst
``lane_repeater_169729938/A``, 0.359 ns), twelve of them on the same north-band nets as in
release_4 and two on scan-enable pins of slice registers.

``8_slew`` then found 18 nets over 290 ps at SS or FF (``test_mode`` left out, as it is held by
case analysis in every mode), resized 4 drivers, split 13 nets into 27 groups with 27 new BUFx4f
cells, removed the wires of 21 nets and routed 48 nets again. The detailed router's iterations read
1,018, 140, 124, 1 and 0 violations, in 20 min 53 s of routing; the stage took 24 min from its
input to its database. Its own extraction read setup +9.2 ps at SS and hold +5.1 ps at FF (8.6 and
5.2 before it), and only the eight ``test_mode`` partition pins over the limit.

Scripts
-------

Passed: floorplan check, scan shift at both levels (17 chains at the top, 24,939 scan flops),
x-propagation at RTL and gate level, utilization (53.1%, 53.8% with the ECO), channels, SLVT share
(3.7% of the partition's cells, 3.0% of the top's; 3.6% in the ECO partition), port latency and
broadcast depth, and **flat timing**:

======  ======  ==========  =========  =====================================
mode    corner  setup WNS   hold WNS   source
======  ======  ==========  =========  =====================================
func    SS      +13.9 ps    +36.4 ps   ``build/flat``
func    FF      +245.9 ps   +2.1 ps
shift   SS      +587.3 ps   +36.4 ps
shift   FF      +761.0 ps   +2.8 ps
======  ======  ==========  =========  =====================================

With the ECO partition (``build/flat_eco``): setup +13.0 ps at SS and hold at FF +2.5 ps in func,
+3.0 ps in shift. The script's line for the partitions reads "setup -8.7 ps and hold +2.2 ps
against the partition's own sign-off"; the setup figure there is the ECO partition's +25.2 ps set
against the plain partition's +33.9 ps, and the ECO partition's own run reads +25.2 ps.

Failed, as listed in ``signoff/pending``:

- partition insertion at SS: 251.3 ps from the pin against 200 ps (252.4 ps with the ECO);
- tap skew: 22 misses at SS (16 of them the 400 ps budget of the pins and local heads, which the
  clock reaches at 422.4 to 454.6 ps) and 2 at FF. Columns 6 and 7's top registers lie 29 ps after
  their partitions' at SS, as in release_4.

Hand-off
--------

``build/handoff/`` holds, for txf_sc, txf_sc_eco, txf_top and txf_top_eco: GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF named for each corner, the SDC of func and shift, the ECO partition's
database and ``txf_top/txf_sc_port_budgets.csv``.
