Repeatability of each stage on one machine
==========================================

Each stage of both levels was run a second time from the build's own input database into
``build/repeat/LEVEL/STAGE`` (``make repeat-sc``, ``make repeat-top``), at its pinned thread count,
and what it wrote was compared with the build's outputs: databases as DEF text, netlists,
parasitics and every report the stage writes. The build was made at the working state that became
commit c3d0225 (the partition's SDC read again after its parasitics, ``test_mode`` taps), on 24
December 2026, in ``/work/main`` with ``build`` in ``/var/cache``.

The host was an AMD EPYC (family 23, model 1) with 15 cores and 47 GB, kernel 7.3.0, OpenROAD 26Q2.
Its processor flags include AVX2 and FMA, and no AVX-512. Release runs now write the same details to
``build/host.txt``.

Results
-------

========  ============  =========================================================
level     stage         repeat
========  ============  =========================================================
txf_sc    1_synth       same (4 outputs)
txf_sc    2_floorplan   same (2)
txf_sc    3_pdn         same (2)
txf_sc    4_scan        same (2)
txf_sc    5_1_gpl       same (3)
txf_sc    5_2_place     same (5)
txf_sc    7_cts         same (7)
txf_sc    8_route       same (5: 8_grt.odb, 8_route.odb and three reports)
txf_sc    9_final       same (10), the SPEF's ``*DATE`` line aside
txf_top   1_synth       same (4)
txf_top   2_floorplan   same (2)
txf_top   3_pdn         same (2)
txf_top   4_scan        same (2)
txf_top   5_1_gpl       same (2)
txf_top   5_2_place     same (2)
txf_top   7_cts         **differs**: 7 of 11 outputs the same
txf_top   8_grt         same (9), from the build's own 7_cts.odb
========  ============  =========================================================

The partition's 9_final at first failed on its SPEF alone, whose header carries the time of the run
(``*DATE "16:54:34 ..."`` against ``"17:26:37 ..."``). The comparison now leaves that line out of a
SPEF, and nothing else.

The top's clock-tree stage
--------------------------

The two DEFs of ``7_cts.odb`` differ in the orientation of 12 cells and in nothing else; every
position is the same::

   -    - _20599_ INVx1_ASAP7_75t_R + PLACED ( 144396 81810 ) FN ;
   +    - _20599_ INVx1_ASAP7_75t_R + PLACED ( 144396 81810 ) N ;
   -    - g_sc\[0\].pin\[26\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 28350 80460 ) FS ;
   +    - g_sc\[0\].pin\[26\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 28350 80460 ) S ;

Only ``optimize_mirroring`` flips a placed cell about its vertical axis, and it is the last
placement step of the stage, after the repairs. Its input was the same in both runs, so the step
itself does not repeat; an upstream change titled "dpl: make optimize_mirroring deterministic"
(OpenROAD pull request 10573) describes the same fault. The flips then moved pins, and the stage's
reports followed by up to 0.3 ps::

   -ss  ... hold WNS   -77.8 ps  TNS    -134.8 ps
   +ss  ... hold WNS   -77.8 ps  TNS    -134.5 ps
   -g_sc\[0\].u_sc  421.8  420.1     650.8  648.4  654.2 ( 412)     641.7    +9.1 ...
   +g_sc\[0\].u_sc  421.8  420.1     650.6  648.3  654.0 ( 412)     641.7    +9.0 ...

Every later stage of the top reads this database, so a difference here reaches the global route
and the detailed route, as between release_4 and release_5. The top's placement stage ran the same
step and happened to repeat in this pair of runs.

Fix: the top runs no ``optimize_mirroring`` (commit 0c73b44, ``flow/txf_top/place.tcl`` and
``flow/txf_top/cts.tcl``); it shortened a few wires by a cell width at most. With the fix, the top's
placement and clock-tree stages were built again and ``make repeat-top STAGE=7_cts`` passed, 11 of
11 outputs the same, the stage taking 521 s. The partition keeps
the step, since its stages repeated exactly here and its final report has been the same file in
every release run since release_2. That is a risk that stays listed.

Other candidates
----------------

Read in the flow and ruled out, or closed:

- Thread counts: every OpenROAD session passes ``-threads`` and ``set_thread_count`` from a pinned
  make variable. The partition's ``THREADS`` could be set from the environment (``?=``); it is now
  pinned (``:=``).
- Python: no script that writes a flow input iterates over a set or a dictionary without sorting it.
  ``PYTHONHASHSEED`` is now fixed at 0 for every tool that make runs.
- Tcl: lists of database handles are sorted only where uniqueness is counted; orders that reach the
  database are by name, by coordinate or by the database's own order. Tcl dictionaries keep their
  insertion order.
- File-system order, times and process numbers: no script reads a folder's listing or the clock,
  and the compare above shows no output that depends on them but the SPEF's date.
- Seeds and limits: the placer, the tree builder, the routers and the repairs run with no seed, time
  limit or memory limit.

Not run here: the repeats of the top's stages after ``8_grt`` (8_route, 8_eco, 8_post, 8_slew,
9_final) on this build, because they need a full detailed route of the top (about 80 minutes at 12
threads) and a release run used the machine. A second machine was not available, so a difference
that comes from the host alone was not shown or ruled out here.

The check fails on a varied input
---------------------------------

``make repeat-sc STAGE=3_pdn REPEAT_VARY=1`` renamed one cell of the input database before the run::

   differs  3_pdn.odb (as DEF): 6 lines
              -    - _09023_ BUFx2_ASAP7_75t_L ;
              +    - _09023__varied BUFx2_ASAP7_75t_L ;
   FAIL 3_pdn: 1 of 3 outputs the same
