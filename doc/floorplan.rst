Floorplan
=========

The block is a strip along the die edge. Eight copies of the hardened
partition ``lane_module`` stand side by side in R0, with their PHY pins on
the south edge in the PHY's lane order and their stream pins on the north
edge. The top ``d2d_adapter`` fills the channels between them, a band along
the north edge, a band along the south edge and a column at each end. Every
outline, origin and pitch is a multiple of 1.728 um in x (the site width and
the M3, M5 and M7 pitches) and of 2.16 um in y (eight rows and the M4 pitch),
so that the pins of every copy lie on the top's tracks.

.. figure:: images/d2d_adapter_placed.png
   :width: 100%

   The placed top, drawn from its DEF by ``make d2d_adapter-image``. The
   partitions are the grey boxes and the placement regions the dark areas.
   Each cell has the colour of its region: north bands blue, control hub
   red, south bands cyan, end columns green, mesh registers orange and mesh
   repeaters yellow. Cells of no region are white.

Partition
---------

Outline
~~~~~~~

The partition holds about 3,200 um2 of standard cells (26,000 cells, planned
figure) and four ``fakeram_256x64`` SRAMs of 16.72 x 42 um, 2,809 um2 in all.
At the planned utilization of 47%, counting standard cells without fill, tap
and decap cells together with the SRAMs over the core area, the core is
6,009 / 0.47 = 12,785 um2. An outline of 1:2 gives 80 x 160 um, which the
grid moves to 46 x 1.728 = 79.488 um by 74 x 2.16 = 159.84 um (12,705 um2,
47.3%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - On the grid
     - Measured
   * - width x height
     - 80 x 160 um
     - 79.488 x 159.84 um
     - 79.488 x 159.84 um
   * - width to height
     - 1:2
     - 0.497
     - 0.497
   * - utilization
     - 47%
     - 47.3%
     - 46.5%, placed

SRAM columns
~~~~~~~~~~~~

The two transmit SRAMs stand in a column on the west edge, mirrored (DEF
orientation FN) so that their pins on M4 face east toward the crossbar. The
two receive SRAMs stand in a column on the east edge in R0, with their pins
facing west. Each column is 2 x 42 = 84 um tall and is centred in the height.
In the planned 160 um outline it spans y = 38 to 122 um and leaves a band of
38 um (3,040 um2) to the north and to the south. In another height H the
bands are (H - 84) / 2 each, 37.92 um in the 159.84 um outline. The crossbars
and the replicated select registers lie between the columns, about 46 um
wide. The north band holds T1, R3 and the configuration slave. The south band
holds the phase FIFOs, R1, the remaps and T3, lane by lane in PHY order,
about 1,900 flops.

Pins
~~~~

Pins are on M5, on the M5 tracks. The south edge carries 576 PHY data pins,
8 control track pins and ``fwd_clk``, 585 pins on 1,656 tracks. Physical
lane p is ``phy_tx_data[16p+15:16p]`` and ``phy_rx_data[16p+15:16p]``, each
lane's transmit and receive bits side by side, lanes 0 to 17 from west to
east. The control tracks follow east of lane 17, and ``fwd_clk`` enters at
the centre of the edge. The north edge carries the 514 stream pins, the
configuration, slot, training, status and scan pins, and ``core_clk`` at its
centre.

Layers and grid
~~~~~~~~~~~~~~~

Signals route on M1 to M5. The power grid uses the M1 and M2 rails and M5
straps, which are the partition's supply pins, and leaves M6 and above to the
top. The straps are 0.12 um wide and run the whole height, VDD at
x = 2.4 + 3.456k um and VSS 0.192 um west of each VDD strap. The partition's own static drop, from its M5 pins to the rail of a cell,
is held to 0.5% of the supply.

Top
---

Die
~~~

The die follows from the partition outline W x H, with origins and pitch on
the grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
     - Value for 79.488 x 159.84 um
   * - channel c
     - 6 x 1.728 um, at most 12 um
     - 10.368 um
   * - west margin x0
     - 9 x 1.728 um, the 10.368 um end column and room for the register port
       pins
     - 15.552 um
   * - partition pitch
     - W + c
     - 89.856 um (52 x 1.728)
   * - partition origin
     - (x0 + m x pitch, 3 x 2.16 um)
     - (15.552 + 89.856 m, 6.48) um
   * - die width
     - 2 x0 + 8 W + 7 c
     - 739.584 um
   * - north band
     - 72 rows
     - 19.44 um
   * - die height
     - 6.48 + H + 19.44 um
     - 185.76 um (688 rows)
   * - die ratio
     - about 4:1
     - 3.98:1

The floorplan script reads W and H from the partition's LEF and stops if
they are off the grid, so the die follows the hardened outline. Rows stop one
site short of each partition at the sides and one row short above and below,
where the partition's rails lie on its edge. The channel rows are then
10.26 um long.

Bands, columns and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group of the top's cells is held in its place by an inclusive placement
region, found in the netlist by what it is connected to.

.. list-table::
   :header-rows: 1

   * - Region
     - Area
     - Contents
     - Cell area (estimate)
   * - north band above module m
     - module m's span, 19.44 um tall, modules 3 and 4 without the hub
     - T0 and R4 of module m, their output inverters and its stream port
       buffers, about 1,540 cells
     - about 17%
   * - south band below module m
     - module m's span, 6.48 um tall
     - the 584 PHY port buffers of module m
     - about 12%
   * - west and east columns
     - 10.368 um wide, beside the partitions
     - the 1,024 mesh port buffers of each end
     - about 6%
   * - register port
     - north band west of module 0
     - the ``reg_clk`` registers and the register port buffers
     - about 11%
   * - control hub
     - north band, 30 um at the centre
     - the common registers of the register port, configuration master,
       slot counter and training control, 352 registers and 688 gates
     - about 30%
   * - channels 2 and 6
     - between modules 1 and 2, and 5 and 6
     - 1,024 mesh registers and their output inverters each
     - about 21% before scan, 25% with scan flops
   * - channel 4
     - between modules 3 and 4
     - the 1,024 mesh repeaters
     - about 6%

The configuration master, the slot counter and training control connect to
every module. Their common registers stand in the control hub, a region 30 um
wide at the centre of the north band, between the bands of modules 3 and 4,
so that no module is more than half the die away. The hub holds the core side
of the register port, the decode and read multiplexer of the configuration
master, the slot counter with its per-module copies, and the gates ahead of
these registers. The other per-module registers of the configuration master
drive or take a partition pin and stay free, so that they settle between the
hub and their module and the longest way takes two cycles. The slot counter's
copies stay in the hub, because ``st_frame_start`` reaches them in its own
cycle after the fabric's 377 ps.

Legalisation keeps cells of no group out of every region. Cells that a region
should hold must therefore join its group: T0 and R4 are kept together with
the inverters on their outputs, the hub with the gates ahead of its
registers, and new buffers of the placement repair join the region in which
they are inserted. In the first placement on the throwaway abstract, without
the inverters, the stream outputs missed their budget by 372 ps, and in the
first on the partition's views, without the repair buffers, buffers beside
the end columns' port buffers were moved up to 80 um to free channels and the
worst slack was -182 ps. Once
the cells are placed, the regions are removed ahead of the clock tree, so that
clock and hold buffers stand beside their loads. Legalisation moves the cells
that they held very little.

Mesh link
~~~~~~~~~

The 512 bits eastward enter on the west edge and leave on the east edge, and
the 512 bits westward run the other way. The first eastward stage and the
second westward stage stand in channel 2, the other two stages in channel 6.
The link is cut into segments of about 190 um (edge to channel 2), 350 to
370 um (channel 2 to channel 6) and 185 um (channel 6 to edge). The 1,024 wires run
on M6 over the partitions, 2,497 tracks in the partitions' height, so the
link takes 41% of M6 there. M6 has 0.176 fF per um in the platform's RC
figures, so a 370 um run is about 65 fF, more than a register may drive. A
buffer for each bit in channel 4 splits the long segment into two runs of
about 180 um (32 fF). The stages are found from the ports, whatever the
registers are called, and the check that every register under ``u_mesh`` is
on the link stops the flow if one is not.

Each bit's registers, repeater and port buffers stand level with its pins,
so that its wires run straight along M6. The floorplan puts them there, the
eastward stages in the west half of their channel and the westward stages in
the east half, and holds them through global placement, after which
legalisation may move them. Left to the global placer, the cells of each
channel and end column gathered in two heaps at its ends.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``phy_tx_*<m>``, ``phy_rx_*<m>``, ``fwd_clk<m>``
     - south, M5
     - straight below the partition pin that each serves, so lanes come out
       in PHY order and ``fwd_clk<m>`` at the centre of module m
   * - ``st_*<m>``
     - north, M5
     - straight above the partition pin that each serves
   * - ``scan_in``, ``scan_out`` of chain 9 + 6m + k
     - north, M5
     - above the partition's own scan pin
   * - ``mesh_e_in``, ``mesh_w_out``
     - west, M6
     - bit b at y = 6.48 + (b + 0.25) x 159.84 / 512 um, the pair side by side
   * - ``mesh_w_in``, ``mesh_e_out``
     - east, M6
     - as on the west edge
   * - ``reg_*``
     - north, M5
     - from x = 1 um eastward at 0.144 um, all west of module 0
   * - ``core_clk``, ``core_rst_n``, ``st_frame_start``, ``scan_en``, top
       chains 0 to 8
     - north, M5
     - at the centre, over channel 4 next to the clock root

Clock trunk and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight partition ``core_clk`` pins take a balanced binary trunk of their
own along the north band, apart from the tree of the top's registers. Its
root stands beside the ``core_clk`` pin at the north centre, its first level
over channels 2 and 6 and its second over channels 1, 3, 5 and 7, each of
which drives the pins of its two neighbours. Every pin thus sees the same
cells and lengths of wire. The tree builder, which hung the pins on its
register tree, left them 49 ps apart. The register tree has its own root
buffer beside the trunk's, and a chain of delay buffers at the earlier of the
two roots makes the top's registers reach their clock when the partitions'
registers do (Specification, Clock tree targets).

Each ``fwd_clk<m>`` passes one port buffer in the south band below its module
and no tree, like the receive bits beside it.

The top's scan flops are ordered along one path that sweeps the die from
west to east in columns of 5 um, up one column and down the next, and the
path is cut into the eight ``core_clk`` chains of equal length. Each chain
thus holds one stretch of the die and meets its ports at the north centre by
one long wire at each end. The ``reg_clk`` flops form chain 8 in the same
way. A synchroniser's first stage is put right ahead of its own second
stage, so that it drives no other flop and ends no chain. Scan input and
enable are joined only at the stitch, after the first placement, because two
nets of 7,000 pins each drew the mesh registers to the ends of their
channels.

Layers, grid and bumps
~~~~~~~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7. Its grid has M1 and M2 rails in its own
rows, M5 straps of 0.12 um at a pitch of 5.184 um in the bands and channels,
and M8 and M9 straps of 2.0 um with a 1.0 um gap at a pitch of 6 um for each
net over the whole block. These are the largest width and the smallest
spacing of wide straps that the PDK allows on M8 and M9. The M8 straps start
at y = 3.9 um, which puts the gap between a VDD and a VSS strap on the
partitions' centre line (y = 86.4 um), so that a stack of each net stands
0.5 um from it. The M8 to M9 vias spread their cuts at 0.114 um, because the
default via arrays break the PDK's cut spacing.

Stacked vias join every M5 strap of the top and every M5 supply pin of a
partition to each M8 strap of its net that crosses it. The stacks are vias of
the grid's own, in pieces of 0.61 um along the strap with 0.08 um between
them, each with one column of eight cuts of V5, V6 and V7 one above the
other at 0.078 um, on the centre line of the M5 strap or pin. A piece keeps the M6 pad under the PDK's largest M6 width
of 0.64 um and encloses each V7 in M7 above and below. The crossings next to
a partition's centre line, where sign-off draws the partition's current, take
three pieces. All others take one piece, at the middle of the crossing, to
leave the M6 tracks under the rest of each strap free for the mesh, which
runs across the partitions on M6. A crossing shorter than one piece, at the
ends of the bands, takes a single piece of 0.3 um with four cuts.

Bumps stand on a 40 um grid, VDD and VSS in a checkerboard. The array of
19 x 5 bumps is centred on the die, from (9.792, 12.88) um, and gives 48 VDD
and 47 VSS bumps, one per 2,923 um2 for each rail (at most 3,200 um2
planned). Each bump is fed into the M9 straps under its pad. A 16 um pad is
taken for the footprint, and it covers at least two M9 straps of its net
wherever it falls. The flow writes the feed points of sign-off and of its
own drop analysis from the straps that it finds under each pad, nine points
1.8 um apart along each strap, so that the feed covers the pad's footprint.

The top's static drop is held to 2.0% of the supply on each rail. The first
grid, sized by an analysis that spread each partition's current over all its
pins, read 3.03% and 3.24% at sign-off. The flow's analysis now draws the
current where sign-off does and reads about a fifth above it. The present
grid and its figures are recorded in runs/top_ir_grid.rst.

Taps
~~~~

Tap cells are placed at a distance of 25 um in the rows, inside the 30 um
that sign-off allows between a cell and a tap, and the tap cell also closes
both ends of every row piece. Rows shorter than about 14 um beside a macro
can be left without taps by the tap placer, so the 10.26 um channel rows get
theirs from their ends, and a second pass walks every row piece and adds a
tap wherever a stretch of it lies further than 25 um from one. The first
floorplan needed none.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds a placed DEF of either level and the
level's flow settings to the figures below. It fails on any rule that is not
met and on any input that it can't read. ``make check-floorplan`` runs it on
both levels, and ``make check-floorplan-fails`` shows it failing on a copy of
the top with module 3 moved 2 um east and on a copy of the partition with a
transmit SRAM moved 10 um down and turned with its pins to the west.

.. list-table::
   :header-rows: 1

   * - Level
     - Rule
     - Figure
   * - partition
     - utilization
     - 47% +- 3 points, standard cells without fill, tap and decap and the
       SRAMs over the core
   * - partition
     - outline
     - width to height 0.5 +- 0.05, sides on the 1.728 x 2.16 um grid
   * - partition
     - SRAM columns
     - two transmit SRAMs in one column within 2.16 um of the west edge, two
       receive SRAMs within 2.16 um of the east edge, each column stacked and
       within 2.16 um of the centred span
   * - partition
     - SRAM orientation
     - transmit pins face east, receive pins face west, no rotation
   * - partition
     - keep-outs
     - no cell overlaps an SRAM
   * - partition
     - pin sides
     - PHY pins and ``fwd_clk`` south, all others north, PHY lanes in order,
       ``fwd_clk`` and ``core_clk`` within 5% of the width of the centre
   * - partition
     - routing layers
     - every routing setting of the flow ends at M5
   * - top
     - die
     - width to height 4 +- 0.4
   * - top
     - partitions
     - eight in R0 in one row, every origin on the 1.728 x 2.16 um grid,
       every channel at most 12 um
   * - top
     - keep-outs and regions
     - no cell within the row halo of a partition, every member of a
       placement group inside its region
   * - top
     - pin sides
     - PHY south below module m in lane order, stream north above module m,
       mesh on the end edges, register port west of module 0, ``core_clk``
       within 5% of the width of the north centre
   * - top
     - mesh link
     - registers under ``u_mesh`` in channels 2 and 6, repeaters in channel 4
   * - top
     - routing layers
     - every routing setting of the flow ends at M7
   * - both
     - scan chains
     - once stitched, at most 1,000 flops a chain, one clock domain a chain,
       each from its ``scan_in`` to its ``scan_out``, none ending on a
       synchroniser's first stage

Chains are traced from each ``scan_in`` port through the SI pins of the
scan flops, and each flop's clock is traced back to its clock port through
buffers and clock gates. At the top, chains whose scan net enters a
partition's ``scan_in`` pin are left to the partition's own check. Before
the chains are stitched the check reports them as not judged, which is a
failure only when it is run with ``--expect-chains``. Once any chain is
stitched, a ``scan_in`` port that reaches no flop fails.
