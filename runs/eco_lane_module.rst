Kit update ECO of the partition
===============================

The ECO of ``lane_module`` ran with ``make eco-lane_module`` on the frozen
routed partition of commit e27f411 (``final.odb`` with ``final.def`` of
sha256 beginning ef54bcbca1667035), on the uncommitted ECO scripts of this
record, at four threads. It took 3 minutes 21 seconds.

Replacement
-----------

All 10,198 withdrawn instances were replaced. 948 had a one-cell
replacement (744 ``INVxp33`` to ``INVx1`` and 204 ``BUFx2`` to ``BUFx3``)
and were swapped in place. The other 9,250 became pairs, which added 9,250
cells, 4,581 of them for ``OAI22xp33`` and 4,354 for the hold buffers.
Legalisation moved 7,048 of the new and swapped cells, since a pair first
stands over its neighbours, and 24,849 nets with changed pins were routed
again. The detailed router left no violation.

What the update did before repair
---------------------------------

The figures come from extracted timing of each layout in both modes
(``reports/timing.txt`` in the ECO folder). The capacitance alone cost the
frozen layout 6.7 ps of setup at SS, while hold at FF rose by 1.1 ps. The replacement
cost 109.7 ps more at SS, because the pairs have two stages where the
withdrawn cells had one, and left 7 pins over the slew limit at SS. Hold at
FF fell from 10.1 to 4.2 ps, under the 15 ps that the partition keeps in
hand, because the replacements of the hold buffers are a little faster
than the cells they replace.

The worst setup path at SS after the replacement runs from
``u_config.request_write`` to ``u_config.rx_after`` through four pairs
(lines from ``replaced_func_SS.txt``, capacitance in fF, times in ps)::

    Fanout   Cap   Slew  Delay   Time   Description
       5     2.7  134.9   84.2  546.7 ^ _21514__eco/Y (OAI21xp33_ASAP7_75t_R)
       1     0.4   15.9   60.6  607.3 ^ _27219_/Y (OR2x2_ASAP7_75t_R)
       1     0.8   59.1   24.6  631.8 v _27219__eco/Y (OAI21xp33_ASAP7_75t_R)
       1     0.3   12.6   42.3  674.2 v _27221_/Y (AO21x1_ASAP7_75t_R)
       1     0.7   45.6   28.0  702.2 ^ _27221__eco/Y (NAND2xp33_ASAP7_75t_R)
                                 37.8   slack (MET)

The second cell of a pair is the smallest of its kind and drives the load
of the cell that it replaces, as ``_21514__eco`` does with a fanout of 5.

Repair
------

.. list-table::
   :header-rows: 1

   * - Step
     - Cells added
     - Cells resized
     - Cells moved
     - Nets routed again
     - Router violations
   * - replacement
     - 9,250
     - 948 swapped
     - 7,048
     - 24,849
     - 0
   * - functional mode, design rules, setup at SS, hold at FF
     - 1,182
     - 187
     - 62
     - 2,387
     - 0
   * - shift mode, hold at FF
     - 303
     - 264
     - 156
     - 1,100
     - 0

In functional mode electrical repair inserted 39 buffers and resized 34
cells, and setup repair resized 91 cells together (50 up, 8 down, 33 to
another Vt). Hold repair at FF added the other 1,143 buffers. In shift
mode no endpoint missed the margin. The 303 buffers there pad 1,580
endpoints that the repair reads as meeting hold too narrowly for coupling
and variation, which it does by default for up to 0.6% of the area.

.. list-table:: Timing in the router, extracted (ps)
   :header-rows: 1

   * - Layout
     - Setup, func, SS
     - Hold, func, SS
     - Hold, func, FF
     - Setup, shift, SS
     - Hold, shift, FF
     - Slew violations, SS
   * - frozen, installed kit
     - 154.2
     - 34.4
     - 9.0
     - 9,211.2
     - 9.0
     - 0
   * - frozen, updated rules
     - 147.5
     - 36.3
     - 10.1
     - 9,204.5
     - 10.1
     - 0
   * - withdrawn cells replaced
     - 37.8
     - 23.7
     - 4.2
     - 9,094.8
     - 4.2
     - 7
   * - after repair
     - 118.1
     - 47.4
     - 13.0
     - 9,175.1
     - 13.0
     - 0

No corner or mode had negative slack or a capacitance violation at any
step. After repair the worst setup path at SS runs from
``u_config.slip_count[0]`` to ``u_config.slip_count[12]`` and the worst hold
path at FF between two words of the phase FIFO.

Sign-off
--------

``make eco-signoff-lane_module`` ran ``signoff/lane_module_eco.toml`` whole
at four threads in 51 minutes, on the final DEF above (sha256 beginning
02c43d7b5214fd76) and a GDS of it (2b79ab604f56800d). Every check passed
but ``record``, which had no row for the new configuration in
``runs/signoff.csv``::

    PASS  frozen       5 of 5 items passed, 187 s
    PASS  lvs          7 of 7 items passed, 284 s
    PASS  equiv        6 of 6 items passed, 630 s
    PASS  slack        42 of 42 items passed, 888 s
    PASS  rtl          6 of 6 items passed, 1030 s
    PASS  clocks       16 of 16 items passed, 1460 s
    PASS  ir           2 of 2 items passed, 2301 s
    PASS  drc          3 of 3 items passed, 2759 s
    PASS  gatesim      22 of 22 items passed, 2831 s
    PASS  mutants      2 of 2 items passed, 3080 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lane_module_eco: run once with --record, and commit it
    SIGNOFF FAIL lane_module_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +128.2 ps
   * - hold slack, func, SS / FF
     - +45.4 / +12.5 ps
   * - setup slack, shift, SS
     - +9,185.2 ps
   * - clock skew, clock slew at TT
     - 8.1 ps, 29.4 ps
   * - placed cells, cell area, utilization
     - 33,428, 3,809 um2, 54.7%
   * - wire length, vias, router violations
     - 237,957 um, 299,090, 0
   * - power, static drop
     - 39.15 mW, 0.35%
   * - frozen: cells added, resized, moved, nets routed again
     - 10,735, 10,264, 3,161, 26,306

The frozen check's counts differ from those of the steps. It counts a
pair's first cell, which keeps the name, as resized, and it compares the
final places with the frozen ones, while each step counts its own moves.

A second whole run with ``SIGNOFF_FLAGS=--record``, at two threads beside
the top's ECO, was started on the same DEF with a GDS written again (the
GDS script writes the time into the file, so its hash is 66c430bcddf0e5ea).
It had passed 26 checks, drc, slack, frozen, equiv, lvs and rtl among them,
when it was stopped after 85 minutes with gatesim and mutants still running,
so the partition has no SIGNOFF PASS yet. The
next whole run with ``--record`` gives the rows, which are then committed.

Checks of the ECO
-----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-withdrawn-cells``
     - 0 withdrawn instances in ``final.def`` (211,570 components) and
       ``final.v`` (33,432 instances)
   * - ``eco-sram``
     - the 4 SRAMs in their frozen places
   * - ``eco-sram-fails``
     - refused: ``u_tx_ram1.u_ram`` at (1080 83280) against (1080 81120)
   * - ``eco-map-fails``
     - refused: no cell left to use, and a map without ``OAI22xp33``
   * - ``eco-scan-sim``
     - all 6 chains shift (1,269 cycles)
   * - ``eco-reset-check-gates``
     - RESET CHECK PASS on the routed ECO netlist

ECO of the partition after the read-point change
------------------------------------------------

The same scripts (commit c9d7ccc) ran on the frozen partition of ``make
signoff`` on commit d5cfac3, rebuilt after the R2-5 change, at four threads.
Its layout holds 9,786 withdrawn instances. 632 were swapped for one cell
and 9,154 became pairs. Legalisation moved 6,308 cells and 24,080 nets were
routed again, and the detailed router left no violation. No withdrawn cell
is left in the DEF or the netlist (``make eco-checks``).

.. list-table:: Timing in the router, extracted (ps)
   :header-rows: 1

   * - Layout
     - Setup, func, SS
     - Hold, func, FF
     - Setup, shift, SS
     - Slew violations, SS
   * - frozen, installed kit
     - 136.4
     - 12.7
     - 9,193.4
     - 0
   * - frozen, updated rules
     - 117.1
     - 12.9
     - 9,174.1
     - 0
   * - withdrawn cells replaced
     - 9.4
     - 2.8
     - 9,066.4
     - 10
   * - after repair
     - 103.8
     - 13.1
     - 9,160.8
     - 0

The repair added 1,059 cells in functional mode and 418 in shift mode,
resized 612 and moved 280. The scan shift through all six chains and the
four-state reset check pass on the ECO netlist.

``make signoff`` on a clean checkout of commit 18ec158 built the same ECO
layout (``final.def`` of the same sha256) and its whole sign-off run gave
SIGNOFF PASS with 29 checks in 46 minutes, with figures equal to the
recorded ones: +106.8 ps of setup at SS, +12.8 ps of hold at FF, 0.50%
(3.5 mV) of drop against the 0.5% share and 39.02 mW. Its run under the
release bars (``make release-lane_module_eco``) passed 30 checks, ``record``
among them (runs/release_1_0.rst). The worst drop lies at the same knot of
repair buffers beside the left SRAM column as in the frozen layout
(``lane_module_signoff.rst``), so the share is met with 0.02 mV to spare.
``make eco-targets`` fails the partition's utilization, 54.3% of the core
against 45 to 49%, since the ECO keeps the outline.
