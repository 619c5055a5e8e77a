Sign-off of the routed top
==========================

First whole run
---------------

The first whole run of the top, ``signoff run signoff/d2d_adapter.toml -j 5``
on the routed top of commit 28b3aa1, could not read the routed netlist. Each
of the 1,024 mesh repeaters had been created with the same name as the net
that it drives, which a Verilog netlist does not allow::

    ERROR rtl          0 of 1 items passed, 41 s
            error run: yosys exited with 1: .../layout/final.v:135152: ERROR: Cannot add cell `\mesh_repeater_e_0' because a signal with the same name was already created at .../layout/final.v:14530.7-14530.24!
    FAIL  parasitics   0 of 3 items passed, 1541 s
            fail SS: 990 of 66563 loaded nets have no or partial parasitics (unrouted or open?): mesh_repeater_e_0, mesh_repeater_e_1, ...

The rtl, structure, crossings, equiv, power, ir and gatesim checks stopped on
the same error. Lock, size, design, placement, bench, coverage, lvs, grid,
macros, electrical, corners and slack passed. The run was stopped in its DRC
after 45 minutes, because the layout had to be rebuilt. The floorplan now
names each repeater's output net ``<repeater>_out``. The rebuilt layout has
the same timing, no router violation and no overflow, and sign-off's
parasitics check passed on it
(``--only parasitics,gatesim``).

Whole run
---------

With the repeaters' nets renamed, the inserted scan and the 122 crossings
listed, the whole run was made on commit 534c33b,
``make d2d_adapter-signoff SIGNOFF_FLAGS=--record THREADS=6``, in 95
minutes, most of them in DRC. It read the partition's whole run of the same
RTL and GDS for the check of levels::

    PASS  equiv        6 of 6 items passed, 254 s
    PASS  crossings    8 of 8 items passed, 345 s
    PASS  coverage     3 of 3 items passed, 555 s
    PASS  bench        22 of 22 items passed, 798 s
    PASS  lvs          7 of 7 items passed, 1003 s
    PASS  gatesim      22 of 22 items passed, 1323 s
    PASS  slack        42 of 42 items passed, 1327 s
    ERROR power        0 of 1 items passed, 1420 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 1420 s
    PASS  clocks       16 of 16 items passed, 4539 s
    PASS  mutants      2 of 2 items passed, 4552 s
    PASS  sdc          29 of 29 items passed, 4559 s
    PASS  routing      6 of 6 items passed, 5137 s
    FAIL  drc          3 of 5 items passed, 5685 s
            fail rule/M6.W.2: 1695 of 'Max. vertical width of M6 : 640nm' at (352.81, 168.80) in d2d_adapter, ...; stock blocks have none
            fail rule/V7.M7.EN.1: 136 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (186.92, 49.58) in d2d_adapter, ...; stock blocks have none
            note: the deck ran on 282 of the die's 1406 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL d2d_adapter (not signed off): 26 passed; failed: power, ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Figures of the whole run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +25.3 / +139.4 / +204.6 ps
   * - hold slack, func, SS / TT / FF
     - +28.5 / +19.9 / +9.9 ps
   * - setup slack, shift, SS
     - +305.2 ps
   * - ``core_clk`` arrival at SS, port skew, clock slew at TT
     - 349.2 ps, 16.8 ps (at most 47.2), 28.1 ps
   * - coverage, lines and branches
     - 99.7%, 99.3%
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
   * - placed cells, cell area, partitions, utilization
     - 56,298, 7,210 um2, 101,643 um2, 79.5%
   * - wire length, vias, router violations
     - 1,383,271 um, 758,037, 0
   * - DRC markers judged, in stock rules
     - 1,831, 207,709

The power check stopped on the configuration, which named the SRAM's 3 mW
at the top although the SRAMs stand inside the partitions, whose run carries
their power. Without that line it passes, and each partition counts with the
36.94 mW of its own run.

Static drop
-----------

``make d2d_adapter-signoff-ir`` runs the power and drop checks alone. At the
routed block's 360.2 mW, 8 x 36.94 mW in the partitions and 64.7 mW in the
top's own cells, the drop is over the top's 2.0% on both rails.

.. list-table::
   :header-rows: 1

   * - Feed points
     - VDD
     - VSS
     - Top's own cells, VDD and VSS
   * - one point on each M9 strap under each pad, at the pad's centre
     - 3.79%, at u_lane7
     - 4.75%, at u_lane5
     - 2.27%, 2.81%
   * - nine points 1.8 um apart along each strap under each pad
     - 3.03%, at u_lane7
     - 3.24%, at u_lane4
     - 1.43%, 1.39%

The first row comes from ``--only power,ir`` with the centre points, the
second from the same run with the points spread over each pad's footprint,
as the floorplan now writes them. The worst drop lies at the centre of each
partition. In the check's current file (ir/VDD.current.csv) each
partition's current enters its M5 supply pins, which run the partition's
full height, at their middle (y = 86.4 um), so the M8 straps along the
partitions' centre line carry it, up to 6.9 mA in one segment.
The grid was sized by the flow's own drop analysis
(runs/top_ir_first_floorplan.rst), which took M8 and M9 at 8.4 and 8.9
mohm a square from the extraction rules, where sign-off takes the PDK's 0.4
ohm a square. The drop and the DRC faults stand in signoff/pending.

DRC
---

Every marker of both failing rules lies in the via stacks from M5 to M8 of
the top's grid, in the bands and channels and over the partitions alike.
The stacks land on M6 pads 0.054 um wide and 1.536 um tall under the 1.6 um
M8 straps, which breaks the largest width of 0.64 um across M6, and some of
their V7 cuts lie in M7 pads of 32 nm. The partition's own grid ends on M5
and passed DRC. The grid's stacks are to be built from arrays short enough
for M6, in the same rework as the straps for the drop.

Checks of the project's own
---------------------------

On the same layouts, flat timing of the whole block is unchanged (func
+13.0 ps at SS and +10.1 ps at FF, shift +275.9 ps and +10.1 ps), all 57
chains of the block shift (``make d2d_adapter-scan-sim``), no control output
of either routed level is unknown after reset (``make reset-check-gates``),
and ``make targets TARGETS_TOP_REPORT=build/d2d_adapter/signoff_ir/report.json``
passes every target but the top's drop::

    PASS channels: 7 channels of 10.368 to 10.368 um (widest u_lane6 to u_lane7), at most 12.0 um
    PASS signal_layers top: 66563 nets up to M7, at most M7
    PASS power_only_layers top: M8 and M9 carry only VDD, VSS (power and ground)
    PASS slvt_share block (8 partitions and the top): 4.9% (11704 of 237842 logic cells, without fill, tap, decap and macros), at most 28.0%
    FAIL ir_drop top VDD: 3.026% of the supply, at most 2.0%
    FAIL ir_drop top VSS: 3.238% of the supply, at most 2.0%
    FAIL ir_drop total VDD: 0.297 + 3.026 = 3.324% of the supply, at most 2.5%
    FAIL ir_drop total VSS: 0.311 + 3.238 = 3.549% of the supply, at most 2.5%
    24 passed, 4 failed

Whole run of make signoff with the rebuilt grid
-----------------------------------------------

``make signoff`` was run in one piece from a clean checkout of commit
d5cfac3 with ``build`` a link to an empty folder, ``SIGNOFF_FLAGS=--record``
and four steps side by side. It holds the read-point change, the mesh
link's inverters held beside their registers and the rebuilt grid of
runs/top_ir_grid.rst. The top's whole run took 92 minutes at eight
threads::

    PASS  crossings    8 of 8 items passed, 286 s
    PASS  gatesim      24 of 24 items passed, 1334 s
    PASS  slack        42 of 42 items passed, 1664 s
    PASS  lvs          7 of 7 items passed, 1700 s
    PASS  power        12 of 12 items passed, 1936 s
    OPEN  ir           1 of 2 items passed, 2631 s
            fail drop/VDD: 2.1469 % (at most 2), 15 mV at u_lane0 (54.3, 86.4)
    PASS  mutants      2 of 2 items passed, 3585 s
    PASS  drc          3 of 3 items passed, 4736 s
    PASS  sdc          29 of 29 items passed, 5047 s
    SIGNOFF OPEN d2d_adapter (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Both DRC rules of the first grid are gone. The deck ran on 282 of the
1,406 windows, and a second run on another draw (``make
d2d_adapter-drc-seed``, seed 7) passed as well, so 564 windows were judged
in all; 171,185 and 169,318 markers in 15 rules that stock blocks also
break were not judged. The drop is the one open check, at the middle of
the end partitions (runs/top_ir_grid.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run of commit 534c33b
     - ``make signoff`` on commit d5cfac3
   * - setup slack at SS
     - +25.3 ps
     - +23.7 ps
   * - hold slack at FF
     - +9.9 ps
     - +6.7 ps
   * - flat timing of the block, func, setup at SS and hold at FF
     - +13.0 ps, +10.1 ps
     - +74.9 ps, +11.7 ps
   * - static drop at the partitions, VDD and VSS
     - 3.03%, 3.24%
     - 2.15%, 1.89%
   * - DRC markers in judged rules
     - 1,831 in 282 windows
     - 0 in 282 windows, and 0 in 282 more
   * - power
     - 360.2 mW
     - 355.1 mW
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - 99.3%, 99.0%
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

Every chain of the block shifts, no control output of either routed level
is unknown after reset, and flat timing in shift mode reads +418.2 ps of
setup at SS and +11.7 ps of hold at FF. ``make targets`` passes 27 targets
and fails the top's share on VDD alone, while the drop from bump to cell is
2.413% on VDD and 2.343% on VSS against 2.5%::

    FAIL ir_drop top VDD: 2.147% of the supply, at most 2.0%
    PASS ir_drop top VSS: 1.885% of the supply, at most 2.0%
    PASS ir_drop total VDD: 0.266 + 2.147 = 2.413% of the supply, at most 2.5%
    PASS ir_drop total VSS: 0.457 + 1.885 = 2.343% of the supply, at most 2.5%

Hold at FF fell from +9.9 to +6.7 ps with the new layout, and the whole
``make signoff`` took 124 minutes. ``runs/signoff.csv`` holds the figures of
this run.
