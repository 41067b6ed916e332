Partition views and hand-off SDC against sign-off
=================================================

The routed partition of the release run at commit 23c7c92 (runs/release_7.rst; ``9_final.odb``,
``9_final.v``, ``9_final.spef`` and its sign-off folder) was copied and its views and hand-off
constraints were written again with the flow of commits d2baeca and 327b60a. The figures below come
from those sessions, from ``make sc-views sc-handoff handoff-sdc-sc flat-views`` in a clone of
d2baeca on the same copy (294 s for the views and hand-off, 202 s for the two checks), and from
OpenSTA sessions on the copy of the top's ``7_cts.odb`` of the same run.

Hand-off SDC
------------

``flow/mode_sdc.tcl`` had read the mode's constraints before the extraction, with the slow corner
alone loaded, and ``write_sdc`` kept the register that ``at_mean_arrival`` had chosen then as each
port delay's fixed ``-reference_pin``. Sign-off reads the extraction first and chooses at each
corner. The register chosen without wires was ``u_param_set.line_format[0][187]`` in func, whose
clock arrives 14.7 ps earlier (late, SS) and 3.4 ps earlier (early, FF) than at sign-off's.

The script now loads one corner, reads the extraction and then the constraints, and writes a file
for each mode and corner. Shift mode needed one more step: sign-off reads the clock gates' open-gate
arc without its ``when`` condition, and with the kit's files a gate whose ``SE`` is held at 1 passes
no rising edge, so the gated registers left the mean and another register was chosen
(``u_param_set.line_first[53]`` against sign-off's ``map_format[0]``). The sessions now read run-time
copies of the sequential Liberty made by ``flow/clock_gate_arcs.py``.

===========  ======  ============================================  ==========  ===========
mode         corner  sign-off reference pin                        new files   old file
===========  ======  ============================================  ==========  ===========
func, shift  SS      ``map_format[0]$_DFF_P_/CLK``                 1872/1872   0/1872
func, shift  TT      ``u_interleaver.first_delay[7]$_DFF_P_/CLK``  1872/1872   0/1872
func, shift  FF      ``payload[22]$_DFFE_PP_/CLK``                 1872/1872   0/1872
===========  ======  ============================================  ==========  ===========

``make handoff-sdc`` fails on the old files (1,873 differences each), on an SS file relabelled FF,
and on a test file with one pin changed, one line deleted, an open bracket or a wrong label. The
top's and the ECO partition's files were not written, since neither level of this flow has been
built; their recipes were read with ``make -n`` only.

Check arcs of the views
-----------------------

``write_timing_model`` moves the derates aside while it builds the model
(``Sdc::moveDeratingFactors`` in ``MakeTimingModel::saveSdc``), and a derate set at the level above
scales delay arcs, never check arcs. A block of two BUFx2 clock buffers and one BUFx2 on the data
into a DFFHQNx1 reads, at its input (ps):

======  =====  =================  ===========  ==========
corner  check  flat, derated      old view     new view
======  =====  =================  ===========  ==========
SS      hold   -39.461            -36.225      -39.460
SS      setup  1001.008           1003.995     1001.008
FF      hold   -22.496            -20.911      -22.496
======  =====  =================  ===========  ==========

On the partition every one of the 692 check arcs a corner matched the margin timed without derates
to 0.01 ps before it was replaced. The derates move the arcs by 2.7 to 20.3 ps at FF and 3.3 to
36.9 ps at SS, the largest on ``scan_en``; on the lane inputs by 8.6 to 11.8 ps of hold at FF and
14.3 to 21.8 ps of setup at SS. ``make flat-views`` reads the new views equal to the netlist within
0.00 ps at SS and FF on 129 lane ports; on the old views it fails with hold 9.0 to 11.0 ps and setup
15.5 to 21.8 ps better than flat.

Timed with the partition's own constraints against the figures of its sign-off run (ps):

=============  =========  ========  ========  ========
port           check      sign-off  new view  old view
=============  =========  ========  ========  ========
in_data[91]    hold, FF   +11.8     +11.5     +21.0
in_data[91]    hold, SS   +34.4     +41.0     +56.6
in_data[57]    setup, SS  +435.5    +430.9    +452.7
=============  =========  ========  ========  ========

The rest comes from the driving cell's slew at the pin, which a scalar check arc does not see.

Delay arcs of the views
-----------------------

A view's clock-to-output arc holds the late delay alone. At the top an early path out of a
partition therefore read 0.95 times that late delay, where the partition's netlist gives 0.95 times
its early delay. Every output of the eight partitions was timed at SS and FF with the load that the
placed top puts on it and the clock ideal at the pin. The lowest ratio of the netlist's early derated
delay to the view's delay is 0.882 (``sym_data[0]`` and ``sym_data[232]``, SS), 0.879 with no load
beyond the pin; the other outputs alone would allow 0.91. The top now derates the partition
instances' early cell delay by 0.87 (``constraints/txf_top/partition_views.sdc``). On the placed top
the worst hold through a partition output falls from +26.1 to +11.0 ps at FF.

Left open: the late delays of 87 symbol outputs buffered from another output's net, and of
``scan_out``, fall short of the netlist's by up to 17.3 ps at SS and 21.6 ps at FF at the top's
loads, and no late margin covers them; the factor was measured on the placed top only, not on a
routed one; the top's own views have not been written with this flow.
