Kit update ECO of the top
=========================

The ECO of ``d2d_adapter`` ran with ``make eco-d2d_adapter`` at two threads
on the frozen routed top of commit e27f411 (``final.def`` of sha256
beginning 32c163acfe7a2f80) and on the partition's ECO views of
``eco_lane_module.rst``, whose LEF equals the frozen one. The layout steps
took 7 minutes to the filled database, the timing reports of the four
layouts 9.5 minutes.

Replacement
-----------

All 23,007 withdrawn instances were replaced: 21,499 ``BUFx2_ASAP7_75t_R``
and 1,507 ``BUFx2_ASAP7_75t_L`` by ``BUFx3`` of the same flavour, swapped in
place, and the one ``OAI22x1_ASAP7_75t_R`` by ``OA22x2`` into ``INVx1``.
``BUFx3`` is one site wider than ``BUFx2``, so legalisation moved 8,010 of the
swapped cells, and 37,798 nets were routed again. The detailed router took
114 s and left no violation. The clock tree's balancing buffers were among
the ``BUFx2`` and are now ``BUFx3``.

What the update did before repair
---------------------------------

.. list-table:: Timing in the router, extracted (ps)
   :header-rows: 1

   * - Layout
     - Setup, func, SS
     - Hold, func, SS
     - Hold, func, FF
     - Setup, shift, SS
     - Hold, shift, FF
     - Slew violations, SS
   * - frozen, installed kit and frozen views
     - 31.3
     - 24.0
     - 10.1
     - 275.9
     - 10.1
     - 0
   * - frozen, updated rules
     - 29.2
     - 22.8
     - 10.3
     - 255.0
     - 10.3
     - 1
   * - withdrawn cells replaced, partition's ECO views
     - 17.9
     - 30.0
     - 9.5
     - 257.0
     - 9.5
     - 0
   * - after repair
     - 7.1
     - 31.2
     - 9.6
     - 253.6
     - 9.6
     - 1

The capacitance cost 2.1 ps of setup at SS and put one pin over the slew
limit. The replacement cost 11.3 ps more, with the worst path now from the
mesh's east stage to ``mesh_e_out[363]``, and 0.6 ps of hold at FF, where
``BUFx3`` is faster than ``BUFx2``. No corner or mode was negative.

Repair
------

.. list-table::
   :header-rows: 1

   * - Session
     - Cells added
     - Cells resized
     - Cells moved
     - Nets routed again
     - Router violations
   * - replacement
     - 1
     - 23,006 swapped
     - 8,010
     - 37,798
     - 0
   * - functional mode at SS: setup, hold, slew
     - 4,415
     - 1,703
     - 526
     - 8,991
     - 0
   * - functional mode at FF: hold
     - 3,906
     - 690
     - 341
     - 6,665
     - 0
   * - shift mode at FF: hold
     - 4,041
     - 1,222
     - 622
     - 8,379
     - 0

Setup repair at SS started from +0.9 ps on the global routes and kept none
of its trials, and the slew pass sized 11 of 13 drivers over 256 ps. Every added cell is a hold
buffer. At SS and in shift mode no endpoint missed the 10 ps margin, and
the buffers pad 2,615 and 2,527 endpoints that the repair reads as meeting
hold too narrowly for coupling and variation, as it does by default for up
to 0.6% of the area. At FF in functional mode 11 endpoints missed the
margin on the global routes (9.07 ps at worst).

The repair did not pay off on the extracted layout. Hold at FF stayed at
9.6 ps, from ``reg_req`` through its port buffer to
``u_reg_port.request``, under the 10 ps margin, and setup at SS fell to
7.1 ps on a path from ``u_core_reset.module_rst_n[0]`` to
``u_stream0.tx_valid_out`` that carries seven hold buffers, four of them
added by this ECO::

    Fanout   Cap   Slew  Delay   Time   Description
       1     0.8   10.7   36.5 1004.9 v hold56955/Y (BUFx3_ASAP7_75t_R)
       1     0.7   10.2   26.3 1031.3 v hold59165/Y (BUFx3_ASAP7_75t_R)
       1     0.8   15.5   39.3 1070.6 v hold59166/Y (BUFx4_ASAP7_75t_R)
       1     0.9   10.6   28.5 1099.1 v hold73721/Y (BUFx3_ASAP7_75t_R)
       1     0.6   15.0   39.1 1138.1 v hold73722/Y (BUFx4_ASAP7_75t_R)
       1     1.1   16.1   41.7 1179.8 v hold75292/Y (BUFx4_ASAP7_75t_R)
       1     0.7   15.2   41.3 1221.1 v hold75293/Y (BUFx4_ASAP7_75t_R)
                                  7.1   slack (MET)

The launch clock arrives 62 ps after the capture clock on that path, so it
is both near hold and near setup. A repair on extracted parasitics, and a
hold margin just under zero for the padding, are the next steps.

Sign-off
--------

``make eco-signoff-d2d_adapter ECO_THREADS=2`` ran the groups lock, frozen,
equiv, slack, electrical, parasitics, power and ir of
``signoff/d2d_adapter_eco.toml`` in 23 minutes. Power and ir could not run,
because the partition's ECO sign-off run, whose report they read, was still
in progress and had emptied its folder::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  frozen       4 of 4 items passed, 325 s
    ERROR power        0 of 1 items passed, 873 s
            error run: macro.report: there is no file build/lane_module_eco/signoff/report.json
    ERROR ir           0 of 1 items passed, 873 s
    PASS  parasitics   3 of 3 items passed, 1391 s
    PASS  electrical   13 of 13 items passed, 1392 s
    PASS  slack        42 of 42 items passed, 1393 s
    figures: period_ns=0.943 setup_slack_ns=0.003568 hold_slack_ns=0.009525

Sign-off's slack is +3.6 ps of setup at SS and +9.5 ps of hold at FF. The
frozen check counts 12,363 cells added, 23,694 resized (the replacements
among them), 12,232 moved and 52,222 nets routed again. The pin at SS that
the router read over the slew limit is within sign-off's.

Flat timing
-----------

``make eco-flat-timing ECO_THREADS=2`` (5.7 minutes, with the top's
extraction) timed the top's ECO netlist with the partition's ECO netlist in
every copy, on the updated Liberty, with the partition's parasitics from
its ECO sign-off run::

    func  slow setup wns    -0.9 tns      -0.9  hold wns    35.7 tns       0.0 ps
    func  fast setup wns   197.9 tns       0.0  hold wns     9.6 tns       0.0 ps
    shift slow setup wns   253.6 tns       0.0  hold wns    35.7 tns       0.0 ps
    shift fast setup wns   517.0 tns       0.0  hold wns     9.6 tns       0.0 ps

One endpoint fails: ``mesh_w_out[449]`` from ``u_mesh.west_stage2[449]``,
by 0.93 ps at SS. Its output budget counts from the mean arrival of
``core_clk`` at every register, the partitions' included, which flat timing
sees and the top's own sign-off does not. It is open.

Checks of the ECO
-----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-withdrawn-cells``
     - 0 withdrawn instances in ``final.def`` (989,812 components) and
       ``final.v`` (68,669 instances)
   * - ``eco-partitions``
     - the 8 partitions in their frozen places
   * - ``eco-scan-sim``
     - all 57 chains shift (1,432 cycles), the partition's ECO netlist in
       every copy
   * - ``eco-reset-check-gates``
     - RESET CHECK PASS on the routed ECO netlist with the partition's in
       every copy

``eco-targets`` was not run, because it reads the static drop from both
levels' sign-off reports, which no finished run of the ECO layouts has yet.

ECO of the top with the new grid
--------------------------------

The same scripts (commit c9d7ccc) ran on the frozen top of ``make signoff``
on commit d5cfac3, with the rebuilt power grid, on the partition's ECO
views of the same run, at four threads. Its layout holds 25,203 withdrawn
instances: 25,202 were swapped for one cell and one became a pair.
Legalisation moved 9,043 cells. The router's extraction refuses the grid's
stack vias, so the timing reports take its extraction for the timer alone
(``extraction_options`` in the router's hooks), which keeps no coupling
list, and the SPEF for flat timing comes from OpenROAD.

.. list-table:: Timing in the router, extracted (ps)
   :header-rows: 1

   * - Layout
     - Setup, func, SS
     - Hold, func, FF
     - Setup, shift, SS
     - Hold, shift, FF
   * - frozen, installed kit
     - 24.1
     - 8.4
     - 405.8
     - 8.4
   * - frozen, updated rules
     - 23.8
     - 10.1
     - 401.5
     - 10.1
   * - withdrawn cells replaced
     - 3.7
     - 3.3
     - 398.6
     - 3.3
   * - after repair
     - 3.8
     - 4.0
     - 398.6
     - 4.0

The update cost 20 ps of setup, because each withdrawn ``BUFx2`` became a
slower ``BUFx3`` of the kept cells. The repair added 10,192 cells, most of
them hold buffers, and left setup at +3.8 ps and hold at +4.0 ps, under the
10 ps that the frozen flow keeps. No withdrawn cell is left, the SRAMs and
partitions keep their frozen places, every one of the 57 chains shifts and
the four-state reset check passes on the ECO netlists (``make eco-checks
eco-scan-sim eco-reset-check-gates``).

Whole sign-off of the ECO layout
--------------------------------

``make signoff`` on a clean checkout of commit 18ec158 built the same ECO
layout (``final.def`` of the same sha256) and ran its whole sign-off with
``--record`` in 89 minutes at eight threads, after a first attempt was
killed for want of memory (runs/release_1_0.rst). It failed on the static
drop alone::

    PASS  frozen       4 of 4 items passed, 727 s
    PASS  slack        42 of 42 items passed, 1486 s
    PASS  power        12 of 12 items passed, 1671 s
    FAIL  ir           1 of 2 items passed, 2434 s
            fail drop/VDD: 2.2674 % (at most 2), 15.9 mV at u_lane0 (54.3, 86.4)
    PASS  drc          3 of 3 items passed, 4666 s
    SIGNOFF FAIL d2d_adapter_eco (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (commit d5cfac3)
     - ECO (commit 18ec158)
   * - setup slack at SS
     - +23.7 ps
     - +5.5 ps
   * - hold slack at FF
     - +6.7 ps
     - +3.6 ps
   * - placed cells
     - 56,891
     - 67,084
   * - power of the block
     - 355.05 mW
     - 380.58 mW
   * - static drop, VDD and VSS
     - 2.15% and 1.89%
     - 2.27% and 1.99%
   * - from bump to cell, VDD and VSS (``make targets``)
     - 2.41% and 2.34%
     - 2.62% and 2.49%
   * - DRC on 282 of 1,406 windows
     - none
     - none
   * - flat timing, func setup at SS and hold at FF
     - +74.9 ps and +11.7 ps
     - +40.2 ps and +11.5 ps

The drop rises with the partitions' power, 39.02 mW each against 36.95 mW,
on a grid and bump plan that the ECO keeps. It is listed in signoff/pending
as ``d2d_adapter_eco:ir``, with the targets that follow from it and the
partition's utilization of 54.3% under ``eco-targets``. Hold at FF is
+3.6 ps at sign-off and +4.0 ps in the router, below the 10 ps margin of the
frozen flow, and positive.
