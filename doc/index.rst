Blackwater-TXF
==============

Blackwater-TXF is the line-side transmit framer and FEC interleaver of the
coherent DSP, on ASAP7 at 1.0 GHz. It steers eight 128-bit encoder lanes to
up to eight subcarrier partitions, interleaves and maps each subcarrier's
payload, and emits 16 dual-polarization symbols per subcarrier in every
cycle. The specification gives the design and its budgets, the interface
gives every port, register and cycle contract, the design review keeps the
faults found in the plan and their fixes, and the integration notes are for
the chip team.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
