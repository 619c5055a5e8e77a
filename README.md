# Montbretia-D2D

Montbretia-D2D is the die-to-die stream adapter of an AI training chiplet. It
joins the compute die's fabric to a clock-forwarded PHY through eight lane
modules, each carrying one 256-bit stream word per core cycle in each
direction over 16 data lanes and 2 spare lanes, with repair of up to two
failed lanes and a fixed latency on every lane. It is implemented in the
ASAP7 PDK at a 1.06 GHz core clock as two levels: the partition
`lane_module`, hardened once and placed eight times, and the top
`d2d_adapter`, which holds the register port, the slot counter, training
control and the stream and mesh-link pipelines.

![Routed d2d_adapter: eight partitions in a row, the stream band above, the PHY band below and the mesh registers in channels 2, 4 and 6](doc/images/d2d_adapter_routed.png)

The RTL was frozen at commit 69a1f86. One change followed for a review case
(R2-5, the receive read point held across retrainings, commit 65f36b8).
`make signoff` was run in one piece from a clean checkout of commit d5cfac3
(124 minutes with four steps side by side; that commit's target did not yet hold the ECO steps). The partition signs off (SIGNOFF PASS). The block is not signed
off: the top's whole run passes 28 checks, DRC on two draws of windows among them, and leaves the static drop on VDD open at 2.15% against the top's 2.0% share, though the block's drop from bump to cell, 2.41% on VDD and 2.34% on VSS, is within the 2.5% that the requirements set per rail. The late kit update has been taken by ECO at both
levels: the partition's ECO layout signs off, and the top's whole ECO
sign-off has not been run (see Status).

## Targets and results

Figures from the run of `make signoff` on commit d5cfac3 unless the Run
column says otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS | 943 ps | partition +149.2 ps, top +23.7 ps (sign-off); whole block flat +74.9 ps | whole sign-off of each level; `make flat-timing` |
| Hold at FF | 0 ps | partition +12.4 ps, top +6.7 ps (sign-off); whole block flat +11.7 ps | whole sign-off of each level; `make flat-timing` |
| Shift mode, setup at SS and hold at FF | 0 ps | partition +9206 ps and +12.4 ps; whole block flat +418.2 ps and +11.7 ps | whole sign-off; `make flat-timing` |
| Throughput per module | 271 Gb/s each way | 271.47 Gb/s | bench, workload run |
| Throughput per block | 2.17 Tb/s each way | 2171.8 Gb/s | bench, workload run |
| Transmit latency | at most 6 cycles | 4 | bench, every run |
| Receive latency | at most 9 cycles | 7 (6 to 8 with an edge near a core edge) | bench, every run |
| Latency spread over lanes and repairs | 0 | 0 and 0, and unchanged over a repair with an edge 3 ps from a core edge | bench, retrain_edge run |
| Coverage, lines and branches | at least 90% | partition 99.1% and 98.8%, top 99.3% and 99.0% | whole sign-off of each level |
| Mutants caught | 85% of 30, 70% of 20 in control logic | partition 29 of 30 and 18 of 20, top 30 of 30 and 18 of 20 | whole sign-off of each level |
| Partition outline | about 1:2, at most 12,706 um2 | 79.488 x 159.840 um (0.497), 12,705 um2 | partition sign-off |
| Top outline | at most 137,386 um2 | 739.584 x 185.760 um, 137,385 um2 | top sign-off |
| Partition utilization | 47% | 48.9% routed | partition sign-off |
| Channels between partitions | at most 12 um | 10.368 um | `make targets` |
| Routing layers | partition M1 to M5; top to M7, M8 and M9 for power | as limited | `make targets` |
| SLVT share | at most 28% of cells | partition 6.2%, top 0.0%, block 4.7% | `make targets` |
| Static IR drop, partition | 0.5% per rail | 0.46% (3.2 mV) | partition sign-off |
| Static IR drop, top | 2.0% per rail, 2.5% from bump to cell | 2.15% on VDD (open) and 1.89% on VSS at the partitions' pins; bump to cell 2.41% and 2.34% | top sign-off; `make targets` |
| DRC | no class of error beyond a stock block's | partition none (36 of 128 windows); top none in judged rules, on 282 of 1,406 windows and on 282 more of a second draw | whole sign-off of each level, and a second draw of the top's windows |
| Scan | every chain shifts | 6 partition chains, 57 block chains | `make lane_module-scan-sim d2d_adapter-scan-sim` |
| Reset | no control output unknown after reset | none, on RTL and routed netlists of both levels | `make reset-check reset-check-gates` |
| Kit update | no withdrawn cell; every target at the new capacitance | no withdrawn cell at either level; partition ECO SIGNOFF PASS (setup +106.8 ps, hold +12.8 ps, drop 0.50%); top ECO sign-off's timing groups pass (setup +5.5 ps, hold +3.6 ps), flat timing +40.2 ps setup at SS and +11.5 ps hold at FF, its other checks not run | `make eco eco-checks`, ECO sign-off |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top OPEN on ir alone (28 checks pass) | runs/lane_module_signoff.rst, runs/d2d_adapter_signoff.rst |

`runs/signoff.csv` was written by the whole runs of `make signoff`.

## Status

Closed: the specification, the reference model, the RTL of both levels at
full size, the top-level bench (twelve runs, passing under the sign-off
command and in the four-state simulator, with the surviving mutants argued
in the verification plan), the receive read point across retrainings
(R2-5), constraints for both modes, synthesis, both levels from floorplan
to a routed, filled and merged GDS with scan chains, clock trees and the
partition's views, the partition's whole sign-off (SIGNOFF PASS), flat
timing of the whole block, the scan shift and reset checks of both routed
levels, the top's DRC, the ECO's replacement of every withdrawn cell at
both levels and the partition's ECO sign-off (SIGNOFF PASS).

Open, each in signoff/pending or the run records:

- The top's static drop on VDD, 2.15% against its 2.0% share at the middle
  of the end partitions `u_lane0` and `u_lane7` (VSS 1.89%). Sign-off draws
  each partition's current at one node on the middle of its pins, and at the
  40 um bump pitch the nearest VDD bumps of the end partitions are 35 um
  away. The M8 and M9 straps are at the deck's widest width and closest
  spacing after seven routed grids, and three more judged at placement did
  not move the drop (runs/top_ir_grid.rst). The block's drop from bump to
  cell meets 2.5% on both rails. `make targets` fails on the same share.
- The ECO of the top: its layout has no withdrawn cell and passes sign-off's
  lock, frozen, equivalence, parasitics, slack and electrical groups
  (setup +5.5 ps, hold +3.6 ps), flat timing, the scan shift and the reset
  check, but its whole sign-off has not been run. The partition's ECO
  layout draws 39.0 mW against 36.95 mW, so the top's drop after the ECO is
  expected above the frozen 2.15%. `make signoff` now holds the ECO steps
  and the hand-off, and has not yet been run with them in one piece.
  `make handoff` has run on a stand-in of the ECO levels only, and no
  release is declared.
- The partition's drop rose from 0.31% to 0.46% (0.50% after the ECO, at
  the 0.5% share) with the read-point change, and its drop map has not been
  read for the cause.
- The top's registers are clocked 28 to 34 ps ahead of the partitions'
  registers at SS, against the clock plan's 30 ps, since the mesh link's
  inverters were held beside their registers. Sign-off and flat timing
  meet.
- Three surviving mutants of the partition and two of the top, and four
  weaknesses found by reading the RTL, each argued or listed in the
  verification plan.
- A single lost forwarded edge is found only at the next frame mark (DR-6),
  as the specification states.

## Running

`make test` runs what CI runs on every landing: the model's tests, the
bench in the four-state simulator, the four-state reset check of the RTL of
both levels and its refusal of a register without reset, the sign-off
command's lock, design, bench, coverage and mutant checks at both levels,
the partition's flow through placement with its checks and on to routing
for its views, the top's placement on those views, the equivalence of the
placed netlist with the RTL, the early constraint checks of both levels and
the floorplan checks. `.ci/run` installs the Python packages it needs and
calls it.

`make signoff`, outside CI, rebuilds both levels from the RTL to GDS and
runs each level's whole sign-off, the top's DRC on a second draw of
windows, and the project's own checks: flat timing across the hierarchy,
the scan shift through every chain of both routed levels, the four-state
reset check of the routed netlists and the targets that the sign-off
command does not measure. It then takes the late kit update by ECO at both
levels with their sign-off and checks, and builds the hand-off views of
both levels before and after the ECO (`make handoff`, doc/handoff.rst).
Steps run side by side as their inputs allow (flow/signoff.mk), each with
its log under `build/signoff_run`. With
`SIGNOFF_FLAGS=--record` its whole runs write their figures to
`runs/signoff.csv`; `make release` then runs each level's whole sign-off
again under the release bars, which compare the figures with that record
and fail on any open item (`make release-LEVEL` starts one level as soon as
its own whole run has recorded). Build folders belong under a cache
folder, with `build` a link to a fresh one.

The project needs the installed `signoff` command, which is its sign-off,
Verilator, OpenROAD, KLayout, Python 3 with pytest, and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation
and equivalence tools and how each step uses them are listed in
[tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `rtl/` | RTL of both levels and the wrappers |
| `sim/` | the SRAM's simulation model |
| `tb/` | the top-level testbench and the reset check's bench |
| `model/` | the Python reference model and its tests |
| `constraints/` | SDC of each level, by mode |
| `flow/` | floorplan, power grid, placement and later stages of each level, and the make includes |
| `eco/` | the kit update's platform, the ECO of both levels and its checks |
| `scripts/` | the project's own checks and the hand-off views |
| `signoff/`, `designs/` | sign-off configuration of each level and its ECO, and design descriptions |
| `doc/` | specification, interface, floorplan, budgets, verification plan, design review, kit update ECO, chip integration, hand-off views |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks must refuse |
| `tools/` | everything that names the tools |
