Interface
=========

Blackwater-TXF has two levels. ``txf_top`` holds the lane crossbar, the
superframe controller, the register file and ``NUM_SC`` copies of the
subcarrier partition ``txf_sc``. This document gives every port and register
of both levels and the cycle-level contract between them, to the detail that
a testbench needs. Cycle numbers count rising edges of ``clk_core``. "Cycle t"
at a port means the value that is stable at that port between edge t and edge
t+1.

Constants
---------

====================  ======  ==============================================
name                  value   meaning
====================  ======  ==============================================
``NUM_SC``            8       subcarrier partitions (top parameter)
``AM_LEN``            4       alignment-marker cycles per superframe, 6
                              after the late change
``BLOCK_WORDS``       128     words of 128 bits in one interleaver block
``RT_RESET``          6       reset value of ``ROUND_TRIP``
``SF_LEAD``           164     cycles from ``sf_start`` at the partition pin
                              to ``sym_sf_start`` at the partition pin
``TAKE_LEAD``         135     see the take contract below
``LATENCY``           138     lane accept to first symbol, every format
``SF_LEN_MIN``        516     shortest superframe that the top's own check
                              accepts
====================  ======  ==============================================

Top level ``txf_top``
---------------------

Ports
~~~~~

=====================  ===========  =====  =======  ==========================================
port                   width        dir    clock    function
=====================  ===========  =====  =======  ==========================================
``clk_core``           1            in     --       core clock, 1.0 GHz in ``func``
``rst_core_n``         1            in     async    core reset, active low
``lane_data``          1024         in     core     lane l on bits ``[128l+127:128l]``
``lane_valid``         8            in     core     lane l holds a word this cycle
``lane_take``          8            out    core     lane l is asked for one word this cycle
``sym_data``           NUM_SC*256   out    core     subcarrier s on bits ``[256s+255:256s]``
``sym_valid``          NUM_SC       out    core     subcarrier s emits symbols this cycle
``sym_sf_start``       NUM_SC       out    core     first marker cycle of a superframe
``apb_pclk``           1            in     --       APB clock, 100 MHz, asynchronous
``apb_presetn``        1            in     async    APB reset, active low
``apb_psel``           1            in     apb      APB select
``apb_penable``        1            in     apb      APB enable
``apb_pwrite``         1            in     apb      APB write
``apb_paddr``          12           in     apb      byte address; bits 1:0 are ignored
``apb_pwdata``         32           in     apb      write data
``apb_prdata``         32           out    apb      read data, zero unless completing a read
``apb_pready``         1            out    apb      transfer completes
``apb_pslverr``        1            out    apb      transfer failed; valid with ``apb_pready``
``irq``                1            out    core     any partition's underrun flag is set
``scan_en``            1            in     static   scan shift enable
``test_mode``          1            in     static   test mode, opens every clock gate
``scan_in``            2*NUM_SC+1   in     core     scan chain inputs
``scan_out``           2*NUM_SC+1   out    core     scan chain outputs
=====================  ===========  =====  =======  ==========================================

All core outputs leave a register. ``apb_prdata``, ``apb_pready`` and
``apb_pslverr`` leave registers in the APB domain. ``irq`` is a core-domain
register. Scan chain ``k < 2*NUM_SC`` passes through chain ``k mod 2`` of
partition ``k/2``; chain ``2*NUM_SC`` holds the APB-domain flops.

Lane slot contract
~~~~~~~~~~~~~~~~~~

``lane_take[l]`` high in cycle t asks lane l for exactly one word in cycle t.
The encoder must drive ``lane_valid[l]`` high with the word on
``lane_data[128l+127:128l]`` in that same cycle t. The encoder must be able to
do so in every cycle, since a block is taken as a burst of 128 consecutive
cycles. A word offered while ``lane_take[l]`` is low is ignored. A take cycle
with ``lane_valid[l]`` low still delivers a word (all zeros) to the partition,
which writes it, advances its write address and sets its underrun flag. The
word accepted in cycle t is the one that the requesting subcarrier stores;
there is no retry.

A word is *accepted* in a cycle where both ``lane_take[l]`` and
``lane_valid[l]`` are high. ``LATENCY`` is counted from the cycle in which the
first word of a block is accepted to the cycle in which the first symbol that
carries bit 0 of that word is on ``sym_data`` with ``sym_valid`` high. It is
138 cycles for every subcarrier, lane and format.

During a core reset, and until the first take after it, ``lane_take`` is low.

Symbol contract
~~~~~~~~~~~~~~~

While subcarrier s is enabled, ``sym_valid[s]`` is high in every cycle and
``sym_data`` carries 16 symbols. Symbol k occupies bits
``[256s+16k+15 : 256s+16k]`` as four 4-bit two's-complement levels
``{YQ, YI, XQ, XI}``, with XI in the low nibble. While the subcarrier is
disabled or in reset, ``sym_valid``, ``sym_sf_start`` and ``sym_data`` are
zero. ``sym_sf_start[s]`` is high in the first marker cycle of each
superframe. All enabled subcarriers have ``sym_sf_start`` in the same cycle.

Superframe
~~~~~~~~~~

A superframe is ``SF_LEN`` output cycles. The first ``AM_LEN`` cycles carry the
alignment marker. The calendar then gives each following cycle as data or
pilot, in runs. A data cycle carries 64, 96 or 128 payload bits (DP-QPSK,
DP-8QAM, DP-16QAM: 4, 6 or 8 bits per symbol). The number of data cycles of a
superframe must be a nonzero multiple of 512, so that every format holds a
whole number of interleaver blocks of 16,384 bits. The default programme is
``SF_LEN`` = 4,228, with 4 marker, 128 pilot and 4,096 data cycles, and with 6
marker, 126 pilot and 4,096 data cycles after the late change.

If a calendar ends before the next superframe starts, the remaining cycles are
pilot cycles. If a superframe starts before the calendar ends, the rest of the
calendar is dropped. The arm checks refuse both cases, so they arise only
after a core reset has been applied to the partition alone, which the design
does not do.

Symbol contents
~~~~~~~~~~~~~~~

Levels are 4-bit two's complement. ``PAM2(b)`` is -1 for b = 0 and +1 for
b = 1. ``PAM4(h, l)`` is Gray coded: (0,0) gives -3, (0,1) gives -1, (1,1)
gives +1 and (1,0) gives +3.

*Data cycle.* The payload bits of a data cycle ``D[0] ... D[n-1]`` (n = 64,
96 or 128) are taken in stream order. Symbol k takes
``u[i] = D[m*k + i]`` for i = 0 to m-1, m being 4, 6 or 8.

===========  ===============  ===============  ===============  ===============
format       XI               XQ               YI               YQ
===========  ===============  ===============  ===============  ===============
DP-QPSK      PAM2(u0)         PAM2(u1)         PAM2(u2)         PAM2(u3)
DP-8QAM      PAM4(u1, u0)     PAM2(u2)         PAM4(u4, u3)     PAM2(u5)
DP-16QAM     PAM4(u1, u0)     PAM4(u3, u2)     PAM4(u5, u4)     PAM4(u7, u6)
===========  ===============  ===============  ===============  ===============

*Pilot cycle.* 64 bits ``p[0..63]`` from the pilot sequence, symbol k being
``XI = PAM2(p[4k])``, ``XQ = PAM2(p[4k+1])``, ``YI = PAM2(p[4k+2])``,
``YQ = PAM2(p[4k+3])``. The pilot sequence is a 15-bit Fibonacci register
``r[14:0]``: each bit is ``b = r[14] ^ r[13]``, after which
``r = {r[13:0], b}``. It is loaded with ``PILOT_SEED`` in the first marker
cycle of every superframe and advances by 64 bits in each pilot cycle only. A
seed of zero gives zero bits, so pilot symbols of -1.

*Marker cycle.* Marker cycle w (0 to ``AM_LEN``-1) is mapped like a pilot
cycle from the 64-bit constant ``AM[w]``, bit i being ``AM[w] >> i & 1``:

===  ==========================
w    ``AM[w]``
===  ==========================
0    ``64'h5A3C_96F0_0F69_C3A5``
1    ``64'hA5C3_690F_F096_3C5A``
2    ``64'h3C5A_F096_A5C3_0F69``
3    ``64'hC3A5_0F69_5A3C_F096``
4    ``64'h96F0_C3A5_5A3C_0F69``
5    ``64'h690F_3C5A_A5C3_F096``
===  ==========================

Words 4 and 5 are sent only after the late change.

Payload stream and interleaver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each subcarrier takes whole blocks of 128 words from its lane. Let
``W[j]`` (j = 0 to 127) be the j-th word that the subcarrier takes for a
block, bit 0 first. The interleaver sends the block as 128 words
``O[i] = ROR(W[bitrev7(i)], i)``, where ``bitrev7`` reverses the 7 bits of i
and ``ROR(x, i)`` rotates the 128-bit word right by i bits (bit i of W becomes
bit 0 of O). The payload stream of the subcarrier is
``O[0]`` bit 0 to 127, ``O[1]`` bit 0 to 127, and so on, block after block,
filling data cycles in order. A superframe's data cycles hold a whole number
of blocks, so a format change at a superframe boundary never splits a block.

Take contract
~~~~~~~~~~~~~

Let P be the output cycle in which the first symbol of a block appears. Then
``in_take`` of that partition is high in the 128 cycles
``P - TAKE_LEAD - ROUND_TRIP`` to ``P - TAKE_LEAD - ROUND_TRIP + 127`` at the
partition pin, and low in every other cycle unless another block is being
taken. Bursts of one partition never overlap. With ``ROUND_TRIP`` = 6 the top
passes each take to ``lane_take`` 3 cycles later and the word to ``in_data``
6 cycles after the take, so the block's first word is accepted at
``P - 138``.

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_core`` and ``apb_pclk`` are asynchronous. Both resets assert
asynchronously and are released synchronously in their own domain. Each is
also carried into the other domain. There it passes through a reset
synchronizer and then through a plain two-stage synchronizer, so that it both
asserts and releases synchronously before it reaches any flop. A reset pulse
of any width is seen by both domains. The core domain's own synchronizer has
six stages, so that the core domain stays in reset for at least six cycles
after any assertion and leaves it only after the partitions and the top's
partition-side registers have entered reset.

===================  =====================================================
event                effect
===================  =====================================================
core reset alone     Every core-domain flop and every partition is reset:
                     active and armed settings are lost, every subcarrier
                     is disabled, ``lane_take``, ``sym_valid`` and ``irq``
                     are low. The APB registers keep their values. APB
                     accesses that need the core domain complete with
                     ``apb_pslverr`` from the cycle in which the APB side
                     sees the reset until 4 APB cycles after it sees the
                     release.
APB reset alone      The APB registers return to their reset values and
                     ``apb_pready`` is low while the reset is held. The
                     core domain keeps running: active settings, an armed
                     change, the partitions' shadow sets and the symbol
                     stream are unchanged, and an armed change still takes
                     effect at the next superframe.
both                 Both of the above.
===================  =====================================================

A core-bound APB access that is in progress when either reset arrives never
takes effect after the reset. The APB side learns of a core reset up to three
APB cycles late, so it may raise a request after the core has already left a
short reset. The core side therefore ignores the request line for 48 core
cycles after its reset and then until it has seen the line low, and the APB
side treats the core as in reset for 4 APB cycles after it sees the release.
A request raised before the APB side saw the reset is withdrawn inside the
guard, and none is raised during it. The APB side likewise ignores the
acknowledge after its reset until it has seen it low. An APB reset reaches the
core domain two ``clk_core`` cycles after ``apb_presetn`` falls. An arm that
has not reached step 5 by then is dropped, and the ``SF_LEN`` and ``ENABLE``
that its step 3 wrote to the partitions' shadow sets stay. An arm that reached
step 5 stays armed, and ``STATUS[0]`` shows whether an arm cut by an APB reset
armed the change. A partition write or underrun clear that the core side had
issued takes effect.

The core domain leaves reset at the sixth ``clk_core`` edge after
``rst_core_n`` rises, for a short pulse as for a long one. The partitions leave
reset together at the tenth edge after the rise, since the top sends them a
registered reset through the same number of registers. They enter it three
cycles after the core domain does, so ``sym_valid`` falls within six cycles
of ``rst_core_n`` falling, while ``lane_take`` falls at the first edge. The
superframe controller's first ``sf_start`` comes four cycles after the core
domain leaves reset, at the tenth edge after the rise, and reaches the
partitions two cycles later. Its superframes are 4,228 cycles long until the
first swap. The APB side sees the release at the fourth ``apb_pclk`` edge after
``rst_core_n`` rises.

APB registers
~~~~~~~~~~~~~

Byte addresses; every register is 32 bits. An access to any other address
completes with ``apb_pslverr`` and has no effect. Local registers complete in
the first access cycle, except that a local access whose setup phase is the
first APB cycle after ``apb_presetn`` rises completes in the second access
cycle, since the APB logic leaves its reset at the second ``apb_pclk`` edge
after the rise. Core-bound registers hold ``apb_pready`` low until the
core domain answers, typically 8 to 12 APB cycles.

==========  ===============  ====  ======  =======================================
address     name             kind  reset   fields
==========  ===============  ====  ======  =======================================
``0x000``   ``ID``           RO    --      ``32'h5458_4601``
``0x004``   ``CONFIG``       RO    --      [3:0] ``NUM_SC``
``0x008``   ``CTRL``         core  --      write [0] = 1: arm; reads 0
``0x00C``   ``STATUS``       core  --      read: [0] armed, [1] active set,
                                            [2] underrun, [3] not ready,
                                            [4] bad calendar, [5] bad data count;
                                            write [2] = 1: clear every
                                            partition's underrun flag
``0x010``   ``SF_LEN``       RW    4228    [12:0] superframe length (shadow)
``0x014``   ``SC_ENABLE``    RW    0       [NUM_SC-1:0] subcarrier enable (shadow)
``0x018``   ``SLOT_MAP``     RW    ident.  [3s+2:3s] lane of subcarrier s (shadow);
                                            reset value has lane s for subcarrier s
``0x020``   ``CFG_ADDR``     RW    0       [6:0] partition register, [10:8] partition
``0x024``   ``CFG_DATA``     core  --      read or write the partition register at
                                            ``CFG_ADDR``; [27:0] data
==========  ===============  ====  ======  =======================================

Writes to read-only registers complete with ``apb_pslverr``. Errors that
follow from the address alone (see ``CFG_DATA`` below) are answered by the
APB side in the first access cycle, without a core access. Write data in
unused bits is ignored and reads return 0 there. A ``CTRL`` write with bit 0
low completes with no effect. ``CFG_ADDR[6:0]`` increments by one after every
``CFG_DATA`` access that completes without error, wrapping at 127.

``STATUS[5:3]`` is the OR of every partition's arm faults as they stand,
each partition reporting 0 while its shadow enable is 0 (see ``status``
below). ``STATUS[2]`` is the OR of the partitions' underrun flags and equals
``irq``. ``irq`` rises within 7 + ``NUM_SC`` cycles of a take cycle without
``lane_valid``, and is low by the time the write that clears the last flag
completes.

A ``CFG_DATA`` access completes with ``apb_pslverr`` and has no effect when:
the partition index is ``NUM_SC`` or more; the partition register does not
exist; it is a write to ``ENABLE``, ``SF_LEN``, ``CHECK`` or ``ACTIVE``; or
it is a write to a shadow register (``CAL``, ``FORMAT``, ``PILOT_SEED``,
``CAL_LEN``) while a change is armed.

Arm
~~~

A write of 1 to ``CTRL[0]`` runs the arm sequence in the core domain. The
access completes without error if the change is accepted and with
``apb_pslverr`` if it is refused. The sequence:

1. If a change is already armed, refuse.
2. Copy ``SF_LEN``, ``SC_ENABLE`` and ``SLOT_MAP`` into core-domain
   registers. The APB side holds them still while the access is open.
3. Write ``SF_LEN`` to every partition's shadow ``SF_LEN`` and
   ``SC_ENABLE[s]`` to partition s's shadow ``ENABLE``.
4. Wait until 64 cycles have passed since step 2, so that every partition's
   status has settled.
5. Refuse if ``SF_LEN`` is below ``SF_LEN_MIN``, if two enabled subcarriers
   have the same lane, or if any enabled partition reports a fault.
6. Otherwise arm: write the copied slot map into the top's idle set and hold
   ``SF_LEN`` for the next superframe.

A refused arm leaves the shadow ``ENABLE`` and ``SF_LEN`` of the partitions as
written in step 3, which has no effect on the running stream.

While a change is armed, shadow writes and a second arm complete with
``apb_pslverr``. Writes to the top's ``SF_LEN``, ``SC_ENABLE`` and
``SLOT_MAP`` are accepted, since the armed change uses its own copy; they
prepare the next change. An armed change survives an APB reset.

At the next superframe start the superframe controller sends ``sf_swap`` with
``sf_start`` to every partition. In that cycle the top's active set index
flips and the new ``SF_LEN`` governs the superframe that starts; the armed
flag clears. The controller's superframe start is the cycle in which its own
``sf_start`` register is high; the partitions see it two cycles later, so the
first marker of the new superframe leaves every partition ``SF_LEAD`` + 2
cycles after it, with the new format and enable. The old set's blocks drain under the old schedule and no
marker moves.

Software must write the whole shadow of every enabled partition before each
arm, ending with ``CAL_LEN``, because the shadow holds the set from two
changes back after a swap.

Requests that meet
~~~~~~~~~~~~~~~~~~

===========================================  ===============================================
case                                         outcome
===========================================  ===============================================
arm while armed                              refused with ``apb_pslverr``
shadow write while armed                     refused with ``apb_pslverr``, no effect
shadow write in the cycle of a swap          the core issues no shadow write while armed,
                                               and a write issued after the swap reaches the
                                               partitions with or after ``sf_swap``; inside a
                                               partition a write in the same cycle as the swap
                                               goes to the new shadow
calendar write during the check walk         the walk stops and the partition reports
                                               not ready until ``CAL_LEN`` is written again
calendar read during the check walk          the read is served, the walk waits one cycle
swap while the sequencer reads the calendar  the sequencer reads only the active macro; the
                                               swap takes effect at the superframe start, when
                                               the sequencer starts again at entry 0
take without ``lane_valid``                  zero word written, address advances, underrun
                                               flag and ``irq`` set
APB access during a core reset               core-bound: ``apb_pslverr``, no effect; local:
                                               served
APB access during an APB reset               not accepted (``apb_pready`` low)
first APB access after either reset          local: served; core-bound: served after an
                                             APB reset, and after a core reset only from
                                             4 APB cycles after the APB side sees the
                                             release (``apb_pslverr`` before)
underrun clear and a new underrun together   the flag stays set
two APB accesses                             the second waits; APB has one access open
===========================================  ===============================================

Partition ``txf_sc``
--------------------

The partition has no parameters. Every input is registered next to its pin
and every output leaves a register next to its pin.

Ports
~~~~~

=================  =====  ===  ==============================================
port               width  dir  function
=================  =====  ===  ==============================================
``clk_core``       1      in   core clock
``rst_core_n``     1      in   synchronous reset from the top, active low
``in_data``        128    in   word returned for a take
``in_valid``       1      in   the lane held the word (``lane_valid``)
``in_epoch``       1      in   set index of the take that this word answers,
                               checked by an assertion only
``in_take``        1      out  request one word
``in_take_epoch``  1      out  set index of the block that the take fills
``sf_start``       1      in   superframe start, one cycle
``sf_swap``        1      in   swap active and shadow sets, with ``sf_start``
``cfg_sel``        1      in   configuration access to this partition
``cfg_write``      1      in   the access is a write
``cfg_addr``       7      in   register address
``cfg_wdata``      28     in   write data
``cfg_rdata``      28     out  read data, 3 cycles after the access; else 0
``status``         4      out  [0] not ready, [1] bad calendar,
                               [2] bad data count, [3] underrun
``sym_data``       256    out  symbols
``sym_valid``      1      out  symbols are valid
``sym_sf_start``   1      out  first marker cycle
``scan_en``        1      in   scan shift enable
``test_mode``      1      in   test mode
``scan_in``        2      in   scan chain inputs
``scan_out``       2      out  scan chain outputs
=================  =====  ===  ==============================================

``status[2:0]`` are zero while the shadow ``ENABLE`` is 0. ``status[3]`` is
the underrun flag whatever the enable.

Timing at the pins
~~~~~~~~~~~~~~~~~~

=======================================  ==========================================
event at the pin in cycle t              result
=======================================  ==========================================
``sf_start``                             ``sym_sf_start`` in cycle t + ``SF_LEAD``
                                           if the subcarrier is enabled in that
                                           superframe
``sf_swap`` with ``sf_start``            the superframe starting with this
                                           ``sf_start`` uses the new active set
``cfg_sel`` with ``cfg_write`` = 0       ``cfg_rdata`` in cycle t + 3, one cycle
``cfg_sel`` with ``cfg_write`` = 1       register written at the end of cycle t + 1;
                                           its effect on ``status`` is seen by t + 6,
                                           or after the check walk for ``CAL_LEN``
``in_take`` = 1                          word expected on ``in_data`` in cycle
                                           t + ``ROUND_TRIP``
``rst_core_n`` = 0                       partition in reset from cycle t + 1
=======================================  ==========================================

``sf_start`` must come at least ``SF_LEN_MIN`` cycles apart while any set is
enabled. ``sf_swap`` without ``sf_start`` is ignored.

Partition registers
~~~~~~~~~~~~~~~~~~~

Word addresses on ``cfg_addr``. Shadow registers exist twice, once per set,
and swap roles with the calendar macros at ``sf_swap``. Reads of other
addresses return 0 and writes to them are ignored (the top refuses them).

============  ==============  ======  =====  ==========================================
address       name            kind    reset  fields
============  ==============  ======  =====  ==========================================
0x00 - 0x3F   ``CAL[n]``      shadow  --     [13] kind (0 data, 1 pilot),
                                               [12:0] run length in cycles (1 to 8191),
                                               [27:14] stored, unused
0x40          ``FORMAT``      shadow  0      [1:0] 0 DP-QPSK, 1 DP-8QAM, 2 DP-16QAM
0x41          ``ENABLE``      shadow  0      [0] subcarrier enabled (set by the arm)
0x42          ``PILOT_SEED``  shadow  0      [14:0] pilot sequence seed
0x43          ``SF_LEN``      shadow  4228   [12:0] superframe length (set by the arm)
0x44          ``CAL_LEN``     shadow  0      [6:0] calendar entries used (1 to 64)
0x45          ``ROUND_TRIP``  RW      6      [3:0] take-to-word cycles (2 to 15)
0x46          ``STATUS``      RO/W1C  0x7    [2:0] faults as on ``status``, before the
                                               enable gate; [3] underrun, write 1 to clear
0x47          ``CHECK``       RO      0      [12:0] calendar cycles, [25:13] data cycles,
                                               from the last complete check walk,
                                               each held at 8191 when larger
0x48          ``ACTIVE``      RO      0      [0] active set index, [1] active enable,
                                               [3:2] active format
============  ==============  ======  =====  ==========================================

The calendar entries live in the set's ``fakeram7_64x28`` macro; the other
shadow registers are flops. Both sets reset to the values above, so after a
core reset no subcarrier is enabled.

Arm faults
~~~~~~~~~~

A write to ``CAL_LEN`` starts the check walk, which reads entries 0 to
``CAL_LEN``-1 of the shadow calendar, one a cycle, and sums the run lengths
of all entries and of data entries. The faults are:

================  ============================================================
fault             set when
================  ============================================================
not ready         ``CAL_LEN`` has not been written since the last swap or core
                  reset, a calendar entry has been written since, or the walk
                  is running
bad calendar      ``AM_LEN`` + calendar cycles differs from ``SF_LEN``, an
                  entry has length 0, ``CAL_LEN`` is 0 or above 64, or
                  ``FORMAT`` is 3
bad data count    the data cycles are 0 or not a multiple of 512
================  ============================================================

A ``CAL_LEN`` of 0 or above 64 starts no walk, clears ``CHECK`` to 0 and gives
"bad calendar" and "bad data count". Bad calendar and bad data count are always
judged from the sums of the last complete walk, whichever set it read, against
the shadow ``SF_LEN``, ``CAL_LEN`` and ``FORMAT`` as they stand (after a core
reset, sums of 0).

At every swap the set that becomes the shadow has its ``ENABLE`` cleared and
its "``CAL_LEN`` written" flag cleared, so that a partition that is not
rewritten stays off and reports nothing.

Enable and clock gating
~~~~~~~~~~~~~~~~~~~~~~~

The calendar sequencer runs ahead of the output and produces one descriptor
for each output cycle: data, pilot or marker, the format, the enable and the
superframe start. Descriptors pass through a delay line to the output side.
``in_take`` follows the enable at the sequencer side and ``sym_valid`` the
enable at the output side. The data path (interleaver with its fill
scheduler, gearbox, mapper and insertion) is clocked through a
``txf_clock_gate``. The gate is open while either enable is high, while the
partition is in reset, and for four cycles after both enables have fallen.
While both enables are low the data path is held in synchronous reset, so its
flops take their reset values before the gate closes and it starts clear when
the subcarrier is enabled again. The parameter sets, the sequencer and the
delay line stay on the free-running clock so that a swap can enable the
partition.
