Release 1.2: make signoff and the release runs on commit 649441a
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
649441a, with ``build`` a link to an empty folder, from 22:55 on 2026-12-22.
It rebuilt the frozen levels from the RTL, took the kit update and the
functional ECO of revision 1.2 on their routed databases, and ran the six
whole sign-off runs, the project's checks and the hand-off of all three
revisions. Every step passed but ``eco-targets`` and ``map-targets``, which
fail on the partition's utilization as listed in signoff/pending. All six
whole runs are SIGNOFF PASS, and their figures were written to
``runs/signoff.csv``. It took 142 minutes. ``make release`` then ran the six
whole runs again under the release bars, all SIGNOFF PASS.

Plan and load
-------------

The steps keep to the two rows of flow/signoff.mk: eight threads for the
builds and then the three top-level whole runs one after another, seven for
the partition runs, the functional ECO's builds and checks, the flat timing,
the second DRC draw, the targets and the hand-off. Each step ran under
``scripts/step_monitor.py``, and the machine's memory in use and load were
sampled every 30 s (``machine.tsv``, 285 samples).

The machine had at most 27.2 GB in use of its 47 GB, and no step was
killed. The one-minute load went above 15 in 88 of the 285 samples, at most
17.5, between minutes 16 and 45 and again between 63 and 77. Those are the
stretches in which a top-level whole run at eight threads went beside a
partition whole run or the second DRC draw at seven: the sign-off command's
tools take a little more than their thread count together. The plan keeps
the thread counts to 15 but not the load. Six threads in the second row
while a top runs would keep it under, and that is not yet tried.

Steps
-----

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
     - the partition's flow to GDS and views
   * - lane-signoff
     - pass
     - 1.0
     - 13.6
     - 11.2
     - SIGNOFF PASS ``lane_module``, 28 checks: setup +149.2 ps at SS, hold
       +12.4 ps at FF, drop 0.27% VDD and 0.46% VSS, 25.03 mW
   * - top
     - pass
     - 1.0
     - 2.6
     - 2.6
     - the top's flow to the merged GDS
   * - kit
     - pass
     - 3.6
     - 1.1
     - 0.3
     - the updated platform and its refusals
   * - eco-lane
     - pass
     - 4.8
     - 1.9
     - 1.2
     - the partition's kit update ECO
   * - eco-top
     - pass
     - 6.7
     - 4.0
     - 5.0
     - the top's kit update ECO
   * - lane-scan, top-scan, reset, eco-checks
     - pass
     - 10.6
     - 1.7
     - 1.4
     - all chains shift, reset check passes on RTL and netlists, no
       withdrawn cell, SRAMs and partitions in place, each refusal case
       refused
   * - top-signoff
     - pass
     - 14.6
     - 40.2
     - 20.1
     - SIGNOFF PASS ``d2d_adapter``, 29 checks: setup +23.7 ps, hold
       +11.7 ps, drop 1.46% VDD and 1.28% VSS, 259.7 mW
   * - eco-lane-signoff
     - pass
     - 14.6
     - 15.7
     - 11.0
     - SIGNOFF PASS ``lane_module_eco``, 29 checks: setup +111.5 ps, hold
       +10.4 ps, drop 0.31% and 0.30%, 26.79 mW
   * - map-lane
     - pass
     - 30.3
     - 0.9
     - 1.0
     - the functional ECO of the partition: 11 changed ends, 35 cells and
       one register added, 10 cells removed
   * - map-lane-signoff
     - pass
     - 31.3
     - 14.7
     - 13.3
     - SIGNOFF PASS ``lane_module_map_eco``, 29 checks: setup +111.3 ps,
       hold +10.4 ps, drop 0.29% VDD and 0.30% VSS, 26.79 mW
   * - map-top
     - pass
     - 46.0
     - 1.9
     - 5.4
     - the top on the new views and GDS, its extraction and timing
   * - flat, eco-flat
     - pass
     - 47.8
     - 4.1
     - 1.4
     - func +74.9 ps and +12.4 ps, shift +418.2 ps and +12.4 ps; after the
       kit update +55.9 ps and +10.4 ps, +411.1 ps and +10.4 ps
   * - map-checks
     - pass
     - 52.0
     - 2.3
     - 1.3
     - no withdrawn cell, SRAMs and partitions in place, the top's layout
       equal to the kit update's, the netlist proved equal to the patched
       RTL, the six transmit map switch runs (three fail on revision 1.1,
       all pass on 1.2's RTL and final netlist), each refusal case refused
   * - map-flat
     - pass
     - 54.3
     - 1.6
     - 1.3
     - func +56.0 ps and +10.4 ps, shift +411.1 ps and +10.4 ps, at least
       10 ps of hold
   * - eco-top-signoff
     - pass
     - 54.8
     - 39.6
     - 22.8
     - SIGNOFF PASS ``d2d_adapter_eco``, 30 checks: setup +44.0 ps, hold
       +11.6 ps, drop 1.56% VDD and 1.37% VSS, 283.4 mW
   * - top-drc-seed
     - pass
     - 55.9
     - 22.4
     - 6.3
     - the frozen top's DRC on a second draw of windows: no violation
   * - targets
     - pass
     - 78.2
     - 1.2
     - 0.6
     - 29 of 29
   * - handoff-frozen, handoff-lanes
     - pass
     - 79.4
     - 16.0
     - 1.4
     - hand-off folders of the frozen levels and of the three partitions
   * - map-top-signoff
     - pass
     - 94.4
     - 40.5
     - 20.2
     - SIGNOFF PASS ``d2d_adapter_map_eco``, 30 checks: setup +44.0 ps,
       hold +11.6 ps, drop 1.56% VDD and 1.37% VSS, 283.4 mW
   * - eco-targets
     - FAIL
     - 95.5
     - 0.2
     - 0.6
     - 28 of 29: utilization 50.4% against 45 to 49% (signoff/pending)
   * - handoff-eco
     - pass
     - 95.7
     - 7.7
     - 1.5
     - hand-off folder of the kit update's top
   * - map-targets
     - FAIL
     - 134.9
     - 0.2
     - 0.5
     - 28 of 29: utilization 50.4% against 45 to 49% (signoff/pending)
   * - handoff
     - pass
     - 135.1
     - 7.2
     - 1.5
     - the functional ECO's top; the 24 hand-off SDC files give the
       constraints' WNS and TNS within 0.001 ps, LEF and pin order equal
       across the three revisions, each of the nine bad cases refused

The verdict lines of the six whole runs::

    SIGNOFF PASS lane_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_module_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_module_map_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS d2d_adapter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS d2d_adapter_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS d2d_adapter_map_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen, kit update and functional ECO partitions' final DEFs have the
same hashes as those of the earlier builds (``e7bbc4d2`` for the kit
update's, ``cc965fcb`` for the functional ECO's), and the functional ECO
top's DEF and netlists equal the kit update top's byte for byte
(``make map-top-unchanged``).

The draw of mutants at ``d2d_adapter_map_eco`` holds one new survivor, a
reload of the transmit map in traffic, listed in the verification plan
(Surviving mutants).

Release runs
------------

``make release`` ran after ``make signoff`` in two parts, because its own
plan would have started the frozen top's release run beside the functional
ECO top's whole run. ``make release RELEASE_TOPS=`` ran the partitions one
after another at five threads from minute 81 of ``make signoff``, beside its
last top-level run and the hand-off. The tops then ran through
``make release-LEVEL``, each under ``scripts/step_monitor.py``: the frozen
top at eight threads once the last top-level whole run had ended, beside
the hand-off, the kit update's top beside it at seven once the partitions
were done, and the functional ECO's top at eight once the frozen top's was
done. Two top-level runs went side by side from minute 145 to the end, and
the machine, sampled every 30 s from minute 145 (``build/release/machine.tsv``),
then had at most 36.3 GB in use, with a one-minute load of at most
17.3.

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
     - 19.7
     - 10.4
   * - ``lane_module_eco``
     - SIGNOFF PASS, 30 checks, ``record`` and ``frozen`` among them
     - 5
     - 20.7
     - 10.1
   * - ``lane_module_map_eco``
     - SIGNOFF PASS, 30 checks, ``record`` and ``frozen`` among them
     - 5
     - 19.9
     - 10.4
   * - ``d2d_adapter``
     - SIGNOFF PASS, 30 checks, ``record`` among them
     - 8
     - 34.9
     - 20.8
   * - ``d2d_adapter_eco``
     - SIGNOFF PASS, 31 checks, ``record`` and ``frozen`` among them
     - 7
     - 38.2
     - 22.7
   * - ``d2d_adapter_map_eco``
     - SIGNOFF PASS, 31 checks, ``record`` and ``frozen`` among them
     - 8
     - 37.5
     - 21.0

The release runs took from 00:16 to 02:31, 135 minutes, 80 of them after
``make signoff`` had ended. No run was killed.

