txf_top route 3: grid, clock root and patches fixed
===================================================

The top rebuilt by ``make top-final`` from the power grid on, at commit e9ee354, after the first
whole sign-off run (runs/txf_top_signoff_1.rst) found three faults of the flow:

- the top grid's M5 straps ran across every partition, over the partition's own M5 (c6f109d);
- the register tree's first branches hung on the last BUFx4 of the balance chain (52abbd9), and
  the chain stood in one row of the middle channel at the clock root (e9ee354);
- the ECO stage wrote its database after extraction, which drops the router's patches (fd28fd6).

Placement, the tree and the global route are new, since the grid changed. Stage times: grid 88 s,
global placement 85 s, clock tree 157 s, global route 1,017 s, detailed route 5,347 s (twelve
threads, 27.0 GB peak), ECO 87 s, final 175 s.

Clock tree (``7_cts``, placement parasitics)::

   ss  setup WNS    -2.6 ps   hold WNS  -10.2 ps
   ff  setup WNS   276.9 ps   hold WNS  -23.1 ps
   registers       5248  clock late   mean  837.4 ps  from  125.6 to  930.9  (+93.5)
   partition pins     8  clock late   mean  570.4 ps  from  570.1 to  570.9

Global route (``8_grt``), fifteen rounds, 424 gcells of overflow left::

   ss  setup WNS  -526.4 ps  TNS  -82984.3 ps   hold WNS  -142.0 ps  TNS  -19841.1 ps
   ff  setup WNS   -88.0 ps  TNS     -91.5 ps   hold WNS  -136.1 ps  TNS  -61085.8 ps
   registers       5248  clock late   mean 1122.1 ps  from  129.5 to 1255.3  (+133.2)
   partition pins     8  clock late   mean  832.3 ps  from  820.2 to  844.5

The probe of the root buffer alone, on the placement of the previous route, had read -471.6 ps of
setup and -107.2 ps of hold at FF at this stage, with the registers' spread at +114.9 ps
(runs.csv, txf_top_grt_7c). With the new grid the placement changed, and this global route reads
55 ps worse in setup and 29 ps worse in hold than that probe; the registers' late tail and the
partition pins' spread (24 ps, against 43 ps in runs/txf_top_route_2.rst) stay better than before
the root buffer. Detailed routing was started at this point, since no other change was ready
that could be judged in the session's time.

Detailed route of twenty iterations: 21,610 violations after the first, 89 after the twelfth, 10
after the seventeenth, 6 at the end (reports/8_route_drc.rpt): three M2 spacings against the
edges of g_sc[2], g_sc[3] and g_sc[5], one M7 spacing to VSS and two M7 shorts between signals,
all but the M2 ones over g_sc[4]'s north edge.

ECO and final, on the routed top's own extraction::

   before the ECO
   ss  setup WNS  -611.7 ps  TNS -183353.7 ps   hold WNS  -164.3 ps  TNS  -27759.2 ps
   ff  setup WNS  -108.7 ps  TNS    -754.3 ps   hold WNS  -153.7 ps  TNS  -69200.2 ps
   after 3,205 cells to LVT (8_eco, 9_final)
   ss  setup WNS  -440.2 ps  TNS  -51690.1 ps   hold WNS  -164.3 ps  TNS  -27889.8 ps
   ff  setup WNS   -88.5 ps  TNS    -322.4 ps   hold WNS  -153.7 ps  TNS  -70364.5 ps
   registers       5248  clock late   mean 1148.1 ps  from  114.6 to 1318.9  (+170.7)
   partition pins     8  clock late   mean  852.9 ps  from  834.8 to  864.2

The final DEF holds 72,768 RECT statements (patches and pins), against 3,232 in route 2.

Against route 2 (runs/txf_top_route_2.rst), extracted after the ECO: setup -639.7 -> -440.2 ps at
SS, hold -172.9 -> -164.3 ps at SS and -162.7 -> -153.7 ps at FF, partition pins' spread 23.6 ->
29.4 ps. The registers' late tail is as wide as before once extracted (+170.7 ps against
+197.5 ps), so the root buffer did not remove the skew that routing adds to the register tree.

Clock balance by threshold, tried and taken out
-----------------------------------------------

On the routed top's extraction the register tree's west half (clkbuf_1_0_0, sinks at a mean x of
175 um) arrived at 1,233.9 ps and the east half (clkbuf_1_1_0, 462 um) at 1,122.4 ps at SS. An ECO
step took the east half's clock buffers from LVT to RVT of the same layout, one level of its tree
at a time (313 buffers in nine levels), until the halves were 4 ps apart, and the setup swaps then
skipped clock nets and cells on paths within 30 ps of a hold miss (commit a7c94fa). The flow's own
timing read hold -164.3 -> -120.7 ps at SS. Sign-off's slack and clocks checks on that top
(``--only slack,clocks``, 8 min) read otherwise:

=====================  ==========================  ==========================
item                   route 3 (this record)       with the clock balance
=====================  ==========================  ==========================
port skew at SS        74.8 ps (fail)              pass
hold, SS / TT / FF     -112.0 / -113.7 / -113.4    -120.7 / -118.0 / -114.8
output hold at FF      pass                        -26.7 ps, 928 of 2,122
setup at SS            -440.2 ps, 473 endpoints    -440.2 ps, 922 endpoints
=====================  ==========================  ==========================

Slowing the early half moved the registers' mean arrival, from which the port budgets count, 53
ps later, so the partitions' symbol outputs, which the partition tree clocks, read early against
it. The step was taken out again (commit cdb98ee); the final database rebuilt from it equals the
one above. Speeding up the late half instead would keep the mean; the flow loads no SLVT timing
views, so that was not tried.
