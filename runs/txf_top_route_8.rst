Top: the first detailed route stopped after its first iteration
===============================================================

The top's first detailed route (``8_route``) serves only the ECO stage: its extraction sets the tap
chains again and drives the threshold swaps and the repairs, after which the ECO stage removes every
signal wire and routes the top again. Its twenty iterations therefore cost time that the layout does
not keep. In the release_7 run (runs/release_7.rst, commit 23c7c92) the route took 7,176 s, of which
the first iteration took 41 min, the second 38 min and the last four 35 min.

The trial repeated the top from release_7's global route (``8_grt.odb``, the same database) with
``-droute_end_iter 0`` in flow/txf_top/route.tcl and every other script of 23c7c92, at the same
twelve threads, on the same host, with only a probe build at low priority beside it. The route took
2,336 s and ended with 19,105 violations, the count of release_7's first iteration.

The rest of the top's flow then ran unchanged from that database: the ECO stage (its route of every
net 7,886 s with its global route, 0 violations after six iterations) and the threshold swaps
(``8_post``). The probe build and one continuous-integration run shared the host during the ECO
stage's route.

====================  ==========================================  ==========================================
figure                converged first route (release_6)           first iteration only (trial)
====================  ==========================================  ==========================================
first route           4,712 s (release_6), 7,176 s (release_7)    2,336 s, 19,105 violations left
8_eco_before, SS      setup -32.1 ps (TNS -474.6), hold -64.4     setup -39.0 ps (TNS -819.8), hold -65.5
8_eco_before, FF      hold -61.4 ps (TNS -260.0)                  hold -62.5 ps (TNS -446.3)
partition pins, late  434.8 to 456.0 ps                           444.1 to 467.3 ps
ECO stage             300 to LVT, 1,509 cells added (631 delay)   492 to LVT, 1,441 cells added (606 delay)
8_repair_placed       setup +0.2 ps, hold +36.5 (SS), +10.2 (FF)  setup -0.2 ps, hold +35.9 (SS), +10.6 (FF)
8_post_before, SS     setup -63.0 ps (TNS -2,514.4)               setup -55.0 ps (TNS -2,037.3)
8_post_before, FF     hold +4.0 ps                                hold +5.7 ps
8_post                setup +6.3 ps at SS, hold +4.0 ps at FF     setup +5.6 ps at SS, hold +5.7 ps at FF
swaps in 8_post       952 cells                                   802 cells
====================  ==========================================  ==========================================

The unfinished route reads the clock about 10 ps later and setup about 7 ps worse, from the
detours and overlaps that the later iterations remove, so the ECO stage swaps and repairs a little
more. After the ECO stage's own route and the swaps the two differ by 0.7 ps of setup at SS and
1.7 ps of hold at FF, the trial's hold being the larger. The first route now stops after its first
iteration (``-droute_end_iter 0``); on this host that saves about 80 minutes of a release run.

Not run: the trial's last slew stage, final stage and sign-off. The comparison ends at ``8_post``,
the last stage that release_6 reached.
