# Blackwater-TXF

Blackwater-TXF is the line-side transmit framer and FEC interleaver of a coherent DSP, built on ASAP7 at 1.0 GHz.
It takes eight 128-bit lanes of FEC-encoded OTUCn-M data from the encoder and sends 16 dual-polarization
symbols per cycle on each active subcarrier to the transmit DSP, in DP-QPSK, DP-8QAM or DP-16QAM, with
pilots and alignment markers. A change of format and slot map is armed over APB and takes effect in every
subcarrier on one superframe boundary without a gap. The design has two levels: the subcarrier partition
`txf_sc`, hardened once and placed `NUM_SC` = 8 times in a row, and the top `txf_top` with the lane
crossbar, the superframe controller and the register file.

![txf_sc, routed](doc/images/txf_sc_routed.png)

![txf_top, routed in the release 1.1 run (release_5) at commit 42f9411: partitions outlined, the north band (drawn in two halves), channel repeaters and clock tree coloured by unit](doc/images/txf_top_routed.png)

The specification is in `doc/` (`doc/specification.rst`, `doc/interface.rst`, `doc/design_review.rst`,
`doc/integration.rst`). Runs and their records are in `runs/`.

## Status

**Release 1.1 is commit 42f9411** (runs/release_5.rst): the clean-checkout `make signoff` of all four
levels at that commit (4 h 21 min, hand-off included) gives **SIGNOFF PASS at txf_sc, txf_sc_eco,
txf_top and txf_top_eco**. The project's own scripts pass except two listed misses after three
attempts each: the partition's clock insertion and the top's tap skew (`signoff/pending`). Release
1.0 (commit 56216c0, runs/release_3.rst) did not sign off the top. The late change is a patch in
`eco/` applied to a copy.

**Release 1.2 is not yet made.** The run that lays out the current design, release_9
(runs/release_9.rst), started as a clean-checkout `make signoff` of commit a359657 on an Intel Xeon
at 2.0 GHz with 15 cores. It was continued twice in the same build folder, at c42e207 and at
b24e1d7, after changes to the top's last stage, so its top stages from `8_slew` on come from b24e1d7
and every earlier stage from a359657 (the flow rebuilds a stage when its inputs' checksum changes).
The top is not signed off on this layout. Its last stage took hold at FF from -9.1 to +5.0 ps, but
its delay cells left setup at SS at -26.5 ps (TNS -124.8 ps) on nine lane 4 word registers: behind a
slow input slew an HB2xp67 took 102 ps where the repair's table counted on about 50. One pin ends
over the slew limit (336.4 against 320 ps). Sign-off reads the top the same: its `slack` and
`electrical` checks fail at txf_top and txf_top_eco (9 of 12,405 endpoints), with hold +5.0 ps at
FF. The top's rows of the table therefore still come from release 1.1 (runs/release_5.rst), whose
top has the two-stage synchronizer.

It lays out the six-stage core reset synchronizer (a core reset of any width keeps `lane_take` and
`irq` low, runs/txf_top_short_reset_1.rst), writes the hand-off SDC per mode and corner after the
extraction, gives the Liberty views the derates in their check arcs and derates the views' early
delays by 0.87 at the top (runs/txf_sc_views_1.rst). Two flow changes came with it: the top's
global placement stops at an overflow of 0.12, ahead of a stall of the placer that spread the cells
and kept the global route from ending (runs/txf_top_gpl_1.rst), and the top's last stage repairs
hold on the routed extraction, since the ECO stage's route of every net took hold at FF from +10.2
to -9.1 ps (runs/release_9.rst).

- **txf_sc: SIGNOFF PASS** in release_9, 28 checks (setup +45.4 ps at SS, hold +9.2 ps at FF,
  40.249 mW), the same timing as release_6 and release_7 to the digit.
- **txf_sc_eco: SIGNOFF PASS** in release_9, 29 checks (setup +38.1 ps, hold +9.8 ps).
- **txf_top, txf_top_eco**: not signed off on this layout: `slack` and `electrical` fail (setup
  -26.5 ps at SS, one slew at 336.4 ps); hold +5.0 ps at FF.

Release 1.1, level by level:

- **txf_sc: SIGNOFF PASS**, 28 checks (setup +33.9 ps at SS, hold +9.5 ps at FF).
- **txf_sc_eco: SIGNOFF PASS**, 29 checks (setup +25.2 ps, hold +9.3 ps).
- **txf_top: SIGNOFF PASS**, 29 checks (setup +9.2 ps at SS, hold +5.1 ps at FF, no slew over the
  limit, worst 0.290 ns at SS; port skew 12.8 ps in func; IR drop 1.65%).
- **txf_top_eco: SIGNOFF PASS**, 30 checks, [frozen] among them.
- **Flat timing passes**: setup +13.9 ps at SS; hold at FF +2.1 ps in func and +2.8 ps in shift
  (+13.0, +2.5 and +3.0 ps with the ECO partition).
- What closed the top: a last slew stage after the threshold swaps (`8_slew`,
  flow/txf_top/slew_route.tcl) that splits or resizes the drivers of nets over 290 ps on the routed
  extraction and routes only the touched nets again (runs/txf_top_slew_1.rst). The run before it,
  release_4 at a0ca427, left 13 slews at SS, worst 0.358 ns (runs/release_4.rst).

| target | limit | measured | run |
|---|---|---|---|
| line rate per subcarrier, DP-16QAM | at least 128 Gb/s | 128.0 Gb/s | bench `workload` |
| latency, lane to symbol | at most 142, equal in every format | 138 in DP-QPSK, DP-8QAM and DP-16QAM | bench `latency_qpsk`, `latency_8qam`, `workload` |
| latency with the late change | unchanged | 138 in every format | runs/txf_sc_eco_bench_1.rst |
| bench runs | all pass | 11 of 11 (top), 3 of 3 (partition bench); 15 of 15 on the patched RTL | `make ci`, runs/txf_sc_eco_bench_1.rst |
| mutants | 26 of 30 and 14 of 20 (control) | txf_sc 27 of 30 and 18 of 20 by its own bench, txf_top 29 of 30 and 19 of 20 | runs/txf_top_mutants_1.rst, runs/release_1.rst |
| coverage | 90% of lines and branches | txf_sc 99.8% / 99.4%, txf_top 99.4% / 99.1% | `make ci` |
| txf_sc setup at SS, routed and extracted | 0 ps | +45.4 ps | runs/release_9.rst |
| txf_sc hold at FF | 0 ps | +9.2 ps | runs/release_9.rst |
| txf_sc port skew at SS | at most 50 ps | 23.3 ps | runs/release_9.rst |
| txf_sc IR drop | 0.8% (level's share) | 0.79% (estimate, macro power assumed) | runs/release_9.rst |
| txf_sc DRC, LVS | clean | clean in every judged rule | runs/release_9.rst |
| partition die area | 6,010 to 6,480 um2 | 6,205.8 um2 (83.862 x 74.000 um) | runs/release_9.rst |
| partition utilization, routed | 53% +- 2 | 52.9% (53.6% with the ECO) | `make target-utilization`, runs/release_6.rst |
| plain channels | at most 12 um | 11.90 um | `make target-channels` |
| SLVT share | at most 28% of cells | 3.8% (partition, release_6), 3.0% (top, release_5) | `make target-slvt`, runs/release_6.rst, runs/release_5.rst |
| partition insertion delay at SS | 200 ps (specification) | 250.3 ps from the pin (**miss**) | `make target-insertion`, runs/release_6.rst, runs/txf_sc_clock_vt_1.rst |
| partition port registers (review R14) | within 10 ps of each other | 15.6 ps at SS (**miss**) | `make target-insertion`, runs/release_6.rst, runs/txf_sc_port_clock_1.rst |
| late change, txf_sc_eco | same limits, frozen cells held | SIGNOFF PASS; setup +38.1 ps, hold +9.8 ps | runs/release_9.rst, runs/txf_sc_eco_1.rst |
| input port to partition port | at most 5 cycles | 3 cycles on every lane into every partition | `make target-latency` on release_6's `7_cts.odb` |
| top clock to partition pins at SS | at most 400 ps | 422.4 to 454.6 ps on the flow's extraction (**miss**) | runs/release_5.rst |
| top and port registers to their targets at SS and FF | within 20 ps and 10 ps | 22 misses at SS (16 of them the 400 ps budget above) and 2 at FF on the routed top (**miss**) | `make targets`, runs/release_5.rst |
| txf_top global route | no overflow, timing nearly met | no overflow in 12 rounds; setup -42.4 ps at SS, hold -27.9 ps at FF | runs/txf_top_gpl_1.rst, runs/release_9.rst |
| txf_top detailed route | no violation | 0; 0 again after the ECO stage's and the slew stage's routes; none in sign-off | runs/release_5.rst |
| longest lane hop | at most four pitches (375 um) | 436.4 um (**miss**) | runs/release_9.rst (`reports/8_grt_hops.rpt`) |
| die | 765 x 102 um (plan) | 765.990 x 108.000 um (**miss**) | runs/txf_top_grt_9.rst |
| txf_top floorplan check | every rule | passes | `make top-floorplan-check`, runs/release_5.rst |
| txf_top setup at SS | 0 ps | +9.2 ps | runs/release_5.rst |
| txf_top hold at FF | 0 ps | +5.1 ps | runs/release_5.rst |
| txf_top slew and capacitance | within the limits | none over; worst slew 0.290 ns at SS, worst load 14.6 fF of 23.04 | runs/release_5.rst |
| txf_top clocks, LVS, IR drop | pass | pass (port skew 12.8 ps in func, 31.2 ps in shift; IR 1.65% VDD, 1.42% VSS) | runs/release_5.rst |
| txf_top DRC and routing | no class beyond a stock block's | none judged, no routing rule broken | runs/release_5.rst |
| flat timing, func and shift at SS and FF | met | setup +13.9 ps at SS; hold at FF +2.1 ps in func, +2.8 ps in shift; with the ECO partition +13.0, +2.5 and +3.0 ps | runs/release_5.rst |
| cells, whole design | about 194,000 (estimate) | about 136,600 (8 x 12,849 routed + 33,790) | runs/release_5.rst |
| SRAMs | 48 | 48 (32 regfiles, 16 parameter macros) | |

## Closed and open

Closed:

- Specification, interface, review table with the rows of Revision 1 (R12 to R16), and the late change.
- RTL of both levels at full size with `NUM_SC` = 8, frozen at commit 0a18909 and changed once since, at
  369364a, where the top's core-domain reset synchronizer gained four stages so that a core reset of any
  width keeps `lane_take` and `irq` low (runs/txf_top_short_reset_1.rst). The design is about two
  thirds of the estimated 194,000 cells; it was neither padded nor cut.
- Testbench and the partition's own bench, coverage and mutants in CI; gate simulation, scan shift
  and the four-state reset simulation at both levels.
- txf_sc on the 74 um outline at 53.0% routed: SIGNOFF PASS in the clean-checkout run.
- The late change: specification, reference model cases, `eco/` patches, the testbench on the patched
  RTL, and the ECO on the routed partition: SIGNOFF PASS in the clean-checkout run.
- The top's revised floorplan, its global route without overflow and detailed route without
  violations, and SIGNOFF PASS at txf_top and txf_top_eco in the release 1.1 run, with flat timing
  passing in func and shift at SS and FF with either partition (runs/release_5.rst).
- The top's slews: the last slew stage took the 13 pins over the limit in release_4 to none
  (runs/txf_top_slew_1.rst, runs/release_5.rst).
- The flow's timing of port paths equals sign-off's at the top (runs/txf_top_route_7.rst).
- The partition bench holds the design's assertions off until its first reset ends, as the top
  bench does, and passes from random starts 1 to 16 (runs/txf_sc_bench_seeds_1.rst).
- `test_mode` reaches each partition pin through a column tap, as `scan_en` does, and the flow's
  slew repair and reports read every net, those that sign-off's modes hold constant included
  (`reports/9_final_case_nets.rpt` at each level).
- `make repeat-top` and `make repeat-sc` run a stage again and compare its outputs; the top no
  longer runs `optimize_mirroring`, the one step found not to repeat (runs/txf_top_repeat_1.rst).
- The hand-off SDC is written after the extraction, one file per mode and corner, with sign-off's
  reference registers (`make handoff-sdc`), and the Liberty views carry the derates in their setup and
  hold arcs (`make flat-views`); the top derates the views' early delays by 0.87 (Integration notes,
  Timing views; runs/txf_sc_views_1.rst). The partition's views and SDC were built in release_9.
- `make handoff` builds GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner and the SDC
  of each mode for both levels, the per-partition port budgets from the floorplan, and the ECO
  partition's database and views, in `build/handoff/` (built in the release 1.0, release_4 and release 1.1 runs).

Open (rows of `signoff/pending` where they are misses of a check):

- The die is 108 um high against the plan's 102 um: a band of 22 or 25 um did not route with the
  lane words at fixed rows (runs/txf_top_grt_9.rst).
- The top's clock reaches the partition pins at 422.4 to 454.6 ps at SS against 400 ps, and the
  partition's own insertion is 250.3 ps from its pin at its slowest sink against 200 ps
  (`clock_insertion`, `tap_skew`, three attempts each). On the routed top the project's tap-skew
  check misses 22 targets at SS (16 of them pin and head arrivals) and 2 at FF. The chains are set
  again on the first detailed route, but the ECO stage routes every net again and moves the pins by
  up to 24 ps after that (runs/release_4.rst, runs/release_5.rst).
- The partition's port registers spread over 15.6 ps at SS against the 10 ps of R14 (20.4 ps in
  release_5).
- The longest lane hop is 436.4 um against the 375 um reach in release_9 (421.7 um in release_6).
- The top's global placement stops at an overflow of 0.12, ahead of the placer's stall near 0.101,
  which with the six-stage synchronizer spread the cells by a fifth and kept the global route from
  ending; the route now ends without overflow in 12 rounds (runs/txf_top_gpl_1.rst).
- The top's last stage repairs hold on the routed extraction with delay cells on data pins
  (flow/txf_top/hold_delay.tcl, runs/release_9.rst).
- Repeatability: every stage of the partition repeats exactly on one machine, and so does the top
  up to its global route, in a second run of each stage and in a second build from a clean clone
  (runs/txf_top_repeat_1.rst, runs/release_6.rst). A third build on another kind of host gave the
  same figures as release_6 in both partition sign-off runs and in every top stage report that both
  recorded, up to the ECO stage's repair (runs/release_7.rst). The top's stages from the ECO stage's
  route on have not been built twice. The partition still runs `optimize_mirroring`, which did not
  repeat at the top; its stages have repeated in every run so far.
- The top's last stage chooses its hold delay cells from a table of their delay at a sharp input
  slew and does not time setup after inserting them: in release_9 it left setup at SS at -26.5 ps
  on lane 4's west station (runs/release_9.rst). It needs a setup check after each round, with a
  smaller cell or none where a cell leaves setup short, and a new run of the top from `8_slew`.
- Release_9 is no single-commit run from an empty folder: it was continued twice in its build
  folder after changes to the top's last stage (runs/release_9.rst).
- The ECO stage's hold loop (flow/txf_top/eco_repair.tcl) walks a path's pins from the clock source
  and takes the first input pin with setup room, though its comment says the latest. In release_9
  all its 357 delay cells stand on data pins, but a path whose clock pins carry a slack can send it
  into the clock network, as the first form of the last stage's repair did (runs/release_9.rst).
  It is not changed, since that rebuilds the ECO stage and its route.
- The partition views' clock-to-output arcs hold one, late, delay. The early side is covered by the
  0.87 derate; the late side of 87 symbol outputs and `scan_out` falls up to 17.3 ps short of the
  netlist at SS at the top's loads, and no margin covers it in the top's sign-off, which reads the
  views. Flat timing reads the netlists (Integration notes, Timing views).
- The partition's flow now reads its SDC again once a stage's parasitics are in. Its worst port
  path then reads hold at FF 2.4 ps longer than sign-off (+11.6 against +9.2 ps), where it read
  3.4 ps shorter before (runs/txf_sc_port_paths_1.rst).
- Mutants: at the top, a datapath clock gate's test enable stuck at 0 and the sequencer's next
  calendar entry always available, which no calendar that the arm accepts reaches from the top's
  ports (the partition bench now catches it); at the partition, three clock-gate conditions that
  change only clock edges reaching registers already at their reset values. A comparison of every
  port in every cycle against the design, with the shortest legal resets in and around the gate's
  hold window and runs with `test_mode` at 1, found no difference for any of the five, so none has
  a new test (run record "Mutants of both levels: the survivors compared at the ports").

The figures in the table come from the runs it names: release_9 (a359657, its top's last stages at
b24e1d7), the release 1.1 run at commit 42f9411
(runs/release_5.rst) or, where named, runs/release_4.rst at a0ca427, runs/release_3.rst (release
1.0, 56216c0), runs/release_2.rst at
45f7cd6, runs/release_1.rst at a928665 and earlier runs.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs `signoff lock`, the testbenches through
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow through global
placement with its checks, `signoff run --early` at both levels and the floorplan check
`scripts/check_floorplan.py`.

| target | what it builds or runs |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the hand-off views, the whole `signoff` run of each level and the project's own scripts; hours, outside CI |
| `make sc-final`, `make top-final` | the partition or the top to GDS, a database per stage |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC (each mode and corner) of both levels in `build/handoff/` |
| `make handoff-sdc`, `make handoff-sdc-eco` | each hand-off SDC's port delays and reference registers against the constraints as sign-off reads them |
| `make flat-views` | the partition's lane inputs through its Liberty views against its netlist and extraction, at SS and FF |
| `make targets` | partition utilization, channel widths, SLVT share, lane port to partition latency, partition insertion delay |
| `make scan-shift-sc`, `make scan-shift-top` | a pattern through every scan chain of the gate netlist |
| `make xprop` | four-state reset simulation in Icarus, RTL and gate netlists |
| `make flat-timing` | both levels' netlists and parasitics in one timing run, func and shift at SS and FF |
| `make model` | reference model on `tests/cases`, and on `tests/cases/late_change` with the six-word marker |
| `make eco-bench` | both testbenches on the RTL with the late change (`eco/*.patch` applied to copies in `build/eco`) |
| `make sc-eco`, `make sc-eco-views` | the late change as an ECO on the routed partition, with its GDS and views |
| `make top-eco-gds`, `make signoff-eco`, `make flat-timing-eco` | the frozen top's GDS with the ECO partition, the sign-off of both ECO levels, flat timing with the ECO partition |
| `make repeat-top STAGE=S`, `make repeat-sc STAGE=S`, `make repeat-top-all` | stage S again from the build's own input database into `build/repeat/`, at its pinned thread count, and its outputs compared with the build's (databases as DEF text, netlists, parasitics, reports); `REPEAT_VARY=1` renames one input cell so that the check is seen to fail |
| `make eco-handoff`, `make top-eco-handoff` | the ECO partition's database and views, and the top's GDS with it, in `build/handoff/` |

The project needs these tools, all installed on the build machine: the `signoff` command (version 1.6d), which is
the project's sign-off and is never replaced by the project's own checks; OpenROAD with OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 views are read from
OpenROAD-flow-scripts' platform folder (`$FLOW_HOME/platforms/asap7`) in place.
