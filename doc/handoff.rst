Hand-off views
==============

Chip integration receives each level, the partition ``lane_module`` and the
top ``d2d_adapter``, as a folder of views. ``make handoff`` builds one folder
for each level in each of four revisions, frozen, after the kit update ECO,
after the functional ECO (revision 1.2) and revision 1.3, in
``$(BUILD)/handoff/<level>/frozen``, ``eco``, ``map`` and ``rev13``, and then
compares them. Revision 1.3 is laid out anew, and is held to the same
outline, pins and pin order as the others. ``make handoff-<level>-<revision>`` builds one folder alone. The views
are built, never committed.

Contents
--------

Each folder holds the files below, named after its level. The partition's
views are copies of those its own flow wrote, because the top was built on
exactly those files. The top's flow writes no views, so the top's are
written here.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Source
   * - ``<level>.gds``
     - layout, for the top with the partition's layout in every copy
     - ``final.gds`` of the level
   * - ``<level>.lef``
     - abstract, every layer that the level uses blocked over its outline
     - partition: its view; top: written from ``final.odb``
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing view at SS, TT and FF
     - partition: its views; top: written from ``final.odb``
   * - ``<level>.v``
     - routed netlist without fill and tap cells
     - ``final.v`` of the level
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of each sign-off corner
     - sign-off's extraction of the level
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - constraints of the functional and scan shift modes, flat, with the
       port budgets resolved on the level's layout
     - written from ``constraints/<level>`` and ``final.def`` of the level,
       for revision 1.3 from its own mode files (``func_rev13.sdc``,
       ``shift_rev13.sdc``), which add the phase FIFO's read bound
   * - ``<level>_pins.csv``
     - pin order
     - ``final.def`` of the level
   * - ``manifest.csv``
     - every other file of the folder, with its origin
     - written last

Every timing view is written in a session of its own with only that corner's
libraries loaded. With several corners loaded, each view would take the slow
corner's clock-to-output, which hides hold misses at the next level. The
top's view of a corner is written from its routed database with sign-off's
parasitics of that corner, the R and L cell libraries of that corner and the
partition's view of the same corner from the partition's folder of the same
state. The frozen top is timed on the kit as installed and both ECO tops on
the updated kit (``HANDOFF_LIB_DIR_eco``, ``HANDOFF_LIB_DIR_map``). The
functional ECO changes only the partition, so its top is the kit update ECO's
routed top on new partition views. Its views are written from the kit update
ECO's database (``HANDOFF_TOP_DB_map``), with its own sign-off parasitics and
the functional ECO's partition views, and the step stops unless the top's
DEF equals the DEF beside that database. Both levels' views are of the
functional mode, and the clock ports are left undriven, because a timing
view counts the clock port's driving cell into every arc. The partition's
views take this from ``constraints/lane_module/views.sdc``
(``views_rev13.sdc`` in revision 1.3). For the top,
the functional constraints are read with the ``set_driving_cell`` lines
narrowed to the inputs that carry no clock, since ``interface.sdc`` has no
switch for a timing view. The router leaves path exceptions with
``-through`` or ``-to`` out of the top's timing model and warns that the
model may be too tight.

Constraints
~~~~~~~~~~~

The project's constraints source sign-off's port budget helper, which is
not part of the hand-off. Their port delays count from the clock arrival at
a register near the mean arrival of the port's clock (``-reference_pin``),
and the top's neighbour clocks take the mean arrival at the ``core_clk``
registers as their source latency. Both are measured on the layout as the
constraints are read, so they differ from one corner to the next.

The hand-off SDC of each mode is written by OpenSTA's ``write_sdc`` from two
sessions on the level's routed DEF with sign-off's parasitics, one at SS and
one at FF, each reading the constraints as sign-off does, after the
parasitics and with ``::clock_tree_built`` set. The two are then joined
into one file, which needs nothing else:

.. list-table::
   :header-rows: 1

   * - Constraint
     - In the hand-off SDC
   * - port delay against a reference pin
     - a delay from the clock source, with the reference register's clock
       arrival added at an input and subtracted at an output. The ``-max``
       value takes the late arrival at SS and the ``-min`` value the early
       arrival at FF, which are the arrivals that OpenSTA uses for setup
       and hold. Each corner keeps its own reference register.
   * - source latency of ``phy_vclk``, ``fabric_vclk`` and ``mesh_vclk``
     - taken into the port delays against those clocks in the same way,
       the mean at SS into ``-max`` and the mean at FF into ``-min``. The
       clocks have no latency of their own in the file. Given the two means
       as ``-max`` and ``-min`` source latency, OpenSTA took the FF mean for
       the capturing edge of an output's setup check, 127 ps off at the
       frozen top, so the corners can't be kept apart on the clocks.
   * - propagated clocks
     - ``set_propagated_clock`` on every clock with a port, which the
       helper sets in the constraints
   * - every other constraint
     - as written, and it must be the same at both corners

Any other difference between the corners stops the step. The file holds
setup at SS and hold at FF. Setup at FF, hold at SS and either check at TT
take the clock arrivals of the other corner and are not exact. The
exceptions appear without the comments that give their reasons in
``constraints/<level>``, and the file's first lines name the constraints and
the layout that it was written from.

Each file is then read alone at SS and at FF, in a session that stops if the
helper's procedures are loaded, and must give the constraints' figures:
the worst slack and the total negative slack, setup at SS and hold at FF,
and for each check and capture clock the number of endpoints, the worst
slack and the total negative slack, within 0.01 ps, ten times the step of
OpenSTA's single-precision times at the 10 ns shift period. A file that differs
stops the folder. The figures are counted per clock so that a lost clock
shows even where the worst path lies elsewhere.

The kit has one set of extraction rules, so the three SPEF files of a level
are equal, as the manifest's hashes show.

Pin order
~~~~~~~~~

The pin order is read from the PINS section of the level's routed DEF. Each
signal pin must touch the die edge. North and south pins are listed from
west to east, east and west pins from south to north, and the supply pins
last, with the box around all of their shapes and edge ``-``.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``edge``
     - ``N``, ``E``, ``S`` or ``W``, or ``-`` for a supply pin
   * - ``order``
     - position along the edge, from 1
   * - ``name``, ``direction``, ``use``
     - as in the DEF
   * - ``layer``
     - layers of the pin's shapes
   * - ``x``, ``y``
     - centre of the pin's shapes, in um from the die origin
   * - ``width``, ``height``
     - size of the box around the pin's shapes, in um
   * - ``shapes``
     - number of shapes

Manifest
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``file``
     - path within the folder
   * - ``bytes``, ``sha256``
     - size and hash of the file
   * - ``source``
     - the file it was copied from, or the database or DEF it was written from
   * - ``made_by``
     - the make target or run folder that made the source, or the script of
       ``make handoff`` that wrote the file
   * - ``commit``
     - for a copy from the build folder, the commit of the checkout that owns
       that folder (``HANDOFF_CHECKOUT``), otherwise the commit of the
       checkout that ran ``make handoff``, with ``-dirty`` when the tracked
       files of that checkout differ from the commit
   * - ``signoff``
     - ``as signed off`` when the level's last sign-off run read the source
       with the same hash, ``changed since sign-off`` when it read another
       one, and empty when the source was not a sign-off input

The commit of a copy is that of its checkout at the time of the hand-off,
which is not always the commit it was built from. The ``signoff`` column and
the ``*.inputs`` records of the level's flow tie it to its inputs. A copy
whose hash differs from its source after copying stops the manifest, as does
a file of the folder that is not listed or a listed file that is missing.

Sources
-------

The levels are found through make variables. Their files are checked and
hashed in the recipes, never named as prerequisites, so that ``make
handoff`` never rebuilds a level. A missing file stops the run with its
name.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Holds
   * - ``HANDOFF_LANE_frozen``, ``HANDOFF_TOP_frozen``
     - ``$(BUILD)/lane_module``, ``$(BUILD)/d2d_adapter``
     - the frozen levels
   * - ``HANDOFF_LANE_eco``, ``HANDOFF_TOP_eco``
     - ``$(BUILD)/lane_module_eco``, ``$(BUILD)/d2d_adapter_eco``
     - the levels after the kit update ECO
   * - ``HANDOFF_LANE_map``, ``HANDOFF_TOP_map``
     - ``$(MAP_LANE_DIR)``, ``$(MAP_TOP_DIR)``
     - the levels after the functional ECO
   * - ``HANDOFF_RECORDS_frozen``
     - ``partition.inputs`` and ``gds.inputs`` of the frozen top's folder
     - the frozen top's records of the partition files it read
   * - ``HANDOFF_RECORDS_eco``
     - ``work/swap.inputs`` and ``gds.inputs`` of the ECO top's folder
     - the ECO top's records of the partition views that its first step
       read and of the partition GDS that its merge read
   * - ``HANDOFF_RECORDS_map``
     - ``signoff/report.json`` of the functional ECO top's folder
     - the inputs of the functional ECO top's whole sign-off run, which
       hold every partition view and the partition GDS with their hashes
   * - ``HANDOFF_TOP_DB_frozen``, ``_eco``, ``_map``
     - ``final.odb`` of the frozen top, of the ECO top, and of the ECO top
       again
     - the routed database of the top's LEF and Liberty views
   * - ``HANDOFF_LIB_DIR_frozen``, ``HANDOFF_LIB_DIR_eco``
     - the installed kit's and ``$(BUILD)/kit_update/platform/lib/NLDM``
     - cell libraries of the top's timing views and of the SDC sessions
   * - ``HANDOFF_LEF_DIR_frozen``, ``HANDOFF_LEF_DIR_eco``
     - the installed kit's and ``$(BUILD)/kit_update/platform/lef``
     - cell abstracts of the SDC sessions
   * - ``HANDOFF_CHECKOUT``
     - ``.``
     - the checkout whose build folder holds the levels

A level's folder must hold ``final.gds``, ``final.def``, ``final.v`` and
``signoff/parasitics/{SS,TT,FF}.spef``, and the partition's also
``views/lane_module.lef`` and ``views/lane_module_{slow,typical,fast}.lib``.
The top's database must sit beside a ``final.def`` equal to the top's own.

Checks
------

While a folder is written, each hand-off SDC is compared with the
constraints (``<level>_<state>_<mode>_<corner>``, as above). ``make
handoff`` ends with the checks below, which all run before the target fails
on any of them. ``make handoff-check`` runs them alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Compares
     - Passes when
   * - ``lane_module_lef``, ``d2d_adapter_lef``, and with ``_map``
     - the level's abstract, frozen and after the kit update ECO, and
       frozen and after the functional ECO
     - units, size, class, origin, every pin with its direction, use and
       shapes, and the obstructions are equal
   * - ``lane_module_pins``, ``d2d_adapter_pins``, and with ``_map``
     - the level's pin order, compared in the same pairs
     - every pin has the same edge, position, layer, direction and size,
       in the same order
   * - ``frozen_top_read``, ``eco_top_read``, ``map_top_read``
     - the top's records of the partition files it read with the
       partition's hand-off of the same state
     - each record names a file of the partition's folder of that state
       (``lane_module``, ``lane_module_eco`` or ``lane_module_map_eco``)
       whose hash is that of the hand-off copy, and the records name at
       least the LEF and one Liberty view

``make handoff-fails`` gives each check a bad input made by
``tests/cases/handoff_bad.py`` and passes only when the check refuses it
with its own message.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Expected result
   * - ``pin_moved``
     - the partition's ECO pin order with its first north pin moved by
       one pin step
     - ``lane_module_pins`` fails and names the pin
   * - ``lef_size``
     - the partition's ECO abstract one site wider
     - ``lane_module_lef`` fails on ``SIZE``
   * - ``stale_view``
     - a record of the ECO partition's views with another LEF hash
     - ``eco_top_read`` fails on the LEF's hash
   * - ``frozen_view``
     - a record of the frozen partition's views in the ECO top's place
     - ``eco_top_read`` fails, the folder is not ``lane_module_eco``
   * - ``eco_report_for_map``
     - the kit update ECO top's sign-off report in the functional ECO
       top's place
     - ``map_top_read`` fails, the views are from ``lane_module_eco``
   * - ``other_database``
     - the frozen top's database as the functional ECO top's
     - the top's folder is refused, its DEF is not that database's
   * - ``unlisted_file``
     - a folder with a file that its list of sources leaves out
     - the manifest is refused
   * - ``missing_level``
     - an ECO partition folder that does not exist
     - the inputs step stops and names ``final.gds``
   * - ``clock_dropped``
     - the ECO partition's ``sdc/func.sdc`` without ``fwd_clk`` and every
       command that names it
     - ``lane_module_eco_func_slow`` fails on the ``fwd_clk`` groups

Stand-in for the ECO
--------------------

``make handoff-standin`` copies the frozen levels to
``$(BUILD)/handoff_standin/{lane_module_eco,d2d_adapter_eco}`` and writes
the top's records of the partition files in the places where the ECO top
writes them. With the ECO variables pointed there and
``HANDOFF_LIB_DIR_eco`` at the installed kit, the checks can be tried
before the ECO levels are built. It shows only that the checks work.

Runs
----

``make handoff`` ran as a step of ``make signoff`` on commit 18ec158, on the
real levels before and after the ECO, in 5 minutes at two threads, and
again in 2 minutes once the top's ECO run had been made again
(runs/release_1_0.rst). All six checks passed and all six bad cases were
refused::

    PASS lane_module_lef: lane_module 79.488 BY 159.84, 1215 pins and obstructions equal
    PASS lane_module_pins: 1215 pins (N 628, S 585, - 2) in the same order and places
    PASS d2d_adapter_lef: d2d_adapter 739.584 BY 185.76, 11045 pins and obstructions equal
    PASS d2d_adapter_pins: 11045 pins (N 4315, E 1024, S 4680, W 1024, - 2) in the same order and places
    PASS frozen_top_read: 4 files as read (lane_module.gds, lane_module.lef, lane_module_fast.lib, lane_module_slow.lib)
    PASS eco_top_read: 4 files as read (lane_module.gds, lane_module.lef, lane_module_fast.lib, lane_module_slow.lib)

The frozen top's SPEF in that hand-off comes from the parasitics step of
the top's whole run in the same build, which the kernel stopped later for
want of memory. Its three files equal those of the whole run of commit
d5cfac3 on the same layout, apart from the date line. The frozen top's
manifest names no sign-off report for the same reason.

``make handoff`` and ``make handoff-fails`` ran again on commit 792e37e at
two threads, with every level rebuilt in one build folder, in 19 minutes.
The partitions' SPEF came from their whole sign-off runs, both signed off.
The tops' SPEF came from sign-off runs of the ``parasitics`` check alone,
because no whole run of the top was made, and the tops' manifests name those
partial runs' reports. Each hand-off SDC gave the figures of the
constraints, with a largest difference of 0.00089 ps (ECO top, shift, SS).
TNS was 0 throughout.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS at SS, frozen and ECO (ps)
     - Hold WNS at FF, frozen and ECO (ps)
   * - ``lane_module``
     - func
     - 149.176, 106.825
     - 12.438, 12.777
   * - ``lane_module``
     - shift
     - 9208.224, 9165.318
     - 15.079, 15.331
   * - ``d2d_adapter``
     - func
     - 23.711, 5.483
     - 6.716, 3.596
   * - ``d2d_adapter``
     - shift
     - 408.249, 400.712
     - 6.716, 3.596

The partition's figures at func equal those of its whole sign-off runs
(setup 0.14918 and 0.10683 ns, hold 0.012438 and 0.012777 ns). The LEF, pin
order and record checks passed as before, and all seven bad cases were
refused, ``clock_dropped`` on the groups of ``fwd_clk``::

    FAIL lane_module_eco_func_slow: output setup fwd_clk: 2 endpoints, WNS 135.143 ps, TNS 0.000 ps with the constraints, none with the hand-off SDC
    FAIL lane_module_eco_func_slow: recovery fwd_clk: 2 endpoints, WNS 687.735 ps, TNS 0.000 ps with the constraints, none with the hand-off SDC

``make handoff`` and ``make handoff-fails`` ran on the three revisions with
the flow of commit 236dcb8, at two jobs of two threads, in 18 minutes. The
frozen and kit update ECO levels were those of release 1.1. The functional
ECO's levels were stand-ins, copies of the kit update ECO's levels under the
functional ECO's folder names, with the kit update ECO top's sign-off report
as the functional ECO top's, its paths renamed to those folders. All 24
hand-off SDC files gave the constraints' figures, with a largest difference
of 0.00089 ps, all eleven checks passed and all nine bad cases were refused.
On such copies this shows that the checks of the third revision work, not
that the functional ECO keeps the pins.

In ``make signoff`` on commit 649441a the hand-off ran on the real levels of
all three revisions. All 24 hand-off SDC files gave the constraints' WNS and
TNS on the routed layouts with a largest difference of 0.000889 ps, the LEF
and pin order of both ECO revisions equalled the frozen ones
(``lane_module_lef_map``, ``lane_module_pins_map``, ``d2d_adapter_lef_map``,
``d2d_adapter_pins_map``), ``map_top_read`` found the five partition files
that the functional ECO top's sign-off run had read, and the nine bad cases
were refused (runs/release_1_2.rst).
