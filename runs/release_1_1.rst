Release 1.1: make signoff and the release runs on commit aa50e49
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
aa50e49, with ``build`` a link to an empty folder, from 16:00 on 2026-12-22.
It rebuilt both levels and their ECO from the RTL, and every step passed
but ``eco-targets``, which fails on the partition's utilization after the
ECO as listed in signoff/pending. All four whole runs are SIGNOFF PASS, and
their figures were written to ``runs/signoff.csv``. ``make release`` then ran
the four whole runs again under the release bars, and all four are SIGNOFF
PASS there too, in 89 minutes.

Plan and load
-------------

The steps keep to the plan in flow/signoff.mk: the partitions' whole runs
side by side at seven threads each, then one top-level whole run at a time,
the frozen top's at eight threads beside the second DRC draw at seven, then
the ECO top's at thirteen. Each step ran under ``scripts/step_monitor.py``,
which samples the resident memory of the step's process tree every 2 s, and
the machine's memory in use and load were sampled every 30 s
(``machine.tsv``). The sum of resident memory counts pages that processes
share once for each process, so a step's figure is an upper bound.

Over the run the machine had at most 22.8 GB in use of its 47 GB, and its
one-minute load reached 18.6 on 15 cores for a few minutes near the tenth
minute, while both partition runs started beside the ECO top's repair. No
step was killed. ``make release`` was started at minute 90, while the ECO
top's run had only its two single-thread timing sessions left. Its partition
runs went beside the last minutes of that run and the hand-off step, and the
machine then held at most 36.9 GB.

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
   * - lane-scan
     - pass
     - 1.0
     - 0.1
     - 0.0
     - all 6 chains shift, and a broken chain is refused
   * - top
     - pass
     - 1.0
     - 3.2
     - 2.5
     - the top's flow to the merged GDS, with hold mended on the routed
       wires (6 buffers, 8 cells resized, 28 nets routed again)
   * - lane-signoff
     - pass
     - 1.0
     - 17.0
     - 11.8
     - SIGNOFF PASS ``lane_module``, 28 checks: setup +149.2 ps at SS, hold
       +12.4 ps at FF, drop 0.27% VDD and 0.46% VSS, power 25.03 mW
   * - kit
     - pass
     - 4.2
     - 1.3
     - 0.3
     - the updated platform and its refusals
   * - reset
     - pass
     - 4.2
     - 0.1
     - 1.2
     - RESET CHECK PASS on the RTL and routed netlists of both levels, and a
       register without reset is refused
   * - top-scan
     - pass
     - 4.2
     - 0.8
     - 1.4
     - all 57 chains shift
   * - eco-lane
     - pass
     - 5.5
     - 2.0
     - 1.2
     - the partition's ECO
   * - eco-top
     - pass
     - 7.6
     - 6.0
     - 4.7
     - the top's ECO
   * - eco-lane-signoff
     - pass
     - 7.6
     - 17.4
     - 11.8
     - SIGNOFF PASS ``lane_module_eco``, 29 checks: setup +111.5 ps, hold
       +10.4 ps, drop 0.31% VDD and 0.30% VSS, power 26.79 mW
   * - eco-checks
     - pass
     - 13.6
     - 0.9
     - 1.4
     - no withdrawn cell at either level, SRAMs and partitions in their
       frozen places, each refusal case refused, 6 and 57 chains shift,
       reset check passes on the ECO netlists
   * - flat
     - pass
     - 17.9
     - 2.5
     - 1.4
     - func +74.9 ps setup at SS and +12.4 ps hold at FF; shift +418.2 ps
       and +12.4 ps
   * - top-signoff
     - pass
     - 20.5
     - 39.1
     - 21.7
     - SIGNOFF PASS ``d2d_adapter``, 29 checks: setup +23.7 ps, hold
       +11.7 ps, drop 1.46% VDD and 1.28% VSS, power 259.7 mW
   * - eco-flat
     - pass
     - 25.0
     - 2.2
     - 1.3
     - func +55.9 ps and +10.4 ps; shift +411.1 ps and +10.4 ps
   * - top-drc-seed
     - pass
     - 27.2
     - 23.2
     - 6.3
     - DRC of the frozen top on a second draw of 282 of its 1,406 windows
       (seed 7): no violation in the judged rules
   * - targets
     - pass
     - 59.6
     - 1.3
     - 0.7
     - 29 of 29, and each bad input refused
   * - eco-top-signoff
     - pass
     - 59.6
     - 39.1
     - 24.3
     - SIGNOFF PASS ``d2d_adapter_eco``, 30 checks: setup +44.0 ps, hold
       +11.6 ps, drop 1.56% VDD and 1.37% VSS, power 283.4 mW
   * - eco-targets
     - FAIL
     - 98.7
     - 0.3
     - 0.6
     - 28 of 29: partition utilization 50.4% against 45 to 49%
       (signoff/pending, ``eco-targets``)
   * - handoff
     - pass
     - 98.7
     - 22.7
     - 1.5
     - hand-off folders of both levels, frozen and after the ECO: the 16 hand-off SDC files give the constraints' WNS and TNS on the routed layouts within 0.001 ps, LEF and pin order equal before and after, and each of the seven bad cases refused

``make signoff`` took 121 minutes. The top-level whole runs took 39
minutes each, against 89 in release 1.0, where two of them had run side by
side with the partitions' release runs.

The verdict lines of the four whole runs, and the static drop of each::

    SIGNOFF PASS lane_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lane_module_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS d2d_adapter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS d2d_adapter_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

    lane_module      drop/VDD 0.26643 % (at most 0.5), 1.87 mV at rebuffer2139 (20.385, 115.29)
    lane_module      drop/VSS 0.45743 % (at most 0.5), 3.2 mV at rebuffer2134 (20.385, 115.02)
    lane_module_eco  drop/VDD 0.30786 % (at most 0.5), 2.15 mV at rebuffer2114 (20.979, 117.45)
    lane_module_eco  drop/VSS 0.29786 % (at most 0.5), 2.08 mV at rebuffer2089 (20.601, 116.64)
    d2d_adapter      drop/VDD 1.4574 % (at most 2), 10.2 mV at u_lane0 (54.3, 86.4)
    d2d_adapter      drop/VSS 1.28 % (at most 2), 8.96 mV at u_lane3 (325.404, 86.4)
    d2d_adapter_eco  drop/VDD 1.5599 % (at most 2), 10.9 mV at u_lane0 (54.3, 86.4)
    d2d_adapter_eco  drop/VSS 1.37 % (at most 2), 9.59 mV at u_lane3 (325.404, 86.4)

The record lines say "not applicable" because a run with ``--record``
writes the figures rather than comparing them.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under the release bars
     - Minutes
     - Peak memory (GB)
   * - ``lane_module``
     - SIGNOFF PASS, 29 checks, ``record`` among them
     - 17
     - 10.8
   * - ``lane_module_eco``
     - SIGNOFF PASS, 30 checks, ``record`` and ``frozen`` among them
     - 17
     - 12.8
   * - ``d2d_adapter``
     - SIGNOFF PASS, 30 checks, ``record`` among them
     - 38
     - 23.8
   * - ``d2d_adapter_eco``
     - SIGNOFF PASS, 31 checks, ``record`` and ``frozen`` among them
     - 33
     - 24.0

``make release`` started at minute 90 of ``make signoff``, once the
partitions' whole runs had recorded. It ran the partitions side by side at
seven threads each and then the tops one at a time at fourteen, each top
after its own whole run had recorded.

What changed since release 1.0
------------------------------

- Each SRAM is drawn at the specified 3 mW, and no longer at its view's
  2.979 mW plus 3 mW (runs/sram_power.rst). The partition draws 25.03 mW
  instead of 36.95 mW, and the top's drop falls from 2.15% to 1.46% on VDD.
- The partition's ECO takes out the hold buffers and repairs hold again with
  the kept cells, maps four-input cells to one tied kept cell, and spreads
  the broadcast drivers beside the left SRAM column, whose current set the
  partition's worst drop (runs/eco_lane_module.rst). Its cells take
  3,337.9 um2 against 3,812.6 um2 in release 1.0.
- Both tops mend hold on their routed wires at FF in each mode, and the
  clock report reads the extraction (runs/top_clock_skew.rst).
- The hand-off SDC is written flat with the numbers resolved and is compared
  with the constraints on the routed layouts (doc/handoff.rst).
