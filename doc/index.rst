Upolu-ECTE
==========

Upolu-ECTE is the erasure-coded multi-rail transfer engine of an eight-rail NIC, in ASAP7 at a
1.41 GHz core clock.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   arrival_protocol
   skew_schedule
   skew_schedule_top
