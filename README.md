# Blackwater-TXF

Blackwater-TXF is the line-side transmit framer and FEC interleaver of a coherent DSP, built on ASAP7 at 1.0 GHz.
It takes eight 128-bit lanes of FEC-encoded OTUCn-M data from the encoder and sends 16 dual-polarization
symbols per cycle on each active subcarrier to the transmit DSP, in DP-QPSK, DP-8QAM or DP-16QAM, with
pilots and alignment markers. A change of format and slot map is armed over APB and takes effect in every
subcarrier on one superframe boundary without a gap. The design has two levels: the subcarrier partition
`txf_sc`, hardened once and placed `NUM_SC` = 8 times in a row, and the top `txf_top` with the lane
crossbar, the superframe controller and the register file.

![txf_sc, routed](doc/images/txf_sc_routed.png)

![txf_top, routed: partitions outlined, the north band, channel repeaters and clock tree coloured by unit](doc/images/txf_top_routed.png)

The specification is in `doc/` (`doc/specification.rst`, `doc/interface.rst`, `doc/design_review.rst`,
`doc/integration.rst`). Runs and their records are in `runs/`.

## Status

The design is **not signed off**, and release 1.0 has not been made. The RTL is frozen at commit 0a18909;
the late change is a patch in `eco/` applied to a copy. The partition and its late-change ECO sign off.
The top, on the floorplan of the specification (Floorplan, Strip), now routes without violations and
misses sign-off by a few picoseconds of hold, by slews, by one spacing and by six M6 width markers.

- **txf_sc: SIGNOFF PASS**, 28 checks, at commit 4716b98 (runs/txf_sc_signoff_7.rst).
- **txf_sc_eco: SIGNOFF PASS**, 29 checks, the late change as an ECO on the routed partition of commit
  4716b98 (runs/txf_sc_eco_1.rst, second run).
- **txf_top: SIGNOFF FAIL** at commit 7882922, the first whole run on the revised floorplan
  (runs/txf_top_signoff_3.rst). Setup passes in every mode and corner, and clocks (port skew), LVS,
  IR drop, gate simulation and crossings pass. Misses: hold at FF by 3.1 ps on 19 lane inputs,
  1,772 slews over 0.32 ns at SS (mostly scan-enable pins), one load 0.19 fF over its limit, one
  M6 spacing, and six M6.W.3 markers where the clock trunk's double-width M6 turns vertical. The north band is 28 um, so the die is 108 um high against the plan's 102 um
  (runs/txf_top_grt_9.rst).
- **Flat timing** of both levels on that top: setup passes, hold at FF misses by 5.2 ps on the same
  lane inputs.
- **txf_top_eco: not run.** The clean-checkout `make signoff` of all four levels has not been run on
  this flow.

| target | limit | measured | run |
|---|---|---|---|
| line rate per subcarrier, DP-16QAM | at least 128 Gb/s | 128.0 Gb/s | bench `workload` |
| latency, lane to symbol | at most 142, equal in every format | 138 in DP-QPSK, DP-8QAM and DP-16QAM | bench `latency_qpsk`, `latency_8qam`, `workload` |
| latency with the late change | unchanged | 138 in every format | runs/txf_sc_eco_bench_1.rst |
| bench runs | all pass | 11 of 11 (top), 3 of 3 (partition bench); 15 of 15 on the patched RTL | `make ci`, runs/txf_sc_eco_bench_1.rst |
| mutants | 26 of 30 and 14 of 20 (control) | txf_sc 27 of 30 and 18 of 20 by its own bench, txf_top 29 of 30 and 19 of 20 | runs/txf_top_mutants_1.rst |
| coverage | 90% of lines and branches | txf_sc 99.8% / 99.4%, txf_top 99.4% / 99.1% | `make ci` |
| txf_sc setup at SS, routed and extracted | 0 ps | +34.3 ps | runs/txf_sc_signoff_7.rst |
| txf_sc hold at FF | 0 ps | +9.5 ps | runs/txf_sc_signoff_7.rst |
| txf_sc port skew at SS | at most 50 ps | 22.7 ps | runs/txf_sc_signoff_7.rst |
| txf_sc IR drop | 0.8% (level's share) | 0.79% VSS, 0.69% VDD (estimate, macro power assumed) | runs/txf_sc_signoff_7.rst |
| txf_sc DRC, LVS | clean | clean in every judged rule | runs/txf_sc_signoff_7.rst |
| partition die area | 6,010 to 6,480 um2 | 6,205.8 um2 (83.862 x 74.000 um) | runs/txf_sc_signoff_7.rst |
| partition utilization, routed | 53% +- 2 | 53.0% | `make target-utilization`, runs/txf_sc_signoff_7.rst |
| plain channels | at most 12 um | 11.90 um | `make target-channels` |
| SLVT share | at most 28% of cells | 0% at both levels | `make target-slvt` |
| partition insertion delay at SS | 200 ps (specification) | 290 ps mean, 324 ps latest (**miss**) | `make target-insertion` |
| partition port registers (review R14) | within 10 ps of each other | 17.5 to 21.7 ps (**miss**) | runs/txf_sc_port_clock_1.rst |
| late change, txf_sc_eco | same limits, frozen cells held | SIGNOFF PASS; setup +33.0 ps, hold +9.3 ps; 374 new cells, 25 spares, none moved | runs/txf_sc_eco_1.rst |
| top clock to partition pins at SS | at most 400 ps | 491.7 ps mean on the routed top (**miss**) | runs/txf_top_signoff_3.rst |
| top port registers to the port target | within 10 ps | within 10 ps at SS and FF, placed; port skew passes sign-off | runs/txf_top_signoff_3.rst |
| txf_top global route | no overflow, timing nearly met | no overflow; setup -39.7 ps at SS, hold -69.9 ps at SS | runs/txf_top_grt_9.rst |
| txf_top detailed route | no violation | none from the router; one M6 spacing in sign-off (**miss**) | runs/txf_top_route_4.rst, runs/txf_top_signoff_3.rst |
| longest lane hop | at most four pitches (375 um) | 421.4 um, lane 7's input register to its west station (**miss**) | runs/txf_top_grt_9.rst |
| die | 765 x 102 um (plan) | 765.990 x 108.000 um (**miss**) | runs/txf_top_grt_9.rst |
| txf_top floorplan check | every rule | passes on the placed top of commit 7882922 | `make top-floorplan-check` |
| txf_top setup at SS | 0 ps | passes in func and shift | runs/txf_top_signoff_3.rst |
| txf_top hold at FF | 0 ps | -3.1 ps on 19 lane inputs (**miss**) | runs/txf_top_signoff_3.rst |
| txf_top slew and capacitance | within the limits | 1,772 slews over 0.32 ns at SS, one load 0.19 fF over (**miss**) | runs/txf_top_signoff_3.rst |
| txf_top clocks, LVS, IR drop | pass | pass (IR 1.74% on VDD) | runs/txf_top_signoff_3.rst |
| txf_top DRC | no class beyond a stock block's | six M6.W.3 markers on the clock trunk (**miss**) | runs/txf_top_signoff_3.rst |
| flat timing, func and shift at SS and FF | met | setup met; hold at FF -5.2 ps (**miss**) | `make flat-timing` at commit 7882922 |
| cells, whole design | about 194,000 (estimate) | about 134,000 placed (8 x 12,817 routed + about 31,600) | runs/txf_sc_signoff_7.rst, runs/txf_top_grt_8.rst |
| SRAMs | 48 | 48 (32 regfiles, 16 parameter macros) | |

## Closed and open

Closed:

- Specification, interface, review table with the rows of Revision 1 (R12 to R16), and the late change.
- RTL of both levels at full size with `NUM_SC` = 8, frozen at commit 0a18909. The design is about two
  thirds of the estimated 194,000 cells; it was neither padded nor cut.
- Testbench and the partition's own bench, coverage and mutants in CI; gate simulation, scan shift
  and the four-state reset simulation at both levels.
- txf_sc on the 74 um outline at 53.0% routed, with the port registers drawn together, the supply's
  via-stack rows at 7.2 um and every plain channel under 12 um: SIGNOFF PASS.
- The late change: specification, reference model cases, `eco/` patches, the testbench on the patched
  RTL, and the ECO on the routed partition with its own sign-off (SIGNOFF PASS).
- The top's revised floorplan: broadcast copies kept apart and anchored, the middle stage at the
  middle, a buffer at every port, lane repeaters in the channel columns with a driver at every lane
  and station register, the trunk, taps and local trees of the clock, and the floorplan check that
  holds them.
- The top's routing: each lane word at one row through every channel, global route without overflow,
  detailed route without router violations, and a repair stage with new cells on the routed top
  (runs/txf_top_grt_9.rst, runs/txf_top_route_4.rst). Setup, port skew, LVS and IR drop of the top
  pass sign-off.

Open (rows of `signoff/pending` where they are misses of a check):

- txf_top sign-off (runs/txf_top_signoff_3.rst): hold at FF -3.1 ps on 19 lane inputs, 1,772 slews
  at SS and one load over its limit, one M6 spacing to the clock trunk, and six M6.W.3 markers where
  the trunk's double-width M6 runs vertically. The next run needs slew repair on the routed top's
  extraction in the ECO stage, a larger hold margin for its delay cells, and a trunk width on M6
  and M7 that is not an even multiple of the minimum.
- Flat timing: hold at FF -5.2 ps in func and -4.1 ps in shift on the same lane inputs.
- The die is 108 um high against the plan's 102 um: a band of 22 or 25 um did not route with the
  lane words at fixed rows (runs/txf_top_grt_9.rst).
- The top's clock reaches the partition pins at 491.7 ps against 400 ps, and the partition's own
  insertion is 290 ps mean against 200 ps (`clock_insertion`, `tap_skew`).
- The partition's port registers spread over 17.5 to 21.7 ps against the 10 ps of R14.
- The longest lane hop is 421.4 um, from lane 7's input register to its west station, against the
  375 um reach.
- `make signoff` from a clean checkout has not been run on this flow. txf_top_eco, flat timing with
  the ECO partition, the hand-off of the top and release 1.0 wait on it.
- Mutants: at the top, a datapath clock gate's test enable stuck at 0 and the sequencer's next
  calendar entry always available, which no calendar that the arm accepts reaches from the top's
  ports (the partition bench now catches it); at the partition, three clock-gate conditions that
  change only clock edges reaching registers already at their reset values. A bench check of the
  gated clock catches the clock-gate ones on hand-made copies, but signoff refuses a bench that
  reads inside the design and cannot build one in its mutants check, so none has a new test
  (runs/txf_top_mutants_2.rst).
- From random starts 2 and 7 the partition bench stops on the gearbox assertion
  `pop_matches_schedule` at the first clock edge, since it does not hold assertions off before its
  first reset (runs/txf_top_mutants_2.rst); signoff never runs it from a random start.

The figures in the table come from the runs it names, at commit 7882922 (txf_top), 19e6725 (its
global route) and 4716b98 (txf_sc and txf_sc_eco).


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
