txf_top route: first routed top
===============================

The routing stage obstructs M5 over the partitions, drops the clock tree's spacing rules and runs
fifteen rounds of global routing, which leave 340 of overflow in gcells of the band::

   M6             1554418        664367           42.74%             2 /  1 / 101
   Total          4882532       1868322           38.27%             9 /  6 / 340

With fifty rounds and the spacing rules kept, the router had not finished after an hour: it starts
its rounds again each time it drops the rule of a congested clock net. repair_design on global-route
parasitics then made no progress in 18 minutes and was taken out of the stage.

The clock tree reads much slower on global-route parasitics than on the placement estimate:

=====================================  ==================  ==================
figure                                 placement (CTS)     global route
=====================================  ==================  ==================
core registers, mean late arrival      816 ps              1,088 ps
partition pins, late arrival           545.3 to 545.6 ps   813 to 901 ps
setup WNS at SS                        -2.0 ps             -625.7 ps
hold WNS at FF                         -12.9 ps            -84.7 ps
=====================================  ==================  ==================

The clock nets took detours in the congested band: the root net of the partition pins' tree is
routed over 552 um for 309 um of bounding box, its two branches over 391 and 326 um for 154, and
the delay buffers at the head of the register tree, which the stage stacked at one spot for the
legalizer to spread, ended up apart, so that each costs about 88 ps instead of 25 (178 um of wire
for 78 of bounding box on one of them)::

   127.3  372.6 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
    88.1  517.0 ^ register_clock_delay_1/Y (BUFx4_ASAP7_75t_L)
    88.8  605.8 ^ register_clock_delay_2/Y (BUFx4_ASAP7_75t_L)
   112.5  718.3 ^ clkbuf_1_0_0_clk_core/Y (BUFx12_ASAP7_75t_L)

The next run needs the delay buffers placed side by side at the tap, the clock nets routed ahead
of the signals with their spacing rules, and the repair after global routing back in a form that
finishes.

The clock-tree stage now places each delay buffer beside its driver. A run of that stage on the
same placement (placement parasitics) gave five buffers of about 25 ps each, registers 782 ps
behind the partition pins' 518.6 ps (lead 282.6 ps for 281.6), setup -3.0 ps at SS and hold
-12.2 ps at FF. It has not been routed.
