Feedback controller
===================

The feedback controller is the four-band feedback and oscillation gain
controller of the repeater, implemented as one hard block in sky130hd.

.. toctree::
   :maxdepth: 1

   specification
   interface
   verification
   physical
   constraints
   design_review
   integration
