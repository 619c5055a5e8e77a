Functional ECO
==============

Revision 1.2 changes one behaviour of the released partition: a transmit map
switch wins over training's reloads of the active transmit map (Interface
specification, Armed switches, Transmit map switches and training). The
change is taken into the released layout as an ECO on the kit update's
routed partition, and not as a new synthesis. The released RTL, bench and
flow scripts stay as they are. The RTL change is the patch
``eco/map_switch_rtl.patch``, and the bench change the patches
``eco/map_switch_bench.patch`` and ``eco/map_runs_bench.patch``, which make
applies to copies under the build folder (``make map-sources``, ``make
map-bench-sources``).

RTL change
----------

``config_slave`` gains one register, ``tx_map_committed``. It is set in the
cycle in which a transmit map switch is committed, cleared by the module's
training start and by reset, and while it is set training's reload does not
load ``tx_map``. ``lane_module`` passes its registered ``train`` to
``config_slave``. No port of the partition changes.

Against the kit update's netlist, the ECO changes the next-state logic of
ten registers, ``u_config.tx_map[0]`` to ``u_config.tx_map[9]``, and adds
``u_config.tx_map_committed``. No output port, SRAM input or clock gate
enable changes. The list comes from ``eco/map_patch.py`` (below), and the
equivalence proofs confirm it: the ECO's final netlist is proved equal to the
patched RTL by ``make map-equiv`` and by sign-off's ``equiv`` and ``rtl``
checks, and the same proof refuses the final netlist with one of the ten
registers left on a constant input (``make map-eco-fails``).

Method
------

#. The released and the patched RTL are synthesized alike, with the cells
   that the kit update keeps.
#. The changed ends are found between the two netlists. An end is a
   register's data input, a clock gate's enable, an SRAM input or an output
   port. Each end's logic cone is compared in structure, with buffers looked
   through and inverter pairs cancelled. Synthesis maps some unrelated logic
   differently once the RTL changes (1,461 ends here), so an end is taken as
   changed only where its leaves differ as well, or where it is new. The
   equivalence proof catches an end that this misses.
#. The cones of the changed ends are copied from the patched synthesis into
   the kit update's routed partition. Their leaves are registers, SRAMs,
   ports and constants, which keep their names in the layout, so the new
   cells join the layout by those names alone. The cells of the old cones
   that nothing reads any more are removed.
#. A new register becomes a scan flop (``SDFHx1``) on the clock leaf, scan
   enable and chain of its first changed neighbour, which is
   ``u_config.tx_map[0]``. It joins chain 3 right after that neighbour and
   takes over its link to ``u_config.tx_map[1]``.
#. New cells start at the mean place of the cells they connect to and are
   legalised with every other cell locked. Nets whose pins changed or moved
   are routed again incrementally.
#. Design rules are repaired (the copied cones come from synthesis unsized),
   then hold in functional and shift mode, first on the global routes and
   then on the extraction, as in the kit update's ECO. Setup is not
   repaired, since it is met and every resized cell moves.
#. Fill, views, GDS and reports follow the frozen flow's own scripts.

The top's own netlist and layout do not change. ``d2d_adapter_map_eco`` is
the kit update's routed top with the partition's new views and GDS, and its
timing on the new views is the same as on the kit update's
(``build/d2d_adapter_map_eco/reports/timing.txt``).

Changes to the layout
---------------------

The figures are those of sign-off's ``frozen`` check of
``lane_module_map_eco`` against the kit update's routed partition, in the
whole run of ``make signoff`` on commit 649441a, and of
``eco/route_diff.py`` on the two DEFs of that build.

.. list-table::
   :header-rows: 1

   * - Change
     - Count
     - Cells or nets
   * - Cells added
     - 41
     - 35 cells of the copied cones (10 ``AOI322xp5``, 7 inverters, 18 other
       gates), the register ``u_config.tx_map_committed``, and 5 ``BUFx3``
       that design repair put on the cones' fanout nets
   * - Cells removed
     - 10
     - the ten ``AOI322xp5`` of the old load logic of ``tx_map``
   * - Cells resized
     - 7
     - four gates swapped from R to SL and three inverters sized down by
       design repair, each driving a net of the new cones; none moved
   * - Cells moved
     - 0
     -
   * - Nets added, removed and routed again
     - 41, 10 and 124
     - the new cones' nets, the old cones' nets, and every net whose pins
       changed; sign-off counts 175 nets rerouted
   * - Layers of the new wiring
     - M1 to M5
     - of the 165 new and rerouted nets, 136 use M4 and 99 use M5; M6 and
       above, the top's layers, are untouched

The clock tree keeps its cells and places. ``clknet_leaf_18_core_clk``
gains one sink, the added register, because it is the leaf of the
register's neighbour and the legaliser placed the register beside it.
Chain 3 of each module has 745 registers instead of 744, and the scan shift
simulation of both levels follows the new chain list
(``build/lane_module_map_eco/chains``).

Spare cells and a metal-only change
-----------------------------------

The partition carries no spare cells, so this ECO changes base layers. What a
metal-only change would need is in Chip integration (Functional ECOs).

Sign-off configurations
-----------------------

``signoff/lane_module_map_eco.toml`` and ``signoff/d2d_adapter_map_eco.toml``
include the locked limits of their levels. The partition's ``[frozen]`` table
starts from the kit update's routed partition and keeps ports, pins, pin
order, outline, clock tree and placement, with the added register and the
ten removed cells excepted. The top's keeps its netlist, placement, clock
tree and base layers as well. Both design files name the patched RTL and
bench under the build folder.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``make map-bench``
     - the nine transmit map switch runs: map_first and map_cancel_commit
       fail on release 1.1 with the lane miss, all nine pass on the patched
       RTL, the twelve released runs pass with the patched bench, the
       training run passes with ``+far_switch=1``, and map_far_switch and
       that training run fail on the patched RTL with mutant 100
   * - ``make map-bench-gates``
     - the nine runs and the training run with ``+far_switch=1`` on the
       ECO's final partition netlist in all eight modules
   * - ``make map-equiv``
     - the final netlist equal to the patched RTL, with ``scan_en`` at 0
   * - ``make map-eco-fails``
     - a register left on a constant refused by that proof, an edit between
       two syntheses of one RTL refused as changing nothing, and a chain
       list without the added register's neighbour refused
