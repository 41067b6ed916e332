Integration notes
=================

Blackwater-TXF is delivered as one hard macro, ``txf_top``, a strip of 766.0
um by 108.0 um that is placed between the FEC encoder to the north and the
transmit DSP to the south. It contains ``NUM_SC`` = 8 copies of the hardened
subcarrier partition ``txf_sc``. The macro uses every metal layer, M8 and M9
for its power mesh, so no chip signal is routed over it.

Hand-off views
--------------

Every view is built from a clean checkout by the Makefile into ``build/``. No
view is kept in the repository.

=========================  =========================================================
view                       content
=========================  =========================================================
GDS                        the top with the partition layout merged in, and the
                           partition alone
LEF                        abstract of the top for the chip, and of the partition
                           as the top reads it
Liberty                    timing models of the top and of the partition at SS, TT
                           and FF, one corner per file
netlist                    final Verilog netlist of each level
SPEF                       parasitics of each level, extracted from its final
                           layout
SDC                        the constraints of each level and mode, as committed
=========================  =========================================================

Figures that involve the SRAM macros rest on their typical-only views and are
estimates.

Pins
----

The encoder's lanes enter on the north edge in the encoder's lane order, lane 0
at the west end. The 128 data bits, the valid and the take of lane l are spread
in bit order over the width of partition l. The symbols of subcarrier s leave
on the south edge directly below partition s, in symbol order, each below the
partition pin that drives it. APB, the clocks, the resets, ``irq`` and the scan
ports are on the west edge. The lane pins are on M5, the symbol pins on M3 and
the west pins on M4.

Clocks and resets
-----------------

``clk_core`` runs at 1.0 GHz and ``apb_pclk`` at 100 MHz, with no phase
relation between them. Inside the macro the core clock tree is balanced at the
registers. Its insertion delay at SS is budgeted at 600 ps, and the measured
value is in the Liberty model. The chip's tree must be balanced to the block's
registers, so the chip's clock arrives at the ``clk_core`` port earlier than at
the chip's own registers by that insertion delay. The port budgets of the block
count from the mean clock arrival at its registers (see Specification, Port
budgets).

``rst_core_n`` and ``apb_presetn`` are active low and may assert asynchronously
with any pulse width. Each is released synchronously inside the macro in both
domains. The effect of each reset alone is given in Interface, Clocks and
resets. After a core reset every subcarrier is off, and symbols flow only after
software has programmed and armed a change.

``scan_en`` and ``test_mode`` are static and must be 0 in mission mode.

Encoder lanes
-------------

The lanes work in slots (see Interface, Lane slot contract). ``lane_take``
leaves a register at the port, and the time left for the encoder is given in
Specification, Port budgets. The encoder presents its next word with
``lane_valid`` high whenever it has one, and the word is taken in every cycle
in which ``lane_take`` is also high. A take cycle without a valid word is not
retried. It writes a zero word and raises the underrun flag and ``irq``, so the
encoder must never run dry during a burst.

A block is taken as a burst of 128 consecutive words at the full lane rate, in
every format, and a lane serves one subcarrier at a time. The encoder's average
rate per lane is lower, so it must hold part of the next block when a burst
begins. For the default programme and a steady supply the figures are these.

==========  ============================  ===============================
format      average words per cycle       words held when a burst begins
==========  ============================  ===============================
DP-QPSK     0.484                         66
DP-8QAM     0.727                         35
DP-16QAM    0.969                         4
==========  ============================  ===============================

The words held are 128 times one minus the average rate. A calendar that
gathers its pilot cycles into long runs needs more. The first word of a block
that is accepted in cycle A reaches the symbol output ``LATENCY`` cycles later
(see Interface, Lane slot contract).

DSP symbols
-----------

While a subcarrier is enabled, its ``sym_valid`` is high in every cycle and
``sym_data`` carries 16 symbols. All enabled subcarriers show ``sym_sf_start``
in the same cycle. The symbol ports leave registers inside the partitions
through buffers in the south band.

APB
---

The register map is given in Interface, APB registers. Local registers answer
in the first access cycle. Registers that reach into the core domain hold
``apb_pready`` low until the core domain answers, and an arm takes longer
because it waits 64 core cycles for the status of the partitions.

A change of format, slot map, enable or superframe length is programmed as
follows.

1. For each subcarrier that will be enabled after the change, write its whole
   shadow set through ``CFG_ADDR`` and ``CFG_DATA``. The calendar entries are
   written from register 0x00 on, since ``CFG_ADDR`` increments after each
   access. ``CFG_ADDR`` is then set for ``FORMAT`` (0x40), for ``PILOT_SEED``
   (0x42) and for ``CAL_LEN`` (0x44), which is written last. This is needed
   even when the partition's settings do not change, because after a swap the
   shadow holds the set from two changes back.
2. Write ``SF_LEN``, ``SC_ENABLE`` and ``SLOT_MAP``. Subcarriers that will be off
   need no partition writes.
3. Write 1 to ``CTRL[0]``. A transfer that completes without ``apb_pslverr``
   has armed the change, which takes effect at the next superframe start.
4. Wait until ``STATUS[0]`` (armed) is 0 again. The active set has then
   swapped, and the first marker under the new settings leaves the macro
   ``SF_LEAD`` + 2 cycles after the superframe start that carried the swap.

``apb_pslverr`` means that the access was refused and that nothing in force has
changed. A refused arm still leaves the shadow ``ENABLE`` and ``SF_LEN`` of the
partitions as it wrote them. An access is refused for an address that is not
mapped, a write to a read-only register, a ``CFG_DATA`` access to a partition
or register that does not exist or may not be written, a shadow write or a
second arm while a change is armed, and a core-bound access during a core
reset. An arm is refused when a change is already armed, when ``SF_LEN`` is
below ``SF_LEN_MIN``, when two enabled subcarriers share a lane, or when an
enabled partition reports a fault in ``STATUS[5:3]``. The exact conditions are
given in Interface, APB registers and Arm.

Power
-----

The macro has one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V at SS.
It is fed only from bumps on M9, assumed on a 35 um pitch over the whole die,
alternating between the two rails. The static IR drop of 3% per rail is the
macro's own and counts from the bumps, so the drop in the package and the bumps
belongs to the chip. The power estimate is given in Specification, Power grid,
and the measured figure comes from the power check on the workload run.

Late change
-----------

The six-word alignment marker (see Specification, Late change) is built as an
ECO of the partition alone. The ECO partition has the frozen partition's
outline, pins and abstract LEF, so it takes the frozen partition's place in all
eight positions and the top is not changed. ``make eco-handoff`` writes its
GDS, database, LEF, Liberty, netlist, SPEF and SDC to
``build/handoff/txf_sc_eco``, and ``make top-eco-handoff`` the top's GDS with
the ECO partition merged in to ``build/handoff/txf_top_eco``. The ports and
their timing contracts are unchanged. Software writes the 126-pilot default
programme, because an arm now counts six marker cycles in every calendar.

Sign-off status
---------------

No level has been signed off yet. The checks that are still open stand in the
pending list of each level with their figures and causes.
