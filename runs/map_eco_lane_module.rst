Functional ECO of the partition: transmit map switch over training's reload
===========================================================================

``make map-eco`` took revision 1.2's RTL change into the kit update's routed
partition and built the top on the new views. The figures below are from its
first run, on the flow of commit 1aacd76, and the flow has not changed since.
The whole sign-off runs of both levels are in the release 1.2 record.

Changed ends
------------

The released and the patched RTL were synthesized with the kept cells
(15,008 and 15,231 cells). Their cones differed in structure at 1,472 ends.
At 1,461 of them only the mapping differed, on the same leaves, and at 11 the
leaves differed too::

    map_patch: 11 changed ends, 1 new registers, 35 cells in their cones; 1461 ends mapped differently on the same leaves are kept
      changed u_config.tx_map[0]$_SDFFE_PP1P_/D
      ...
      changed u_config.tx_map[9]$_SDFFE_PP1P_/D
      changed u_config.tx_map_committed$_SDFFE_PP0P_/D

Before the leaves were compared, all 2,317 ends through the reset's buffer
tree read as changed, since synthesis had rebuilt that tree for the added
load. Buffers are looked through since then.

Edit and repair
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Changes
   * - edit
     - 35 cells and one register added, 10 cells removed, 92 nets routed
       again; ``u_config.tx_map_committed`` on ``clknet_leaf_18_core_clk``
       and chain 3 after ``u_config.tx_map[0]``
   * - repair in functional mode
     - design rules: 5 buffers added and 10 cells resized, 45 nets routed
       again; hold: nothing to mend
   * - repair in shift mode
     - nothing to mend

The first edit left 20 slew faults at SS, all on inputs of the new
``AOI322xp5`` cells, whose drivers synthesis had not sized for a load of ten
(431 ps against 320 ps). Design repair was added ahead of hold repair for
that. A first repair stage also repaired setup, although setup was met at
+98.8 ps, and resized 419 cells and moved 110. Setup repair was dropped, since
every cell it touches moves.

Timing
------

Extracted, on the updated kit, before and after the ECO
(``build/lane_module_map_eco/reports/timing.txt``):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, kit update
     - Setup, functional ECO
     - Hold, kit update
     - Hold, functional ECO
   * - func SS
     - +94.3 ps
     - +94.2 ps
     - +38.8 ps
     - +38.7 ps
   * - func FF
     - +298.0 ps
     - +298.0 ps
     - +11.1 ps
     - +11.1 ps
   * - shift SS
     - +9151.3 ps
     - +9151.2 ps
     - +38.8 ps
     - +38.7 ps
   * - shift FF
     - +9355.0 ps
     - +9355.0 ps
     - +11.1 ps
     - +11.1 ps

The top on the new views times as on the kit update's: +42.7 ps setup at
the slow corner and +12.2 ps hold at the fast corner in functional mode,
+398.5 ps and +12.2 ps in shift mode, and +21.7 ps hold at the slow corner
against +21.6 ps (``build/d2d_adapter_map_eco/reports/timing.txt``).

Unchecked
---------

The edit names the neighbour whose clock leaf and chain the new register
joins by the first changed register in the edit, not by distance. Here that
is ``u_config.tx_map[0]``, whose origin lies 3.4 um to the right of the
register's and 0.81 um (three rows) above it in the final DEF.
