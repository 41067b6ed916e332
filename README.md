# Blackwater-TXF

Blackwater-TXF is the line-side transmit framer and FEC interleaver of a coherent DSP, built on ASAP7 at 1.0 GHz.
It takes eight 128-bit lanes of FEC-encoded OTUCn-M data from the encoder and sends 16 dual-polarization
symbols per cycle on each active subcarrier to the transmit DSP, in DP-QPSK, DP-8QAM or DP-16QAM, with
pilots and alignment markers. A change of format and slot map is armed over APB and takes effect in every
subcarrier on one superframe boundary without a gap. The design has two levels: the subcarrier partition
`txf_sc`, hardened once and placed `NUM_SC` = 8 times in a row, and the top `txf_top` with the lane
crossbar, the superframe controller and the register file.

![txf_sc, routed](doc/images/txf_sc_routed.png)

![txf_top, routed, with fillers](doc/images/txf_top_routed.png)

The specification is in `doc/` (`doc/specification.rst`, `doc/interface.rst`, `doc/design_review.rst`,
`doc/integration.rst`). Runs and their records are in `runs/`.

## Status

The design is **not signed off**. The RTL is frozen at commit 0a18909 (see below). The figures below
come from `make signoff` at commit 4e58a78 (runs/txf_top_signoff_2.rst), which ran the whole `signoff`
run of each level and the project's own scripts on the partition at its signed-off state and on the
top as routed by runs/txf_top_route_3.rst: **txf_sc gives SIGNOFF PASS** (27 checks, also
runs/txf_sc_signoff_5.rst), and txf_top gives SIGNOFF FAIL with 23 checks passed. Every miss of the
top stands in `signoff/pending`; its levels check failed on a stale partition report left in the
build folder and passes on its own. Each row names its run.

| target | limit | measured | run |
|---|---|---|---|
| line rate per subcarrier, DP-16QAM | at least 128 Gb/s | 128.0 Gb/s | bench `workload` |
| latency, lane to symbol | at most 142, equal in every format | 138 in DP-QPSK, DP-8QAM and DP-16QAM | bench `latency_qpsk`, `latency_8qam`, `workload` |
| latency, lane port to partition pin | at most 5 cycles | 3 registers on every lane and partition | runs/txf_top_signoff_2.rst |
| bench runs | all pass | 11 of 11 (top), 3 of 3 (partition bench); gate netlists of both levels from random starts | runs/txf_top_signoff_2.rst |
| mutants | 26 of 30 and 14 of 20 (control) | txf_sc 27 of 30 and 18 of 20 by its own bench (28 and 19 with the partition bench), txf_top 29 of 30 and 19 of 20 | runs/txf_top_mutants_1.rst |
| coverage | 90% of lines and branches | txf_sc 99.8% / 99.4%, txf_top 99.4% / 99.1% | `make ci` |
| txf_sc setup at SS, routed and extracted | 0 ps | +46.6 ps | runs/txf_sc_signoff_5.rst |
| txf_sc hold at FF | 0 ps | +12.8 ps | runs/txf_sc_signoff_5.rst |
| txf_sc IR drop | 0.8% (level's share) | 0.76% (estimate, macro power assumed) | runs/txf_sc_signoff_5.rst |
| txf_sc DRC, LVS | clean | clean in every judged rule | runs/txf_sc_signoff_5.rst |
| late change, txf_sc_eco | signed off at the same limits, frozen cells held | SIGNOFF PASS, 29 checks; setup +28.5 ps, hold +9.9 ps; none moved or removed | runs/txf_sc_eco_1.rst |
| late change, txf_top_eco and flat timing | signed off in all eight places | not run, the top's routed database does not exist yet (**open**) | |
| partition utilization | 53% | 54.2% placed, 58.8% routed (**miss**) | `make target-utilization` |
| plain channels | at most 12 um | 11.9 um | `make target-channels` |
| SLVT share | at most 28% of cells | 0% at both levels | `make target-slvt` |
| partition insertion delay at SS | 200 ps (specification) | 286 ps mean, 329 ps latest (**miss**) | `make target-insertion` |
| txf_top global route | no overflow, timing nearly met | 424 gcells after fifteen rounds; setup -526.4 ps at SS, hold -142.0 ps on its parasitics (**miss**) | runs/txf_top_route_3.rst |
| horizontal tracks across the middle of the strip | fit | 61% of the free tracks (48% for east-west signals), from the global route | runs/txf_top_signoff_2.rst |
| txf_top setup, routed and extracted | 0 ps | -440.2 ps at SS, 473 endpoints (**miss**) | runs/txf_top_signoff_2.rst |
| txf_top hold | 0 ps | -113.7 ps at TT, -113.4 ps at FF (**miss**) | runs/txf_top_signoff_2.rst |
| txf_top port skew | at most 50 ps | 74.8 ps at SS (**miss**) | runs/txf_top_signoff_2.rst |
| txf_top slew and capacitance | within Liberty and SDC | 5,806 slews and 40 loads over at SS (**miss**) | runs/txf_top_signoff_2.rst |
| txf_top IR drop | 2.2% (level's share) | VSS 1.915%, VDD 1.863% | runs/txf_top_signoff_2.rst |
| txf_top DRC, merged GDS | clean in judged rules | clean | runs/txf_top_signoff_2.rst |
| txf_top routing, LVS | clean | the detailed router's 6 violations, 2 of them shorts (**miss**) | runs/txf_top_signoff_2.rst |
| txf_top flat timing, func | 0 ps | setup -751.4 ps at SS, hold -138.8 ps at FF; inside the partitions +46.6 / +12.8 ps (**miss**) | runs/txf_top_signoff_2.rst |
| txf_top four-state gate simulation, routed | no unknown control output | none for 2,000 cycles | runs/txf_top_signoff_2.rst |
| txf_top scan shift, routed | every chain | 17 of 17 chains, 3,349 shift cycles | runs/txf_top_signoff_2.rst |
| cells, whole design | about 194,000 (estimate) | about 133,000 placed (8 x 12,941 routed + 29,168) | runs/txf_top_signoff_2.rst |
| SRAMs | 48 | 48 (32 regfiles, 16 parameter macros) | |


## Closed and open

Closed:

- Specification, interface and review table (`doc/`), with the measured clock tree, the routing of the
  strip, the top's routing stages and the verification plan.
- RTL of both levels at full size with `NUM_SC` = 8. The design is about two thirds of the estimated
  194,000 cells; it was neither padded nor cut.
- **RTL freeze at commit 0a18909.** The RTL files have not changed since. Later RTL changes need a reason
  from a report, a review or a failing test.
- Testbench and the partition's own bench, coverage and mutants in CI; gate simulation of both levels'
  netlists from random starts; the scan shift simulation of every chain and the four-state reset
  simulation at both levels, on the routed netlists.
- txf_sc: whole `signoff` run passes, 27 checks, in both modes at every corner.
- txf_top: flow to GDS in stages with a database each (`make top-final`), a whole `signoff` run in
  both modes at every corner (runs/txf_top_signoff_1.rst, runs/txf_top_signoff_2.rst), with DRC of
  the merged GDS, IR drop, gate simulation and 20 other checks passing.
- `make signoff` runs the whole sign-off of both levels and the project's own scripts
  (runs/txf_top_signoff_2.rst).

Open (the first six are rows of `signoff/pending`):

- Partition utilization 58.8% after routing against 53%; the outline is sized at 53% from the scan
  netlist and the clock tree and hold buffers add 4.4 points.
- Partition insertion delay 286 ps mean against the specification's 200 ps, so the top's registers sit
  at about 800 ps against 600 ps in all.
- txf_top timing. Setup misses by 440 ps at SS on the broadcast nets from the merged pin-stage
  registers to the partitions' configuration pins, and hold by 114 ps on the lane inputs into the
  stations' registers. The long band nets route 1.4 to 2.1 times their half-perimeter in the
  congested north band, which the placement estimate that repair works from does not see; more
  repeaters before routing (a wire estimate of 1.5 times, or a slew margin of 50%) added 2,600 to
  5,200 buffers and took the overflow from about 450 to 5,134 and 9,581 (runs/runs.csv, probes
  txf_top_grt_7b and txf_top_grt_7d). Repair on global-route parasitics does not finish on this band, so
  the only repair after the tree is the threshold ECO (-611.7 to -440.2 ps). The register tree's
  west half is clocked about 110 ps after its east half once routed, which gives the port skew
  (74.8 ps against 50 ps) and most hold misses. Slowing the east half's clock buffers to RVT passed
  the port skew but moved the registers' mean arrival 53 ps later, so that the partitions' symbol
  outputs failed hold; that step was taken out (runs/txf_top_route_3.rst).
- txf_top electrical: 5,806 slews and 40 loads over the limits on the same nets, and 42 input ports
  (APB and rst_core_n) without a buffer at the port.
- txf_top routing and LVS: the detailed router stops after twenty iterations with six violations,
  two of them shorts between signals on M7 over g_sc[4]'s north edge.
- Flat timing: func setup -751.4 ps at SS into the partitions, hold -147.6 ps at SS.
- Two mutants survive at the top: a datapath clock gate's test enable stuck at 0, and the
  sequencer's next calendar entry always available, which no calendar that the arm accepts reaches
  (runs/txf_top_mutants_1.rst).
- The clean-checkout rebuild of every stage by `make signoff` in one run has not been made; the run
  named above rebuilt only what had changed (the top's stages took 1 h 57 min in
  runs/txf_top_route_3.rst, the partition's 13 min).
- The late change (six marker words, Specification, Late change) is built as an ECO on the routed
  partition of commit 0820b52 by `make sc-eco`. `txf_sc_eco` gives SIGNOFF PASS with 29 checks
  (runs/txf_sc_eco_1.rst): 131 register inputs changed, 374 new cells, 25 spares and 17 buffers,
  no frozen cell moved or removed, setup +28.5 ps and hold +9.9 ps. `txf_top_eco` (the frozen top with
  the ECO partition in its eight places) and flat timing with the ECO partition have not been run,
  because the top's routed database does not exist yet.


## Running

The test command is `make ci`, which `.ci/run` calls. It runs `signoff lock`, the testbenches through
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow through global
placement with its checks, `signoff run --early` at both levels and the floorplan check
`scripts/check_floorplan.py`.

| target | what it builds or runs |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the hand-off views, the whole `signoff` run of each level and the project's own scripts; hours, outside CI |
| `make sc-final`, `make top-final` | the partition or the top to GDS, a database per stage |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make targets` | partition utilization, channel widths, SLVT share, lane port to partition latency, partition insertion delay |
| `make scan-shift-sc`, `make scan-shift-top` | a pattern through every scan chain of the gate netlist |
| `make xprop` | four-state reset simulation in Icarus, RTL and gate netlists |
| `make flat-timing` | both levels' netlists and parasitics in one timing run, func and shift at SS and FF |
| `make model` | reference model on `tests/cases`, and on `tests/cases/late_change` with the six-word marker |
| `make eco-bench` | both testbenches on the RTL with the late change (`eco/*.patch` applied to copies in `build/eco`) |
| `make sc-eco`, `make sc-eco-views` | the late change as an ECO on the routed partition, with its GDS and views |
| `make top-eco-gds`, `make signoff-eco`, `make flat-timing-eco` | the frozen top's GDS with the ECO partition, the sign-off of both ECO levels, flat timing with the ECO partition |
| `make eco-handoff`, `make top-eco-handoff` | the ECO partition's database and views, and the top's GDS with it, in `build/handoff/` |

The project needs these tools, all installed on the build machine: the `signoff` command (version 1.6d), which is
the project's sign-off and is never replaced by the project's own checks; OpenROAD with OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 views are read from
OpenROAD-flow-scripts' platform folder (`$FLOW_HOME/platforms/asap7`) in place.
