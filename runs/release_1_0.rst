Release 1.0: make signoff and the release runs on commit 18ec158
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
18ec158 with ``build`` a link to a fresh folder, at ``SIGNOFF_JOBS = 4``,
from 01:11 on 2026-12-22. Its frozen layouts equal those of commit d5cfac3
(``final.def`` of the partition and of the top have the same sha256), and so
do its ECO layouts those of the ECO runs on d5cfac3's layouts
(``d2d_adapter_eco/final.def`` of sha256 beginning 2dee93768958364a). The
partition's whole runs recorded figures equal to those already in
``runs/signoff.csv``. ``make release-LEVEL`` ran the whole sign-off of the
partition, of the partition's ECO and of the top's ECO again with
``--release``, each once its own run had recorded. The frozen top's was not
run (see below).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Minutes
     - Figures
   * - lane
     - pass
     - 0
     - the partition's flow to GDS and views; every stage's inputs had the
       hashes of an earlier build, so no stage ran again
   * - lane-signoff
     - pass
     - 40
     - SIGNOFF PASS lane_module, 28 checks: setup +149.2 ps at SS, hold
       +12.4 ps at FF, drop 0.46% (3.2 mV), power 36.95 mW, coverage 99.1% and
       98.8%, mutants 29 of 30 and 18 of 20, DRC 0 in 36 of 128 windows
   * - lane-scan
     - pass
     - 0
     - all 6 chains shift, and the check refuses a broken chain
   * - top
     - pass
     - 3
     - the top's flow to the merged GDS
   * - top-scan
     - pass
     - 3
     - all 57 chains shift
   * - reset
     - pass
     - 0
     - RESET CHECK PASS on the RTL and routed netlists of both levels, and
       the check refuses a register without reset
   * - flat
     - pass
     - 7
     - func +74.9 ps setup at SS, +11.7 ps hold at FF; shift +418.2 ps and
       +11.7 ps
   * - top-signoff
     - FAIL
     - 31
     - killed by the kernel for want of memory after 12 checks had passed
       (see below)
   * - top-drc-seed
     - pass
     - 129
     - DRC of the frozen top on a second draw of 282 of its 1,406 windows
       (seed 7): no violation in the judged rules
   * - targets
     - FAIL
     - 1
     - 24 of 28 pass; the four drop targets had no top report to read
   * - kit
     - pass
     - 3
     - the updated platform; its check refuses unscaled rules; 9,786
       withdrawn instances in the partition and 25,203 in the top
   * - eco-lane
     - pass
     - 5
     - the partition's ECO
   * - eco-lane-signoff
     - pass
     - 46
     - SIGNOFF PASS lane_module_eco, 29 checks: setup +106.8 ps, hold
       +12.8 ps, drop 0.50% (3.5 mV), power 39.02 mW
   * - eco-top
     - pass
     - 16
     - the top's ECO
   * - eco-checks
     - pass
     - 4
     - no withdrawn cell at either level, SRAMs and partitions in their
       frozen places, each refusal case refused, all 57 ECO chains shift,
       reset check passes on the ECO netlists
   * - eco-flat
     - pass
     - 9
     - func +40.2 ps setup at SS, +11.5 ps hold at FF; shift +411.1 ps and
       +11.5 ps
   * - eco-top-signoff
     - FAIL
     - 89
     - made again after the memory fault: SIGNOFF FAIL d2d_adapter_eco, 29
       checks pass and ir fails, VDD 2.27% (15.9 mV) at the middle of
       ``u_lane0`` against 2.0%, VSS 1.99%; setup +5.5 ps at SS, hold +3.6 ps
       at FF, power 380.6 mW, DRC none on 282 of 1,406 windows, coverage
       99.3% and 99.0%, mutants 30 of 30 and 18 of 20
   * - eco-targets
     - FAIL
     - 0
     - 25 of 28 pass; the top's VDD share 2.267% and the block's 2.620%
       from bump to cell on VDD, and the partition's utilization 54.3%
       against 45 to 49%
   * - handoff
     - pass
     - 2
     - hand-off folders of both levels, frozen and after the ECO; LEF and pin
       order equal before and after at both levels; the top's ECO read the
       partition's ECO views and GDS; each check refuses its bad input

The memory fault
----------------

At 02:22 the kernel killed the top's whole run (13.1 GB resident), and at
02:41 the top's ECO run (18.5 GB). Both were going at once beside the
second DRC draw and the release runs of both partition configurations,
which were started by hand beside ``make signoff``, and together they went
past the machine's 47 GB. The kills are the kernel's log lines ``Out of
memory: Killed process``. The two steps' logs end at the kill, after 12 checks
of each had passed.

The top's ECO run was made again at 02:54 as a step of the same build
(``make signoff-steps`` with the failed steps' stamps removed), with no other
top-level whole run beside it, and so were the steps after it.
``flow/signoff.mk`` now starts the top's ECO run only after the frozen top's
run, so that make signoff never holds two top-level whole runs at once.

The frozen top's whole run was not made again in this build, and its run
under the release bars did not finish (table below), because one top-level whole run takes about 90 minutes alone
and the session's time left room for one more after the ECO's. That run
went to the top's ECO layout, which is what the release hands over. The
frozen top's layout is the one of ``make signoff`` on commit d5cfac3, whose
whole run (SIGNOFF OPEN, ir alone) and ``make targets`` (27 of 28) are in
``runs/d2d_adapter_signoff.rst``. Its hand-off views here take the SPEF of
the killed run, which had finished its extraction, and equal those of that
whole run apart from the date line.

``make signoff`` itself ended after 133 minutes with ``targets`` and
``top-signoff`` failed, and the rerun of the ECO steps added 93 minutes.

Release runs
------------

A first start of ``make signoff`` on commit b18090b, with ``--release`` and
``--record`` in one run, was refused by the sign-off command at its first
whole run, because the record must be written in a run of its own. It was
stopped, and commit 18ec158 added ``make release`` for the runs under the
release bars.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under the release bars
     - Minutes
     - Failing checks
   * - ``lane_module``
     - SIGNOFF PASS, 29 checks, ``record`` among them
     - 78 (at four threads, beside the steps above)
     - none
   * - ``lane_module_eco``
     - SIGNOFF PASS, 30 checks, ``record`` and ``frozen`` among them
     - 125 (at four threads, beside the steps above)
     - none
   * - ``d2d_adapter``
     - not finished: started at 04:31 at four threads beside the top ECO's,
       it had passed 25 checks and failed ir (the frozen VDD share) when it
       was stopped at 06:55 with drc, levels, goals and record still to run
     -
     - ir
   * - ``d2d_adapter_eco``
     - SIGNOFF FAIL, 30 checks pass, ``record`` among them
     - 90 (at eight threads)
     - ir: VDD 2.27% (15.9 mV) at the middle of ``u_lane0`` against 2.0%, as
       in the whole run
