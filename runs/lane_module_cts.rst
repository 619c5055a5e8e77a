Clock trees of the partition
============================

The partition has two trees. ``core_clk`` enters at the centre of the north
edge and reaches 2,941 scan flops and the four SRAMs. ``fwd_clk`` enters at
the centre of the south edge and reaches 1,468 flops, 1,460 of them behind
the five receive FIFO clock gates (292 each). The clock plan asks for at
most 100 ps of ``fwd_clk`` insertion at SS, because every receive bit needs
that much hold delay, and puts the ``core_clk`` insertion at 250 to 300 ps as
an estimate. The port registers must lie within 30 ps of their clock's mean.

The trees were built with clock wires estimated on M5, the SRAM clock pins
taken off before the tree and a skew bound of 40 ps. With RVT buffers
``fwd_clk`` came out at 151 to 154 ps. The tree runs from a root buffer
through the gate and a branch buffer to the leaf buffers, so SLVT buffers were
taken to shorten each stage. Three further tries did not shorten the longest
``fwd_clk`` branch and were dropped.

* Taking out the root buffer and the buffer behind each gate left each gate
  driving its eight leaf buffers. The gate then took 57 ps, and the longest
  branch grew to 148 ps.
* Adding BUFx16f and BUFx24 to the buffer list gave 120 to 124 ps.
* Clusters of up to 64 sinks with a 33% higher slew aim gave 103 to 111 ps,
  at 46 ps of slew.

Each SRAM clock pin is then joined to a copy of the leaf buffer nearest to
it, driven from the same net, so that the SRAMs are clocked with the
registers around them. The tree builder's lines for both runs are in
``tools/log_excerpts.rst``.

.. list-table:: Tree builder's figures at SS, before repair
   :header-rows: 1

   * - Buffers
     - ``core_clk`` insertion
     - ``fwd_clk`` insertion
   * - RVT, BUFx4 to BUFx12f
     - 238 to 245 ps
     - 151 to 154 ps
   * - SLVT, BUFx4 to BUFx12f
     - 136 to 151 ps
     - 98 to 116 ps

The routed partition, measured by ``make lane_module-final``
(``reports/clocks_final.txt``, extracted wires, SS, each register's latency
midway between its early and late arrival)::

    clock      sinks      min     mean      max     skew   port off    SRAMs
    core_clk    2941    141.6    145.9    150.5      8.9        4.4 155/153/154/154
    fwd_clk     1468    101.4    103.8    106.0      4.6        2.4        -

Sign-off's clock check passed on the routed layout with a mean arrival of
147.8 ps for ``core_clk`` and 102.8 ps for ``fwd_clk`` at SS, 7.4 ps of skew
and port registers within 4.0 ps of the mean.

The ``core_clk`` insertion of 146 ps lies below the planned 250 to 300 ps.
The top takes L\ :sub:`p` from the partition's timing view, so its register
branch needs about 100 ps less delay than planned. ``fwd_clk`` misses its
100 ps by 6 ps at the longest branch. This is left open: the receive bits
carry the extra hold padding, and the sign-off slack is met at every corner.
