txf_sc clock tree in SLVT
=========================

The partition's insertion missed the specification's 200 ps in every run so far (324.4 ps at the
latest sink at SS in release 1.0, ``make target-insertion``). The tree stage's own path to a
configuration register shows where it goes (placement estimate, SS)::

     2   11.0   92.8   45.9   45.9 ^ clk_core (in)
     1    2.6   16.6   44.0   89.9 ^ delaybuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
     1    2.7   12.0   27.1  117.0 ^ delaybuf_1_clk_core/Y (BUFx12_ASAP7_75t_L)
     1    1.4   10.8   25.0  142.0 ^ delaybuf_2_clk_core/Y (BUFx12_ASAP7_75t_L)
     1    1.3   10.7   23.5  165.6 ^ clkbuf_regs_0_clk_core/Y (BUFx12_ASAP7_75t_L)
     4   15.1   26.9   28.5  194.0 ^ clkbuf_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
     4    9.7   20.8   45.7  239.7 ^ clkbuf_2_3_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
     8    8.9   18.6   35.7  275.5 ^ clkbuf_4_13__f_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
    10    5.6   17.0   30.9  306.3 ^ clkbuf_leaf_80_clk_core_regs/Y (BUFx8_ASAP7_75t_L)

Every stage is an LVT buffer, and the free branch carries three delay buffers that match the
data-path clock gate (ICGx1, 44 ps) on the gated branch. The first 46 ps and the slow first stage
come from the BUFx2 that the partition's constraints put on every input, the clock too. At the top
the tap drives the pin with an INVx11: with that cell as the driver the same register reads 263.7 ps
in place of 306.5 ps.

The project's insertion script counted that BUFx2 too. It took the port's own arrival as its origin,
which leaves the driving cell out, while every sink's arrival counts it. Its origin is now the
arrival at the cells on the pin's net (37.3 ps at SS on the routed partition), so that it measures
from the pin as the specification's budget does. The slower first stage behind the BUFx2 stays in
the figure.

Change
------

The clock buffers and the top's repeaters, taps, chains and local trees now come from the kit's
SLVT cells (``CLOCK_VT`` in flow/flow.mk). The flow loads the SLVT views and LEF beside LVT and RVT,
synthesis still reads LVT and RVT only, and ``DONT_USE`` bars every SLVT cell, so that repair never
takes one. The tree stages free the three clock buffers for the tree builder alone. The SLVT cells
have their own implant, so the fillers include the SLVT ones (``DPL-0050: No fillers found for
SLVTN`` stopped the first final stage). A probe on the tree stage's database that swapped the 340
clock buffers to SLVT read the register mean from 319.9 to 281.6 ps; the clock gate in SLVT as well
(ICGx1 to x5) gave 5 to 14 ps more, and was left out, since the gate is the RTL's own cell.

Figures
-------

The routed partition at the same commit's flow with and without the change (``make sc-final``,
build/txf_sc/reports/9_final.rpt; the insertion from ``make target-insertion``; sign-off timing from
``signoff run signoff/txf_sc.toml --only timing``):

======================================  ===============  ===============  ===============
figure                                  LVT tree         SLVT tree        SLVT, BUFx24
======================================  ===============  ===============  ===============
registers, late mean at SS              304.0 ps         266.5 ps         267.4 ps
registers, late, latest                 339.6 ps         302.0 ps         298.1 ps
registers, early mean at FF             148.9 ps         139.9 ps         140.4 ps
port registers, late at SS              308.8-328.4 ps   273.4-294.8 ps   276.0-297.1 ps
insertion, latest sink, port origin     324.4 ps         288.6 ps         not run
insertion, latest sink, pin origin      287.0 ps         251.3 ps         247.7 ps
insertion, mean of sinks, pin origin    252.3 ps         216.6 ps         217.7 ps
setup WNS at SS, sign-off               +34.3 ps         +33.9 ps         not run
hold WNS at FF, sign-off                +9.5 ps          +9.5 ps          not run
setup / hold WNS, flow's report         +34.3 / +11.5    +33.9 / +5.7     +26.6 / +5.2
cells                                   12,817           12,849           12,721
======================================  ===============  ===============  ===============

The insertion still misses 200 ps. Its latest sinks are the macro clock pins, each behind a BUFx12
of its own at 50 fF that hangs on the parent of a register leaf. The third column is a probe with
those buffers at BUFx24: the macro pins came 3.6 ps earlier and the flow's setup fell by 7.3 ps,
so it was not kept. What is left is the depth of the tree itself: a buffer pair at the root, the
clock gate (44 ps at SS) or the three delay buffers that match it on the free branch, and four
levels below, each 25 to 45 ps at SS. The partition's port registers spread by 21.4 ps with the
SLVT tree, against 19.6 ps before.
