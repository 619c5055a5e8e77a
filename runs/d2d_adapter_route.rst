Route of the top
================

The top is routed on M2 to M7 with the clock trees on M4 to M7
(``make d2d_adapter-route``, 6 threads): a global route, repair of setup and
hold at SS and of hold at FF on the global routes, detailed route, the
antenna check, and fill with the RVT and LVT FILLER cells. The GDS merge
takes the partition's own GDS for its eight instances (``make
d2d_adapter-gds``).

Repair on global routes
-----------------------

Repair on the global routes first ran ``repair_design`` as well. It took
18,839 nets into or over the partitions to need sharper edges against
coupling, and inserted 27,766 buffers in 23,869 nets (the router's lines are
in ``tools/log_excerpts.rst``). Those buffers can stand only in the channels
and bands, and the worst slack
went from -227 to -1,122 ps before setup repair brought it back to -456 ps.
No limit of sign-off asks for those edges, since its electrical check holds
slew and capacitance to the Liberty and the constraints. Setup repair alone
took the same layout from -227 to -112 ps, and the flow runs only
``repair_timing`` on the global routes. The slew margin of the repairs before
the tree covers what routing adds (below).

First routed layout
-------------------

The first layout to be routed was placed before the mesh cells were held at
their bits. Its detailed route began with 73,858 violations, most of them
shorts on M6 and M2 and cut spacing on V6, came down to 290 in eight
iterations and to none after 26, in 45 minutes::

    73858 85751 15606 8106 1935 387 294 290 279 261 169 165 186 186 128 105 69 69 64 75 48 43 4 1 22 0

Sign-off's timing checks on it (``--only slack,electrical,clocks,sdc,constrained``)
found two faults before the run was stopped in its constraint audit, which
had run for 35 minutes:

* ``output_setup/func/SS``: -27.3 ps from ``u_mesh.west_stage2[310]`` to
  ``mesh_w_out[310]``, 25 of 5,506 ends, 181 ps in all. The register was
  clocked 33 ps after the mean, and the way to the west edge took six
  stages for 190 um.
* ``slew/func/SS``: 13 scan enable pins at up to 376 ps against the limit of
  320 ps, on the leaves of the ``scan_en`` tree, which had been repaired to
  the limit on estimated wires.

Every other timing item passed, among them hold at FF with +11.4 ps.

The mesh cells are now held at their bits through global placement (Placement
of the top on the partition's views), and both repairs before the tree keep
25% of each slew limit in hand.

Routed layout
-------------

The layout of the last placement (Placement of the top on the partition's
views, Clock trees of the top) routed in 3.6 minutes of detailed routing,
against 45 minutes for the first, with a third fewer vias::

    16688 12173 10838 6196 3369 250 75 53 19 19 16 12 13 0 0 0 0

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed layout
     - Last routed layout
   * - worst setup slack at SS on global routes, before and after repair
     - -227 ps, -44 ps
     - -77 ps, +18.0 ps
   * - overflow at the end of global route
     - 0
     - 0
   * - detailed route, iterations to no violation
     - 26, 45 minutes
     - 14, 3.6 minutes
   * - wire length
     - 1,636,580 um
     - 1,383,253 um (621,039 um on M6)
   * - vias
     - 1,153,877
     - 759,579
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - cells of the top, without taps and fill
     - 61,167
     - 56,296 (7,209 um2)

The global route ended without overflow, its tightest place at the top of
channel 2 filled to 117% of what the detailed router can use, and 3.5% of
the die over 100%. Hold repair on the global routes added 7,700 buffers at
SS and 3,592 at FF, for the 10 ps margin. Fill placed 959,165 FILLER cells in
every gap of the rows. ASAP7's technology LEF has no antenna rules, so the
antenna check finds nothing there by design. The GDS of the top, streamed by
KLayout, holds the partition's routed GDS in its eight instances, and the
kit's SRAM, which has no layout, as an empty cell.

Flat timing
-----------

``make flat-timing`` times the top's routed netlist with the partition's
routed netlist in every instance, each annotated from its own level's
extraction, in both modes at SS and FF (``scripts/flat_timing.tcl``). 376
drivers have no parasitics, all of them outputs without a load, such as the
unused carry outputs of full adders in the partition::

    func  slow setup wns     9.0 tns       0.0  hold wns    23.6 tns       0.0 ps
    func  fast setup wns   202.4 tns       0.0  hold wns     9.7 tns       0.0 ps
    shift slow setup wns   256.0 tns       0.0  hold wns    23.6 tns       0.0 ps
    shift fast setup wns   526.7 tns       0.0  hold wns     9.7 tns       0.0 ps

Every mode and corner meets setup and hold across the hierarchy, with the
clocks as routed at both levels. The worst setup path is a mesh output
(``u_mesh.west_stage2[146]`` to ``mesh_w_out[146]``), then ``st_frame_start``
into the slot counter at +88.9 ps. The worst hold paths at FF run along the
scan chain between two R4 registers (+9.7 ps), from the register port's
inputs (+10.5 ps) and inside the partition's phase FIFO (+12.4 ps). ``make flat-timing-fails`` gives the
partition's parasitics in place of the top's and is refused, since 39,843
drivers with loads are then left without parasitics. Flat timing in the
layout tool took about 20 seconds a mode and corner.

SIGNOFF
