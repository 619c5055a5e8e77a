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

Repair on the global routes first ran ``repair_design`` as well, which took
every net over a partition to need sharper edges against coupling::

    [INFO RSZ-9972] Found 18839 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 27766 buffers in 23869 nets.

Those buffers can stand only in the channels and bands, and the worst slack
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

RESULTS
