txf_sc detailed route: the stacked parameter macros
===================================================

The first detailed route of the fenced partition ended with one marker, which 60 further
iterations did not clear::

   [INFO DRT-0199]   Number of violations = 1.
   violation type: Metal Spacing
           srcs: inst:u_param_set.g_calendar\[0\].u_ram.u_macro net:u_param_set.g_calendar\[1\].u_ram.read_data\[0\]
           bbox = (26.1920, 34.0800) - (26.2280, 34.1280) on Layer M4

The two ``fakeram7_64x28`` parameter macros were stacked edge to edge. The lowest pin of the upper
one (``rd_out[0]``, 0.048 um above its edge) is reached on M4, and that wire cannot keep its
spacing to the M4 obstruction of the lower one, which covers the macro to its top edge. The
floorplan now stands the two macros one keep-out (1 um) apart. The space is inside both keep-outs,
so no placement area is lost.

====================================  ============  ============
figure                                abutting      1 um apart
====================================  ============  ============
router markers after 64 iterations    1             0
route stage time (8 threads)          18.1 min      9.2 min
setup WNS at SS, extracted            not run       +45.3 ps
hold WNS at FF, extracted             not run       +12.9 ps
====================================  ============  ============

The abutting run was not extracted, since its database was not final. The regfiles were not
affected, since each faces a channel and stands against its neighbour's back, where it has no pins.
