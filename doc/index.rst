Dawsonite-VPC
=============

Dawsonite-VPC is the discontinuous-operation precoder update engine of an
eight-line G.fast vectoring processor, hardened as the block
``dawsonite_vpc`` in IHP SG13G2. The specification gives its function,
clocking, floorplan and budgets, the interface its ports and registers, and
the integration notes what the chip needs to use it. The design review keeps
the faults found in the plan and how each is covered.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   grid_note
   design_review
