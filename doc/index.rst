Shilka-EVB
==========

Shilka-EVB is the spill event builder of a fixed-target beamline readout chip.
It gathers fragments from 16 front-end links during a beam spill and sends
merged events off chip between spills. It is built on IHP SG13G2 as four
hardened source-group partitions and a top, with twelve SRAM macros.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_models
   design_review
   integration
   releases
