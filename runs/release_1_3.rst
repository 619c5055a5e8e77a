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
and those of ``lane_module_rev13`` and ``d2d_adapter_rev13`` were added. It took 198 minutes. The release runs then ran all eight whole runs again under the release bars, all SIGNOFF PASS.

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

Sign-off report excerpts of revision 1.3
----------------------------------------

The check lines of the two new levels' whole runs in this build, as the
sign-off command printed them (times in seconds from the run's start).

``lane_module_rev13``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 66 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  frozen       4 of 4 items passed, 70 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  lvs          7 of 7 items passed, 99 s
    PASS  crossings    5 of 5 items passed, 140 s
    PASS  routing      6 of 6 items passed, 207 s
    PASS  grid         7 of 7 items passed, 221 s
    PASS  parasitics   3 of 3 items passed, 225 s
    PASS  electrical   13 of 13 items passed, 225 s
    PASS  slack        42 of 42 items passed, 226 s
    PASS  corners      17 of 17 items passed, 226 s
    PASS  rtl          6 of 6 items passed, 407 s
    PASS  macros       7 of 7 items passed, 516 s
    PASS  bench        16 of 16 items passed, 516 s
    PASS  power        4 of 4 items passed, 603 s
    PASS  exceptions   3 of 3 items passed, 686 s
    PASS  constrained  19 of 19 items passed, 686 s
    PASS  clocks       16 of 16 items passed, 686 s
    PASS  sdc          21 of 21 items passed, 690 s
    PASS  ir           2 of 2 items passed, 799 s
    PASS  coverage     3 of 3 items passed, 810 s
    PASS  drc          3 of 3 items passed, 941 s
    PASS  gatesim      24 of 24 items passed, 1056 s
    PASS  mutants      2 of 2 items passed, 1128 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lane_module_rev13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``d2d_adapter_rev13``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    6 of 6 items passed, 51 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 149 s
    PASS  frozen       4 of 4 items passed, 236 s
    PASS  rtl          6 of 6 items passed, 236 s
    PASS  equiv        6 of 6 items passed, 370 s
    PASS  crossings    8 of 8 items passed, 406 s
    PASS  placement    4 of 4 items passed, 443 s
    PASS  bench        24 of 24 items passed, 458 s
    PASS  parasitics   3 of 3 items passed, 502 s
    PASS  electrical   13 of 13 items passed, 503 s
    PASS  slack        42 of 42 items passed, 504 s
    PASS  corners      17 of 17 items passed, 504 s
    PASS  lvs          7 of 7 items passed, 512 s
    PASS  coverage     3 of 3 items passed, 512 s
    PASS  grid         7 of 7 items passed, 794 s
    PASS  power        12 of 12 items passed, 867 s
    PASS  macros       7 of 7 items passed, 896 s
    PASS  gatesim      24 of 24 items passed, 1101 s
    PASS  ir           2 of 2 items passed, 1220 s
    PASS  exceptions   3 of 3 items passed, 1867 s
    PASS  clocks       16 of 16 items passed, 1867 s
    PASS  constrained  19 of 19 items passed, 1869 s
    PASS  sdc          29 of 29 items passed, 1878 s
    PASS  routing      6 of 6 items passed, 2117 s
    PASS  mutants      2 of 2 items passed, 2590 s
    PASS  drc          3 of 3 items passed, 2841 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS d2d_adapter_rev13: 30 passed; not applicable: antenna, rebuilt, faults, record

Release runs
------------

``make release`` ran after ``make signoff``, in the same two rows as its
plan in flow/signoff.mk, started level by level with ``make
release-LEVEL`` under ``scripts/step_monitor.py`` so that each could start
as soon as the row before it was free: the partitions one after another at
five threads from 11:37 (revision 1.3's first), and the tops one after
another at six from 11:48, revision 1.3's first, then the functional ECO's
and the kit update's; the frozen top ran at five threads in the partition
row once the partitions were done. The machine, sampled every 30 s from
11:37 (``build/release/machine.tsv``, 307 samples), had at most 34.5 GB in
use. The one-minute load was above 15 in 8 samples, at most 18.9, all
between minutes 1.5 and 6.0, while a check of the CI job on a clean clone
(``.ci/run`` with an empty HOME, which runs ``make test`` as three jobs of four threads)
ran beside the first partition's release run; after that it was at most
13.3.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under the release bars
     - Threads
     - Minutes
     - Peak memory (GB)
   * - ``lane_module``
     - SIGNOFF PASS, 29 checks, ``record`` among them
     - 5
     - 17.0
     - 8.9
   * - ``lane_module_eco``
     - SIGNOFF PASS, 30 checks, ``record`` among them
     - 5
     - 17.3
     - 11.9
   * - ``lane_module_map_eco``
     - SIGNOFF PASS, 30 checks, ``record`` among them
     - 5
     - 18.3
     - 10.7
   * - ``lane_module_rev13``
     - SIGNOFF PASS, 30 checks, ``record`` among them
     - 5
     - 17.1
     - 11.5
   * - ``d2d_adapter``
     - SIGNOFF PASS, 30 checks, ``record`` among them
     - 5
     - 48.5
     - 16.4
   * - ``d2d_adapter_eco``
     - SIGNOFF PASS, 31 checks, ``record`` among them
     - 6
     - 43.2
     - 23.2
   * - ``d2d_adapter_map_eco``
     - SIGNOFF PASS, 31 checks, ``record`` among them
     - 6
     - 41.6
     - 18.9
   * - ``d2d_adapter_rev13``
     - SIGNOFF PASS, 31 checks, ``record`` among them
     - 6
     - 39.6
     - 20.3

The release runs took from 11:37 to 13:53, 136 minutes, all eight SIGNOFF PASS with ``record`` among their checks. No run was killed.

CI job
------

``.ci/run`` reads the package lists before it installs ``patch``. It ran
with an empty HOME on a clone of a commit before 0ec2f6a with the same
``.ci/run``, on a machine state from which the ``patch`` package had been
removed: it installed ``patch`` and passed in 14 minutes. It ran again with
an empty HOME on a clean clone of 0ec2f6a, beside the first release run: it
passed, exit 0, in 12 minutes.
