Short core reset at the top
===========================

The top bench (``tb/txf_tb.sv``, run by ``signoff run signoff/txf_top.toml --only bench``) was given
a core reset pulse shorter than the reset synchronizer, with every subcarrier enabled at DP-16QAM on
the identity slot map, superframes of ``AM_LEN`` + 512 cycles with one data run of 512 cycles, every
lane in a take burst and an underrun flag set in every partition, so that ``irq`` was high.
``rst_core_n`` was taken low 0.4 ns after a ``clk_core`` rising edge E0 for 0.05, 0.9, 1.5 and
2.5 ns.

Cause
-----

On the RTL of commit 23c7c92 the short-reset part of the ``reset_core`` run failed::

   ERROR reset_core cycle 15364: lane_take ff in cycle 3 after a 0.05 ns core reset
   ERROR reset_core cycle 15364: irq high in cycle 3 after a 0.05 ns core reset
   ERROR reset_core cycle 15365: lane_take ff in cycle 4 after a 0.05 ns core reset
   ERROR reset_core cycle 15365: irq high in cycle 4 after a 0.05 ns core reset
   ERROR reset_core cycle 15501: lane 0 take in cycle 15364 serves no block

The core domain's synchronizer (``u_core_reset``, two stages) held ``core_rst_n`` low in cycles E1
and E2 only. ``core_rst_n`` clears the ``lane_take`` register of ``txf_lane_in`` and the status
register of ``txf_sf_ctrl``, whose bit 3 is ``irq``. The registers that feed them, the crossbar
slices' requests, the lane stations' takes and the read-back chain, are reset from the registered
partition reset (``sc_rst_n`` in ``txf_sf_ctrl`` and two ``txf_broadcast_stage`` registers), which
reaches them only from E3 on. At E3 and E4 both registers therefore reloaded the state from before
the reset: eight words were taken that no partition stored, and ``irq`` pulsed for two cycles with
no flag behind it.

Fix
---

``txf_reset_sync`` takes a ``STAGES`` parameter, and the core domain's instance has six stages. Every
stage is cleared asynchronously, so the core domain stays in reset for at least six cycles after any
assertion and leaves it only after the registered partition reset has reached every register that
feeds ``lane_take`` and ``STATUS``. The other three synchronizers keep two stages. The top's
placement script anchors all six registers at the middle broadcast stage.

A probe simulation (Verilator, the top alone, both a long reset and a 0.05 ns pulse) read these
edges, counted from the rise of ``rst_core_n``:

======================================  ======  =======
event                                   before  after
======================================  ======  =======
core domain leaves reset                2       6
partition pin reset (``pin_rst_n``)     5       9
partitions leave reset                  6       10
superframe controller's ``sf_start``    6       10
APB side sees the release (APB edges)   4       4
======================================  ======  =======

The "before" column follows from the same chain of registers, four edges shorter. The edges are the
same for a short pulse and a long one.

Result
------

With the fix, ``signoff run --only bench`` passes 15 of 15 items, and ``make eco-bench`` passes all
12 runs of the top bench and 3 of the partition bench on the RTL with the late change. Without it,
the same bench fails ``reset_core`` as above. The bench runs with ``NUM_SC`` = 8 only, since it may not
override parameters. A copy of the bench with ``NUM_SC`` = 6, lanes 0 to 5 in use and only the
short-reset part, was built by hand: it fails on the old RTL (``lane_take 3f`` and ``irq`` in cycles
3 and 4) and passes on the new.

The fix is in the top's RTL from commit 369364a on; the partition's RTL is unchanged. It has not yet been laid out or
signed off: the release run of commit 23c7c92 (runs/release_7.rst) has the two-stage synchronizer.
