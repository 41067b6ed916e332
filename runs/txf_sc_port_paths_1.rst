The partition's port paths in the flow and in sign-off
======================================================

The partition's SDC counts its port delays from the registers' mean clock arrival
(``at_mean_arrival`` in ``constraints/txf_sc/clk_core.sdc``), found when the SDC is read. The flow
read it before any parasitics, and sign-off reads it after its extraction. The top's flow was
changed earlier to read its SDC again once a stage's parasitics are in (runs/txf_top_route_7.rst).
The partition's clock-tree, route and final stages now do the same (``constrain_with`` in
``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/final.tcl``, commit c3d0225).

The routed partition of the build made with the change (the one of runs/txf_top_repeat_1.rst) was
timed three ways: by the flow's final stage with the old order, by the same stage with the new
order, and by ``signoff run signoff/txf_sc.toml --only timing``.

=======================================  ============  ============  =========
path                                     old order     new order     sign-off
=======================================  ============  ============  =========
hold at FF, worst (``cfg_addr[1]`` in)   +5.8 ps       +11.6 ps      +9.2 ps
setup at SS, worst (register to          +45.4 ps      +45.4 ps      +45.4 ps
register)
setup at SS, worst output port           +102.6 ps     +114.8 ps     not read
=======================================  ============  ============  =========

Both orders find the same worst paths as sign-off. The old order read the worst port path's hold
3.4 ps short of sign-off, and the new one reads it 2.4 ps long, so the flow's port paths are still
not timed exactly as sign-off times them. The difference is inside the 10 ps hold margin of the
route stage's repair, and the routed partition signs off in timing with setup +45.4 ps and hold
+9.2 ps (SIGNOFF PARTIAL, 8 checks passed). In the release 1.1 run the partition read +33.9 ps and
+9.5 ps, so the change gained setup and cost 0.3 ps of hold.

The remaining 2.4 ps were not traced. The flow loads both corners in one session, and sign-off one
at a time, which is the likely cause; the top closed the same gap with per-corner offsets in
``flow/port_reference.tcl``.
