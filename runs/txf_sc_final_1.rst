txf_sc final stage: slew on the scan_en tree
============================================

The first complete final stage met timing at both corners with extracted parasitics, but its
electrical report showed 89 pins over the slew limit, all of them scan-enable pins::

   u_interleaver.schedule_count[6]$_SDFFE_PP0P_/SE  320.00  389.50  -69.50 (VIOLATED)
   u_interleaver.next_write_address[0]$_SDFFE_PP0P_/SE  320.00  389.27  -69.27 (VIOLATED)

``fanout1277``, a BUFx2 of the scan_en tree, drove 40 SE pins. Placement builds that tree with a
fanout limit of 24, but the flow constraints time scan_en against the 1 GHz clock, and the setup
repair after global routing removed tree buffers to shorten those paths. No slew repair ran after
it. The tree and route stages now set the same fanout limit and run ``repair_design`` again after
each setup repair.

=======================================  ============  ============
figure (extracted)                       before        after
=======================================  ============  ============
max slew violations                      89            0
worst slew on an SE pin                  389.5 ps      under 320 ps
setup WNS at SS                          +45.3 ps      +46.3 ps
hold WNS at FF                           +12.9 ps      +12.6 ps
cell area                                1,885.0 um2   1,885.7 um2
=======================================  ============  ============

scan_en is held constant in both sign-off modes, so its timing at the core clock matters only to
the flow. The constraints were left as they are.
