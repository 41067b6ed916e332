Late change: benches on the patched RTL
=======================================

``make eco-bench`` copies ``rtl/`` and ``tb/`` to ``build/eco``, applies ``eco/rtl.patch`` and
``eco/tb.patch`` and runs both benches with Verilator, every run of each, with the six-word marker.
The top bench has a twelfth run, ``marker_six``, which arms the frozen default programme (refused,
bad calendar, ``CHECK`` 4,096 / 4,224), an ``SF_LEN`` of 516 with 512 data cycles (refused although
the top's own check passes), the 126-pilot default programme on two partitions in DP-16QAM and
DP-8QAM (accepted, ``CHECK`` 4,096 / 4,222, two superframes scored) and then the shortest superframe
of 518 cycles.

The first run failed in two benches, on values written for four marker cycles::

   ERROR change cycle 13869: arm of configuration 1 refused
   ERROR change cycle 14069: APB read 024 = 00400260, expected 0040025e (mask f3ffffff)
   ERROR traffic cycle 6590: superframe ended inside a block

The ``change`` run gives partition 0 a calendar of 96 pilot and 512 data cycles for an ``SF_LEN`` of
612, and the partition bench fills 580-cycle superframes with calendars of 576 cycles. The patch now
derives those runs and the expected ``CHECK`` totals from ``AM_LEN``, and every run passes:

==========  ===========================  ==========  =======================================
bench       run                          result      figures
==========  ===========================  ==========  =======================================
txf_tb      workload                     pass        sc_line_gbps 128.0, latency_cycles 138
txf_tb      latency_qpsk                 pass        latency_cycles 138
txf_tb      latency_8qam                 pass        latency_cycles 138
txf_tb      change                       pass
txf_tb      enable_change                pass
txf_tb      underrun                     pass
txf_tb      arm_refuse                   pass
txf_tb      arm_races                    pass
txf_tb      reset_core                   pass
txf_tb      reset_apb                    pass
txf_tb      apb_errors                   pass
txf_tb      marker_six                   pass
txf_sc_tb   registers                    pass
txf_sc_tb   traffic, round_trip=15       pass
txf_sc_tb   traffic, round_trip=2        pass
==========  ===========================  ==========  =======================================

The workload runs the default programme with 126 pilot cycles in every partition at DP-16QAM. The
latency is 138 cycles in all three formats and the line rate 128 Gb/s, as before the change. All
15 runs take 5 s together after the build.

The patched top bench was also built once on the frozen RTL, where it fails as it should: the
workload's arm is refused, and ``marker_six`` sees its four-word programme accepted. This was a
manual check and is not a make target.
