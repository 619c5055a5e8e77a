Chip integration
================

``d2d_adapter`` is delivered as a hard block. It stands along the die edge
of the compute die, with the PHY on its south side, the fabric's stream
ports on its north side and the compute die's mesh link entering and
leaving at its west and east ends. Inside it, eight copies of the hardened
partition ``lane_module`` stand in a row. The block uses every metal layer
of the kit, with signals up to M7 and its power grid on M8 and M9, so no
chip wire may cross it. Signals join it at the pins on its edges and the
supplies at its bumps.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 739.584 x 185.760 um, origin at the lower left corner
   * - partitions
     - eight ``lane_module`` of 79.488 x 159.840 um in R0, module m at
       (15.552 + 89.856 m, 6.480) um
   * - channels between partitions
     - 10.368 um
   * - end columns
     - 15.552 um at each end, the outer 10.368 um of which hold the mesh
       port buffers
   * - north band
     - 19.440 um, from y = 166.320 um to the north edge
   * - south band
     - 6.480 um, from the south edge to y = 6.480 um
   * - signal layers
     - M2 to M7 at the top, M1 to M5 inside the partitions
   * - power layers
     - M1, M2 and M5 in the rows and channels, M8 and M9 over the whole
       block

Pins
----

Every pin lies on the die edge, on a track of its layer. Pins on M5 are
0.024 x 0.084 um and pins on M6 are 0.070 x 0.032 um.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Place
   * - PHY
     - ``phy_tx_ctl<m>``, ``phy_tx_data<m>``, ``phy_rx_ctl<m>``,
       ``phy_rx_data<m>``
     - south
     - M5
     - straight below the partition pin that each serves, module m within
       its own span, lanes 0 to 17 from west to east with each lane's
       transmit and receive bits side by side, the control tracks east of
       lane 17
   * - forwarded clocks
     - ``fwd_clk<m>``
     - south
     - M5
     - at the centre of module m, x = 55.308 + 89.856 m um
   * - stream
     - ``st_tx_valid<m>``, ``st_tx_data<m>``, ``st_rx_valid<m>``,
       ``st_rx_data<m>``
     - north
     - M5
     - straight above the partition pin that each serves, within module
       m's span
   * - partition scan chains
     - ``scan_in[9..56]``, ``scan_out[9..56]``
     - north
     - M5
     - straight above the partition's own scan pin
   * - mesh link, west
     - ``mesh_e_in[511:0]``, ``mesh_w_out[511:0]``
     - west
     - M6
     - bit b at y = 6.480 + (b + 0.25) x 0.3122 um for the input and half a
       step higher for the output, from 6.544 to 166.224 um
   * - mesh link, east
     - ``mesh_w_in[511:0]``, ``mesh_e_out[511:0]``
     - east
     - M6
     - as on the west edge
   * - register port
     - ``reg_*``, 85 ports
     - north
     - M5
     - in name order from x = 1.020 to 13.116 um at a step of 0.144 um,
       west of module 0
   * - clock, reset and test
     - ``core_clk``, ``core_rst_n``, ``st_frame_start``, ``scan_en``,
       ``scan_in[0..8]``, ``scan_out[0..8]``
     - north
     - M5
     - in this order from ``core_clk`` at x = 368.220 um, over channel 4
       beside the clock root

Power
-----

Bumps
~~~~~

Bumps stand on a 40 um grid over the whole block, VDD and VSS in a
checkerboard. The array of 19 x 5 bumps starts at (9.792, 12.880) um and is
centred on the die. The bump at column i and row j carries VDD where
i + j is even and VSS where it is odd, which gives 48 VDD and 47 VSS bumps,
one per 2,923 um2 for each rail. Each bump feeds the M9 straps of its net
under a pad taken as 16 um square, at nine points 1.8 um apart along each
strap and never past a strap's end (1,002 VDD and 981 VSS points). The M8
and M9 straps of one net repeat every 6 um, so every pad covers at least
two straps of its net wherever it falls. The floorplan writes the bump list
(net and centre in um) as ``bumps.csv`` in the top's build folder.

Supply and current
~~~~~~~~~~~~~~~~~~

Power and static drop are computed at the typical corner, whose supply is
0.7 V. The currents below are at that voltage. The timing corners are SS
at 0.63 V and FF.

.. include:: integration_power.inc

Drop budget
~~~~~~~~~~~

The static drop limit is 2.5% of the supply on each rail, from the bump to
the rail of a cell. It is split into 0.5% inside the partition, from its M5
strap pins to its cells, and 2.0% in the top, from the bumps to the
partitions' pins and to the top's own cells. Sign-off draws each
partition's current at one node on the middle of its supply pins, which is
the worst case for the top's grid.

.. include:: integration_drop.inc

The chip's grid and package must deliver the full supply at every bump pad
while the block draws its current. Their drop ahead of the bumps is outside
the block's 2.5% and must be held by the chip's own budget.

Grid
~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
     - Where
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - the row pitch
     - the top's own rows
   * - M5
     - straps, VDD and VSS alternating
     - 0.12 um
     - 5.184 um for each net
     - bands, channels and end columns
   * - M8, M9
     - straps, 1.0 um apart, the M8 gap on the partitions' centre line
     - 2.0 um
     - 6 um for each net
     - the whole block
   * - M5 to M8
     - stacked vias of the block's own, in pieces of 0.61 um with one
       column of 8 cuts on the middle of the M5 strap; 3 pieces next to a
       partition's centre line, one elsewhere, 0.3 um on short crossings
     -
     -
     - every crossing of an M8 strap with a top M5 strap or a partition's
       M5 pin of the same net
   * - M8 to M9
     - vias, cuts spread at 0.114 um
     -
     -
     - every crossing of straps of one net

Inside each partition the M5 strap pins are 0.12 um wide and run the whole
height, VDD at x = 2.4 + 3.456 k um and VSS 0.192 um west of each VDD
strap (Floorplan, Layers and grid).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func
     - Period in shift
     - Relation
   * - ``core_clk``
     - ``core_clk``
     - 943 ps
     - 10 ns
     - main clock of the block and of its neighbours
   * - ``fwd_clk0`` to ``fwd_clk7``
     - ``fwd_clk<m>``
     - 943 ps
     - 10 ns
     - one per module, forwarded by the far die with its receive data,
       mesochronous to ``core_clk`` and asynchronous in analysis
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns
     - 10 ns
     - asynchronous to every other clock
   * - ``fabric_vclk``, ``phy_vclk``, ``mesh_vclk``
     - virtual
     - 943 ps
     - 10 ns
     - the stream, PHY transmit and mesh neighbours, clocked by
       ``core_clk``

Every register of the block takes the rising edge of its clock.

The neighbours on the stream, PHY transmit and mesh ports are modelled by
virtual clocks whose source latency is the mean arrival of ``core_clk`` at
the top's own registers. The port budgets below therefore assume that each
neighbour's registers are clocked when the block's registers are. The
chip's clock tree must reach the ``core_clk`` port earlier than the
neighbours' registers by the block's insertion delay to the top's registers
in the table below. It differs between SS and FF, so a chip tree balanced
at one corner must be checked at the other.

Each ``fwd_clk<m>`` arrives with the receive data of module m. The PHY
launches the data on a rising edge of ``fwd_clk<m>``, and the data must
settle within 330 ps of that edge at the pins and hold until the next rising
edge at the pins, which captures it. The forwarded clocks may have any
phase against ``core_clk`` and against each other, and each may wander by
up to one cycle after training (Specification, Latency).

.. include:: integration_insertion.inc

Flat timing of the whole block, which reads both levels, meets setup at SS
and hold at FF with this skew (+45.5 and +10.6 ps, ``make rev13-flat-timing``
in the same run).

Port budgets
------------

Every input, clocks included, is taken as driven by a
``BUFx4_ASAP7_75t_R``, and every output as loaded by 4 fF. Uncertainty is
28 ps for setup and 8 ps for hold on every clock, and the derates are 5%
early and late on cells and nets. A budget counts from the reference named
in the table, at the block's pins.

.. list-table:: func, ``scan_en`` held at 0
   :header-rows: 1

   * - Ports
     - Direction
     - Reference
     - Delay, max and min
   * - ``st_tx_valid<m>``, ``st_tx_data<m>``, ``st_frame_start``
     - in
     - ``fabric_vclk``
     - 377 ps and 0
   * - ``st_rx_valid<m>``, ``st_rx_data<m>``
     - out
     - ``fabric_vclk``
     - 377 ps and 0
   * - ``phy_tx_ctl<m>``, ``phy_tx_data<m>``
     - out
     - ``phy_vclk``
     - 424 ps and 0
   * - ``phy_rx_ctl<m>``, ``phy_rx_data<m>``
     - in
     - ``fwd_clk<m>`` at its port, no latency
     - 330 ps and 0
   * - ``mesh_e_in``, ``mesh_w_in``
     - in
     - ``mesh_vclk``
     - 472 ps and 0
   * - ``mesh_e_out``, ``mesh_w_out``
     - out
     - ``mesh_vclk``
     - 472 ps and 0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - ``reg_clk`` at the mean arrival at its registers
     - 4,000 ps and 0
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``reg_clk`` at the mean arrival at its registers
     - 4,000 ps and 0
   * - ``core_rst_n``, ``reg_rst_n``
     - in
     - ``core_clk`` and ``reg_clk``
     - 0, and at most 943 ps from the pin to every synchroniser, without
       a hold check
   * - ``scan_in[c]``, ``scan_out[c]``
     - in, out
     - the clock of chain c at the mean arrival at its registers
     - 40% of that clock's period (377.2 ps, and 4,000 ps for chain 8) and
       0

.. list-table:: shift, ``scan_en`` held at 1, every clock at 10 ns
   :header-rows: 1

   * - Ports
     - Reference
     - Delay, max and min
   * - ``scan_in[c]``, ``scan_out[c]``
     - the clock of chain c at the mean arrival at its registers
     - 4,000 ps and 0
   * - ``phy_rx_ctl<m>``, ``phy_rx_data<m>``
     - ``fwd_clk<m>`` at the mean arrival at its registers
     - 330 ps and 0
   * - ``phy_tx_*``, ``st_*``, ``mesh_*``
     - their virtual clocks as in func
     - as in func
   * - ``reg_*``
     - ``reg_clk`` at the mean arrival at its registers
     - 4,000 ps and 0
   * - ``core_rst_n``, ``reg_rst_n``
     - as in func
     - as in func

The minimum delay of 0 on every input is met inside the block by hold
buffers ahead of the first registers, most of them on the stream inputs
ahead of T0 (Specification, Size). A neighbour that can guarantee a positive
minimum delay would save most of them in a later build.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Released
   * - ``core_rst_n``
     - ``core_clk`` at the top and in every module, and each module's
       ``fwd_clk`` side through a synchroniser of its own
     - from the third or fourth core clock edge after the pin rises at the
       top, one core cycle later in the modules, and 2 to 3 ``fwd_clk<m>``
       cycles after that on the forwarded side (Specification, Resets)
   * - ``reg_rst_n``
     - ``reg_clk``
     - 2 to 3 ``reg_clk`` cycles after the pin rises

Both resets are active low, asserted asynchronously and released through a
synchroniser of their own domain. The functional flops take the reset
synchronously from the synchroniser, because the kit has no scan flop with
an asynchronous reset, so a domain's clock must run for its reset to act.
The core reset control (``core_reset``) registers the synchronised core
reset once for the top's control logic and once for each module, and each
partition registers it again at its port, so the modules leave reset one
core cycle after the top's control logic. The mesh registers and the SRAM
contents have no reset.

The chip must drive the resets in this order:

#. Hold ``core_rst_n`` and ``reg_rst_n`` low from power-up, with
   ``scan_en`` at 0.
#. Run ``core_clk``, ``reg_clk`` and every ``fwd_clk<m>`` while the resets
   are low. The reset check releases them after 32 core cycles (Verification
   plan, Reset check), and no shorter reset has been checked.
#. Release ``core_rst_n`` and ``reg_rst_n``. The two domains are
   independent and may be released in either order. A register access while
   the core domain is in reset is acknowledged without effect and sets
   ``PORT_STATUS.DROPPED``, and ``PORT_STATUS.CORE_READY`` shows when the
   core domain is out of reset.
#. Load both schedule banks of each direction, whose contents are unknown
   at power-up, present ``st_frame_start`` once and then start training
   (Interface specification, Schedules and Training).

A forwarded clock that is stopped while ``core_rst_n`` is released leaves
its module's FIFO write side in reset until the clock runs.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Output
   * - 0 to 7, the top
     - ``core_clk``
     - 893
     - inverted
   * - 8, the top
     - ``reg_clk``
     - 91
     - inverted
   * - 9 + 6m to 12 + 6m, module m
     - ``core_clk``
     - 744
     - not inverted
   * - 13 + 6m and 14 + 6m, module m
     - ``fwd_clk<m>``
     - 733
     - inverted

The counts are those of the chain files of revision 1.3's routed layouts,
7,235 flops at the top and 4,442 in each partition. Each chain has its own ``scan_in``
and ``scan_out`` port and never crosses a clock domain. The kit's scan flop
has only an inverted output, so a chain of an odd number of flops gives its
data out inverted. The four reset synchroniser flops of the top and the two
of each partition are left off the chains.

For shift, ``scan_en`` is held at 1, every clock runs at 10 ns and the scan
ports have 40% of the period at each end, as in the port budgets. In func,
``scan_en`` is held at 0 by case analysis. ``scan_en`` reaches every scan
flop through one port buffer and a buffer tree.

Hand-off views
--------------

``make handoff`` writes the views of each level of revision 1.3, which is
handed over, to ``handoff/<level>/rev13/`` in the build folder, and those
of the earlier revisions to ``frozen/``, ``eco/`` and ``map/`` beside it.
Each folder holds the GDS, the LEF, the
Liberty at SS, TT and FF, the netlist, the SPEF at SS, TT and FF, the SDC of
each mode, a pin order table and a manifest.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - the layout, merged. The top's GDS holds the eight partitions, so the
       partition's GDS is needed only to check the partition alone
   * - LEF
     - outline, pins and obstructions for the chip's floorplan and router
   * - Liberty
     - timing and power of the whole level at its pins, one file for each
       corner. The top's Liberty was written from the top's layout with the
       partition's Liberty of the same corner, and covers the partitions
   * - netlist
     - the level's cells. The top's netlist instantiates ``lane_module``
       eight times, whose module is in the partition's netlist
   * - SPEF
     - the level's own nets at one corner. The partition's SPEF is read
       once for each instance (``read_spef -path u_lane<m>``)
   * - SDC
     - func and shift, as in the port budgets above, with every budget
       resolved on the level's layout, so that each file reads alone.
       Exact for setup at SS and hold at FF (Hand-off views, Constraints)
   * - pin order table
     - one row for each pin
   * - manifest
     - size, sha256, run and commit of every file in the folder

The files of one corner go together. The Liberty at SS, the SPEF at SS and
the kit's SS Liberty are read with each other, and so at TT and at FF. The
SDC of each mode is read with every corner. Timing at the chip level reads
the top's Liberty and needs neither the netlists nor the SPEF. Timing of the
block as one flat design reads both netlists, the kit's Liberty and the
SRAM's view, the top's SPEF, and the partition's SPEF once for each of the
eight instances, under the top's SDC.

The SDCs of both levels take their references from two procedures of the
sign-off command's SDC library, ``mean_clock_arrival`` and
``at_mean_arrival``, which they source. Both read the clock arrivals of the
layout that is loaded, so the budgets follow the built clock tree. A tool
that reads the SDCs needs that library, or the references written in as
numbers from the insertion table above.

The pin order table lists every pin with its edge (``N``, ``E``, ``S``, ``W``,
or ``-`` for a supply pin), its place along that edge, its name, direction,
use and layers, the centre and size of its shapes in um from the die's lower
left corner, and the number of its shapes. The manifest gives each file's
size, sha256, source, the make target or run that made it and the commit.
The columns, the checks that ``make handoff`` runs on the views and the
variables that find each level are given in Hand-off views.

Functional ECOs
---------------

Revision 1.2 was taken into the released partition as a functional ECO that
changes base layers (Functional ECO): 41 cells added, 10 removed and 7
resized, none moved, and 175 nets routed again on M1 to M5. Every copy of
the partition changes alike, and the top's own layout does not change. Its
masks are therefore new from the cell layers up, inside each partition's
outline.

A metal-only change would need spare cells in the released layout, placed
before the clock tree and routed with their inputs tied, that a change can
wire on metal alone:

- Spare gates spread over each partition, a few inverters, NAND2, NOR2,
  AOI and OAI cells and tie cells in each region of about 20 um, with
  ``dont_touch`` so that repair leaves them alone. This change needed 35
  gates and would have had to use the kinds that the spares offer, with the
  synthesized cones mapped onto them.
- Spare registers, which the clock tree must reach when it is built, on a
  scan chain, with their data inputs tied. A spare register left off the
  tree cannot be clocked by metal alone without a long unbalanced clock
  wire, and one on ``dont_touch`` stops the tree builder, so the spares are
  plain scan flops that the tree treats as sinks. This change needed one.
- Room for both. The spares take about 1% of the partition's cells, and the
  partition is already at 50.4% utilization against 45 to 49%.

The change would then be made with the spares' inputs and outputs rewired,
the other cells, fill and the wiring of M6 and above unchanged, and sign-off's
``[frozen]`` check keeping ``base_layers``. Spare registers sit on their
clock leaves from the start, so the clock tree would not change, unlike in
this ECO, which added one sink to ``clknet_leaf_18_core_clk``.

Known limitations
-----------------

.. list-table::
   :header-rows: 1

   * - Limitation
     - Figure
     - Recorded in
   * - a single lost forwarded edge
     - found only at the next frame mark, so up to one frame of words (256
       slots, 241 ns) is delivered misplaced first
     - Design review, DR-6, Interface specification, Hazards
   * - SRAM views
     - typical only, so every figure that rests on them is an estimate with
       a 10% derate, and each SRAM is taken at 3 mW
     - Specification, Schedules and SRAMs
