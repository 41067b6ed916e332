# Blackwater-TXF

Blackwater-TXF is the line-side transmit framer and FEC interleaver of a coherent DSP, built on ASAP7 at 1.0 GHz.
It takes eight 128-bit lanes of FEC-encoded OTUCn-M data from the encoder and sends 16 dual-polarization
symbols per cycle on each active subcarrier to the transmit DSP, in DP-QPSK, DP-8QAM or DP-16QAM, with
pilots and alignment markers. A change of format and slot map is armed over APB and takes effect in every
subcarrier on one superframe boundary without a gap. The design has two levels: the subcarrier partition
`txf_sc`, hardened once and placed `NUM_SC` = 8 times in a row, and the top `txf_top` with the lane
crossbar, the superframe controller and the register file.

![txf_sc, routed](doc/images/txf_sc_routed.png)

The specification is in `doc/` (`doc/specification.rst`, `doc/interface.rst`, `doc/design_review.rst`,
`doc/integration.rst`). Runs and their records are in `runs/`.

## Status

The design is **not signed off**. The RTL behind every figure is that of commit 0a18909, unchanged since; the
partition's layout figures come from the flow of commit 7593824. Each row names its run.

| target | limit | measured | run |
|---|---|---|---|
| line rate per subcarrier, DP-16QAM | at least 128 Gb/s | 128.0 Gb/s | bench `workload` (signoff `--only bench`) |
| latency, lane to symbol | at most 142, equal in every format | 138 in DP-QPSK, DP-8QAM and DP-16QAM | bench `latency_qpsk`, `latency_8qam`, `workload` |
| bench runs | all pass, under 40 s together | 11 of 11, about 4 s | signoff `--only lock,design,bench`, txf_top |
| mutants | 26 of 30 and 14 of 20 | txf_top 29 of 30; txf_sc 24 of 30 (open) | signoff `--only lock,design,bench,mutants` in `make ci`, both levels |
| txf_sc setup at SS, placed | WNS no worse than -50 ps | +30.4 ps | `make sc-place`, runs/txf_sc_place_1.rst |
| txf_top setup at SS, placed | WNS no worse than -50 ps | +10.1 ps (ideal clocks), hold +0.06 ps | `make top-place`, runs/txf_top_place_2.rst |
| txf_sc setup / hold after routing | 0 ps | +46.6 ps setup at SS, +12.8 ps hold at FF | `make sc-final`, runs/txf_sc_signoff_1.rst (layout rerun) |
| partition utilization | 53% | 54.2% placed (58.8% after the tree and hold repair) | `make sc-place` |
| regfile channels | at most 12 um | 11.9 um | `make ci-floorplan` |
| SLVT share | at most 28% of cells | 0% | `make sc-synth`, `make top-synth` |
| cells, whole design | about 194,000 (estimate) | about 101,000 after synthesis (8 x 10,598 + 16,308); about 128,000 placed (8 x 12,940 routed + 24,602): below the estimate | synthesis and placement of both levels |
| SRAMs | 48 | 48 (32 regfiles, 16 parameter macros) | |

## Closed and open

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`) and the review table
  (`doc/design_review.rst`), with the second review's six cases.
- RTL of both levels at full size, with `NUM_SC` = 8. The first synthesis gave 10,598 cells per partition
  and 16,308 at the top, about half the estimates of 22,000 and 18,000. Eight partitions are the plan's
  maximum and the count nearest 194,000, so `NUM_SC` stays 8; the design is smaller than estimated and
  was neither padded nor cut. The partition outline follows from the 53% utilization target at the
  strip's 84 um height: 67.0 x 84.0 um instead of the planned 94 x 84 um, so the strip is
  631 x 102 um instead of about 844 x 102 um.
- Reference model (`make model`, ten cases) and the testbench: eleven runs, all passing.
- Both levels placed at full size at SS within the period: txf_sc +30.4 ps, txf_top +10.1 ps
  (ideal clocks, scan flops, clock gates, 5% OCV, 30 ps uncertainty).
- txf_sc routed to GDS (`make sc-final`): every layout, netlist and timing check of a whole `signoff`
  run passes (runs/txf_sc_signoff_1.rst, repeated in txf_sc_signoff_2.rst), including DRC, LVS, setup and hold at SS and FF in both
  modes, port-register skew (23 ps of 30), clock slew and IR drop (0.76% of 0.8%, an estimate, since
  the macros' power is the specification's assumption).
- Track use across the middle of the strip from the placed top: 1,441 nets against 2,140 free
  horizontal tracks (67%), 1,073 of them east-west signals (runs/txf_top_place_2.rst).

Open (listed in `signoff/pending` where `signoff` judges them):

- Mutants in the partition: the bench catches 24 of 30 drawn in the partition's modules, against 26.
  The survivors are the read-back of `CAL_LEN` and `SF_LEN`, a read of an address that the top refuses
  before it reaches the partition, the take epoch that only an assertion observes, and two clock-gate
  enable terms that change nothing the bench can see. At the top the bench catches 29 of 30.
  Line and branch coverage of all runs is 99.4% and 99.1%.
- Coverage passes in the partition's second whole run (runs/txf_sc_signoff_2.rst) but is not in CI yet,
  and the RTL is not frozen.
- Gate simulation of the partition passes (22 of 22 on the synthesized and final netlists) after a bench fix,
  in a run of its own; the top's has not been run.
- txf_top: clock tree with the partitions' insertion delay as sink latency, routing, GDS and the whole
  `signoff` run have not been done. The first trial global route (on the earlier placement) overflowed;
  the current placement has not been routed.
- Flat timing across both levels, the scan shift simulation, the four-state reset simulation as a
  committed script, and the project's own scripts for SLVT share, channel widths, port-to-partition
  latency and port-register skew at the top.
- The late change (six marker words) as an ECO on the frozen partition.
- `make signoff` (every level to GDS and the whole `signoff` run) is not written yet. `runs/signoff.csv`
  holds the partition's figures from runs/txf_sc_signoff_2.rst only.

## Running

The test command is `make ci`, which `.ci/run` calls. It runs `signoff lock`, the testbench through
`signoff run --only lock,design,bench,mutants` at both levels, the partition flow through global placement with its
checks, `signoff run --early` at both levels and the floorplan check `scripts/check_floorplan.py`.

Other targets: `make model` (reference model on `tests/cases`), `make sc-place`, `make sc-final`,
`make top-place`.

The project needs these tools, all installed on the build machine: the `signoff` command (version 1.6d), which is
the project's sign-off and is never replaced by the project's own checks; OpenROAD, Yosys with `read_slang`,
Verilator, KLayout and Python 3. The ASAP7 views are read from OpenROAD-flow-scripts' platform folder
(`$FLOW_HOME/platforms/asap7`) in place.
