Clean-checkout sign-off run of commit 64e8d10
==============================================

``make signoff SIGNOFF_ARGS=--record`` at commit 64e8d10, in a fresh clone with ``build`` an empty
folder in ``/var/cache``, an empty ``HOME`` and no other environment than ``PATH`` (``env -i``),
started at 18:29:14 UTC on 24 December 2026. The host, as ``build/host.txt`` gives it: an AMD EPYC
(family 23, model 1, AVX2 and FMA, no AVX-512), 15 cores, 47 GB, kernel 7.3.0, OpenROAD 26Q2.

Against release_5 (commit 42f9411) the flow changed in these ways, so no figure after the
partition's placement was expected to repeat:

- the partition reads its SDC again once the parasitics of its clock-tree, route and final stages
  are in (runs/txf_sc_port_paths_1.rst);
- the top gives ``test_mode`` a tap in each column, and its slew repair reads every net;
- the top runs no ``optimize_mirroring`` (runs/txf_top_repeat_1.rst);
- the partition's ECO route removes the wires of a net whose pin has no access point and routes
  again;
- ``make signoff`` builds the ECO partition beside the top instead of ahead of it.

Two earlier starts at c3d0225 and 0c73b44 were stopped within an hour, the first because the
partition's ECO route stopped with DRT-1231 on a build of the same scripts, the second to build the
ECO beside the top. Neither reached a sign-off run.

State of this record
--------------------

This record was written while the run went on, and it was committed as the session that started
it came to its end. At 23:22 UTC the top was in the detailed route of its last slew stage
(``8_slew``, 2,392 violations after the first iteration). Its final stage, GDS and hand-off, the
top's two sign-off runs, flat timing and the top's scripts had not run. The run is not finished, so
it is no release, and its top figures below stop at the threshold-swap stage.

The partition
-------------

==============  ================  =========================================================
level           verdict           figures
==============  ================  =========================================================
txf_sc          **SIGNOFF PASS**  28 checks; setup +45.4 ps at SS, hold +9.2 ps at FF, port
                                  skew 23.3 ps at SS, IR drop 0.79%, 40.25 mW, 52.9%
txf_sc_eco      **SIGNOFF PASS**  29 checks; setup +38.1 ps, hold +9.8 ps, 53.6%, 391 cells
                                  added
==============  ================  =========================================================

::

   SIGNOFF PASS txf_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txf_sc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release_5 read +33.9 ps and +9.5 ps at the partition, and +25.2 and +9.3 ps in the ECO partition.
The setup gained comes from the port budgets read after the parasitics. The ECO's detailed route
stopped with DRT-1231 on ``u_param_set.line_format[0][319]$_DFF_P_/SE``, a frozen scan flop's
scan enable, removed that net's wires and routed again; its iterations read 6,189, 1,314, 1,105,
187, 59, 9, 4, 4 and 0 violations (two attempts), and the stage took 48.6 min at four
threads, beside the top's build.

Project scripts run on the same partition database (a second build, byte for byte the same file;
see Repeatability): insertion at SS 250.3 ps from the pin against 200 ps (a miss, 251.3 ps in
release_5), port registers 15.6 ps apart at SS against 10 ps (20.4 ps in release_5), utilization
52.9%, SLVT 3.8%, channels 11.90 um.

The top's stages
----------------

The first two lines of each stage's report (``reports/STAGE.rpt``), setup and hold at SS and FF:

===================  =========================================================================
stage                report
===================  =========================================================================
7_cts                ``ss  setup WNS   -16.6 ps  TNS     -32.8 ps   hold WNS   -78.0 ps  TNS     -103.7 ps``
                     ``ff  setup WNS   273.7 ps  TNS       0.0 ps   hold WNS   -69.1 ps  TNS     -156.1 ps``
8_grt                ``ss  setup WNS   -27.9 ps  TNS    -211.8 ps   hold WNS   -63.8 ps  TNS      -63.8 ps``
                     ``ff  setup WNS   265.4 ps  TNS       0.0 ps   hold WNS   -53.7 ps  TNS      -98.8 ps``
8_eco_before         ``ss  setup WNS   -32.1 ps  TNS    -474.6 ps   hold WNS   -64.4 ps  TNS      -72.4 ps``
(first detailed      ``ff  setup WNS   246.2 ps  TNS       0.0 ps   hold WNS   -61.4 ps  TNS     -260.0 ps``
route, extracted)
8_repair_before      ``ss  setup WNS     0.2 ps  TNS       0.0 ps   hold WNS   -64.4 ps  TNS      -72.4 ps``
(after swaps)        ``ff  setup WNS   259.9 ps  TNS       0.0 ps   hold WNS   -61.4 ps  TNS     -268.7 ps``
8_repair_placed      ``ss  setup WNS     0.2 ps  TNS       0.0 ps   hold WNS    36.5 ps  TNS        0.0 ps``
                     ``ff  setup WNS   261.0 ps  TNS       0.0 ps   hold WNS    10.2 ps  TNS        0.0 ps``
8_post_before        ``ss  setup WNS   -63.0 ps  TNS   -2514.4 ps   hold WNS    36.6 ps  TNS        0.0 ps``
(ECO route,          ``ff  setup WNS   232.1 ps  TNS       0.0 ps   hold WNS     4.0 ps  TNS        0.0 ps``
extracted)
8_post               ``ss  setup WNS     6.3 ps  TNS       0.0 ps   hold WNS    36.6 ps  TNS        0.0 ps``
                     ``ff  setup WNS   256.4 ps  TNS       0.0 ps   hold WNS     4.0 ps  TNS        0.0 ps``
===================  =========================================================================

Stage times: 3_pdn 223 s, 5_1_gpl 229 s, 5_2_place 182 s, 7_cts 683 s, 8_grt 870 s plus 95 s of
report, 8_route 4,712 s (0 violations), 8_eco's repair steps 195, 273 and 754 s and its route of
every net 5,569 s (0 violations), 8_post 288 s (952 cells to a lower threshold). The last slew
stage found 70 pins at SS and 44 at FF over its 290 ps target and split or resized the drivers of 32
nets. ``test_mode`` is not among them: release_5 read its eight partition pins at 1.6 to 4.8 ns at
SS there, and here the column taps drive them.

The flow's hold at FF after the swaps is +4.0 ps, against +6.3 ps at the same point in release_4.
That is thinner than release_5's margins, and only 1 ps above the 3.0 ps drift below. The global route's
hop report reads a longest hop of 421.7 um against the 375.4 um reach. After the tree the partition
pins are reached at 420.6 to 424.1 ps at SS (``reports/7_cts_taps.rpt``), against 400 ps. The ECO
stage added 1,509 cells (631 of them delay cells at register inputs); its first slew pass took 522
nets over 260 ps and its second 79 nets over 250 ps.

Repeatability
-------------

The same scripts had been built once before on this machine, in ``/work/main`` (the build of
runs/txf_top_repeat_1.rst, with the top's placement and tree built again after the mirroring step
was dropped). Compared file by file with this run's:

- the partition: ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``, ``4_scan.odb``,
  ``5_1_gpl.odb``, ``5_2_place.odb``, ``7_cts.odb``, ``8_route.odb``, ``9_final.odb``,
  ``9_final.def`` and ``9_final.v`` are the same bytes, and ``9_final.spef`` differs in its date line
  alone;
- the top: ``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``, ``4_scan.odb``, ``5_1_gpl.odb``,
  ``5_2_place.odb``, ``7_cts.odb`` and ``8_grt.odb`` are the same bytes, and so are the reports
  ``7_cts.rpt``, ``7_cts_taps.rpt``, ``8_grt.rpt``, ``8_grt_hops.rpt``, ``8_grt_setup.rpt`` and
  ``8_grt_hold.rpt``;
- the partition's ECO route read the same violation counts in each iteration as a trial of the same
  script on the other build.

Two builds in different folders and different processes therefore agree through the top's global
route. The stages after it were built once only: the detailed route of the top takes about 80
minutes and about 23 GB, and a second one beside the release run would have shared the machine's
47 GB. ``make repeat-top-all`` on this build was not run.

Host and margin
---------------

No difference from the host alone was seen, and none could be looked for, since one kind of
machine was available. The largest drift between two rebuilds of one commit on record is 3.0 ps of
the top's hold at FF in sign-off (+5.1 ps in release_5 against +2.1 ps in a rebuild of 55608c2 on
another machine, whose stages differed at or before the global route, where the mirroring step
runs). The top's hold repair margins were not changed in this run.
