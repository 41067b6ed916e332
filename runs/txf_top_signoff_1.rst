txf_top sign-off: the first whole run
=====================================

``signoff run signoff/txf_top.toml -j 8`` on the routed top of runs/txf_top_route_2.rst (flow of
commit dc89c81, repository at commit 5214f0f), every check in one run: 17 min 45 s. Verdict SIGNOFF
FAIL, 21 checks passed::

   PASS   lock size structure bench crossings design equiv placement coverage parasitics corners grid
          macros power rtl exceptions constrained sdc mutants levels goals
   FAIL   gatesim      22 of 22 runs: an RTL assertion of g_sc[4]'s interleaver on the first clock edge
   FAIL   electrical   5,399 slews over 0.32 ns at SS (worst 1.359 ns), 41 loads over the capacitance limit
   FAIL   slack        setup -639.7 ps at SS (387 endpoints), hold -129.8 ps at SS, -126.1 ps at FF (808)
   FAIL   clocks       port skew 78.7 ps at SS against 50 ps (900 of 1,041 port registers); one register
                       clock pin with a 262.7 ps slew at TT against 60 ps
   FAIL   ir           VSS 2.379% against 2.2% at clkbuf_0_clk_core, in the middle channel
   FAIL   lvs          3 shorts; 6 M2 wires of the database missing from the GDS
   FAIL   routing      20 of 24 rules, about 8,300 markers, and 19 contacts of VSS with the partitions'
                       M5 obstructions at their corners
   FAIL   drc          markers in 11 judged rules on 141 of 704 windows, 17,769 of them V1.M2.EN.2
   ERROR  record       runs/signoff.csv has no row for txf_top (the run was made without --record)
   N/A    rebuilt frozen antenna faults

Gate simulation
---------------

Every test failed from the three random starts and passed from all ones. At the top the
partitions are simulated from their RTL, and their assertions (``epoch_matches_take`` in the
interleaver, ``pop_matches_schedule`` in the gearbox) judged the first clock edge, while the
partition's reset register and the pin-stage register in front of it still held their random
start values. The bench now turns the design's assertions off at time zero and on when its first
reset ends (commit 3f39b0d). With that bench the signoff gatesim build of the synthesized netlist,
run again by hand from its .cmd files, passes all eleven tests from seeds 1 to 3, and the RTL bench
passes 15 of 15.

Routing, LVS and DRC
--------------------

The routing check noted that no wire had a patch. The ECO stage ran extract_parasitics and then
wrote its database from the same session, and extraction drops the detailed router's patches, so
the final database, its DEF and the GDS came without them (3,232 RECT statements in the final DEF,
all pins). The ECO stage now applies its swaps to the routed database read again (commit
fd28fd6). On this route, with the same 3,056 swaps, the final DEF holds 71,616 patch rectangles,
and ``--only routing,lvs,drc`` on a scratch configuration that named that top gave:

   ========================  ===========================  =============================
   check                     without patches              with patches
   ========================  ===========================  =============================
   routing, rules            about 8,300 markers          6 (the detailed router's own)
   routing, shorts           19 VSS to M5 obstructions     19
   lvs, gds/wires            6 M2 wires missing           pass
   lvs, shorts               3                            3
   ========================  ===========================  =============================

The six missing M2 wires were paths whose last segment was a few nanometres long; KLayout joined
them when it read the DEF ("Joining path ... because of short-edged begin or end segments") and
lost the end. The DEF written before extraction has no such path.

The three shorts are the detailed router's own (reports/8_route_drc.rpt): VDD to net16633 and two
signal pairs on M7 over g_sc[4]'s north edge (x 362 to 367 um), where the route of twenty
iterations stopped with six violations.

The 19 contacts of VSS with the partitions' M5 obstructions lie 0.27 to 0.32 um inside the
partitions' north and south edges. They are the ends of the top grid's M5 straps, which pdngen ran
straight across every partition: the top reads the partition's view without its M5 obstructions,
so nothing stopped them. In the merged GDS such a strap lies on the partition's own M5 wiring (a
VSS strap at x 23.84 to 23.96 um over a partition signal wire at 23.90 um, y 50.1 to 51.9 um).
LVS traces the top only to the partition's pins, so these overlaps were not reported as shorts.
In 3_pdn.odb 173 of the 296 M5 supply straps reached over a partition. The grid stage now
obstructs M5 over the partitions while pdngen runs, and none does (commit c6f109d). With the
patches, DRC of that top (scratch configuration, 141 of 704 windows) judged four rules only:
M5.AUX.3 (38) and M5.S.1 (28) where those straps meet the partitions' edges, and M7.AUX.3 (2) and
M7.S.1 (2) at two of the router's violations.

Clock tree
----------

The port skew and the hold misses come from the register tree. Per region, the registers' clock
arrival against the mean moved from placement to global route as follows (SS, ps)::

   x from 0 to 320 um     +31 to +56 late
   x from 320 to 631 um   -23 to -48 early

so that the two halves of the strip are 85 ps apart after routing, against none at placement. The
two halves hang on the last buffer of the delay chain that balances the registers against the
partition pins, a BUFx4 that drives both first-level branches (37.9 fF and a 131 ps slew once
extracted); the west branch's first buffer is 127.6 ps behind it, the east one's 22.6 ps. Of the
808 hold misses at FF, 511 are lane_data inputs into the east stations' registers.

Not settled here: the slews and the setup misses of the broadcast and crossbar nets, which route
1.4 to 2.1 times their half-perimeter in the north band (3 to 4 times for some), and IR on VSS at
the clock root.
