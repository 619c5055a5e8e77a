Functional ECO checks
=====================

The functional ECO of revision 1.2, in which a transmit map switch wins over
training's reload, adds two levels. ``lane_module_map_eco`` is the kit update
ECO's routed partition with the changed logic patched in and its scan chains
stitched again with the one added flop. ``d2d_adapter_map_eco`` is the kit
update ECO's routed top on the new partition's views and GDS, with its own
netlist unchanged. Each level has its own whole sign-off run. The targets
below, in ``flow/map_checks.mk``, are the project's own checks of the two
levels, as ``make eco-checks`` and the other ``eco-`` targets are of the kit
update ECO. Each judges the functional ECO against the kit update ECO it
starts from.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
   * - ``map-withdrawn-cells``
     - no withdrawn cell in ``final.def`` and ``final.v`` of either level
   * - ``map-sram``
     - every SRAM of the partition with the master, status, place and
       orientation that the kit update ECO gives it
   * - ``map-partitions``
     - every partition instance of the top where the kit update ECO's top
       has it
   * - ``map-scan-sim``
     - scan shift through every chain, the partition's with its own chain
       file (``chains``) and the top's with the frozen top's chains and the
       new partition's netlist and chain file in each copy
   * - ``map-reset-check-gates``
     - the four-state reset check on the netlists of both levels
   * - ``map-flat-timing``
     - flat timing of the block on the updated Liberty in both modes at SS
       and FF, the top by its own extraction and the partition by the
       parasitics of its whole sign-off run, then setup slack of at least 0
       and hold slack of at least 10 ps, the margin that the flows keep, on
       every mode and corner (``scripts/check_flat_timing.py``)
   * - ``map-targets``
     - ``scripts/check_targets.py`` on the DEFs and sign-off reports of
       both levels, with the partition's configuration
       ``signoff/lane_module_map_eco.toml`` for the SRAM power
   * - ``map-checks``
     - ``map-withdrawn-cells``, ``map-sram``, ``map-partitions`` and
       ``map-flat-timing-fails``

The margin check fails with exit status 1 on a slack below its bar, and with
exit status 2, naming the line, when a mode or corner is missing, given
twice or can't be parsed. The other targets reuse the scripts of the kit
update ECO's checks, whose refusal cases stay in ``eco-sram-fails``,
``withdrawn-cells-frozen``, ``lane_module-scan-sim-fails``,
``d2d_adapter-scan-sim-fails``, ``reset-check-fails`` and ``targets-fails``.
``map-scan-sim-fails`` shows that the partition's shift reads its own chain
file. It passes only on a partition whose chains differ from the kit update
ECO's, so it fails on a copy of the kit update ECO's partition, where the
old chain file still fits.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Expected result
   * - ``map-scan-sim-fails``
     - the partition's netlist with the kit update ECO's chain file
     - the chain that holds the added flop is broken, one of 6
   * - ``map-flat-timing-fails``
     - ``tests/cases/flat_timing_hold_short.txt``, hold of 9.6 ps at FF
     - ``FAIL flat func fast`` and ``FAIL flat shift fast``
   * -
     - ``tests/cases/flat_timing_no_shift_fast.txt``, without the shift
       mode at FF
     - refused, the missing run is named

Sources
-------

The levels are found through ``MAP_LANE_DIR`` and ``MAP_TOP_DIR``,
``$(BUILD)/lane_module_map_eco`` and ``$(BUILD)/d2d_adapter_map_eco`` unless
set otherwise. Their files are checked in the recipes and never named as
prerequisites, so that a check never rebuilds a level. A missing file stops
the check with its name. ``MAP_LANE_CONFIG`` names the partition's sign-off
configuration, and ``MAP_FLAT_THREADS`` the threads of each flat timing
session (four).

Runs
----

Before the functional ECO's levels existed, the targets ran on stand-ins:
copies of the kit update ECO's levels of release 1.1 under the functional
ECO's folder names, with the frozen partition's chain file as ``chains`` and
``signoff/lane_module_eco.toml`` as ``MAP_LANE_CONFIG``. Every target gave
the kit update ECO's results, as it must on such copies: no withdrawn cell
among 23,395 and 68,452 netlist instances, 4 SRAMs and 8 partitions in
place, all 6 and 57 chains shift, the reset check passes on both netlists,
flat timing +55.9 ps of setup and +10.4 ps of hold in func and +411.1 ps and
+10.4 ps in shift, and 28 of 29 targets, the partition's utilization of
50.4% failing. Both bad inputs were refused. This shows that the checks
work, not that the functional ECO meets them.

The targets then ran on the first layout of the functional ECO's partition
(``final.def`` with sha256 beginning cc965fcbfae2b39d), with its chain file
and its whole sign-off run, and the stand-in top. No withdrawn cell was
found, the 4 SRAMs and 8 partitions were in place, all 6 partition chains
shifted, chain 3 at 745 flops, and all 57 block chains, and the reset check
passed on both netlists. Flat timing gave +56.0 ps of setup and +10.4 ps of
hold in func and +411.1 ps and +10.4 ps in shift, and ``map-targets`` 28 of
29 targets, the partition's utilization of 50.4% (23,422 cells against
23,391 after the kit update ECO) failing. ``map-scan-sim-fails`` refused the
kit update ECO's chain file on it, with chain 3 broken after 745 flops.
The configuration ``signoff/lane_module_map_eco.toml`` did not yet exist,
so ``signoff/lane_module_eco.toml`` gave the SRAMs' added power.

In ``make signoff`` on commit 649441a the checks ran on the real levels of
both revisions' ECOs (runs/release_1_2.rst). ``map-checks`` passed with each
refusal case refused, flat timing gave the figures above (+56.0 ps and
+10.4 ps in func, +411.1 ps and +10.4 ps in shift), all 6 and 57 chains
shifted, the reset check passed on both netlists, and ``map-targets`` gave
28 of 29 targets with the partition's utilization of 50.4% failing, as
listed in signoff/pending.
