Hold margin of the partition
============================

Hold is repaired after the clock tree and again on the global routes, at
the slow and fast corners together, with a margin that the repair aims to
keep over the sign-off limit. The margin has to cover the step from
estimated to extracted wires and the 4 to 6 ps by which flat timing of the
top reads hold inside a block worse than the block alone. Most hold buffers
go to the receive bits, whose minimum input delay of 0 meets the
``fwd_clk`` insertion of about 104 ps, and to the scan inputs of flops next
to each other.

The whole flow from the clock tree on was run with a margin of 10 ps and of
15 ps. The sign-off figures come from ``make lane_module-signoff-timing``
(slack, electrical, clocks, sdc and constrained) on each routed layout::

    PASS  electrical   13 of 13 items passed, 131 s
    PASS  slack        42 of 42 items passed, 131 s
    PASS  clocks       16 of 16 items passed, 491 s
    PASS  constrained  19 of 19 items passed, 491 s
    PASS  sdc          21 of 21 items passed, 493 s
    figures: period_ns=0.943 setup_slack_ns=0.16629 hold_slack_ns=0.009374 timed_endpoints=19418

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Setup slack, SS
     - Hold slack, SS
     - Hold slack, FF
     - Hold buffers
     - Edges over the reduced routing capacity
     - Detailed route faults
   * - 10 ps
     - 176.6 ps
     - 18.6 ps
     - 6.5 ps
     - 1,495
     - 1
     - 0
   * - 15 ps
     - 166.3 ps
     - 33.2 ps
     - 9.4 ps
     - 2,878
     - 8
     - 0

In both runs the worst hold path at FF runs from a ``ctl_frame`` input,
through its port buffer, to the flop that registers it. The margin of 15 ps
is kept. It costs 1,383 buffers, about 1.4% of the partition's area, and
gives 9.4 ps at FF, which leaves the top's flat timing its 4 to 6 ps. The
global route's lines for both runs are in ``tools/log_excerpts.rst``.
