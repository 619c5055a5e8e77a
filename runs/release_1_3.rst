Release 1.3: make signoff and the release runs on commit 0ec2f6a
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
0ec2f6a, with ``build`` a link to an empty folder, from 07:53 on 2026-12-23.
It rebuilt the frozen levels from the RTL, took the kit update and the
functional ECO of revision 1.2 on their routed databases, laid revision 1.3
out anew at both levels on the updated kit, and ran the eight whole sign-off
runs, the project's checks and the hand-off of all four revisions. Every
step passed but ``eco-targets`` and ``map-targets``, which fail on the
partition's utilization of the two ECO levels as listed in signoff/pending.
All eight whole runs are SIGNOFF PASS, and their figures were written to
``runs/signoff.csv``: the rows of the six released levels came out unchanged
and those of ``lane_module_rev13`` and ``d2d_adapter_rev13`` were added. It took 198 minutes.

Plan and load
-------------

The steps keep to the two rows of flow/signoff.mk. The builds kept the
thread counts their layouts were made at: eight for the frozen partition,
which runs alone, six for the tops and the second row's builds, four for the
kit update ECO. Every other step ran at five threads, so that the two rows
held at most eleven. Each step ran under ``scripts/step_monitor.py``, and
the machine's memory in use and one-minute load were sampled every 30 s
(``machine.tsv``, 397 samples).

The one-minute load stayed at or below 15 in every sample: at most 12.89,
at minute 76, while ``eco-top-signoff`` ran beside ``rev13-lane-signoff``.
The machine had at most 33.06 GB in use of its 47 GB, at minute 86.5, with
two top-level whole runs side by side, and no step was killed. Against
release 1.2's plan (eight and seven threads, load up to 17.5, 142 minutes
for six levels), the whole runs at five threads take about a quarter longer:
a top-level whole run 51 to 53 minutes against 40, a partition's 19 against
14 to 16.

Steps
-----

Minutes count from the start of ``make signoff``; the peak memory is that of
the step's process tree.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Start (min)
     - Minutes
     - Peak memory (GB)
     - Figures
   * - lane
     - pass
     - 0
     - 1.0
     - 0.8
     - the frozen partition's flow to GDS and views
   * - top
     - pass
     - 1.0
     - 2.8
     - 2.6
     - the frozen top's flow to the merged GDS
   * - lane-signoff
     - pass
     - 1.0
     - 19.1
     - 10.7
     - SIGNOFF PASS ``lane_module``, 28 checks: setup +149.2 ps at SS, hold
       +12.4 ps at FF, drop 0.46%, 25.03 mW
   * - kit
     - pass
     - 3.8
     - 1.2
     - 0.4
     - the updated platform and its refusals
   * - eco-lane
     - pass
     - 5.0
     - 1.9
     - 1.2
     - the partition's kit update ECO
   * - eco-top
     - pass
     - 6.8
     - 4.5
     - 5.1
     - the top's kit update ECO
   * - lane-scan, top-scan, reset, eco-checks
     - pass
     - 11.3
     - 1.6
     - 1.5
     - all chains shift, the reset check passes on the RTL and the routed
       netlists, no withdrawn cell, SRAMs and partitions in place, each
       refusal case refused
   * - eco-lane-signoff
     - pass
     - 20.1
     - 18.9
     - 10.7
     - SIGNOFF PASS ``lane_module_eco``, 29 checks: setup +111.5 ps, hold
       +10.4 ps, drop 0.31%, 26.79 mW
   * - top-signoff
     - pass
     - 20.1
     - 51.2
     - 18.7
     - SIGNOFF PASS ``d2d_adapter``, 29 checks: setup +23.7 ps, hold
       +11.7 ps, drop 1.46%, 259.73 mW
   * - map-lane
     - pass
     - 38.9
     - 0.9
     - 0.9
     - the functional ECO of the partition
   * - map-lane-signoff
     - pass
     - 39.9
     - 18.9
     - 13.6
     - SIGNOFF PASS ``lane_module_map_eco``, 29 checks: setup +111.3 ps,
       hold +10.4 ps, drop 0.30%, 26.79 mW
   * - rev13-lane
     - pass
     - 58.8
     - 1.0
     - 0.8
     - revision 1.3's partition from its patched RTL to GDS and views
   * - rev13-lane-signoff
     - pass
     - 59.8
     - 18.9
     - 10.4
     - SIGNOFF PASS ``lane_module_rev13``, 29 checks: setup +145.0 ps, hold
       +10.1 ps, drop 0.33%, 26.84 mW, 49.09% utilization in sign-off
   * - eco-top-signoff
     - pass
     - 71.3
     - 52.8
     - 23.8
     - SIGNOFF PASS ``d2d_adapter_eco``, 30 checks: setup +44.0 ps, hold
       +11.6 ps, drop 1.56%, 283.38 mW
   * - map-top
     - pass
     - 78.7
     - 2.1
     - 5.4
     - the functional ECO's top on the new views and GDS
   * - rev13-top
     - pass
     - 80.8
     - 2.5
     - 2.4
     - revision 1.3's top from its patched RTL to the merged GDS
   * - map-top-signoff
     - pass
     - 83.2
     - 53.0
     - 18.1
     - SIGNOFF PASS ``d2d_adapter_map_eco``, 30 checks: setup +44.0 ps,
       hold +11.6 ps, drop 1.56%, 283.43 mW
   * - flat, eco-flat
     - pass
     - 124.1
     - 3.8
     - 1.4
     - func +74.9 ps and +12.4 ps, shift +418.2 ps and +12.4 ps; after the
       kit update +55.9 ps and +10.4 ps
   * - map-checks, map-flat
     - pass
     - 128.0
     - 4.3
     - 1.4
     - no withdrawn cell, SRAMs and partitions in place, the netlist proved
       equal to the patched RTL, the map runs on revisions 1.1 and 1.2,
       flat func +56.0 ps and +10.4 ps
   * - top-drc-seed
     - pass
     - 132.2
     - 26.2
     - 5.5
     - the frozen top's DRC on a second draw of 282 windows: no violation
   * - rev13-top-signoff
     - pass
     - 136.3
     - 47.5
     - 20.5
     - SIGNOFF PASS ``d2d_adapter_rev13``, 30 checks: setup +48.2 ps, hold
       +10.9 ps, drop 1.56%, 269.37 mW; mutants 30 of 30 and 18 of 20
   * - targets
     - pass
     - 158.4
     - 1.2
     - 0.7
     - 29 of 29, and each refusal case refused
   * - handoff-frozen, handoff-lanes
     - pass
     - 159.6
     - 13.1
     - 1.4
     - hand-off folders of the frozen levels and of the kit update's and
       functional ECO's partitions
   * - eco-targets
     - FAIL
     - 172.7
     - 0.2
     - 0.5
     - 28 of 29: utilization 50.4% against 45 to 49% (signoff/pending)
   * - handoff-eco
     - pass
     - 172.8
     - 5.9
     - 1.5
     - hand-off folder of the kit update's top
   * - rev13-checks
     - pass
     - 178.7
     - 3.6
     - 1.4
     - no withdrawn cell in revision 1.3's final DEFs and netlists, SRAMs and
       partitions in revision 1.2's places, the bench copy's twelve runs and
       nine map runs on the partition netlist in every module, the placed
       partition proved equal to revision 1.3's RTL, every chain shifts,
       the reset check passes on both routed netlists
   * - rev13-flat
     - pass
     - 182.3
     - 1.6
     - 1.3
     - func +82.2 ps at SS and +10.1 ps at FF, shift +360.2 ps and +10.1 ps
   * - handoff-rev13-lane
     - pass
     - 183.9
     - 2.7
     - 0.8
     - hand-off folder of revision 1.3's partition
   * - map-targets
     - FAIL
     - 186.6
     - 0.2
     - 0.6
     - 28 of 29: utilization 50.4% against 45 to 49% (signoff/pending)
   * - rev13-targets
     - pass
     - 186.8
     - 0.3
     - 0.6
     - 29 of 29: utilization 48.7%, drop from bump to cell 1.774% and
       1.697%; cell counts by kind: 19,587 cells without taps in the
       partition, 40,407 in the top, 197,103 in the block, 5,505 hold
       buffers in the top against revision 1.2's 31,995
   * - handoff
     - pass
     - 187.1
     - 11.3
     - 1.5
     - the functional ECO's and revision 1.3's tops; the 32 hand-off SDC
       files give the constraints' WNS and TNS within 0.001 ps, LEF and pin
       order of both levels equal across the four revisions, each top read
       its own revision's partition views, each bad case refused

The verdict lines of the eight whole runs::

    SIGNOFF PASS lane_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_module_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_module_map_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_module_rev13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS d2d_adapter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS d2d_adapter_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS d2d_adapter_map_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS d2d_adapter_rev13: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a run that records. Revision 1.3's figures
equal those of its layout in the working build at every figure given here,
and ``make rev13-image`` on this build draws the four committed pictures of
revision 1.3 byte for byte.

The draw of mutants at ``d2d_adapter_rev13`` catches 30 of 30 and 18 of 20
in control logic; 104 and 105 survive and 94 is equivalent, as in the
verification plan (Surviving mutants). The partition's draw of revision 1.3
catches 29 of 30 and 18 of 20.

Each partition view was written in a session of its own with one corner
loaded (flow/lane_module.mk, ``views``), so the fast view carries the fast
clock-to-output.
