Design review
=============

The plan was reviewed before design work by readers who had no part in it and
who had only the requirements and the plan. They worked concrete cases through
it, recomputed its budgets and reported only faults that they could show with a
failing case. Every finding was fixed in the plan before the RTL was written,
and each is covered by a bench run or a flow run. The bench runs are named by
their ``+test`` argument. A later change of the architecture is reviewed in the
same way before it is made.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Disabling a subcarrier gated its clock when the sequencer crossed the
       boundary, about 134 cycles before the output did, so its last old
       blocks never left and ``sym_valid`` stayed high. Gating at the output
       side instead started a newly enabled subcarrier 134 cycles late, and a
       gated data path with only synchronous resets could not be reset.
     - The enable travels with the descriptor. The gate is open while either
       enable or the reset is active, ``in_take`` follows the sequencer-side
       enable and ``sym_valid`` the output-side one. A disabled data path is
       held in synchronous reset and starts clear.
     - ``enable_change``, the four-state reset simulation
   * - R2
     - high
     - ``lane_valid`` low in one take cycle left 127 words in a 128-word
       burst. The drain start is fixed, so a stale word was sent, and a write
       address that counted arrivals shifted every later block by one word
       without a flag.
     - Takes are slots. A take without a valid writes a zero word, advances
       the address and sets a sticky underrun flag and ``irq``. The write
       address restarts at the first take of each block.
     - ``underrun``
   * - R3
     - high
     - Two subcarriers on one lane both asked for a 128-word burst in the same
       cycles from a lane that delivers one word a cycle, so one bank was
       short when its drain began. A lane fed at the average DP-QPSK rate of
       about 62 bits a cycle needs 256 cycles to fill a bank, which puts the
       latency near 265 cycles instead of 138.
     - The encoder must deliver bursts of 128 words at the full lane rate in
       every format. An arm that maps two enabled subcarriers to one lane is
       refused.
     - ``workload``, ``latency_qpsk`` and ``latency_8qam`` (latency in every
       format), ``arm_refuse`` (shared lane)
   * - R4
     - medium
     - After a swap the shadow holds the set from two changes back, so a
       change that rewrote only the slot map brought back old calendars. A
       calendar write between arm and swap installed an unchecked calendar,
       and a write decoded as shadow in the cycle before the swap reached the
       newly active single-port macro while the sequencer read it.
     - The whole shadow of every enabled partition is rewritten before each
       arm, ending with ``CAL_LEN``, or the arm is refused. Between arm and
       swap, shadow writes and a second arm complete with ``apb_pslverr``. The
       target macro is chosen in the same stage as the swap.
     - ``arm_refuse`` (``CAL_LEN`` not rewritten after a swap),
       ``arm_races``
   * - R5
     - medium
     - With ``SF_LEN`` held only in the top, a calendar whose length did not
       match ``SF_LEN`` still passed the check of its data count, and then
       dropped descriptors or let the markers drift. The late change, with six
       marker words and the top untouched, would break the default programme
       in the same way.
     - Each partition holds ``SF_LEN`` and reports whether ``AM_LEN`` plus its
       calendar length equals it, and the arm is refused otherwise.
       ``AM_LEN`` is one constant in the partition, and the default programme
       after the late change has 126 pilot cycles.
     - ``arm_refuse`` (mismatched calendar), and with the late change its
       own bench run on the 126-pilot programme
   * - R6
     - medium
     - With one reset synchronizer per domain, a 3 ns core reset was missed by
       the APB side about half the time. The core cleared an acknowledge that
       the APB side had not seen and ran the request again after the release,
       and APB answered OKAY instead of ``apb_pslverr``.
     - Four reset synchronizers. Each reset is released into its own domain
       and into the other one, and the cross-domain resets are listed as
       crossings.
     - ``reset_core``, ``reset_apb``, the crossings check
   * - R7
     - medium
     - A top tree balanced at the partition clock pins left the partition
       registers about 85 ps late. Hold from the crossbar slice register to
       ``in_data`` then failed by about 40 ps on some 170 inputs per
       partition, and the longest ``in_take`` path lost setup time.
     - Each partition clock pin is given the partition's measured insertion
       delay as sink latency, and the rest is carried in the partition port
       budgets.
     - Partition placement timed with its port budgets, and flat timing
       across both levels in both modes (runs/release_5.rst): setup +13.9 ps
       at SS, and hold at FF +2.1 ps in func and +2.8 ps in shift. With the
       late change in the partition the figures are +13.0, +2.5 and +3.0 ps.
   * - R8
     - medium
     - A transport register added late on the lane broadcast would lengthen
       the round trip by two cycles while the partition kept its drain start,
       so the first read came before the last write. The single-cycle reach
       from lane 0 to slice 7 needed about 850 to 900 ps at SS with RVT,
       which left no margin.
     - The top has three stages from the start, with a lane station where a
       lane passes the fourth partition from its entry and one more register
       in the slice for near lanes, so every lane and subcarrier pair has the
       same depth. The take path is built the same way. The round trip is a
       partition register reset to the planned depth. Latency is 138 cycles.
     - ``latency_qpsk``, ``latency_8qam``, ``workload``, and the top
       placement timed at SS
   * - R9
     - medium
     - The regfile's 210 signal pins lie along its 33.6 um edge, not a short
       one, and the facing pairs as first drawn did not fit a 94 x 84 um
       partition.
     - The regfiles stand upright in two facing pairs, bank 0 mirrored and
       bank 1 not, each pair at most 28.7 um wide around a channel of at most
       12 um, with the rotate just south of them.
     - Partition floorplan run, and the floorplan check script (orientation,
       pin sides, keep-outs)
   * - R10
     - medium
     - A partition fed along the full length of its M5 pins was analysed as
       if its straps were ideal, while the top joins them only at via stacks,
       so about 1.7% could fall between the levels. At about 2.9 W/mm2 with
       bumps 50 um apart the top's own drop was about 2.9%, over its share.
     - The partition's supply pins are the M5 shapes at via-stack rows at
       most 20 um apart, with at least 300 stacks per rail. The limit is split
       0.8% to the partition and 2.2% to the top, with bumps assumed on a
       35 um pitch.
     - The ir check, which passes at both levels in runs/release_5.rst. The
       top reads 1.65% on VDD and 1.42% on VSS against its 2.2%. The
       partition read 0.79% on VSS and 0.69% on VDD against 0.8%
       (runs/txf_sc_signoff_7.rst), an estimate, since it rests on the macro
       power that Liberty and the configuration state.
   * - R11
     - low
     - The count across the middle of the strip left out the read-back and
       status wires of each partition and the second crossing of the eastern
       scan chains. It is about 1,240 signals rather than 1,140.
     - ``cfg_rdata`` and ``status`` are ORed along the band through one
       register per partition (32 wires), which brings the count to about
       1,150 of about 1,690 tracks.
     - Top placement (crossing count: 1,441 nets), and the top's global route
       (runs/txf_top_grt_2.rst). The band's crossbar needed a placement
       density of 0.35, and the partitions' M5 obstructions made the global
       router count less than half the M6 tracks over them; both are fixed
       in the flow

Second review
-------------

The fixed plan was reviewed again in the same way. These cases were found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 42 18

   * - case
     - failing case
     - outcome
     - covered by
   * - 1
     - A subcarrier that stays off across two changes keeps the shadow
       ``ENABLE`` of the change before, and a later swap switches it on.
     - Fixed. At every swap the set that becomes the shadow has its
       ``ENABLE`` and its "``CAL_LEN`` written" flag cleared, and the arm
       writes each partition's shadow ``ENABLE`` from the top's
       ``SC_ENABLE``, so one register decides.
     - ``enable_change``
   * - 2
     - The OR of the partitions' status bits cannot show that every enabled
       partition is ready, because one ready partition hides another that is
       not.
     - Fixed. Partitions report faults, active high, forced to 0 while the
       shadow ``ENABLE`` is 0, so the OR shows a fault in any enabled
       partition.
     - ``arm_refuse``
   * - 3
     - A reset carried in from the other domain asserts asynchronously into
       running logic that has only synchronous resets.
     - Fixed. Each cross-domain reset passes a ``txf_sync`` on the receiving
       clock after its reset synchronizer.
     - The crossings check, ``reset_apb``, ``reset_core``
   * - 4
     - The 450 ps output delay of the symbols leaves too little of the cycle
       once the clock tree's insertion delay is counted.
     - Port budgets count from the mean clock arrival at the registers, and
       the chip's tree is balanced to the block's registers, so the insertion
       delay does not consume the 450 ps. The specification sets an insertion
       budget at SS (see Specification, Clock tree).
     - The top's sign-off and flat timing (runs/release_5.rst), setup
       +9.2 ps and +13.9 ps at SS
   * - 5
     - After a short core reset the bridge executes a write that APB has
       already reported as failed.
     - Fixed. Waiting for the request line to be low was not enough: the
       bench showed a 3 ns core reset during a ``CFG_DATA`` write still
       executing it, because the APB side raised the request after the core
       had left reset and before it had seen the reset. The core side now
       ignores the request for 48 cycles after its reset and then until it
       has seen it low, and the APB side treats the core as in reset for 4
       APB cycles after it sees the release (see Interface, Clocks and
       resets).
     - ``reset_core``
   * - 6
     - The fate of an armed change is undefined when only the APB domain is
       reset.
     - Fixed. The settings are copied into the core domain when the arm is
       accepted, and the armed flag and the write lock live there, so an
       armed change survives an APB reset and takes effect at the next
       superframe.
     - ``reset_apb``

Review of the revised floorplan
-------------------------------

After the first full pass the floorplan, the broadcast and the clock structure
were revised (see Specification, Floorplan and Clock tree). The revision was
reviewed once in the same way, against the requirements, the plan and the
figures of that pass, and the plan carries each fix below. Each row names
the run that covers it, in most cases the clean-checkout sign-off run of
release 1.1 (runs/release_5.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R12
     - high, in the plan only
     - With each broadcast copy anchored above its partition, all eight still
       took their input from one net out of the west block, so the copy for
       partition 7 sat about 700 um from its source, beyond the 416 um that
       one cycle reaches. The design already has a middle stage
       (``u_broadcast_middle``), which the plan left out.
     - The plan states the broadcast path: one stage above the root of the
       clock tree at the middle of the strip, then one stage per partition.
       Each hop is at most about 370 um, and the depth is the same for every
       partition.
     - The hop report of the top's global route (``reports/8_grt_hops.rpt``).
       The longest hop through repeaters is 388.1 um in the release 1.2 run
       (runs/release_12.rst; 419.7 um in release 1.1, runs/release_5.rst),
       against the 375.4 um reach, and stays open. The 577 um hop of
       runs/txf_top_grt_8.rst was the middle register of the slot-map write
       enable, placed beside partition 0. It is now anchored with the middle
       stage and held by the floorplan check, which passes in
       runs/release_5.rst.
   * - R13
     - high
     - A lane repeater in the band above a partition pulls each lane bit that
       runs on M6 up to M7 and down again. For about 1,024 bits that is a
       detour of about 66 um at each repeater, so the 376 um hop routes at 530
       to 640 um, and each partition's north edge needs 1,184 to 2,048 M7
       crossings against about 1,190 free tracks.
     - Lane repeaters stand only in the channel columns. The lane bits that
       do not fit the band's free tracks run on M6 over the partitions, with
       one M7 branch per bit down into the slice, and the track budget counts
       the M7 crossings at each partition's north edge.
     - The top's global route before detailed routing
       (runs/txf_top_grt_8.rst): 752 and 760 M7 nets against 1,086 free
       tracks at the north edges of partitions 3 and 4, at most 386 at the
       others, and 784 M6 nets across the middle line
   * - R14
     - medium
     - Local trees held within 20 ps of their tap leave the lane registers of
       lanes 0 and 5 up to 40 ps apart, against 30 ps in the plan. A partition
       ``sym_*`` register at the late end of its tree (+43 ps) against a lane
       register at -20 ps gives 63 ps of port skew, over the 50 ps limit.
     - The top's port registers (lane inputs and ``lane_take``) are held
       within 10 ps of one common arrival, the mean of the partitions' port
       registers, and the partition's port registers within 10 ps of each
       other.
     - The top's clocks check passes in runs/release_13.rst, with port skew
       at SS of 8.3 ps in func and 9.4 ps in shift. The tap-skew check,
       which holds the top's registers to these windows, misses 18 targets
       at SS and none at FF in the same run and stays open (see R15). The
       partition's port skew is 23.3 ps at SS in its sign-off in
       runs/release_6.rst. Its port registers lie 20.4 ps apart at SS in
       release_5 and 15.6 ps apart in release_6 (``make target-insertion``),
       against 10 ps, and this miss stays open.
   * - R15
     - medium
     - The partition insertion of 200 ps is 86 ps under the measured 286 ps,
       and the new outline does not shorten the tree. A tap delay built to
       200 ps brings back R7, with the slice registers 86 ps early and about
       -40 ps of hold on the ports. Built to 286 ps, a hop between taps
       carries about 500 ps of unshared clock on each side, which costs about
       50 ps of derate, and the delay matches at SS only.
     - The tap delay is set from the partition's insertion measured in its
       timing views at SS and is checked at FF. The 200 ps stays the target.
       The reach of one cycle is derived again with the derate on the
       unshared clock taken out.
     - The top's sign-off and flat timing in runs/release_13.rst, which pass
       across the slice-to-partition ports. Sign-off reads setup +6.2 ps at
       SS and hold +10.1 ps at FF. Flat timing reads setup +6.8 ps at SS and
       hold at FF +10.2 ps in func and in shift, and +6.8, +10.2 and +10.2 ps
       with the late change. Two misses stay open in the same run.
       The partition's insertion is 250.3 ps from its pin at SS against
       200 ps. The tap-skew check on the routed top misses 18 targets at SS,
       16 of them the 400 ps budget of the partition pins and local heads
       (reached at 409.7 to 427.6 ps) and 2 the registers of columns 6 and
       7, and none at FF.
   * - R16
     - low
     - A die sized for 53% of the routed area reads about 49% at placement,
       so a CI check that holds the placed partition to 53% +- 2 fails
       although the outline is right.
     - 53% is the routed figure. The placed check in CI holds 49% +- 2 (see
       Specification, Cells and area).
     - The floorplan check in CI on the placed partition (49% +- 2), and
       ``make target-utilization`` on the routed partition, 53.1% (53.8%
       with the late change) in runs/release_5.rst
