# Blackwater-TXF

Blackwater-TXF is the line-side transmit framer and FEC interleaver of a coherent DSP, built on ASAP7 at 1.0 GHz.
It takes eight 128-bit lanes of FEC-encoded OTUCn-M data from the encoder and sends 16 dual-polarization
symbols per cycle on each active subcarrier to the transmit DSP, in DP-QPSK, DP-8QAM or DP-16QAM, with
pilots and alignment markers. A change of format and slot map is armed over APB and takes effect in every
subcarrier on one superframe boundary without a gap. The design has two levels: the subcarrier partition
`txf_sc`, hardened once and placed `NUM_SC` = 8 times in a row, and the top `txf_top` with the lane
crossbar, the superframe controller and the register file.

![txf_sc, routed](doc/images/txf_sc_routed.png)

![txf_top, routed in the release 1.3 run (release_13) at commit 9a034aa: partitions outlined, the north band (drawn in two halves), channel repeaters and clock tree coloured by unit](doc/images/txf_top_routed.png)

The specification is in `doc/` (`doc/specification.rst`, `doc/interface.rst`, `doc/design_review.rst`,
`doc/integration.rst`). Runs and their records are in `runs/`.

## Status

**Release 1.3 is commit 9a034aa** (runs/release_13.rst). Its run is `make signoff` at 9a034aa in
the build folder of release 1.2 (runs/release_12.rst: a clean-checkout run of f734f5f on an AMD EPYC
with 15 cores, continued at 945611a from the top's last stage). 9a034aa changes against 945611a only
the top's last stage (`8_slew`), which now sets the tap chains a last time on its own extraction, so
the run rebuilt the top from that stage on and reused every earlier stage of both levels. Both
partition levels and the top's stages up to `8_post` are therefore release_12's build of f734f5f,
and the top's last and final stages, all four sign-off runs, the hand-off and the project's scripts
are 9a034aa's; it is no single-commit run from an empty folder. It gives **SIGNOFF PASS at txf_sc,
txf_sc_eco, txf_top and txf_top_eco**, and flat timing passes in func and shift at SS and FF. The
project's own scripts pass except the two listed misses, the partition's clock insertion and the
top's tap skew (`signoff/pending`).

Release 1.2 (945611a) was the first release to lay out the six-stage core reset synchronizer (a core
reset of any width keeps `lane_take` and `irq` low, runs/txf_top_short_reset_1.rst), the hand-off SDC
written per mode and corner after the extraction, the Liberty views with the derates in their check
arcs and the 0.87 derate of the views' early delays at the top (runs/txf_sc_views_1.rst). The top's
flow changed with it: its global placement stops at an overflow of 0.12 (runs/txf_top_gpl_1.rst),
the lane stations are held within four pitches of their lane registers after it
(runs/txf_top_gpl_2.rst), the ECO and last stages repair hold with delay cells on data pins with a
setup check after each round, the clock nets above the leaves run on M6 and M7
(runs/txf_top_grt_10.rst), and the last stage puts a split group's buffer halfway to a far driver and
gives a cell its row's orientation (runs/release_12.rst). Release 1.3 adds the last stage's tap
chains (runs/release_13.rst): the tap-skew check's misses fall from 25 to 18 at SS, and stay at none
at FF.

- **txf_sc: SIGNOFF PASS**, 28 checks (setup +45.4 ps at SS, hold +9.2 ps at FF, 40.249 mW).
- **txf_sc_eco: SIGNOFF PASS**, 29 checks (setup +38.1 ps, hold +9.8 ps).
- **txf_top: SIGNOFF PASS**, 29 checks (setup +6.2 ps at SS, hold +10.1 ps at FF, no slew over the
  limit, worst 0.289 ns at SS; port skew 8.3 ps in func; IR drop 1.78% VDD, 1.37% VSS).
- **txf_top_eco: SIGNOFF PASS**, 30 checks, [frozen] among them (setup +6.2 ps, hold +10.1 ps).
- **Flat timing passes**: setup +6.8 ps at SS; hold at FF +10.2 ps in func and in shift
  (+6.8, +10.2 and +10.2 ps with the ECO partition).

Every ECO script and patch in the tree (`eco/`, the ECO stages' scripts in `flow/txf_top/` and
the last stage's repairs) runs in the build of 9a034aa; none is kept outside the build.

Release 1.2 (commit 945611a, runs/release_12.rst) and release 1.1 (commit 42f9411,
runs/release_5.rst) are the releases before it; release 1.0 (commit
56216c0, runs/release_3.rst) did not sign off the top. The late change is a patch in `eco/` applied to
a copy.

| target | limit | measured | run |
|---|---|---|---|
| line rate per subcarrier, DP-16QAM | at least 128 Gb/s | 128.0 Gb/s | bench `workload` |
| latency, lane to symbol | at most 142, equal in every format | 138 in DP-QPSK, DP-8QAM and DP-16QAM | bench `latency_qpsk`, `latency_8qam`, `workload` |
| latency with the late change | unchanged | 138 in every format | runs/txf_sc_eco_bench_1.rst |
| bench runs | all pass | 11 of 11 (top), 3 of 3 (partition bench); 15 of 15 on the patched RTL | `make ci`, runs/txf_sc_eco_bench_1.rst |
| mutants | 26 of 30 and 14 of 20 (control) | txf_sc 27 of 30 and 18 of 20 by its own bench, txf_top 29 of 30 and 19 of 20 | runs/txf_top_mutants_1.rst, runs/release_1.rst |
| coverage | 90% of lines and branches | txf_sc 99.8% / 99.4%, txf_top 99.4% / 99.1% | `make ci` |
| txf_sc setup at SS, routed and extracted | 0 ps | +45.4 ps | runs/release_12.rst |
| txf_sc hold at FF | 0 ps | +9.2 ps | runs/release_12.rst |
| txf_sc port skew at SS | at most 50 ps | 23.3 ps | runs/release_12.rst |
| txf_sc IR drop | 0.8% (level's share) | 0.79% (estimate, macro power assumed) | runs/release_12.rst |
| txf_sc DRC, LVS | clean | clean in every judged rule | runs/release_12.rst |
| partition die area | 6,010 to 6,480 um2 | 6,205.8 um2 (83.862 x 74.000 um) | runs/release_12.rst |
| partition utilization, routed | 53% +- 2 | 52.9% (53.6% with the ECO) | `make target-utilization`, runs/release_12.rst |
| plain channels | at most 12 um | 11.90 um | `make target-channels` |
| SLVT share | at most 28% of cells | 3.8% (partition), 2.9% (top) | `make target-slvt`, runs/release_12.rst |
| partition insertion delay at SS | 200 ps (specification) | 250.3 ps from the pin (**miss**) | `make target-insertion`, runs/release_12.rst, runs/txf_sc_clock_vt_1.rst |
| partition port registers (review R14) | within 10 ps of each other | 15.6 ps at SS (**miss**) | `make target-insertion`, runs/release_12.rst, runs/txf_sc_port_clock_1.rst |
| late change, txf_sc_eco | same limits, frozen cells held | SIGNOFF PASS; setup +38.1 ps, hold +9.8 ps | runs/release_12.rst, runs/txf_sc_eco_1.rst |
| input port to partition port | at most 5 cycles | 3 cycles on every lane into every partition | `make target-latency`, runs/release_12.rst |
| top clock to partition pins at SS | at most 400 ps | 409.7 to 427.6 ps on the flow's extraction (**miss**) | runs/release_13.rst (`reports/9_final.rpt`) |
| top and port registers to their targets at SS and FF | within 20 ps and 10 ps | 18 misses at SS (16 of them the 400 ps budget above, 2 the registers of columns 6 and 7) and none at FF on the routed top (**miss**) | `make targets`, runs/release_13.rst |
| txf_top global route | no overflow, timing nearly met | no overflow; setup -50.1 ps at SS, hold -20.4 ps at FF | runs/txf_top_grt_10.rst, runs/release_12.rst |
| txf_top detailed route | no violation | 0 after the ECO stage's and the last stage's routes; none in sign-off | runs/release_12.rst, runs/release_13.rst |
| longest lane hop | at most four pitches (375 um) | 388.1 um (**miss**) | runs/release_12.rst (`reports/8_grt_hops.rpt`) |
| die | 765 x 102 um (plan) | 765.990 x 108.000 um (**miss**) | runs/txf_top_grt_9.rst |
| txf_top floorplan check | every rule | passes | `make top-floorplan-check`, runs/release_13.rst |
| txf_top setup at SS | 0 ps | +6.2 ps | runs/release_13.rst |
| txf_top hold at FF | 0 ps | +10.1 ps | runs/release_13.rst |
| txf_top slew and capacitance | within the limits | none over; worst slew 0.289 ns at SS, worst load 12.9 fF of 23.04 | runs/release_13.rst |
| txf_top clocks, LVS, IR drop | pass | pass (port skew 8.3 ps in func, 9.4 ps in shift; IR 1.78% VDD, 1.37% VSS) | runs/release_13.rst |
| txf_top DRC and routing | no class beyond a stock block's | none judged, no routing rule broken | runs/release_13.rst |
| flat timing, func and shift at SS and FF | met | setup +6.8 ps at SS; hold at FF +10.2 ps in func and in shift; with the ECO partition +6.8, +10.2 and +10.2 ps | runs/release_13.rst |
| cells, whole design | about 194,000 (estimate) | about 135,400 (8 x 12,726 placed + 33,568) | runs/release_13.rst |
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
  violations, and SIGNOFF PASS at txf_top and txf_top_eco in the release 1.3 run, with flat timing
  passing in func and shift at SS and FF with either partition (runs/release_13.rst).
- The short core reset: the six-stage synchronizer is laid out and signed off at every level in the
  release 1.2 and release 1.3 runs.
- The top's tap chains are set a last time in the last stage, on its own extraction and to the
  tap-skew check's own limits, inside each chain's stack so that the tap nets keep their routes, with
  a setup floor of 5 ps at SS (flow/txf_top/slew_taps.tcl). In release 1.3 they brought columns 0, 1
  and 2 and the west block within their windows (runs/release_13.rst); see the open tap-skew item
  for columns 6 and 7.
- The top's slews: the last stage splits or resizes the drivers of nets over 290 ps on the routed
  extraction and routes only the touched nets again; a split group far from its driver gets its
  buffer halfway along the wire (runs/txf_top_slew_1.rst, runs/release_12.rst).
- Hold at the top: the ECO stage and the last stage repair hold with delay cells on the data pins
  between a path's startpoint and endpoint, the smallest cell that covers the shortfall with room in
  setup, and a setup check after each round (flow/txf_top/hold_delay.tcl). In release 1.3 the ECO
  stage (built in release_12) placed 91 and the last stage 1, and no cell was made smaller or removed
  for setup.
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
  Timing views; runs/txf_sc_views_1.rst). The views and SDC of all four levels were built in
  release_13, and both checks passed on them there.
- `make handoff` builds GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner and the SDC
  of each mode for both levels, the per-partition port budgets from the floorplan, and the ECO
  partition's database and views, in `build/handoff/` (built in the release 1.0, release_4, release 1.1,
  release 1.2 and release 1.3 runs).

Open (rows of `signoff/pending` where they are misses of a check):

- The die is 108 um high against the plan's 102 um: a band of 22 or 25 um did not route with the
  lane words at fixed rows (runs/txf_top_grt_9.rst).
- The top's clock reaches the partition pins at 409.7 to 427.6 ps at SS against 400 ps (422.4 to
  454.6 ps in release 1.1), and the partition's own insertion is 250.3 ps from its pin at its slowest
  sink against 200 ps (`clock_insertion`, `tap_skew`, three attempts each). On the routed top the
  project's tap-skew check misses 18 targets at SS and none at FF (22 and 2 in release 1.1, 25 and 0
  in release 1.2): 16 are the pin and head arrivals over 400 ps, and 2 are the registers of columns 6
  and 7, whose latest lie 8.5 and 7.8 ps beyond their partitions' 20 ps (runs/release_13.rst). Those
  two columns sit under the earliest partition pins (410.3 and 409.7 ps against 427.6 ps in column 3),
  so their partitions' registers are early against the one port arrival of all columns. None of the
  chains that the last stage tried held both their registers at SS and their port registers at FF in
  their windows; it keeps the port registers, and counts a miss at FF twice one at SS, since at FF
  release 1.1 stated 2 misses and at SS 22, of which the pins and heads take 16.
  Setting the chains costs setup at SS: +10.3 ps in release 1.2, +6.2 ps now, on a path from
  column 2's tree into column 0's.
- The partition's port registers spread over 15.6 ps at SS against the 10 ps of R14.
- The longest lane hop is 388.1 um against the 375 um reach (436.4 um in release_9, 421.7 um in
  release_6), from the core reset synchronizer's output register `core_rst_n` to `source_rst_n`; the
  next are the first partition's pin stage from the west block's sources (384.7 um). The lane stations are held at 361.7 um
  from their lane registers after global placement (runs/txf_top_gpl_2.rst).
- The top's global placement stops at an overflow of 0.12, ahead of the placer's stall near 0.101,
  which stays in every variant tried (runs/txf_top_gpl_1.rst, runs/txf_top_gpl_2.rst).
- Repeatability: every stage of the partition repeats exactly on one machine, and so does the top
  up to its global route, in a second run of each stage and in a second build from a clean clone
  (runs/txf_top_repeat_1.rst, runs/release_6.rst). Builds on Intel and AMD hosts gave the same
  figures in every report that both recorded (runs/release_7.rst), and the top's tree-stage database
  was the same bytes in release_11 and release_12 (runs/release_12.rst). The partition still runs `optimize_mirroring`,
  which did not repeat at the top; its stages have repeated in every run so far.
- Release_13 is no single-commit run from an empty folder: it is release_12's build (f734f5f,
  continued at 945611a) continued at 9a034aa from the top's last stage (runs/release_13.rst). The
  top's stages from the ECO stage's route on, the last stage's chain setting among them, have not been
  built twice.
- The ECO stage's tap chain code (flow/txf_top/eco_taps.tcl) places a new chain cell one row height
  from its head without the row's orientation, and the legalizer may leave it there; the last stage
  gives such a cell its row's orientation (one cell in release_12 and in release_13). The chain code is not changed,
  since that rebuilds the ECO stage and its route.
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

The figures in the table come from the runs it names: release_13 (release 1.3, release_12's build
continued at 9a034aa from the top's last stage; the partition's figures are the same to the last
digit in release_12 and release_13), release_12 (release 1.2, f734f5f continued at 945611a), or,
where named, the release 1.1 run at commit 42f9411
(runs/release_5.rst), runs/release_4.rst at a0ca427, runs/release_3.rst (release 1.0, 56216c0) and
earlier runs.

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
