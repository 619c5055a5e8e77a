Kit update ECO
==============

The late kit update withdraws a set of small and four-input cells from the
R, L and SL flavours of the ASAP7 library and raises the capacitance of M2 to
M5 by 8% per unit length (Specification, Late kit update). The frozen design
was routed on the kit as installed, so both levels hold withdrawn cells and
are timed at the old capacitance. The ECO brings both levels onto the
updated kit. It is a set of scripts that start from the frozen routed
databases, as the frozen flows build them, and work on the partition master
first and then on the top, which reads the partition's ECO views. The RTL,
constraints and flow scripts of the frozen design are not changed, and the
ECO changes no function.

Withdrawn cells
---------------

The update is applied by ``eco/kit_update.py``, which reads the installed
Liberty. Cells are withdrawn by two rules. A cell is withdrawn by name when
its base name is one of the six listed below. A cell is withdrawn by function
when it is combinational, has exactly one output and four inputs, depends on
all four, and its output function is the complement of a monotone and-or of
the inputs. NAND4 and NOR4 are excluded. The function rule finds exactly the
eight families that the specification names, in every flavour.

.. list-table::
   :header-rows: 1

   * - Rule
     - Cells in each of R, L and SL
   * - name
     - ``INVxp33``, ``HB1xp67``, ``HB2xp67``, ``HB3xp67``, ``HB4xp67``,
       ``BUFx2``
   * - function
     - ``AOI211x1``, ``AOI211xp5``, ``AOI22x1``, ``AOI22xp33``,
       ``AOI22xp5``, ``AOI31xp33``, ``AOI31xp67``, ``OAI211xp5``,
       ``OAI22x1``, ``OAI22xp33``, ``OAI22xp5``, ``OAI31xp33``,
       ``OAI31xp67``, ``A2O1A1Ixp33``, ``O2A1O1Ixp33``, ``O2A1O1Ixp5``

This is 22 cells a flavour and 66 in all. Every cell is listed with its
flavour and rule, and for the function rule with its Liberty function, in
``withdrawn.txt`` of the updated platform.

Updated platform
----------------

``make kit-update`` writes the updated platform to
``$(BUILD)/kit_update/platform`` and writes it again when the script
changes. Nothing of the kit is copied into the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``lib/NLDM/*.lib``, ``*.lib.gz``
     - the SEQ, INVBUF, SIMPLE, AO and OA libraries of RVT, LVT and SLVT at
       SS, TT and FF (45 files), without the withdrawn cells, under their
       installed names; compressed files are written compressed
   * - ``lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef``
     - the cell LEFs without the withdrawn cells (190 macros each, from 212)
   * - ``setRC.tcl``
     - ``set_layer_rc`` capacitance of M2 to M5 times 1.08
   * - ``rcx_patterns.rules``
     - coupling and fringe capacitance of every M2 to M5 table times 1.08
   * - ``withdrawn.txt``
     - the withdrawn cells with their rules
   * - technology LEF, SRAM LEF and Liberty
     - as installed
   * - other platform folders (``openRoad``, ``KLayout``, ``gds``,
       ``verilog`` and the rest)
     - links to the installed ones

The cell layouts and cell models behind the links still contain the
withdrawn cells. They are only looked up by the name of an instance, so a
netlist without withdrawn cells never reaches them.

In the extraction rules every table belongs to the layer of the wire
itself, and each row gives spacing, coupling, fringe and resistance. The
rows of the OVER, UNDER, DIAGUNDER and OVER-UNDER tables of metals 2 to 5
are scaled in their coupling and fringe columns (1,240 rows). The RESOVER
tables carry resistance only and are unchanged, as are the tables of a wire
on M6 over M5. The ``set_wire_rc`` lines of ``setRC.tcl`` give one value for
all layers and are left as installed, so estimates made from them before
global routing do not see the update.

.. list-table::
   :header-rows: 1

   * - Value
     - Installed
     - Updated
   * - ``setRC.tcl``, M2 capacitance (fF/um)
     - 0.184542
     - 0.199305
   * - ``setRC.tcl``, M5 capacitance (fF/um)
     - 0.171593
     - 0.185320
   * - rules, Metal 2 OVER 0 at 0.018 um, coupling
     - 9.61991e-05
     - 1.03895e-04
   * - rules, Metal 2 OVER 0 at 0.018 um, fringe
     - 8.84607e-06
     - 9.55376e-06

Checks
------

The script stops with a message and a non-zero exit when an expected cell,
layer or table is not found, when a file can't be parsed, when the corners
of a flavour disagree on the withdrawn cells, and when a Liberty file or LEF
of the result still contains a withdrawn cell. ``make kit-update`` then
reads the result back in the router: every LEF and Liberty file, a search
for each withdrawn cell and for three kept ones, ``setRC.tcl``, and the
extraction of a test layout with one 20 um wire on each of M2 to M6
(``tests/cases/eco_clean.def``), once with the installed rules and once with
the updated ones. The platform replaces the previous one only when this
passes.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Expected result
   * - ``kit-update``
     - installed platform
     - wire capacitance ratio 1.0800 on M2 to M5 and 1.0000 on M6
   * - ``kit-update-fails``
     - a rules table one row short
     - refused, the row is named
   * -
     - ``setRC.tcl`` without M4
     - refused
   * -
     - ``BUFx2`` taken out of one RVT library
     - refused, the corners disagree
   * -
     - the updated rules read as both the installed and the updated ones
     - refused, ratio 1.0000 on M2 to M5
   * - ``withdrawn-cells-clean``
     - ``tests/cases/eco_clean.def`` and ``eco_clean.v``
     - passes with no withdrawn instance
   * - ``withdrawn-cells-frozen``
     - the routed DEFs of both levels
     - passes only when the check fails with a count

``eco/withdrawn_cells.py`` counts the instances of withdrawn masters in a
DEF (its COMPONENTS section, whose declared count must match) or in a
Verilog netlist, by master. It exits with 1 when it finds any and with 2 when
an input can't be read. ``make withdrawn-cells`` runs it on the frozen routed
DEFs of both levels, which hold withdrawn cells, and ``make
eco-withdrawn-cells`` on the ECO's DEFs and netlists.

Withdrawn instances in the frozen layouts
-----------------------------------------

The counts below come from ``make withdrawn-cells-frozen`` at commit
31015aa, on the routed DEFs then in the build folder (sha256 beginning
ef54bcbca1667035 for the partition and 32c163acfe7a2f80 for the top). The
routed Verilog netlists of both levels gave the same counts. The partition
holds 10,198 withdrawn instances of 22,697 cells without fill and tap, and the
top 23,007 of 56,306. With eight copies of the partition the block holds
104,591.

.. list-table:: Partition ``lane_module``
   :header-rows: 1

   * - Cell
     - R
     - L
     - SL
   * - ``OAI22xp33``
     - 4,580
     - 1
     -
   * - ``HB1xp67``
     - 2,277
     -
     - 1,210
   * - ``INVxp33``
     - 744
     -
     -
   * - ``HB4xp67``
     - 475
     -
     -
   * - ``HB3xp67``
     - 321
     -
     -
   * - ``BUFx2``
     - 204
     -
     -
   * - ``HB2xp67``
     - 71
     -
     -
   * - ``OAI22xp5``
     - 70
     - 1
     - 2
   * - ``OAI211xp5``
     - 67
     - 2
     - 8
   * - ``AOI22xp33``
     - 65
     -
     -
   * - ``AOI211xp5``
     - 25
     -
     -
   * - ``O2A1O1Ixp33``
     - 22
     -
     -
   * - ``A2O1A1Ixp33``
     - 16
     - 2
     -
   * - ``AOI22xp5``
     - 13
     -
     -
   * - ``AOI31xp33``
     - 12
     -
     -
   * - ``OAI31xp33``
     - 7
     -
     -
   * - ``OAI22x1``
     - 2
     -
     -
   * - ``AOI211x1``
     - 1
     -
     -

.. list-table:: Top ``d2d_adapter``
   :header-rows: 1

   * - Cell
     - R
     - L
     - SL
   * - ``BUFx2``
     - 21,499
     - 1,507
     -
   * - ``OAI22x1``
     - 1
     -
     -

The top's dont-use list excludes every xp cell, so only ``BUFx2`` and one
``OAI22x1`` remain there. The partition's dont-use list names only the x4
flops without a scan twin, so the partition holds xp cells as well, most of
them ``OAI22xp33`` and ``HB1xp67`` to ``HB4xp67``.


Replacement cells
-----------------

``eco/cell_map.py`` derives the replacement of every withdrawn cell from the
functions in the installed Liberty of its own flavour. The candidates are
the kept single-output combinational cells that the level's dont-use list
allows. The rule is applied in this order:

1. A kept cell with the same function under some order of its inputs, the
   smallest by area. ``INVxp33`` (to ``INVx1``), ``BUFx2`` and the hold
   buffers ``HB1xp67`` to ``HB4xp67`` (to ``BUFx3``) have one.
2. Otherwise the smallest of two kinds of replacement. One is a kept cell
   with one input more, held at 0 or 1 by a tie cell, such as ``OAI221xp5``
   with ``C`` high for ``OAI22xp33``. The other is a pair of kept cells, the
   output of the first driving one input of the second, that together give
   the function with every input used once. The area of the tie is left out
   of the comparison, because the cells of one flavour in a square of
   8.64 um share one.

A hold buffer keeps no delay of its own in the map. Only the port buffers,
which are dont_touch, are replaced by it. Every other instance of a hold
buffer is removed by the replacement step, and hold is repaired again with
the kept cells at the updated capacitance (see Flow). The kept buffers give
about half the delay per area of the withdrawn hold buffers at FF. In the
installed FF Liberty, at 20 ps of input slew and 1.5 fF of load,
``BUFx4`` takes 22 ps and ``HB4xp67`` of the same area 49 ps, so a replacement matched to each buffer's delay cost more area than
a repair that pads only the ends that miss.

The map is written for each level, so it follows each dont-use list. The
partition may use the remaining xp cells, while the top's list bars them,
and with them every cell that a tie would make smaller than a pair.

.. list-table:: Map of the R flavour (L and SL alike)
   :header-rows: 1

   * - Withdrawn
     - Partition
     - Top
   * - ``OAI22x1``, ``OAI22xp33``, ``OAI22xp5``
     - ``OAI221xp5``, ``C`` tied high
     - ``OA22x2`` into ``INVx1``
   * - ``AOI22x1``, ``AOI22xp33``, ``AOI22xp5``
     - ``AOI221xp5``, ``C`` tied low
     - ``AO22x1`` into ``INVx1``
   * - ``AOI211x1``, ``AOI211xp5``
     - ``AOI221xp5``, ``A1`` tied high
     - ``AO21x1`` into ``NOR2x1``
   * - ``OAI211xp5``
     - ``OAI221xp5``, ``A1`` tied low
     - ``OA211x2`` into ``INVx1``
   * - ``AOI31xp33``, ``AOI31xp67``
     - ``AOI311xp33``, ``B`` tied low
     - ``AND3x1`` into ``NOR2x1``
   * - ``OAI31xp33``, ``OAI31xp67``
     - ``OAI311xp33``, ``B1`` tied high
     - ``OR3x1`` into ``NAND2x1``
   * - ``A2O1A1Ixp33``
     - ``A2O1A1O1Ixp25``, ``D`` tied low
     - ``AO21x1`` into ``NAND2x1``
   * - ``O2A1O1Ixp33``, ``O2A1O1Ixp5``
     - ``A2O1A1O1Ixp25``, ``A1`` tied high
     - ``OA21x2`` into ``NOR2x1``
   * - ``INVxp33``
     - ``INVx1``
     - ``INVx1``
   * - ``BUFx2``
     - ``BUFx3``
     - ``BUFx3``
   * - ``HB1xp67`` to ``HB4xp67``
     - ``BUFx3`` for a port buffer, otherwise removed
     - as the partition (the top holds none)

The map picks the smallest cells, so the replacement is sized for its load
by the repair that follows: electrical repair at SS, then setup repair,
which sizes every cell before routing, and hold repair at FF. In the
reference netlist of the equivalence check (``eco/remap_netlist.py``) a tied
input is a constant.

Of the pin orders that give a tied cell its function, the map takes the one
whose largest rise of input capacitance over the replaced cell is least.
For ``OAI22xp33`` the two OR groups change places, so ``B1`` (0.38 fF) goes
to ``A2`` of ``OAI221xp5`` (0.43 fF) rather than ``B1`` (0.51 fF).

Flow
----

Both levels run the same steps on their frozen routed database. Every
session takes the updated platform: its Liberty at SS and FF, its
``setRC.tcl`` for estimated wires and its extraction rules.

1. Replacement (``eco/swap.tcl``). Fill is removed. Every hold buffer that
   is not dont_touch (``ECO_HOLD_BUFFERS``) is taken out and its input and
   output nets are joined, under the name of the net with a port, if any. A
   withdrawn instance with a one-cell replacement of the same pins is
   swapped in place and keeps its name. A cell with a tied input, or a pair,
   keeps the name for its first cell. The second cell of a pair is named
   after it with ``_eco`` and the net between them with ``_eco_link``. Tied
   inputs go to a ``TIEHIx1`` or ``TIELOx1`` of the cell's flavour, one for
   each square of 8.64 um, placed where the first cell that needs it stood.
   A tie ``eco_tieN`` drives the net ``eco_tieN_net``, since a net of the
   instance's own name would share its entry in the SPEF name map. Port
   buffers keep their dont-touch mark. The new cells are legalised with
   every other cell locked, and the nets whose pins changed lose their wires
   and are routed again incrementally (``global_route -start_incremental``
   and ``-end_incremental`` around ``dbWire_destroy``, then
   ``detailed_route``).
2. Repair on the global routes (``eco/lane_module_repair.tcl``,
   ``eco/d2d_adapter_repair.tcl``). The partition repairs design rules,
   setup at SS and hold at FF in functional mode in one session with both
   corners, then hold in shift mode. Hold is repaired to 12 ps on the global
   routes, with buffers only at ends that miss. After the reroute each
   repair step extracts the routes and repairs hold again to 11 ps, because the
   global routes misjudge the clock arrival at scan links by up to 4 ps,
   and routes the touched nets once more. For this pass the SRAMs' clock
   pins take 4 ps more hold uncertainty, since the sign-off's extraction
   reads the hold of paths into them 4.1 ps shorter. Sign-off asks for
   10 ps at FF on top of the constraints' 8 ps of hold uncertainty. The top
   repairs hold to 15 ps, 5 ps over the frozen flow's margin, because the
   partition's ECO views ask up to 5 ps more hold at its inputs than the
   frozen views did. It keeps the frozen global route stage's sizing of
   drivers whose slew is over 256 ps, and repairs one corner a session:
   setup, hold and slew at SS in functional mode, hold at FF in functional
   mode, then hold at FF in shift mode. A snapshot of every cell and net is
   taken before each repair. Only added or resized cells move in
   legalisation, and only nets whose pins changed, or whose cells were
   resized or moved, are routed again. At the partition, the drivers of the
   transmit sequencer's broadcast nets beside the left SRAM column (box from
   x 19.5 to 23.5 um, y 110.5 to 118.5 um) get four sites of padding and may
   move in the last legalisation of each step, which spreads the current
   that set the worst VSS drop. The top then times its routed layout on the
   extraction, at FF in each mode, and mends only the ends under its routed
   margin of 12 ps, as its frozen flow does after the detailed route.
3. Fill, the final database, DEF and netlist, by the frozen flows' own
   ``final.tcl``.
4. At the partition, the LEF and the Liberty of SS, TT and FF, each corner in
   a session of its own from ``views.sdc`` (no ``set_driving_cell``), by the
   frozen flow's ``views.tcl``. At the top, the GDS merged with the
   partition's ECO GDS, by the frozen flow's ``gds.py``.
5. Timing, extracted, in both modes at SS and FF, for four layouts: the
   frozen layout on the installed kit, the frozen layout with the updated
   rules (its cells still on the installed Liberty), the layout with every
   withdrawn cell replaced and before repair, and the final layout.

Outlines, pins, pin order, the SRAMs of the partition and the partitions of
the top are not touched by any step, and the scan chains are not restitched.

.. list-table:: Files of ``make eco``
   :header-rows: 1

   * - Folder
     - Files
   * - ``$(BUILD)/lane_module_eco``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``,
       ``views/lane_module.lef``, ``views/lane_module_slow.lib``,
       ``views/lane_module_typical.lib``, ``views/lane_module_fast.lib``,
       ``synth.v``, ``cell_map.txt``, ``reports/timing.txt``
   * - ``$(BUILD)/d2d_adapter_eco``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``, ``synth.v``,
       ``cell_map.txt``, ``reports/timing.txt``

``make eco`` runs ``eco-lane_module`` and then ``eco-d2d_adapter``. The
frozen databases, the frozen synthesized netlists and, for the top, the
partition's ECO views are never prerequisites: their hashes go into a list
of inputs, as in the frozen flows, so that a target of the ECO never
rebuilds the frozen flow. ``ECO_LANE_FROZEN`` and ``ECO_TOP_FROZEN`` name the
frozen build folders.

Sign-off configuration
----------------------

``signoff/lane_module_eco.toml`` and ``signoff/d2d_adapter_eco.toml``
include each level's locked limits unchanged and otherwise repeat the
frozen configurations, with these differences:

- ``[platform]`` gives the updated cell LEFs and the installed cell GDS.
  A LEF with the abstracts of the withdrawn cells alone
  (``$(BUILD)/eco/withdrawn.lef``, from ``eco/withdrawn_lef.py``) is listed
  last, because the frozen start of ``[frozen]`` still holds those cells and
  is read with these LEFs. The updated Liberty has none of them.
- ``[[corner]]`` gives SS, TT and FF the updated Liberty and the updated
  extraction rules.
- ``[files] synth`` is the frozen synthesized netlist with the level's cell
  map applied (``eco/remap_netlist.py``), the reference of the equivalence
  check. The rtl check compares the layout with the RTL itself.
- ``[frozen]`` starts from the frozen routed DEF and keeps the ports, the
  pin shapes, the pin order and the outline, which the top, or at the top
  the chiplet's neighbours, connect to. The partition also keeps its clock
  tree, since no clock cell is withdrawn and unchanged cells are locked
  while new ones are legalised. The top's clock tree is not kept, because
  its balancing delay buffers are ``BUFx2``.
- At the top, the partition's ``[[macro]]`` points at the ECO views, the ECO
  GDS and the ECO sign-off report.

ECO targets
-----------

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
   * - ``eco-withdrawn-cells``
     - no withdrawn instance in the ECO DEF and netlist of either level
   * - ``eco-sram``
     - every SRAM of the partition with the master, status, place and
       orientation of the frozen layout (``eco/sram_check.py``)
   * - ``eco-sram-fails``
     - the same check refuses ``tests/cases/eco_sram_moved.def``, in which
       ``u_tx_ram1.u_ram`` is moved up by 2.16 um
   * - ``eco-partitions``
     - every partition instance of the top where the frozen top has it
   * - ``eco-map-fails``
     - the map refuses a dont-use list that leaves no replacement, and the
       netlist step refuses a map without ``OAI22xp33_ASAP7_75t_R``
   * - ``eco-scan-sim``
     - scan shift through every chain of the ECO netlists of both levels,
       with the frozen chain reports
   * - ``eco-reset-check-gates``
     - the four-state reset check on the ECO netlists
   * - ``eco-flat-timing``
     - flat timing on the updated Liberty, with the top extracted by the
       updated rules and the partition's parasitics from its ECO sign-off
       run
   * - ``eco-targets``
     - ``scripts/check_targets.py`` on the ECO DEFs and sign-off reports
   * - ``eco-signoff-lane_module``
     - the partition's whole sign-off run
   * - ``eco-signoff-d2d_adapter``
     - the top's whole sign-off run, or the groups in ``ECO_TOP_GROUPS``

Results
-------

The figures below come from ``make signoff`` on a clean checkout of commit
aa50e49 (Release 1.1). Timing in the second table is the router's,
extracted with the platform of each row, and the runs that led to these
scripts are recorded in ``runs/eco_lane_module.rst`` and
``runs/eco_d2d_adapter.rst``.

.. list-table:: Changes
   :header-rows: 1

   * - Level
     - Withdrawn instances replaced
     - Cells added
     - Cells resized by repair
     - Cells moved
     - Nets routed again
   * - ``lane_module``
     - 7,033 (2,099 by one cell, 4,934 by one cell with a tied input), and
       2,753 hold buffers taken out
     - 3,400 (97 ties)
     - 303
     - 2,728
     - 17,616
   * - ``d2d_adapter``
     - 25,201 (25,200 by one cell, 1 by a pair)
     - 11,547
     - 5,809
     - 11,248
     - 69,632

The counts add up the steps of each level (``work/*.changes.txt`` of each
ECO folder), so a cell or net that two steps touch counts twice. Cells
added are ties, the second cell of a pair and repair's buffers. Cells
resized count only the sizes that repair changed, not the replacements.

.. list-table:: Worst slack, extracted (ps)
   :header-rows: 1

   * - Level and layout
     - Setup, func, SS
     - Hold, func, FF
     - Setup, shift, SS
     - Hold, shift, FF
   * - ``lane_module``, frozen, installed kit
     - 136.4
     - 12.7
     - 9,193.4
     - 12.7
   * - ``lane_module``, frozen, updated rules
     - 117.1
     - 12.9
     - 9,174.1
     - 12.9
   * - ``lane_module``, replaced, before repair
     - 16.7
     - -79.0
     - 9,073.7
     - -79.0
   * - ``lane_module``, ECO
     - 94.3
     - 11.1
     - 9,151.3
     - 11.1
   * - ``d2d_adapter``, frozen, installed kit
     - 24.1
     - 12.3
     - 405.8
     - 12.3
   * - ``d2d_adapter``, frozen, updated rules
     - 23.8
     - 12.6
     - 401.5
     - 12.6
   * - ``d2d_adapter``, replaced, on the partition's ECO views
     - 48.2
     - -1.9
     - 398.6
     - -1.9
   * - ``d2d_adapter``, ECO
     - 42.7
     - 12.2
     - 398.5
     - 12.2

In the partition the hold buffers taken out leave hold at -79 ps at FF
until repair pads the ends that miss with kept cells. At the top the
replacement of ``BUFx2`` by ``BUFx3`` and the partition's new views leave
hold 2 ps short, and repair on the global routes and then on the routed
wires brings it back over the margin.

Sign-off of the ECO layouts in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_module_eco``
     - ``d2d_adapter_eco``
   * - verdict
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (30 checks)
   * - setup slack at SS
     - +111.5 ps
     - +44.0 ps
   * - hold slack at FF
     - +10.4 ps
     - +11.6 ps
   * - static drop
     - 0.31% (2.2 mV) on VDD and 0.30% on VSS, limit 0.5%
     - 1.56% (10.9 mV) on VDD and 1.37% on VSS, limit 2.0%
   * - power
     - 26.79 mW (25.03 mW frozen)
     - 283.4 mW for the block (259.7 mW frozen)
   * - placed cells
     - 23,391 (22,744 frozen)
     - 68,444 (56,897 frozen)
   * - utilization
     - 50.8% in sign-off, 50.4% in ``make eco-targets`` (48.9% and 48.5%
       frozen)
     - not a target of the top

Flat timing of the whole ECO block (``make eco-flat-timing``) meets:
+55.9 ps of setup and +10.4 ps of hold in func, +411.1 ps and +10.4 ps in
shift, with no failing endpoint. No withdrawn cell is left at either level
(``final.def`` and ``final.v`` of both), the SRAMs and partitions keep their
frozen places, all 6 partition chains and 57 block chains shift, and the
four-state reset check passes on the ECO netlists. ``make eco-targets``
passes 28 of its 29 targets, the drop from bump to cell among them (1.87% on
VDD and 1.67% on VSS).

Open items
----------

- The partition's utilization, 50.4% of its core against the 45 to 49% of
  ``make targets`` (54.3% before the hold buffers were taken out and the
  four-input cells tied). The ECO keeps the outline, and the withdrawn
  cells cost 231 um2 over the frozen 3,106.8 um2: the tied four-input
  cells and their ties, hold padding with kept buffers, which give half the
  delay per area of the withdrawn hold buffers, and the port buffers.
- Hold at FF is +10.4 ps in the partition and +11.6 ps at the top, close
  to the 10 ps margin of the flows.

The utilization is listed in signoff/pending under ``eco-targets``.
