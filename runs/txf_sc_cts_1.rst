txf_sc clock tree: macro clock pins and hold repair
===================================================

The first tree stage stopped in hold repair::

   [INFO RSZ-0046] Found 1695 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -146.036 | -14356.383 | u_interleaver.in_data_q[3]$_DFF_P_/D
   final |       0 |    2607 |            0 |    +6.2% | -72.420 | -992.341 | u_interleaver.in_data_q[3]$_DFF_P_/D
   [ERROR RSZ-0060] Max buffer count reached.

The regfile clock pins had been taken off the clock nets for the tree build and then hung on the
nearest register leaf in their channel. All four pins of a channel landed on one leaf, and at 25 fF
a pin that leaf carried 108 fF. Its BUFx8 took 53 ps at FF, so the ``in_data`` input registers on
it were clocked 50 ps after the mean arrival against which the port budgets count, and the macros
themselves 60 ps after their registers::

   12  107.7   53.3  204.3 ^ clkbuf_leaf_14_gclk/Y (BUFx8_ASAP7_75t_L)
        2.9  207.2 ^ u_interleaver.in_data_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Each macro now gets a BUFx12 of its own at its clock pins, fed from the parent of the nearest
register leaf of its clock in its fence, so that it arrives with its registers. A leaf whose
registers lie in two fences gives the minority to the nearest leaf of the same clock in their own
fence. Hold repair may use the kit's HB delay cells, which the platform bars with the other weak
cells; they are freed for the hold repair only.

=========================================  ================  ================
figure (placement parasitics)               first tree        fixed tree
=========================================  ================  ================
hold WNS at FF before repair                -146 ps           -36 ps
hold buffers                                2,607, stopped    1,481
hold WNS at FF after repair                 -72.4 ps          +3.8 ps
setup WNS at SS after repair                n/a               +23.0 ps
port registers, late arrival at SS          n/a               -14.5 / +14.4 ps of the mean
clock insertion, mean of registers, SS      303 ps            322 ps
cell area                                   n/a               1,881 um2
=========================================  ================  ================

Most of the 1,481 hold buffers sit on scan links (QN to SI) between a gated and a free register,
whose leaves differ by up to 35 ps at FF, chiefly in the descriptor delay line of the parameter
set; 135 are on ``in_data``, whose budget has a minimum input delay of 0 against the mean arrival.
A stitch order that keeps the gated and free registers apart was not tried. The gated and free
branches were balanced by the tree builder alone (three delay buffers ahead of the free branch).
