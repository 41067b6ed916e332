txf_sc sign-off on the 74 um outline
====================================

The whole sign-off of the partition was run on the routed partition of commit 4716b98, which has
the port registers drawn together (runs/txf_sc_port_clock_1.rst), distinct names for the inserted
clock buffers and their nets, eleven via-stack rows for the top's supply, and the regfile pairs
2.2 um apart::

   make sc-final sc-views
   signoff run signoff/txf_sc.toml -j 3 --record --out build/signoff/txf_sc

It gave SIGNOFF PASS in 642 s: 28 checks passed, with frozen, antenna, rebuilt, levels, faults
and record not applicable (this run wrote the record).

Causes fixed since runs/txf_sc_signoff_6.rst
--------------------------------------------

- IR drop failed at 1.25% with eight via-stack rows 10.3 um apart. Eleven rows read 0.79% (VSS)
  and 0.69% (VDD) against 0.8% at the parameter macros.
- The inserted clock buffers of the port registers were named like their nets. The flow's SPEF
  reader then lost their parasitics (STA-1652) and signoff's netlist reader refused the netlist
  ("Cannot add cell ... because a signal with the same name"), which the earlier run at commit
  0820b52 showed. Each net is now named after its buffer with ``_clock`` appended.
- The channel check failed at 12.63 um between the outer regfiles and the core edges, where the
  74 um outline left the extra width. The pairs now stand 2.2 um apart, and the widest plain
  channel is 11.90 um (``make target-channels``).

Figures
-------

=========================================  ================  ================
Figure                                     limit             measured
=========================================  ================  ================
setup, SS, func                            0                 +34.3 ps
hold, FF                                   0                 +9.5 ps
port skew, SS                              50 ps             22.7 ps
clock slew, TT                             60 ps             19.4 ps
IR drop, VSS / VDD                         0.8%              0.79% / 0.69%
die area                                   6,010-6,480 um2   6,205.8 um2
utilization, routed                        53% +- 2          53.0%
plain channels                             12 um             11.90 um
insertion at SS (project script)           200 ps            324.4 ps, miss
=========================================  ================  ================

IR drop rests on the macros' power as Liberty and the configuration state it, so it is an
estimate. The clean-checkout run of ``make signoff`` at commit dc131fe ran the same checks on
the partition before the last two fixes, with the same verdict except record, which then
compared the figures of the earlier outline (28 passed, record failed).
