txf_top clock tree: partition pins on a tree of their own
==========================================================

The top was placed again with the views of the routed partition (``txf_top_place_3``). Those views
carry the partition's own insertion delay in every arc (clock to ``in_take_epoch`` is 329 to 400 ps at
SS), so with ideal clocks the take paths from the far partitions missed by 39 ps. They can only be
judged once the tree gives each partition pin its lead over the registers.

The first tree came from the tree builder with the partition pins as macro sinks and their
``max_clock_tree_path`` (281.6 ps at SS) as insertion delay. It stopped the pins' tree at one level,
so one leaf net reached four pins over 200 um::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 8 sinks.
     3   58.8   25.9   75.5 1401.3 ^ wire18227/Y (BUFx24_ASAP7_75t_L)
               391.5  117.8 1519.1 ^ g_sc[7].u_sc/clk_core (txf_sc)

The pins arrived between 412 and 582 ps with a 390 ps slew, and ``-macro_clustering_size 1`` changed
nothing. The pins now leave ``clk_core`` while the register tree is built, and hang on a
one-dimensional tree of 2, 4 and 8 taps from the middle of the strip in the north band, as the
specification draws it. The partitions stand at equal pitch, so each level's wires are equal. Delay
buffers are then added at the head of the early side, one at a time, until the registers trail the
pins by the partition's insertion; four went on the register side (about 63 ps each).

A fanout limit of 24 set just before a second slew repair, copied from the partition's flow, buffered
the crossbar selects after setup repair and left 300 ps slews (WNS -267 ps); the top repairs slew
once ahead of setup repair now. The remaining misses (-60 ps) were takes that crossed the strip twice:
the slot-map registers of the eastern slices had been placed beside their writer in the west, with
the take decoder next to them::

   in B <- g_sc\[7\].u_slice.lane_set0\[2\]$_SDFFE_PN1P_ SDFHx1_ASAP7_75t_L at 171.0,86.7

They are anchored at their partition's ``in_take`` pin in global placement now.

=====================================  =============  =============  =============  =============
figure (placement parasitics, M5 RC)   builder tree   own pin tree   repair order   slot maps
=====================================  =============  =============  =============  =============
partition pins, late arrival at SS     412 to 582 ps  519.0 to 519.6 519.0 to 519.6 517.6 to 518.3
core registers, mean late arrival      756 ps         792 ps         792 ps         792 ps
setup WNS at SS                        -390 ps        -267 ps        -59.8 ps       +1.0 ps
setup TNS at SS                        -46.6 ns       -13.4 ns       -0.76 ns       0
hold WNS at FF                         +9.7 ps        +12.5 ps       +12.5 ps       -21.0 ps
cells                                  29,158         28,243         27,778         28,538
=====================================  =============  =============  =============  =============

The first column also counts ``scan_en`` paths into the APB-domain flops, whose input delay counts
from the core registers' clock; the flow's constraints now leave their setup out (both sign-off
modes hold ``scan_en`` constant). The hold misses of the last column are three ``lane_valid`` inputs
at the north edge (-21 ps), left to the repair after global routing. The insertion delay of the core
registers, about 790 ps at SS, is above the specification's 600 ps, because the partition's own
insertion (282 ps) is above its 200 ps budget and the strip takes about 500 ps to the partition pins.
