Clock trees of the top
======================

The clock plan asks for the eight partition ``core_clk`` pins within 10 ps of
each other, the top's registers clocked when the partitions' registers are
(within 30 ps), and each ``fwd_clk<m>`` within 10 ps of its module's receive
bits (Specification, Clock tree targets). The partition's timing view gives
its own insertion delay as ``max_clock_tree_path``, 153 to 159 ps at SS for
the slews that the top's trunk gives, against the planned 250 to 300 ps. Each
check below is ``make d2d_adapter-cts``, with the figures of
``flow/d2d_adapter/clocks.tcl`` at SS (each register's latency midway between
its early and late arrival).

One tree
--------

The tree builder was first given ``core_clk`` whole, partition pins and
registers together. With a skew bound of 20 ps it kept 46 ps back for later
steps and built 113 ps of skew. With 60 ps the top's registers spread from
340 to 411 ps, and the partition pins from 155 to 204 ps, so partition 5's
registers ran 60 ps ahead of the top's. Every clock buffer was also pushed
out of the bands and channels, since the regions still held the cells of
their groups, and the leaf wires of the north bands and mesh channels grew
long.

Trunk and register tree
-----------------------

The partition pins now hang on a balanced trunk of their own (Floorplan,
Clock trunk and scan chains), the top's registers on a tree under a root
buffer beside the trunk's, and the regions are removed before the tree. A
chain of BUFx2 delay buffers at the earlier root closes the gap, one buffer
at a time while that brings the two closer.

The first balance was timed on estimates from the placement. On the global
routes that followed, the register tree was 80 ps and the trunk 60 ps later
than estimated, and the top's registers ran 31 to 44 ps behind the
partitions'. Hold from the partitions' ``st_rx_data`` into R4 then missed by
22 ps at SS, and hold repair added 8,440 buffers. The balance is now timed on
a global route of the layout, redone after each trial buffer.

The routes of the trunk's two sides then came out 30 ps apart, the east side
later, so the balance also trims the trunk: first between the halves of each
side, then between its sides, then against the register tree. One BUFx2 step
is 20 to 40 ps, and the delay cell of each step is the one of the RVT and LVT
BUFx2 that brings the two sides closest. In the tree step::

    balance: clock_trunk delayed by 2 buffers, 0 1 2 3 ahead of 4 5 6 7 by -6.2 ps
    balance: clock_register_root delayed by 1 buffers, 0 1 2 3 4 5 6 7 ahead of top by +2.2 ps

Results
-------

The register tree has 359 buffers and, by the tree builder, 275 to 284 ps
of latency with 8.2 ps of skew on estimated wires. ``reg_clk`` has four
buffers and 62 to 63 ps. After repair (``resized_clocks.txt``, on a fresh
global route)::

    core_clk top registers 7146, latency min 389.9 mean 406.6 max 427.1 ps
    core_clk partition pins within 27.4 ps of each other, target 10 ps: missed
    core_clk top registers' mean within 23.1 ps of every partition's registers, target 30 ps: met
    fwd_clk<m> within 8.8 ps of its module's receive bits, target 10 ps: met

.. list-table:: At SS after the tree
   :header-rows: 1

   * - Build
     - Wires
     - Partition pins apart
     - Top registers from the partitions'
     - Spread of the top's registers
   * - one tree, skew bound 60 ps
     - estimated
     - 49.2 ps
     - 60.3 ps
     - 71 ps
   * - trunk, balance on estimates
     - global routes
     - 11.4 ps
     - 43.7 ps
     - 59 ps
   * - trunk, balance on global routes, after repair
     - global routes
     - 27.4 ps
     - 23.1 ps
     - 37 ps

The pins stay 27 ps apart against a target of 10 ps. A fresh global route of
the same layout put the trunk's west side 20 ps ahead, where the route in the
tree step had put it 6 ps behind, so the balance is as good as the global
routes repeat. This is left open. Each partition's registers still lie within
23 ps of the top's, inside the 30 ps of the plan, and flat timing across the
hierarchy judges what remains (Route of the top).

Repair at SS and then FF added 2,052 and 2,666 hold buffers, most of them on
the stream and mesh inputs, whose minimum input delay of 0 meets a capture
clock of 400 ps with its 5% late derate. Timing after repair, on estimated
wires::

    resized func slow setup wns 15.6 tns 0.0 hold wns 24.7 tns 0.0 ps
    resized func fast setup wns 183.5 tns 0.0 hold wns 10.0 tns 0.0 ps
    resized shift slow setup wns 371.6 tns 0.0 hold wns 24.7 tns 0.0 ps
    resized shift fast setup wns 596.8 tns 0.0 hold wns 10.0 tns 0.0 ps
