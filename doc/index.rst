Pleiku-LNU
==========

Pleiku-LNU is the fused dropout, residual-add and layer-norm unit of a compute
tile in a transformer training accelerator. It is built on ASAP7 for a 900 MHz
core clock as eight hardened lane partitions and a top level. Start with the
specification for what the unit computes and the interface for what you see at
its ports.

.. toctree::
   :maxdepth: 1

   specification
   interface
   floorplan
   budgets
   lane_bus
   integration
   verification
   design_review
