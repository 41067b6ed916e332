Specification
=============

Blackwater-TXF is the line-side transmit framer and FEC interleaver of the
coherent DSP. It takes OTUCn-M frames with FEC parity already attached on eight
128-bit lanes from the encoder and turns them into symbols for the transmit
DSP. Each active subcarrier emits 16 dual-polarization symbols per cycle of the
1.0 GHz core clock, as 256 bits of 4-bit I/Q levels, which is 128 Gb/s at
DP-16QAM. The modulation (DP-QPSK, DP-8QAM or DP-16QAM) and the slot count M
are changed over APB. A change is armed ahead of time and takes effect in all
subcarriers on the same superframe boundary, without a gap in the symbol stream
and without moving a marker.

The block is built on ASAP7 at two levels. The subcarrier partition ``txf_sc``
is hardened once and placed ``NUM_SC`` times in a row. The top level
``txf_top`` holds the lane registers and the crossbar in a band above the
partitions, and the superframe controller, the APB register file and the reset
synchronizers in a block at the west end. ``NUM_SC`` is planned at 8 and may be
lowered to 6 or 7 after the first synthesis, with the capacity following at 128
Gb/s per subcarrier. Figures in this document are for 8.

Ports, registers and the cycle contracts at the pins of both levels are
specified in Interface and are not repeated here.

Units
-----

A word enters on lane l, is registered under the lane's pins and is broadcast
along the band. The crossbar slice of the subcarrier that asked for it selects
it and registers it above the partition. Inside the partition the interleaver
writes it into the filling bank, reads the draining bank in permuted order and
rotates each word. The gearbox cuts the word stream into 64, 96 or 128 bits per
cycle, the mapper turns them into levels, and the marker inserter replaces
whole cycles with pilot or marker symbols before the output register. The south
band carries the symbols to the die edge.

=====  ==========================  =======================  ==================================================
level  unit                        module                   function
=====  ==========================  =======================  ==================================================
top    lane input register         ``txf_lane_in``          registers each lane's word and valid under its
                                                            pins, and drives ``lane_take``
top    lane station                ``txf_lane_station``     registers a lane's broadcast and far take
                                                            requests where it passes the fourth partition
                                                            from its entry
top    crossbar slice              ``txf_xbar_slice``       holds the subcarrier's lane for both sets,
                                                            requests words and registers them above the
                                                            partition
top    transport register          ``txf_broadcast_stage``  one stage of the signals that all partitions
                                                            see in the same cycle
top    read-back register          ``txf_readback_stage``   one stage of the OR chain of ``cfg_rdata`` and
                                                            ``status``
top    superframe controller       ``txf_sf_ctrl``          counts ``SF_LEN``, sends ``sf_start`` and
                                                            ``sf_swap``, runs the arm sequence
top    APB register file           ``txf_apb_regs``         APB-domain registers and transfer control
top    configuration bridge        ``txf_cfg_bridge``       four-phase handshake into the core domain
top    reset and signal            ``txf_reset_sync``,      the clock-domain crossings of the design
       synchronizers               ``txf_sync``
sc     interleaver                 ``txf_interleaver``      fill scheduler, two ping-pong banks, read address,
                                                            read-data register and 128-bit rotate
sc     gearbox                     ``txf_gearbox``          packs 64, 96 or 128 bits per data cycle
sc     Gray mapper                 ``txf_mapper``           maps each symbol to four 4-bit levels
sc     pilot and marker insertion  ``txf_marker_insert``    pilot sequence, marker words, output register
sc     parameter sets              ``txf_param_set``        active and shadow sets, calendar sequencer,
                                                            descriptor delay line, check walk, status
sc     clock gate                  ``txf_clock_gate``       gates the data-path clock of a disabled partition
sc     memory wrappers             ``txf_ram_128x64``,      the macros, with simulation models written
                                                            for the project
                                   ``txf_ram_64x28``
=====  ==========================  =======================  ==================================================

Pipeline
--------

Top level
~~~~~~~~~

Take requests and words run through the top on paths of equal depth for every
lane and subcarrier pair. Lane l enters above partition l. A lane that enters
within three partitions of a subcarrier is a near lane for it, and the slice
registers its broadcast once in the equalizing register. A far lane is
registered by the lane station above partition l+4 or l-4 and reaches the slice
in the next cycle. Both routes have the same number of registers. Cycles are
counted from ``in_take`` at the partition pin (cycle t).

=====  =============================================  ====================  ============
cycle  register (RTL name)                            module                bits x count
=====  =============================================  ====================  ============
t      take register of the partition (``in_take``,   ``txf_sc``            2 x 8
       ``in_take_epoch``)
t+1    first slice request register, the one-hot      ``txf_xbar_slice``    8 x 8
       lane request decoded from the slot map of the
       take's set (``request_1``)
t+2    second slice request register for near lanes   ``txf_xbar_slice``,   8 x 8,
       (``request_2``), or the station take register  ``txf_lane_station``  1 x 8
       for far lanes (``take``)
t+3    ``lane_take`` port register, the OR of the     ``txf_lane_in``       1 x 8
       requests for the lane. The word is accepted
       at the port in this cycle.
t+4    lane input register (``word``, ``valid``)      ``txf_lane_in``       129 x 8
t+5    equalizing register after the near-lane        ``txf_xbar_slice``,   129 x 8,
       select (``equal_word``), or the lane station   ``txf_lane_station``  129 x 8
       for far lanes (``word``, ``valid``)
t+6    slice register after the near or far select,   ``txf_xbar_slice``    130 x 8
       driving ``in_data``, ``in_valid`` and
       ``in_epoch`` at the partition pin
=====  =============================================  ====================  ============

The slice carries the request along (``request_3``, ``request_4`` and
``far_5``) to pick the source in cycles t+5 and t+6, and carries the set index
for five cycles so that it returns with the word on ``in_epoch``. Each slice
holds 45 flops of request tracking and 6 of slot map besides the data
registers. A take whose word comes without ``lane_valid`` returns a zero word
with ``in_valid`` low.

The round trip from ``in_take`` to the word at the partition pin is therefore 6
cycles, which is the reset value of the ``ROUND_TRIP`` register in the
partition. The register exists so that a change of depth in the top before RTL
freeze needs no change to the hardened partition.

Signals that all partitions must see in the same cycle pass the same number of
registers on the way to each partition. The source register is in
``txf_sf_ctrl``, one ``txf_broadcast_stage`` stands at the middle of the strip,
and one stands above each partition and drives its pins. This holds for
``sf_start``, ``sf_swap``, the partition reset, the slot-map write and the
configuration bus (``cfg_sel``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``), 48
bits at the middle and 41 above each partition. The slot maps are written into
the slices over this bus. Read-back goes the other way through an OR chain, one
``txf_readback_stage`` above each partition, so that ``cfg_rdata`` and
``status`` of all partitions share 32 wires along the band. A partition read is
answered 3 cycles after it reaches the pins, and the bridge collects the chain
over a fixed window of ``NUM_SC`` + 8 cycles, which covers the 3 cycles out,
the 3 in the partition and up to ``NUM_SC`` chain registers back.

Partition
~~~~~~~~~

The partition registers each input next to its pin and drives each output from
a register next to its pin. A word on ``in_data`` in cycle w is in the input
register (``in_data_q``, 130 bits with valid and set index) in cycle w+1 and is
written into the filling bank at the end of that cycle. The write is qualified
by ``in_take`` delayed by ``ROUND_TRIP``. The read side is counted from the
output cycle c in which ``sym_data`` carries the symbols.

============  ==============================================  =====================  ========
cycle         register (RTL name)                             module                 bits
============  ==============================================  =====================  ========
c-162         head of the calendar sequencer, the descriptor  ``txf_param_set``,     6
              of output cycle c (``head_*``). The fill        ``txf_interleaver``
              scheduler computes its pop (``head_pop``).
c-161 to c-1  descriptor delay line (``line_*``), 161         ``txf_param_set``      161 x 7
              stages of enable, first cycle, pilot,
              marker, pop and format
c-6           read address register (``read_address``, the    ``txf_interleaver``    16
              bit-reversed pop index), bank select and
              rotate amount, issued from the tap at c-7
c-5           macro read data (``rdata_out``)                 ``txf_ram_128x64``     4 x 64
c-4           read-data register after the bank select        ``txf_interleaver``    135
              (``data``, ``data_rotate``)
c-3           rotate register (``word``)                      ``txf_interleaver``    128
c-2           gearbox output register (``payload``), with     ``txf_gearbox``        128 + 98
              the residue and level
c-1           mapper register (``levels``)                    ``txf_mapper``         256
c             output register with data, pilot or marker      ``txf_marker_insert``  258
              levels (``sym_data``, ``sym_valid``,
              ``sym_sf_start``)
============  ==============================================  =====================  ========

``sf_start`` at the pin in cycle t is registered in t+1, and the sequencer
issues the descriptor of the first marker cycle in t+2. The descriptor delay
line adds 161 stages and the output register one more, and the marker leaves
the output register in cycle t+164, which is ``SF_LEAD``. A configuration
access at the pin in cycle t is registered in t+1, reads the macro or a
register in t+2 and drives ``cfg_rdata`` in t+3.

Superframe and calendar
-----------------------

A superframe is ``SF_LEN`` output cycles. Its first ``AM_LEN`` cycles carry the
alignment marker, and the calendar of the active set gives each following cycle
as data or pilot, in runs of up to 8,191 cycles, with at most 64 runs. A data
cycle carries n = 64, 96 or 128 payload bits.

The data cycles of one superframe must hold a whole number of 16,384-bit
interleaver blocks in all three formats. A format change at a superframe
boundary then never splits a block. With D data cycles, D x 96 must be a
multiple of 2^14. Because 96 = 3 x 2^5, D must be a multiple of 2^9 = 512, and
D x 64 and D x 128 are then multiples as well. The shortest superframe that an
arm accepts is ``SF_LEN_MIN`` = 516, four marker cycles and 512 data cycles.

The default programme is ``SF_LEN`` = 4,228 with 4 marker, 128 pilot and 4,096
data cycles, a superframe of 4.228 us.

========  ========  ==========  ==========  ===========  ===========
format    bits per  bits per    blocks per  data cycles  cycles with
          symbol    data cycle  superframe  per block    a take
========  ========  ==========  ==========  ===========  ===========
DP-QPSK   4         64          16          256          48.4%
DP-8QAM   6         96          24          170 2/3      72.7%
DP-16QAM  8         128         32          128          96.9%
========  ========  ==========  ==========  ===========  ===========

The last column is the share of cycles in which the subcarrier's lane must
deliver a word, 128 words per block over 4,228 cycles.

Fill scheduler
--------------

The gearbox keeps a residue of up to three 32-bit units. Its level l (0 to 3)
counts the units held, and a data cycle needs b = 2, 3 or 4 units for DP-QPSK,
DP-8QAM or DP-16QAM. On a data cycle the gearbox pops a 128-bit word when l <
b, emits b units and keeps the rest. The new level is l + 4 x pop - b. A pop
happens only when l <= b - 1, which leaves at most 3 units, and without a pop l
>= b, so the level stays within 0 to 3 in all formats. Pilot and marker cycles
leave it unchanged. Since a superframe holds whole blocks, the level is 0 at
each superframe boundary.

A popped word always contributes its first bits to the cycle of its pop. The
first symbol that carries bit 0 of a block is therefore emitted in the cycle of
the block's first pop, whatever the format.

The fill scheduler in the interleaver evaluates the same recurrence on each
descriptor as the sequencer issues it, ``L_LEAD`` = 162 cycles ahead of the
output register. Its pop flag joins the descriptor in the delay line, and the
read side acts on the delayed flag. An assertion checks that the gearbox pops
in the cycles that the scheduler predicted. The level update is a 2-bit loop
that closes in one cycle.

Takes are issued just in time. When the scheduler sees the first pop of a block
for output cycle P, it raises ``in_take`` for 128 consecutive cycles from P -
``TAKE_LEAD`` - ``ROUND_TRIP`` (see Interface, Take contract). ``TAKE_LEAD`` =
135 is the depth inside the partition from the pin to the output, 1 + 128 + 2 +
4 cycles as in the latency table below. The burst is started by a countdown of
``L_LEAD`` - ``TAKE_LEAD`` - 1 - ``ROUND_TRIP`` = 26 - ``ROUND_TRIP`` cycles,
which is 11 at the largest ``ROUND_TRIP`` of 15, and all legal values are
served.

A block holds 128 pops and a word is popped at most once a cycle, so the first
pops of two blocks are at least 128 cycles apart and the bursts of one
partition never overlap. The banks alternate from block to block. The first
word of block k+2 is written at least one cycle after the last read of block k
from the same bank, which is the closest that the two meet, at DP-16QAM with no
pilot cycle between the blocks.

Hitless change
--------------

Software writes the whole shadow set of every enabled partition, ending with
``CAL_LEN``, and then arms the change (see Interface, Arm). The arm copies the
settings into the core domain, writes ``SF_LEN`` and each partition's shadow
``ENABLE``, waits 64 cycles and checks the partitions' faults. The last of
these writes reaches the partition pins 3 cycles after the controller issues
it, its effect is on ``status`` 6 cycles later, and the OR chain and the
controller's status register add at most 9 registers. The faults have therefore
settled about 20 cycles into the wait. The check walk started by the final
``CAL_LEN`` write reads 64 entries at most and ends about 70 cycles after the
write reaches the partition. An arm issued after that write has completed
reaches its check at least 64 cycles plus an APB round trip later and finds the
walk ended.

At the next superframe start the controller sends ``sf_swap`` with
``sf_start``. Both pass registers of equal depth, and all partitions swap in
the same cycle. The sequencer of each partition begins the new superframe at
entry 0 of the new active calendar. The descriptors already in the delay line
belong to the old superframe and carry its format, cycle kind and enable. The
output side therefore finishes the old superframe under the old schedule while
the interleaver fills the first blocks of the new one. The new ``SF_LEN``
governs the superframe that begins with the swap, and no marker moves.

The last old block can still be in flight through the top when the first new
block is requested. At the partition pins the last take of the old superframe
comes at least 142 cycles before the new superframe reaches the output, and the
first take of the new one at most 137 cycles before it, because a block needs
128 cycles of pops and the new superframe begins with ``AM_LEN`` marker cycles.
The two bursts are thus separated by at least 4 idle cycles, which is less than
the 6-cycle round trip. Each take therefore carries the set index of the block
that it fills (``in_take_epoch``) and each word returns with it (``in_epoch``).
Because all partitions swap together, the same separation holds at each lane,
and a slot map that is one to one within each set never puts two bursts on a
lane in the same cycle.

Each crossbar slice keeps its lane for both sets, and the arm writes the idle
set over the configuration bus at its check step. That step comes at least 64
cycles after the last swap, while the old set's last take has left the slices
about 30 cycles after the swap.

The enable travels with the descriptor. ``in_take`` follows the enable at the
sequencer side and ``sym_valid`` the enable at the output side. A subcarrier
that is switched on starts taking words for the first block of the new
superframe and starts emitting with its first marker cycle. A subcarrier that
is switched off finishes its last old blocks and stops after the last old
cycle. Its data-path clock is gated four cycles after both enables are low, and
the data path is held in synchronous reset while it is off. It therefore starts
clear when it is switched on again.

At every swap the set that becomes the shadow has its ``ENABLE`` and its
"``CAL_LEN`` written" flag cleared. A partition that is not rewritten for the
next change therefore stays off and reports no fault, and the arm alone sets
each shadow ``ENABLE`` from ``SC_ENABLE``.

Latency
-------

Latency is counted from the cycle A in which the first word of a block is
accepted at a lane to the cycle in which the first symbol carrying its bit 0 is
on ``sym_data``.

===========================================================  ======  =========
part                                                         cycles  reached in
===========================================================  ======  =========
lane input register, lane station or equalizing register,    3       A+3
crossbar slice register (word on ``in_data``)
partition input register                                     1       A+4
bank fill, 127 further words, then the read address of       128     A+132
word 0
macro read and read-data register                            2       A+134
rotate, gearbox, mapper and output register                  4       A+138
total                                                        138
===========================================================  ======  =========

The limit is 142 cycles, which leaves 4 cycles for stages added later. The
port-to-partition part is 3 of the 5 cycles allowed. The burst always arrives
at the full lane rate and the drain starts a fixed time after the last write,
so the format changes only the pace of the drain after the first pop. Since the
first pop is the cycle that emits bit 0, the latency is the same in all three
formats. It does not depend on ``ROUND_TRIP`` either, as long as the register
holds the real round trip of the top, because the take moves earlier by the
same amount.

Memories
--------

=================================  ======================  ====  =====  ===========  ===============
use                                macro                   per   total  size (um)    area per
                                                           sc                        partition (um2)
=================================  ======================  ====  =====  ===========  ===============
interleaver banks 0 and 1,         ``fakeregfile_128x64``  4     32     8.36 x 33.6  1,123.6
bits 127:64 and 63:0
active and shadow calendar         ``fakeram7_64x28``      2     16     14.63 x 6.0  175.6
=================================  ======================  ====  =====  ===========  ===============

Each macro sits behind a wrapper (``txf_ram_128x64``, ``txf_ram_64x28``) with a
simulation model written for the project, because the kit's model of the
regfile has other ports and the 64x28 has none. The regfile has separate read
and write clocks, both on the gated clock of the partition. Its 210 signal pins
lie on one 33.6 um edge on M4 at a pitch of 0.144 um, and the 64x28 has its
pins on its 6.0 um edge. Both macros have a typical view only, and their timing
is therefore an estimate with twice the usual derate. Read data comes 218 ps
after the clock in that view and is registered before the rotate. Inputs need
50 ps of hold, which takes several hold buffers on each input pin.

The two calendar macros swap roles at ``sf_swap`` and are never copied. The
sequencer reads only the active macro, and the configuration bus and the check
walk reach only the shadow one. The macro that a configuration access addresses
is chosen in the same pipeline stage as the swap, so a write in the cycle of a
swap goes to the new shadow.

Clocks, resets and modes
------------------------

=================  =============  ===============================  ===============================
clock (SDC name)   port           period                           domain
=================  =============  ===============================  ===============================
``clk_core``       ``clk_core``   1.0 ns (func), 10 ns (shift)     the data path at both levels
``clk_apb``        ``apb_pclk``   10 ns, asynchronous to           ``txf_apb_regs`` and the APB
                                  ``clk_core``                     side of ``txf_cfg_bridge``
=================  =============  ===============================  ===============================

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation on cells and nets, 10% on the macros, and a clock uncertainty of 30
ps for setup and 8 ps for hold.

The two domains meet only in the bridge and in the reset synchronizers. The
bridge passes a four-phase request and acknowledge through two-stage
``txf_sync`` synchronizers and holds its request data stable while the request
is high. Each reset has two ``txf_reset_sync`` synchronizers, one in its domain
and one in the other. Each has two stages, except the core reset's in the core
domain, which has six so that the core domain stays in reset until the
registered partition reset has reached every register that feeds ``lane_take``
and the status register (Interface, Clocks and resets). A reset carried into the other domain then passes a
``txf_sync`` on the receiving clock and thus asserts and releases synchronously
there, and a reset pulse of any width is seen by both domains. The effect of
each reset alone is specified in Interface, Clocks and resets.

Only the reset synchronizers have flops with an asynchronous clear, because no
ASAP7 scan flop has one. The released core reset is sent to the partitions
through registers of equal depth, and all of them leave reset in the same
cycle.

=========  ===========  =============  ==================================
mode       ``scan_en``  ``test_mode``  clocks
=========  ===========  =============  ==================================
``func``   0            0              ``clk_core`` 1.0 ns, ``clk_apb`` 10 ns
``shift``  1            1              both 10 ns
=========  ===========  =============  ==================================

Each partition has one ``txf_clock_gate`` (``ICGx1_ASAP7_75t_R`` with ``SE`` on
``test_mode``) on its data path: interleaver with the fill scheduler, gearbox,
mapper and marker inserter. The parameter sets, the sequencer and the delay
line stay on the free-running clock so that a swap can enable the partition.
The rule that opens the gate is given in Interface, Enable and clock gating.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the west end of the die. A trunk of SLVT INVx11 repeaters at
most 50 um apart runs in the north band to the middle of the strip, 16 rows
above the partitions' north edge. From the middle a one-dimensional tree of 2,
4 and 8 taps, built the same way, reaches a tap above each partition. The
partitions stand at equal pitch, so each level's wires are equal and the taps
arrive together on the placement estimate. The trunk and tree, 33 nets, are
routed at double spacing and the minimum width. All but the eight short tap
nets, which reach a partition pin, run on M6 and M7, as do the other clock nets
with no register or partition pin among their loads. On M4, where they ran
while M4 to M7 were open to them, the partition pins were reached 40 ps later
on global-route parasitics (runs/txf_top_grt_10.rst). The kit allows
only 32, 160, 288, 416 and 544 nm on M6 and M7, and its deck flags a wire end
whose width is an even multiple of 32 nm (M6.W.3, M7.W.3): at double width on
M6 and M7 the trunk left six such markers and one wide-wire spacing to a
signal (runs/txf_top_signoff_3.rst), and at double width on M4 and M5 the
router left shapes that are not rectangles (runs/txf_top_route_4.rst).

Each tap drives its partition's clock pin and the local tree of its column of
the band. The local tree is built by the tree builder below a head buffer,
behind a chain of delay buffers that brings the column's port registers to the
common port arrival: the mean over the taps of the partition pin's arrival
plus the partition's port-register insertion, which the partition's timing
view at SS gives. The column's other registers then lie a few picoseconds from
their partition's registers. The west block's registers hang on the first tap
with a chain of their own. The chains are set at SS and checked at FF, first
on the placement estimate after the tree, again on the extraction of the
first detailed route, before the ECO stage's repairs, and a last time in the
last stage, on the extraction of the ECO stage's route of every net, by the
tap-skew target's own measure. Routed, the partition
pins spread by about 34 ps with the taps over the middle of the strip latest,
which the placement estimate does not show.

Every clock buffer, repeater, chain cell and local tree at both levels is an
SLVT cell, except the partition's port-register trim buffers and the first
cell of each of the top's tap chains, which are chosen among LVT and RVT (and,
for a chain's first cell, SLVT) buffers. Repair never uses SLVT, so those cells are the clock's alone. The
partition's tree with LVT buffers reached its latest sink at 324.4 ps at SS and
its registers at 304.0 ps on average in the flow's report, and with SLVT at
288.6 ps and 266.5 ps, both counted with the pin's driving cell
(runs/txf_sc_clock_vt_1.rst).

=========================================  ==========  ===============
budget at SS                               limit       measured
=========================================  ==========  ===============
``clk_core`` port to partition pins        400 ps      421 ps, 454 ps
partition pin to its registers             200 ps      217 ps mean
top registers to their partition's mean    20 ps       14 ps, 29 ps
top port registers to the port target      10 ps       4 ps, 12 ps
partition port registers to each other     10 ps       20.4 ps
=========================================  ==========  ===============

The first figure of the top's rows is read on the placement estimate after
the tree, the second on the flow's extraction of the routed top, with the
trunk at the minimum width and double spacing (runs/release_4.rst). The partition's figures come from its routed database
(``make target-insertion`` on the partition of runs/release_4.rst). The partition pins miss their budget because
the wire from the west end to the farthest tap is about 720 um, and on M4 to
M7 at default width a repeater stage of 50 um takes 28 to 35 ps at SS.
Longer stages read slower on global-route parasitics (795 ps for 100 um
stages). On global-route parasitics the partition pins spread by 22 ps. While
the band overflowed and global routing took the trunk's rule off, they read
604 ps and spread by 24 to 68 ps (runs/txf_top_grt_8.rst).

The budget is bounded by on-chip variation. A path whose launch and capture
clocks part at the root loses 5% of the unshared insertion on each side. A
lane hop between two columns parts at the tree's first branch and carries
about 94 ps of derate after the common path's credit at the measured
insertion. The chip balances its tree to the block's registers and supplies
the insertion delay ahead of the block, so the insertion delay does not
consume the port budgets.

The partition's own insertion is 216.6 ps on average at SS from its pin (251.3
ps at the latest macro clock pin) against 200 ps (``make target-insertion``).
The miss is listed in signoff/pending under ``clock_insertion``.

Cells and area
--------------

=====================================  ============  ==================  ======================
item                                   planned       measured            run
=====================================  ============  ==================  ======================
cells per partition, synthesis         22,000        10,598              txf_sc_place_1
cells per partition, routed                          12,940              txf_sc_signoff_1
cells at the top, partitions excluded  18,000        16,308 synthesis,   txf_top_place_1
                                                     24,602 placed
cells as placed, all levels            194,000       about 128,000       both of the above
SRAM macros                            48            48
SLVT share of cells                    at most 28%   0%                  txf_sc_place_1,
                                                                         txf_top_place_1
partition outline                      84 x 74 um    83.862 x 74.000 um  partition floorplan,
                                                                         new outline
partition utilization                  53% routed,   58.8% routed on     txf_sc_signoff_1
                                       49% placed    the first outline;
                                                     new outline not
                                                     yet routed
die                                    765 x 102 um  765.990 x 108.000   top floorplan,
                                                     um (**miss**)       txf_top_grt_9
=====================================  ============  ==================  ======================

The design came out at about half the estimated cells, with its whole function
and without padding. ``NUM_SC`` stays at 8, the plan's maximum and the count
nearest the estimate.

The cell counts are estimates. The locked size limits plan 44,000 cells for the
partition and 36,000 for the top, twice the estimates, and the sign-off size
check allows 1.5 times those.

The first plan sized the partition from the cell estimate at a height of 84
um. At an average of about 0.13 um2 a cell, 22,000 cells and the 1,299 um2 of
macros at 53% gave (2,860 + 1,299) / 0.53 = 7,850 um2, or 94 um of width, and
the flow, which derives the width from the measured area, made it 67.0 um wide
(txf_sc_place_1). The partition is now 74 um tall, so that the north band above
it could grow to 22 um; it is now 28 um (see Floorplan, Strip).

The outline is sized from the netlist after the scan swap. The routed
partition's cells, taps and macros, about 3,235 um2 in the first full pass, must
take 53% of its core within 2 points, which gives a die of 6,010 to 6,480 um2.
Taps, the clock tree, the hold buffers at the macro inputs and repair come after
the outline is sized, and the scan netlist holds about 9.5% less area than the
routed partition. The flow therefore sizes the core at 48% of the scan
netlist's area instead of 53%. With 1,615.6 um2 of cells after the scan swap
and 1,299.1 um2 of macros (the partition's floorplan report of the new
outline), the core is (1,615.6 + 1,299.1) / 0.48 = 6,072 um2, or 82.998 x
73.170 um, in a die of 83.862 x 74.000 um (6,206 um2), and the routed partition
then reads about 53%. The regfile pairs set a floor of 60 um plus the
keep-outs, and the extra width of the outline lies beside them along the north
edge.

Utilization counts standard cells, taps and macros over the core area, and
leaves fillers out. The target of 53% applies to the routed partition, which
``make target-utilization`` holds to it within 2 points. The clock tree, the hold
buffers and repair after placement add about 8.5% of area, so the placed
partition reads about 49%, and the floorplan check in CI holds it to 49% within
2 points. The first outline, sized at 53% of the scan netlist, routed at 58.8%
(txf_sc_signoff_1).

Floorplan
---------

Strip
~~~~~

The plan gives the strip a height of 102 um, set by the encoder to the north
and the DSP to the south. With a 20 um west block, eight partitions of 83.862 um
and seven channels of 10.314 um it is 765.990 um long. The first plan, with
partitions 94 um wide, put it at about 844 um. The north band was 12 um high in
the first full pass, where the band's logic did not fit at a routable density
and spilled into the channels and the south band (runs/txf_top_signoff_2.rst).
Revision 1 made it 22 um and the partitions 74 um tall, so that the strip kept
its height; that band did not route. With every lane word at a fixed row (see
below) a 22 um band overflowed by 93,041 gcells in global route, a 25 um band
did not finish without overflow either, and a 28.08 um band routed without any
(runs/txf_top_grt_9.rst). Before the fixed rows, the 22 um band left 1,412 to
2,264 gcells of overflow, and its detailed route did not converge in hours
(runs/txf_top_grt_8.rst). The band is therefore 28.08 um, and the die is 108.0
um high, 6 um over the plan's 102 um, about 7.1 times as long as it is high.
The plan's height is listed as missed in the README, since the encoder and the
DSP must stand 6 um further apart. Data enters on the north edge and leaves on
the south edge. APB, clocks, resets and scan use the west end.

===================  ==============  ===========  ===========================================
region               width (um)      height (um)  contents
===================  ==============  ===========  ===========================================
west block           20.304          106.380      ``txf_apb_regs``, ``txf_cfg_bridge``,
                                                  ``txf_sf_ctrl``, the APB-domain reset
                                                  synchronizers, clock entry, all west-edge
                                                  ports
partitions           8 x 83.862      74.000       ``txf_sc`` 0 to 7, from west to east, at a
                                                  pitch of 94.176
channels             7 x 10.314      74.000       repeaters and clock buffers only
north band           whole length    28.080       lane input registers, lane stations,
                                                  crossbar slices, broadcast and read-back
                                                  stages, the core-domain reset synchronizer
                                                  at the middle
south band           whole length    4.050        output buffers only
core                 763.398         106.380
die                  765.990         108.000      a margin of about 1 um on each side
===================  ==============  ===========  ===========================================

The pins of lane l stand above partition l in the encoder's lane order, lane 0
at the west end, and its input register lies in the band below them. Each
subcarrier's crossbar slice lies directly above its partition's ``in_data``
pins, and the symbol ports of each subcarrier are below its partition in symbol
order. The lane broadcast runs on M6 over the partitions and on M4 and M6 inside
the band, with LVT repeaters (BUFx8) in a column in each channel, which runs
from the partitions' south edge to the top of the band. Each word keeps one row
from its first channel to its last, so that its wire between two channels runs
straight. The longest words take the highest free row: a band row takes six
repeaters and a row beside the partitions three, since only M6 runs over the
partitions, about 4.2 tracks a row. In the flow of runs/txf_top_grt_9.rst,
1,341 words get repeaters, 908 of them at band rows, and the lowest row lies
38.9 um below the partitions' north edge. The channels are plain, at most 12 um
wide as required, and 10 um holds the repeaters of the signals that cross them,
about 1,170 at the middle of the strip.

The core-domain reset synchronizer stands in the band at the middle of the
strip, beside the middle broadcast stage. Its output clears every lane's
``lane_take`` register in the first cycle of a core reset; from the west block
the hop to lane 7 was about 700 um, beyond one cycle (setup -121.0 ps at SS at
global route), and from the middle every lane and the west block lie within
about 390 um. Its output reaches each column through a BUFx12f tap, as
``scan_en`` does.

``test_mode`` reaches each partition pin through a BUFx12f tap of its own column
as well. Both sign-off modes hold it constant, so no slew check reads it, but it
switches on every entry into test and every exit from it, and a glitch on it
opens every clock gate of the data path. Without the taps its 700 um net
reached the partition pins at 1.6 to 4.8 ns at SS in the release 1.1 run. The
flow's slew reports and its slew repair read every net, those held constant in
sign-off included, and the final stage of each level lists the nets behind
``scan_en`` and ``test_mode`` with their worst slew
(``reports/9_final_case_nets.rpt``). No other port is held by case analysis.

The longest wire that must be crossed in one cycle is the broadcast from a lane
input register to the station four partitions away, 4 x 104 = 416 um. With LVT
repeaters at 100 um intervals and about 55 ps each at SS it takes about 230 ps,
which with clock-to-Q, setup, uncertainty and derate leaves about 600 ps of the
cycle.

Partition
~~~~~~~~~

Data flows from north to south. The four regfiles stand upright (33.6 um tall)
against the north edge in two pairs, bits 63:0 to the west and bits 127:64 to
the east, centred on the partition. In each pair bank 0 is mirrored (pins east)
and bank 1 is not (pins west), and the two face one logic channel that holds
the write data, the bank select and the read-data register of that half. The
channel is at most 12 um wide (11.9 um in the flow), so a pair is at most 2 x
8.36 + 12 = 28.7 um wide. The pairs stand 2.2 um apart, and both take at most
60 um of the north edge. The 83.862 um outline leaves about 24 um of that edge
beside the pairs, half on each side, so that the gap between an outer regfile
and the core edge (11.78 um) is a plain channel under 12 um. With the pairs
0.5 um apart that gap was 12.63 um. M1 to M4 are blocked over the macros, so the read data leaves
each channel at its south end, and the rotate sits just south of the pairs.
Each macro has a keep-out ring of 1 um.

The two calendar macros are stacked at the centre of the partition, pins west
toward the sequencer. The gearbox, mapper and marker inserter fill the south
half. Spare cells are placed beside the marker inserter and the interleaver's
read-address logic, where the late change will land.

=====  =====================  ========================================================  =====
edge   place                  pins                                                      count
=====  =====================  ========================================================  =====
north  over the low channel   ``in_data[63:0]``, ``in_valid``, ``in_epoch``,            68
                              ``in_take``, ``in_take_epoch``
north  over the high channel  ``in_data[127:64]``                                       64
north  west of the pairs      ``cfg_sel``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``   37
north  east of the pairs      ``cfg_rdata``, ``status``, ``sf_start``, ``sf_swap``,     41
                              ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in``,
                              ``scan_out``
north  middle                 ``clk_core``                                              1
south  whole edge, in order   ``sym_data[127:0]``, ``sym_valid``, ``sym_sf_start``,     258
                              ``sym_data[255:128]``
=====  =====================  ========================================================  =====

The partition uses M1 to M5. Its pins are on M3, at least two tracks (0.072 um)
apart. The 68 pins over the low channel get about 0.16 um each, and the 258
south pins would fit in 19 um of the edge.

Routing tracks across the strip
-------------------------------

Partitions own M5 and below, so M6 is the top's only east-west layer over them,
and the count across the middle of the strip is the first routing figure to
check. Each lane crosses the middle once, eastward for lanes 0 to 3 and
westward for lanes 4 to 7.

======================================================================  =====
signals crossing the middle                                             wires
======================================================================  =====
lane data                                                               1,024
lane valid                                                              8
take requests of near slices and of the stations                        20
shared configuration (``cfg_write``, ``cfg_addr``, ``cfg_wdata``) and   37
the slot-map write
configuration selects                                                   8
read-back OR chain (``cfg_rdata``, ``status``)                          32
scan chains of the eastern partitions, both directions                  16
``sf_start``, ``sf_swap``, partition reset, ``scan_en``, ``test_mode``  5
clock                                                                   1
total                                                                   1,151
======================================================================  =====

==================================================================  ======
horizontal tracks at the middle                                     tracks
==================================================================  ======
M6 over a partition, 84 / 0.064                                     1,312
less about 2 for each via-stack row, 7 to 10 rows                   -14 to -20
north band, 12 x (1/0.036 + 1/0.048 + 1/0.064) = 771, half free      385
of cell pins
total                                                               about 1,680
==================================================================  ======

The crossing uses 1,151 of about 1,680 tracks, or 68%. The set index of a take
stays in its slice, and a far request crosses only between a station and its
lane register. Had ``cfg_rdata`` and ``status`` been wired back from each
partition, the count would be about 1,240.

The placed top has 1,441 nets across the middle, about 86% of the tracks. The
band's crossbar is mostly wire, so the top is placed at a target density of
0.35, which spreads the band logic into the channels and the south band. The
global router counts less than half the M6 tracks over a block whose LEF
obstructs M5. The top therefore reads the partition without its M5
obstructions and obstructs M5 over each partition while it routes
(runs/txf_top_grt_2.rst). The final stage gives the partition in the database its
view's M5 obstructions back, so that the layout's partition is the view itself.

The top is routed in five stages after the tree, each with a database of its own:

- Global route (``8_grt``): pin access, then fifteen rounds of congestion repair
  with the clock nets above the leaves on M6 and M7 and the leaf nets on the
  signal layers. There is no repair on global-route parasitics:
  each repeater that ``repair_design`` inserts there sends the global router over
  the whole grid again, so that it made no visible progress in 18 minutes, and a
  balance of the tree made again with delay buffers moved partition pins that it
  had not touched by 60 ps once routed. A cut of every wire at 100 um in the
  tree stage added 2,000 buffers to the band and took the overflow from 457 to
  11,516 (runs/txf_top_grt_6.rst).
- Detailed route (``8_route``), with M5 obstructed over the partitions as in
  global routing. It serves only the extraction that the ECO stage repairs on,
  since that stage routes every net again, so it stops after the router's
  first iteration (runs/txf_top_route_8.rst). Every detailed route of the top
  runs fifteen threads.
- ECO (``8_eco``) on the routed top's own extraction: threshold swaps on failing
  setup paths at SS (RVT to the LVT cell of the same layout, no new wire; a round
  that makes hold worse is taken back), the tap chains set again, a slew and load
  pass, setup and hold repair with new cells, a second slew pass on a global route
  of the repaired top, and a detailed route of every signal net. With only the
  changed nets and those of the cells beside them routed again (16,004 nets
  beside 1,323 new or resized cells), the detailed router stopped on a scan-enable
  pin without an access point (DRT-1231).
- Threshold swaps (``8_post``) on the extraction of the ECO stage's route, with
  no new wire: cells on paths under 10 ps of setup at SS from RVT to LVT and then
  to SLVT (clock cells excepted), hold by LVT to RVT, and the drivers of pins over
  310 ps at SS to SLVT. Extraction drops the detailed router's patches from the
  database in memory, so the swaps are applied to the routed database read again,
  and that copy is the stage's result.
- Last stage (``8_slew``) on the same extraction: first the tap chains are set
  again, by the tap-skew target's own measure, since the ECO stage's route of
  every net moves the outer columns' clocks after that stage has set them. Each
  column's chain takes the change of delay nearest zero that holds its
  registers within 20 ps of its partition's and its port registers within
  10 ps of the port target at SS and at FF, with 2.5 ps to spare at each edge;
  where no change holds them all, the choice misses the fewest, a miss at FF
  counting twice one at SS. The chain is changed inside its stack of cells
  beside the tap (whole BUFx4 cells, then the size and threshold of two
  cells), never on the tap net or the head's net, whose routes are long. A
  path left under 5 ps of setup at SS takes the shortfall back from the
  column of its endpoint or its startpoint. Then a net with a pin over 290 ps
  at SS or FF gets a larger driver, or its pins split into groups of at most ten
  pins and 50 um, each with a buffer at its centre, or halfway to the driver where
  the group lies more than 50 um from it; then hold repair with delay cells at
  5 ps of margin, each with room in setup, and a setup check after each round.
  The new cells alone are legalized, every placed cell takes its row's
  orientation, and only the nets of new, resized, moved or turned cells are
  routed again. After the ECO stage's route of every net, 13 pins on six
  north-band nets had read 0.32 to 0.36 ns at SS against the 0.32 ns limit
  (runs/release_4.rst), and hold at FF had moved by up to 19 ps
  (runs/release_9.rst).
- Final (``9_final``): fillers, checks, extraction, and the GDS with each
  partition's own layout merged in.

Power grid
----------

======  ======================================================================
layer   use
======  ======================================================================
M1, M2  cell rails, in partitions and at the top
M5      partition straps, 0.12 um wide, over the whole partition with the
        macros included (their supply pins are on M4), one pair every 2.16 um,
        and the top's straps over the band, the channels and the west block,
        which stop at each partition's edge
M6      via landings only, in the via-stack rows
M7      top straps over the M5 straps of each partition
M8, M9  power mesh of the top, fed from bumps on M9
======  ======================================================================

The M7 straps of the top join the M5 straps of a partition only through via
stacks in rows at most 20 um apart, so the M6 tracks between the rows stay free
for signals. The partition's supply pins are the M5 shapes at those rows and
nothing else, so that the drop analysis of the partition counts the M5 straps
between rows. The bumps are assumed on a 35 um pitch over the die, about 24
columns by 3 rows, half of them for each rail.

Static IR drop is limited to 3% per rail, and the drops of the two levels add,
so the limit is split between them.

===========  =====  ===============  ===============================================
level        share  at 0.7 V (TT)    path
===========  =====  ===============  ===============================================
partition    0.8%   5.6 mV           M5 straps from the nearest row, M2 and M1 rails
top          2.2%   15.4 mV          bumps, M9, M8, M7 straps and the via stacks
total        3.0%   21.0 mV
===========  =====  ===============  ===============================================

The power of a partition is estimated at about 22 mW, 14 mW of macros (four
regfiles at 3 mW and two calendar macros at 1 mW) and about 8 mW of logic,
mostly clock, which is about 31 mA per rail. A via stack from M5 to M7 has one
V5 and one V6 cut, about 20 ohm. At least 300 stacks per rail per partition
keep the drop across the stacks near 2 mV, about 0.3%, which leaves most of the
top's share to the mesh. A partition of width W has W / 2.16 straps of each
rail, so the rows are at most 20 um apart and at least 300 / (W / 2.16) in
number. A 94 um partition needs seven rows of 43 stacks, and a narrower one
needs more rows. The architecture review (R10) estimated the drop of the top at
about 2.9% with bumps 50 um apart at 2.9 W/mm2. A mesh drop scales with the
square of the bump pitch, so at 35 um it falls to about 1.4%, within the top's
share with the stacks. These are estimates, and the ir check at both levels
decides.

Scan
----

The design has full scan with ASAP7 scan flops (``SDFHx*``). Their only output
is ``QN``, and a chain inverts at each flop. Each partition has two chains,
stitched by placement. The top has ``2*NUM_SC+1`` = 17 chains. Chain k below
``2*NUM_SC`` runs through chain k mod 2 of partition k/2 and a share of the
core flops of the top. The last chain holds the APB-domain flops, and each
chain lies in one clock domain. No chain ends on the first stage of a
synchronizer, and the clock-gate cells are not on a chain.

In ``shift`` both clocks run at 10 ns and ``test_mode`` opens the clock gates.
A shift simulation through each chain and a four-state reset simulation are
scripts of the project.

================  ==================================  ==================================
chain             planned length                      measured
================  ==================================  ==================================
partition chain   half of the flops in the partition  1,214 and 1,213 (txf_sc_place_1)
top chain k < 16  a partition chain and a sixteenth   219 to 384 top flops, then the
                  of the core flops of the top        partition chain (txf_top_place_1)
top chain 16      the APB-domain flops                140 (txf_top_place_1)
================  ==================================  ==================================

Port budgets
------------

Port budgets count from the mean clock arrival at the registers of the level,
in ``func`` at SS. The minimum delay of each budget is 0, which means that hold
is met without credit from outside.

Top level
~~~~~~~~~

=========================================  =========  =========  ===================================
ports                                      direction  outside    basis
=========================================  =========  =========  ===================================
``lane_data``, ``lane_valid``              in         400 ps     the encoder's output delay
``lane_take``                              out        450 ps     as at the DSP
``sym_data``, ``sym_valid``,               out        450 ps     the DSP's input budget
``sym_sf_start``
``irq``                                    out        500 ps     a level that the receiver
                                                                 synchronizes
``apb_*``                                  in, out    5 ns       on ``clk_apb``
``scan_in``, ``scan_out``                  in, out    P/4        a quarter of the period P,
                                                                 2.5 ns in ``shift``
``scan_en``, ``test_mode``                 in         250 ps     static in each mode
``rst_core_n``, ``apb_presetn``            in         async      into the reset synchronizers only
=========================================  =========  =========  ===================================

Partition
~~~~~~~~~

The inputs of the partition come from top registers directly above its north
edge (the crossbar slice register and the transport registers). Its north
outputs go to top registers there (the slice take register and the OR chain
register), and its symbols go through the south-band buffers to the die edge.
Each budget is the time left outside the partition, built up as follows.

====================================  =========  =======  ====================================================
ports                                 direction  outside  derivation (ps)
====================================  =========  =======  ====================================================
``in_data``, ``in_valid``,            in         250 ps   top clock-to-Q 65, route across the band with two
``in_epoch``, ``sf_start``,                               repeaters 80, clock skew between the levels 100
``sf_swap``, ``cfg_*``,
``rst_core_n``
``in_take``, ``in_take_epoch``,       out        250 ps   route with two repeaters 80, setup 30, skew 100,
``cfg_rdata``, ``status``                                 margin 40
``sym_data``, ``sym_valid``,          out        500 ps   south-band buffer and 4 um of wire 50, then the
``sym_sf_start``                                          top's 450 to the DSP
``scan_en``, ``test_mode``,           in, out    250 ps   as the other north pins
``scan_in``, ``scan_out``
====================================  =========  =======  ====================================================

Inside the partition an input reaches its register, and an output leaves its
register over a few microns, which needs well under the 720 ps left after the
250 ps budget and the 30 ps setup uncertainty. The skew term covers the
insertion delay of the partition before the tree of the top gives it its sink
latency, and flat timing checks the real figure.

Verification
------------

The testbench ``tb/txf_tb.sv`` drives the top from its ports and checks every
output against the interface. Its eleven runs are named by their ``+test``
argument and cover the sustained workload, latency in each format, hitless
changes, enable changes, underrun, refused arms, arm races, each reset alone in
mid-traffic, and APB errors. The partition has a second bench,
``tb/txf_sc_tb.sv``, which reaches what the top never issues: every register
address, reads above 0x48, and ROUND_TRIP values of 2 and 15. ``signoff`` runs
both on the RTL and on the netlists, with coverage and mutants.

The mutants that survive the benches change nothing at the ports of their
level in any mode, with ``test_mode`` at 0 or 1, from any start in which the
first clock edge resets the data path. The mutants check starts its runs from
all ones, where the partition's reset register is 1 and the hold count is 7, so
that edge reaches the data path with every mutant.

=============================================  =======  ==================================================
survivor                                       level    reason
=============================================  =======  ==================================================
clock gate test enable inverted or stuck at 0  both     the gate then stays open in ``func``, or follows
                                                        its rule while ``test_mode`` is 1; the rule stops
                                                        edges only while the hold count is zero and the
                                                        partition is neither in reset nor enabled, and the
                                                        data path is then held in synchronous reset at its
                                                        reset values; scan shift, the only mode that uses
                                                        the test enable, is covered by the scan shift
                                                        simulation on the netlist
gate enable without ``reset || live``          txf_sc   the dropped edges are those of a reset, or of the
                                                        first cycle of an enable, while the hold count is
                                                        zero, and each is a reset edge; an edge without
                                                        reset comes only after an enabled cycle, which
                                                        loads the count with 4, and the count reaches zero
                                                        only after a reset edge, so a zero count finds the
                                                        data path at its reset values; this holds for a
                                                        reset of one cycle at the partition pin and for
                                                        the two cycles that the shortest pulse on the
                                                        top's ``rst_core_n`` gives there
hold window of 2 instead of 4 cycles           txf_sc   the count runs 4, 1, 0, and the gate closes after
                                                        one reset edge instead of three; the two edges
                                                        lost find every register with a reset already at
                                                        its reset value
next calendar entry always available           txf_top  the arm refuses a calendar that does not fill its
                                                        superframe exactly, so at the top the sequencer
                                                        never runs past ``CAL_LEN``; the partition bench
                                                        swaps in a short calendar with a data run after its
                                                        last entry and catches it there
=============================================  =======  ==================================================

The first three rows change the edges that reach the data path only while it
is held in reset. The registers without a reset are loaded before they are
read. The input register and the mapper load in every cycle, the read pipeline
with the read that fills it, and the gearbox residue in every data cycle, which
is also the only way its level rises above 0. The 16-stage delay lines of the take's
first flag and set index are refilled long before the first word of a block is
written, at least 32 cycles after the gate opens for an enable. The macros are written only on a take and
read only on a pop.

A comparison of every port in every cycle between the design and copies with
these survivors, made by hand and as the mutants check builds them, found no
difference. It covered the runs of both benches, runs with ``test_mode`` at 1,
and at the partition one- and two-cycle resets in every cycle of the hold
window, while still enabled, after the count ran out, and in the first cycles
of an enable, the cycle in which the count is still zero included.

A bench check that compares the rising edges of the gated clock in every cycle
with the rule of Interface, Enable and clock gating catches the first three
rows on copies of the RTL. It cannot stand in the benches, because ``signoff``
fails a bench that reaches inside the design, and its mutants check simulates
a flattened copy of the design in which these nets have no names. From a
random start the gate enable without ``reset || live`` also shows at the pins,
because the output register then keeps its start value through the reset, but
only when the hold count starts at zero, and no bench chooses its start.

The project's own scripts cover what ``signoff`` does not measure:

=======================  ============================================================  ==========================
script                   what it checks                                                make target
=======================  ============================================================  ==========================
scan shift               a random pattern and a single one through every chain found   ``scan-shift-sc``,
                         in the netlist, length and inversion against the trace        ``scan-shift-top``
four-state reset         every input but clocks and resets at X through reset; every   ``xprop``
                         control output 0 or 1 afterwards, on RTL and netlists
flat timing              both levels' netlists with each partition's parasitics, func  ``flat-timing``
                         and shift at SS and FF
targets                  partition utilization, channel widths, SLVT share, lane port  ``targets``
                         to partition pin latency, partition insertion delay
=======================  ============================================================  ==========================

Each was seen to fail once on a bad input: a broken chain, a clock gate without
its test enable, a flop that the reset does not reach, a macro moved 2 um, SLVT
cells swapped in, extra registers on a lane path, and a missing parasitics file.

Late change
-----------

After sign-off the alignment marker grows from four to six words per
superframe. ``AM_LEN`` is one constant in the marker inserter, next to the
table of marker words, and the sequencer and the arm checks take their marker
length from it. The default programme then has 126 pilot cycles, so that 6 +
126 + 4,096 = 4,228 keeps ``SF_LEN``. The change is made as an ECO on the
routed partition, with the outline and pins of the partition and the whole top
unchanged, and it is signed off at the same limits as the frozen design under
the level names ``txf_sc_eco`` and ``txf_top_eco``.

What changes at the pins
~~~~~~~~~~~~~~~~~~~~~~~~

No port, register address, field or reset value changes. A superframe starts
with six marker cycles instead of four, and the arm checks count six.

=====================  ===================================  ===================================
item                   frozen design                        after the late change
=====================  ===================================  ===================================
``AM_LEN``             4 marker cycles per superframe       6 marker cycles per superframe
marker words           ``AM[0]`` to ``AM[3]``               ``AM[0]`` to ``AM[5]``
default programme      4 marker, 128 pilot and 4,096 data   6 marker, 126 pilot and 4,096 data
                       cycles                               cycles
default calendar       (pilot 4, data 128) 32 times         pilot 2, data 128, then (pilot 4,
                                                            data 128) 31 times
bad calendar           4 + calendar cycles differs from     6 + calendar cycles differs from
                       ``SF_LEN``                           ``SF_LEN``
shortest superframe    516                                  518
that an arm accepts
``SF_LEAD``            164                                  unchanged
``TAKE_LEAD``          135                                  unchanged
``LATENCY``            138 in every format                  unchanged
line rate              128 Gb/s at DP-16QAM                 unchanged
=====================  ===================================  ===================================

The two new words ``AM[4]`` and ``AM[5]`` are given with the others in
Interface, Symbol contents. Like words 0 to 3 they are a complementary pair,
and each 16-bit quarter of every word holds eight ones.

The pilot sequence is loaded in the first marker cycle as before and advances
only in pilot cycles, so the pilot symbols of a calendar are unchanged. The
default calendar keeps its first data cycle at cycle 8 of the superframe,
because its first pilot run is two cycles shorter.

Arm checks
~~~~~~~~~~

The partition's check walk and the ``CHECK`` register are unchanged, and only
the marker length added to the calendar cycles differs. The top compares
``SF_LEN`` with ``SF_LEN_MIN`` = 516 itself and is not changed, so an
``SF_LEN`` of 516 or 517 passes the top's check. No calendar fits such a
superframe with 512 data cycles, and every enabled partition refuses it. The
arm then completes with ``apb_pslverr``, and ``STATUS`` shows a bad calendar
(bit 4) for a calendar of 512 data cycles, or a bad data count (bit 5) for one
that was shortened to fit. The table gives the outcome of an arm with the same
calendar in every enabled partition, the two defaults being those of the table
above.

================  ======  ==============  ==============  ========
calendar          SF_LEN  faults          ``CHECK``,      arm
                                          data / all
================  ======  ==============  ==============  ========
late default      4,228   none            4,096 / 4,222   accepted
frozen default    4,228   bad calendar    4,096 / 4,224   refused
data 512          516     bad calendar    512 / 512       refused
data 510          516     bad data count  510 / 510       refused
data 512          518     none            512 / 512       accepted
================  ======  ==============  ==============  ========

Superframe boundary
~~~~~~~~~~~~~~~~~~~

Takes follow the first pop of each block wherever the calendar places it, so
the take contract, the latency of 138 cycles in every format and ``SF_LEAD``
do not change. A new superframe starts with six marker cycles, so its first
take comes at most 135 cycles before the superframe reaches the output, and
the last burst of the old superframe and the first of the new one are
separated by at least 6 idle cycles instead of 4. Takes still carry their set
index, because ``ROUND_TRIP`` may be set up to 15.

Partition logic
~~~~~~~~~~~~~~~

The RTL change is the constant ``AM_LEN`` and two rows of the marker-word
table in ``txf_marker_insert``. The partition passes the marker length to the
sequencer and to the check on ``marker_cycles``, so the sequencer's marker
count and the fault comparison follow without an edit of their own.
Synthesis folds the constant into them, and the ECO therefore rebuilds logic
in ``txf_param_set`` as well.

The interleaver is not changed. Its read address, bank select and rotate
amount advance only on the pop flag that the descriptor carries, and a marker
cycle carries no pop, so the two added marker cycles delay the reads of a
superframe without any change to the read-address logic. The spare cells
beside it serve the new logic of the sequencer and the check, whose inputs
lie near them.

ECO
~~~

The change is built on the routed partition by ``make sc-eco``, and the
frozen flow and its database stay as they are. ``eco/rtl.patch`` and
``eco/tb.patch`` are applied to copies of ``rtl/`` and ``tb/`` in
``build/eco``, and the patched RTL goes through the frozen flow's synthesis
with the same settings.

Synthesis of the patched RTL also restructures logic that the change does not
touch, so the netlists cannot be compared gate by gate. The changed registers
are found by proof instead: Yosys compares the logic between the registers,
macros and ports of the frozen and the new netlist, and each input it cannot
prove equal is a changed register. The new logic of those registers is taken
from the new netlist, down to frozen nets that have the same structure and
still exist in the routed partition. Spare cells of the same function within
15 um are used first, and the rest are new cells.

The frozen cells are locked while the new cells are legalized into free
sites, so no frozen cell moves or is removed. A frozen net that gains new
loads drives them through a buffer of its own where its slack at SS is under
100 ps or the new loads are more than six, so that its frozen paths keep
their timing. The logic that fed the old register inputs stays in place with
its outputs open, because removing it would reroute the frozen nets that feed
it. Nets whose pins changed are routed again on M2 to M5, the partition's own
signal layers, and the outline, pins, power grid and clock tree are not
touched. Fill, extraction, the GDS and the views are made as in the frozen
flow.
