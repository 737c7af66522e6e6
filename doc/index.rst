==========
Jubbah-MIU
==========

Jubbah-MIU is the scratchpad port of one tensor cluster, with 64 KB in four
hardened slices, built in ASAP7 at 1.1 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   pin_order
   integration
   design_review
