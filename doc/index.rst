Montbretia-D2D
==============

Montbretia-D2D is the die-to-die stream adapter of an AI training chiplet,
closed in the ASAP7 PDK at a core clock of 1.06 GHz. These pages specify the
block and record how it is built and verified.

.. toctree::
   :maxdepth: 1

   Specification <specification>
   Interface specification <interface>
   Floorplan <floorplan>
   Lane module port budgets <lane_module_budgets>
   Verification plan <verification>
   Design review <design_review>
   Kit update ECO <eco>
   Functional ECO <map_eco>
   Functional ECO checks <map_checks>
   Revision 1.3 layout plan <rev13_plan>
   Chip integration <integration>
   Hand-off views <handoff>
