Sign-off of the routed partition
================================

The routed and filled partition (hold margin 15 ps) was run through the
whole sign-off once, ``signoff run signoff/lane_module.toml -j 4``, in 44
minutes. Its GDS comes from ``make lane_module-gds`` and its netlists from
``make lane_module-final``. Before it, the timing groups alone
(``make lane_module-signoff-timing``) had passed on the same layout in 8
minutes.

All layout and timing checks passed::

    PASS  placement    4 of 4 items passed, 143 s
    PASS  grid         7 of 7 items passed, 170 s
    PASS  lvs          7 of 7 items passed, 177 s
    PASS  routing      6 of 6 items passed, 1705 s
    PASS  drc          3 of 3 items passed, 2268 s
    PASS  slack        42 of 42 items passed, 661 s
    PASS  clocks       16 of 16 items passed, 1772 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  gatesim      18 of 18 items passed, 2089 s

Three checks failed, none of them on the layout:

* ``crossings``: the configuration lists no ``[[crossing]]``, so its 1,463
  crossings are unlisted. They are the FIFO entries read in the core domain,
  the write-pointer phase into ``u_phase_sync`` and the core reset into the
  ``fwd_clk`` reset synchroniser, the three schemes of the clock plan. The
  scan chains keep ``u_phase_sync``'s first stage ahead of its second stage,
  so no chain ends on it.
* ``mutants``: the bench caught 25 of 30 mutants (83.3%, at least 85
  needed) and 12 of 20 in control logic (60%, at least 70), mostly in
  ``lane_training`` and ``config_slave``.
* ``record``: ``runs/signoff.csv`` has no row for ``lane_module`` yet.

Not judged: ``antenna`` (ASAP7 has no antenna rules), ``frozen``, ``rebuilt``,
``levels`` and ``faults``, which the configuration does not use. The DRC deck
ran on 36 of the die's 128 windows. LVS traced the GDS's metal to the cells'
pins, since ASAP7 has no LVS deck, and took the SRAMs as their LEF pins.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - 166.3 / 267.3 / 309.7 ps
   * - hold slack, func, SS / TT / FF
     - 33.2 / 20.2 / 9.4 ps
   * - clock latency (``core_clk``, SS), skew, port skew
     - 147.8 ps, 7.4 ps, 4.0 ps
   * - clock slew at TT
     - 28.7 ps
   * - placed cells, cell area, SRAMs, utilization
     - 22,693, 3,094.7 um2, 2,809.0 um2, 48.8%
   * - wire length, vias, router violations, DRC violations
     - 227,705 um, 256,680, 0, 0
   * - power (workload at 943 ps), of it the SRAMs
     - 36.9 mW, 23.9 mW
   * - static drop
     - 0.31% (2.2 mV), limit 0.5%

Whole run on the frozen RTL
---------------------------

With the crossings listed, the bench's frames run and sharper training
checks, and the layout unchanged, the whole run was repeated on commit
31015aa, ``make lane_module-signoff SIGNOFF_FLAGS=--record THREADS=6``, in
35 minutes. An earlier whole run on the same layout (``--out
build/signoff/lane_first``, 42 minutes) had also passed, while the bench was
still being extended::

    PASS  crossings    5 of 5 items passed, 488 s
    PASS  slack        42 of 42 items passed, 257 s
    PASS  drc          3 of 3 items passed, 1735 s
    PASS  coverage     3 of 3 items passed, 1655 s
    PASS  gatesim      22 of 22 items passed, 1929 s
    PASS  mutants      2 of 2 items passed, 2090 s
    SIGNOFF PASS lane_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the table above is unchanged. Coverage is 99.6% of lines
and 99.1% of branches, and the mutants check caught 29 of 30 and 17 of 20 in
control logic. The four survivors (17, 92, 96 and 97) are explained in the
verification plan (Surviving mutants). The DRC deck again ran on 36 of the
128 windows, and 16,997 markers in 9 rules that stock blocks also break were
not judged. ``runs/signoff.csv`` was written by this run.

Whole run after the read-point change
-------------------------------------

The partition's RTL changed after freeze for review case R2-5 (commit
65f36b8), and the bench gained the retrain_edge run. The layout was
rebuilt from synthesis on the same floorplan, outline, pins and SRAM
places, and signed off by ``make signoff`` from a clean checkout of commit
d5cfac3 (eight threads, in 29 minutes beside the top's layout)::

    PASS  grid         7 of 7 items passed, 104 s
    PASS  slack        42 of 42 items passed, 183 s
    PASS  crossings    5 of 5 items passed, 339 s
    PASS  power        4 of 4 items passed, 1230 s
    PASS  coverage     3 of 3 items passed, 1244 s
    PASS  ir           2 of 2 items passed, 1417 s
    PASS  drc          3 of 3 items passed, 1462 s
    PASS  gatesim      24 of 24 items passed, 1624 s
    PASS  mutants      2 of 2 items passed, 1774 s
    SIGNOFF PASS lane_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (commit 31015aa)
     - After R2-5 (commit d5cfac3)
   * - synthesized cells
     - 16,076
     - 16,249
   * - placed cells, taps left out
     - 22,691
     - 22,744
   * - setup slack at SS
     - +166.3 ps
     - +149.2 ps
   * - hold slack at FF
     - +9.4 ps
     - +12.4 ps
   * - utilization
     - 48.4%
     - 48.9%
   * - power
     - 36.94 mW
     - 36.95 mW
   * - static drop
     - 0.31%
     - 0.46% (3.2 mV), limit 0.5%
   * - coverage, lines and branches
     - 99.6% and 99.1%
     - 99.1% and 98.8%
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20

The drop rose from 0.31% to 0.46% with the same grid and nearly the same
power, and the margin to the 0.5% share is now 0.3 mV. The run's node
voltages (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the sign-off
folder), read in tiles of 10 um, place the worst node at x 20.4 um, y 115.0 um,
on the right edge of the left SRAM column: 3.2 mV on VSS and 1.9 mV on VDD.
Away from it no tile drops more than 1.4 mV. The node sits in a knot of 77
cells between x 19.5 and 23 um and y 112.5 and 117 um that draws 144 uW,
about three times the partition's mean power density. Most of them are the
repair buffers and inverters (BUFx3, INVx3, about 3.5 uW each against a
median cell's 0.15 uW) of the transmit sequencer's broadcast nets, each
of which drives 16 gates across the partition. The map of the earlier layout
was not kept, so the knot is the cause read on this layout, not a
comparison of the two. The partition's ECO layout has its worst node at the
same place (3.5 mV on VSS, 0.50%). The DRC deck ran on 36 of the 128 windows, and
17,294 markers in 11 rules that stock blocks also break were not judged.
``runs/signoff.csv`` holds this run's figures.
