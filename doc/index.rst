Samoa-RCE
=========

Samoa-RCE is the distance-field volume ray-cast engine of the 4D ultrasound
rendering chip, one flat block, ``samoa_rce``, on ASAP7 at 850 MHz with twelve
SRAM macros. The specification describes how the block works, fixes the
bit-exact rules, and derives its floorplan, power grid, clock tree and timing
budgets. The interface document gives what you see at the ports and in the ring
registers, fully enough to verify from. The protocol models document describes
the Murphi models of the residency protocol, and the design review lists the
faults found in the plan with their fixes and the runs that cover them.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_models
   design_review
   integration
