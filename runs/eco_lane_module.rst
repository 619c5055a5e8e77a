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

Area recovery
-------------

The ECO above leaves the partition at 54.3% utilization against the 45 to
49% of ``make eco-targets``, since it keeps the outline of 12,193 um2 of
core and adds 706 um2 of cells to the frozen 3,106.8 um2 (the SRAMs add
2,808.9 um2 to both). Utilization is taken as ``scripts/check_targets.py``
takes it: standard cells without fill, tap and decap, plus the SRAMs, over
the die less the row margin on each side. 49% allows 3,165.7 um2 of cells.

The area came from four places, counted by master between the frozen
``final.def`` and the ECO's, both built on commit 8189661, and by the cell
map.

.. list-table::
   :header-rows: 1

   * - Source
     - Area (um2)
   * - 4,595 ``OAI22xp33`` as ``OR2x2`` into ``OAI21xp33``
     - +343
   * - hold buffers as delay-matched pairs, port buffers among them
     - +208
   * - repair's 1,477 buffers, nearly all for hold, and its sizing
     - about +130
   * - the other four-input cells, ``BUFx2`` to ``BUFx3``
     - about +25

Of the 4,220 hold buffers in the frozen layout, 1,467 are dont_touch port
buffers (``HB1xp67``, 1,210 of them SLVT) and 2,753 were put in by hold
repair. These are chains in front of the 292 ``phy_rx`` inputs, whose
minimum input delay of 0 ps meets 76 ps of clock insertion at FF, and
single ``HB1xp67`` on 1,002 scan links from ``QN`` to ``SI``.

Attempts
~~~~~~~~

Each attempt is a commit of this branch and ran ``make eco-lane_module`` at
four threads on the same frozen layout. Timing is the flow's own, extracted
(``reports/timing.txt`` of the ECO folder); the hold figures are those at
FF and are equal in func and shift mode in every attempt.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cell area (um2)
     - Utilization
     - Setup, func, SS (ps)
     - Hold, FF (ps)
   * - 8189661
     - ECO as recorded above
     - 3,812.6
     - 54.3%
     - 103.8
     - 13.1
   * - e3544a7
     - hold buffers removed, port buffers to ``BUFx3``, hold repaired to
       12 ps on the global routes
     - 3,657.5
     - 53.0%
     - 109.9
     - 9.3
   * - bfd5007
     - area recovery (``repair_timing -recover_power 100``, 30 ps of setup
       kept), hold to 13 ps
     - 3,672.5
     - 53.2%
     - 73.7
     - 9.7
   * - a2300b9
     - four-input cells as one kept cell with a tied input, no recovery,
       hold to 14 ps
     - 3,429.7
     - 51.2%
     - 48.5
     - 9.8
   * - 71e2db1
     - hold repaired again to 11 ps on the extracted routes, 12 ps on the
       global routes
     - 3,468.0
     - 51.5%
     - 48.4
     - 15.4
   * - 6012420
     - hold buffers only at ends that miss, in both passes
     - 3,328.1
     - 50.3%
     - 48.6
     - 11.1
   * - c431816
     - ties drive nets of their own names, the SRAMs' clock pins take 4 ps
       more hold uncertainty in the extracted pass
     - 3,331.3
     - 50.4%
     - 48.6
     - 11.1

Removing the hold buffers and repairing hold again gained 155 um2, but
repair put 3,394 buffers back in functional mode, mostly ``BUFx4``. In
front of each ``phy_rx`` input it builds a chain of about eight buffers
where the frozen layout had about three hold buffers, because the kept
buffers give about half the delay per area at FF.

The area recovery removed 145 buffers and inserted 78. It spent 36 ps of
setup on power and gave no area, so it was dropped.

The tied cells took the largest share, 242.8 um2 with the change of hold
margin: ``OAI221xp5`` with ``C`` high (0.102 um2) in place of a pair of
0.160 um2. Electrical repair added 417 ties to the 97 shared ones, where a
tie held too many pins or too much wire (22.5 um2 in all). Setup at SS
fell from 109.9 to 48.5 ps, and no path misses. Before repair the tied
cells were 14.6 ps slower than the pairs, but the worst path after repair
runs through cells that the ECO did not replace, and its loss was not
traced further.

Hold repaired to 12 to 14 ps on the global routes read 9.3 to 9.8 ps
extracted, on scan links that repair had not buffered, whose clock arrival
the global routes misjudge by up to 4 ps. A second pass on the extracted
routes mends these. Its default padding of ends that meet narrowly added
453 buffers for 25 failing ends in functional mode and 429 in shift mode,
and keeping buffers to the ends that miss gave commit 6012420.

Sign-off's timing of that layout failed in two ways. Its parasitics check
found 92 of the 97 tie nets without parasitics, because each tie and its
net had one name and so one entry in the SPEF name map. Its hold at FF was
7.7 ps into ``u_rx_ram1.u_ram``, where the router's extraction read
11.8 ps: 1.8 ps less data delay and 2.5 ps more clock skew. Paths into
registers read 0.4 ps less. The last commit names the tie nets apart and
repairs hold into the SRAMs with 4 ps more in hand.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO before
     - ECO after
   * - withdrawn instances replaced
     - 9,786 (632 by one cell, 9,154 by a pair)
     - 7,033 (2,099 by one cell, 4,934 by a cell with a tied input)
   * - hold buffers removed
     - 0
     - 2,753
   * - cells added
     - 10,631 (9,154 second cells, 1,477 by repair)
     - 3,347 (97 ties, then 3,250 by repair, 417 ties among them)
   * - placed cells without fill and tap
     - 33,375
     - 23,338 (22,744 frozen)
   * - cell area
     - 3,812.6 um2
     - 3,331.3 um2 (3,106.8 frozen)
   * - utilization
     - 54.3%
     - 50.4% (48.5% frozen)
   * - setup, func, SS
     - 103.8 ps
     - 48.6 ps
   * - setup, shift, SS
     - 9,160.8 ps
     - 9,105.6 ps
   * - hold, func, FF
     - 13.1 ps
     - 11.1 ps
   * - hold, shift, FF
     - 13.1 ps
     - 11.1 ps
   * - router violations
     - 0
     - 0 in each of the five routing passes

No step left a slew or capacitance violation. The worst setup path at SS
runs from ``u_training.lane_fail[0]`` to ``u_training.info_lane[16]``
through a chain of NAND2 and NOR2 cells that the ECO did not replace. The
worst hold path at FF is the scan link from
``u_phase_fifo.g_entry[4].word[84]`` to ``u_phase_fifo.g_entry[3].word[84]``,
with 13.4 ps of clock skew.

Sign-off timing and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lane_module_eco.toml --only timing -j 4 --out
build/signoff/lane_eco_timing`` ran on the layout of commit c431816
(``final.def`` of sha256 beginning f3143a58d80511e9). ``make
eco-lane_module`` on commit d7385a5, whose repair script differs only in a
comment, rebuilt the same ``final.def`` and GDS. Its eight checks
passed, so the verdict is SIGNOFF PARTIAL::

    PASS  electrical   13 of 13 items passed, 118 s
    PASS  parasitics   3 of 3 items passed, 118 s
    PASS  slack        42 of 42 items passed, 119 s
    PASS  corners      17 of 17 items passed, 128 s
    PASS  clocks       16 of 16 items passed, 263 s
    PASS  exceptions   3 of 3 items passed, 263 s
    PASS  constrained  19 of 19 items passed, 263 s
    PASS  sdc          21 of 21 items passed, 264 s

.. list-table:: Sign-off slack (ps)
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - func
     - +66.4
     - +29.0
     - +10.6
   * - shift
     - +9,123.4
     - +29.0
     - +10.6

The worst hold path at FF is the scan link from
``u_phase_fifo.g_entry[4].word[4]`` to ``u_phase_fifo.g_entry[3].word[33]``,
and the paths into the SRAMs now meet 13.3 ps and more. The same run on
the layout of commit 6012420 had failed the parasitics check on the tie
nets and read 7.7 ps of hold into ``u_rx_ram1.u_ram``.

.. list-table:: Checks of the ECO on this layout
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-checks``
     - passes: 0 withdrawn instances in the DEFs and netlists of both
       levels, the 4 SRAMs and 8 partitions in their frozen places, and the
       three refusals
   * - ``withdrawn-cells-frozen``, ``withdrawn-cells-clean``
     - refused with 9,786 and 25,203 instances; 0 in the clean cases
   * - ``eco-scan-sim``
     - all 6 chains of the partition and all 57 of the block shift, the
       latter on the top of commit 1ebf502
   * - ``eco-targets``
     - fails: utilization 50.4%, and the drop items, which read the
       partition's whole sign-off report from ``lane_module_eco/signoff``
       of the build folder, where no run wrote one

Whole sign-off run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/lane_module_eco.toml -j 4 --out
build/signoff/lane_module_eco`` ran whole on the same layout and a GDS of
it (sha256 beginning 0ada85d15814b53d) in 25 minutes. It passed 28 checks
and failed two::

    FAIL  ir           1 of 2 items passed, 1128 s
            fail drop/VSS: 0.518 % (at most 0.5), 3.63 mV at rebuffer2134 (20.385, 115.02)
    FAIL  record       21 of 24 items passed, 0 s
            fail cell_area_um2: 3331.3, recorded as 3812.6 (within 76.3)
            fail setup_slack_ns: 0.066409, recorded as 0.10683 (within 0.0189)
            fail synth_cells: 16249, recorded as 21190 (within 424)
    SIGNOFF FAIL lane_module_eco (not signed off): 28 passed; failed: ir, record; not applicable: antenna, rebuilt, levels, faults

``frozen`` finds no change of ports, pins, pin order, outline or clock tree,
``equiv`` proves all 4,443 registers and 585 outputs equal to the
synthesized netlist with the map's constants, ``gatesim`` passes all 24
runs, ``routing`` finds no open, short or rule violation and ``drc`` none.
The record fails because its rows hold the ECO before this one. They are
renewed by a whole run with ``--record``, which was not made.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Before (make signoff on commit 18ec158)
     - After
   * - setup slack, func, SS
     - +106.8 ps
     - +66.4 ps
   * - hold slack, FF
     - +12.8 ps
     - +10.6 ps
   * - placed cells, cell area, utilization
     - 33,375, 3,812.6 um2, 54.7%
     - 23,338, 3,331.3 um2, 50.8%
   * - cells added, removed
     - 10,631, 0
     - 3,347, 2,753
   * - power
     - 39.02 mW
     - 38.71 mW
   * - static drop, VDD and VSS
     - 0.35% and 0.50% (3.48 mV)
     - 0.37% and 0.52% (3.63 mV)

The drop on VSS misses the partition's 0.5% share by 0.13 mV at the knot
of repair buffers beside the left SRAM column, where the ECO before met it
by 0.02 mV. Power fell by 0.31 mW in all, but the current at that knot
rose: within 8 um of it stand 105 ``OAI221xp5`` in place of 104
``OAI22xp33`` and 10 more repair inverters, with 2.7 um2 more cell area
(53.6 against 50.9 um2). The
cause is read in the next section. Sign-off counts 50.8% utilization over the
core with the SRAMs' own outline, where ``make eco-targets`` counts 50.4%.

VSS drop at the broadcast drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The instances within 5 um of ``rebuffer2134`` were compared between the
frozen partition's sign-off run and the whole run above, by their power in
``power/instances.tsv`` and their place in ``ir/VSS.voltage.csv``. The box
draws 277.4 uW against 248.4 uW frozen. Almost all of the 29 uW is
switching power of the same 48 ``INVx3`` and 17 ``BUFx3`` repair buffers,
which were neither moved nor resized (21.2 and 6.1 uW more). The added,
removed and swapped cells in the box account for about 1 uW. Each of these
buffers drives 16 gates of a broadcast net of the transmit sequencer. The
ECO turned those gates from ``OAI22xp33`` into ``OAI221xp5``, and the map
kept the pin names, so the broadcast net, which reaches ``B1``, met the
new cell's heaviest input:

.. list-table:: Input capacitance at TT (fF)
   :header-rows: 1

   * - Cell
     - A1
     - A2
     - B1
     - B2
   * - ``OAI22xp33``
     - 0.423
     - 0.447
     - 0.381
     - 0.413
   * - ``OAI221xp5``
     - 0.469
     - 0.434
     - 0.514
     - 0.484

The reroute of these nets, whose pins all changed, also lengthened some of
them. In the TT SPEF ``net2134`` carries 18.0 fF frozen and 18.3 fF in the
ECO before, and ``net2145`` 17.7 and 20.9 fF.

Two changes were made. The cell map now takes, among the pin orders that
give a tied cell its function, the one whose largest rise of input
capacitance over the replaced cell is least (commit b99fb67). For
``OAI22xp33`` this swaps the two OR groups, so ``B1`` goes to ``A2``.
Sign-off's power and drop on that layout read 0.504% (3.53 mV) on VSS at
the same node. The wire of the rerouted nets kept most of the rise, so the
knot's drivers were then spread in the last legalisation of each repair
step (commit 0caff34). The 73 drivers of signal nets with more than eight
pins in the box from x 19.5 to 23.5 um and y 110.5 to 118.5 um get four
sites of padding each side and may move. In functional mode 54 cells
moved, the farthest by 1.6 um (median 0.3 um), and 228 nets were routed
again with no router violation. The clock buffer in the box is not a
signal driver and stays.

``signoff run signoff/lane_module_eco.toml --only power,ir -j 4 --out
build/signoff/lane_eco_ir2`` on the layout of commit 0caff34 gave::

    PASS  power        4 of 4 items passed, 299 s
    FAIL  ir           2 of 3 items passed, 372 s
            fail pending/drop/VSS: nothing fails under the pending row lane_module_eco:ir:drop/VSS: remove the row

The row was removed from the pending list. The drop solver's own summary
of that run::

    VSS  Worstcase IR drop: 2.08e-03 V   Percentage drop  : 0.30 %
    VDD  Worstcase IR drop: 2.16e-03 V   Percentage drop  : 0.31 %

.. list-table:: Drop and timing of the partition ECO
   :header-rows: 1

   * - Figure
     - Area recovery (commit 1ebf502)
     - Pin order (b99fb67)
     - Drivers spread (0caff34)
   * - VSS drop
     - 0.518% (3.63 mV)
     - 0.504% (3.53 mV)
     - 0.30% (2.08 mV)
   * - VDD drop
     - 0.37%
     - not read
     - 0.31% (2.16 mV)
   * - power
     - 38.71 mW
     - 38.70 mW
     - 38.70 mW
   * - setup, func, SS, router
     - 48.6 ps
     - 94.6 ps
     - 94.3 ps
   * - hold, FF, router
     - 11.1 ps
     - 11.1 ps
     - 11.1 ps
   * - setup and hold, sign-off
     - +66.4 and +10.6 ps
     - +111.7 and +10.4 ps
     - +111.5 and +10.4 ps
   * - utilization (``make eco-targets``)
     - 50.4%
     - 50.4%
     - 50.4%

The worst VSS node is now ``FILLER_427_358`` at (20.47, 116.64) and the
worst VDD node ``rebuffer2114`` at (20.98, 117.45), both still in the knot.
``signoff run signoff/lane_module_eco.toml --only timing -j 2 --out
build/signoff/lane_eco_timing2`` passed its eight checks on the last
layout (setup_slack_ns=0.11149, hold_slack_ns=0.010383 over both modes).
The pin order raised setup at SS by 45 ps, and that path was not traced.
The layouts came from ``make eco-lane_module`` at six threads. ``signoff run signoff/lane_module_eco.toml -j 6 --out
build/signoff/lane_eco_whole`` ran whole on the last layout in 16 minutes.
It passed 29 checks, ``frozen``, ``equiv``, ``ir``, ``drc``, ``lvs``,
``gatesim`` and ``mutants`` among them, and failed ``record`` alone, whose
rows still hold the ECO before the area recovery::

    PASS  ir           2 of 2 items passed, 700 s
    FAIL  record       22 of 24 items passed, 0 s
            fail cell_area_um2: 3337.9, recorded as 3812.6 (within 76.3)
            fail synth_cells: 16249, recorded as 21190 (within 424)
    SIGNOFF FAIL lane_module_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The run was made without ``--record``, so the rows are not renewed.

Effect on the top
~~~~~~~~~~~~~~~~~

``make eco-d2d_adapter`` builds on these views and GDS. The views ask up to
5 ps more hold at the partition's inputs than the frozen ones, since the
partition now pads to 11 to 12 ps instead of 15, and with its frozen 10 ps
margin the top's extracted hold at FF read -0.9 ps, from ``scan_in[19]``
into ``u_lane1``. With 15 ps (commit 1ebf502) the top reads +10.5 ps of hold
at FF and +12.3 ps of setup at SS in both modes, against +4.0 and +3.8 ps
in the recorded top ECO. Its repairs added 11,702 cells, 1,105 more than
with 10 ps, and the router left no violation.

Floor
~~~~~

49% is not reached under the ECO's rules: the outline, pins and SRAMs kept,
no new synthesis, only touched nets routed again. The last attempt is
165.6 um2 over it. What sets the floor is the cells that the update takes
away, each of which costs area to replace.

.. list-table::
   :header-rows: 1

   * - Cause
     - Area over the frozen layout (um2)
   * - four-input cells as ``OAI221xp5``, ``AOI221xp5`` and kin
     - +72.7
   * - their 514 ties
     - +22.5
   * - buffers from repair, against the 2,753 hold buffers removed
     - +86.0
   * - 1,467 port buffers from ``HB1xp67`` to ``BUFx3``
     - +42.8
   * - ``BUFx2`` to ``BUFx3`` and the rest
     - +0.5

No kept cell gives more delay per area at FF than about 225 ps per um2
(``NOR2xp33`` and ``NAND2xp33``, which invert), against 480 for
``HB4xp67``, so hold padding can't come back to its frozen area, and no
kept cell with four or five inputs is smaller than ``OAI221xp5``. Every
cell outside the hold buffers that has a smaller variant of the same
function would give 55.3 um2 if all went to that variant, which still
leaves the partition at 49.9%.

