# Montbretia-D2D

Montbretia-D2D is the die-to-die stream adapter of an AI training chiplet. It
joins the compute die's fabric to a clock-forwarded PHY through eight lane
modules, each carrying one 256-bit stream word per core cycle in each
direction over 16 data lanes and 2 spare lanes, with repair of up to two
failed lanes and a fixed latency on every lane. It is implemented in the
ASAP7 PDK at a 1.06 GHz core clock as two levels: the partition
`lane_module`, hardened once and placed eight times, and the top
`d2d_adapter`, which holds the register port, the slot counter, training
control and the stream and mesh-link pipelines. A late kit update, which
withdraws the lowest-drive inverters and buffers and the four-input AOI and
OAI cells and raises M2 to M5 capacitance by 8%, is taken by ECO on the
routed databases of both levels.

![Routed d2d_adapter: eight partitions in a row, the stream band above, the PHY band below and the mesh registers in channels 2, 4 and 6](doc/images/d2d_adapter_routed.png)

## Release 1.0

Release 1.0 is the design and flow of commit 18ec158. `make signoff` ran on
a clean checkout of it, frozen levels and ECO levels together, and `make
release-LEVEL` then ran the whole sign-off of three of the four
configurations again under the release bars. The frozen top's was started
beside them and did not finish, for want of time after its whole run was killed for want of memory
(runs/release_1_0.rst). Its layout is the one of commit d5cfac3, whose
whole run stands. Every figure below comes from the build of 18ec158 unless
its Run column names another commit. The commits after 18ec158 change only
this README, the run records, the documents, signoff/pending,
`runs/signoff.csv` with the ECO top's first rows, and the order of two
steps in flow/signoff.mk.

**The block is not signed off.** The partition signs off before and after
the ECO (SIGNOFF PASS, under the release bars too). The top misses its
static drop share on VDD, frozen and after the ECO, and passes every other
check of its whole runs. Its whole run after the ECO read +5.5 ps of setup
at SS and +3.6 ps of hold at FF. Since hold is mended once more on the
routed wires, the timing groups read +23.7 and +11.7 ps frozen and +10.3
and +12.4 ps after the ECO (runs/top_clock_skew.rst). Flat timing of the
whole block is met, DRC is clean, coverage is 99.3% of lines and 99.0% of
branches, and 30 of 30 and 18 of 20 mutants are caught. The drop on VDD is 2.15% frozen and 2.27%
after the ECO against the top's 2.0%, and from bump to cell 2.41% and 2.62%
against 2.5%. VSS meets both limits. The partition's utilization after the
ECO, 54.3%, misses the floorplan's 47%, because the ECO keeps the outline.

| Level | Whole run | Release run |
|---|---|---|
| `lane_module` | SIGNOFF PASS (28 checks) | SIGNOFF PASS (29 checks) |
| `lane_module_eco` | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) |
| `d2d_adapter` | killed for want of memory; the layout's whole run on commit d5cfac3 is SIGNOFF OPEN, ir alone | stopped unfinished: 25 checks passed and ir failed before drc ended |
| `d2d_adapter_eco` | SIGNOFF FAIL, ir alone (29 checks pass) | SIGNOFF FAIL, ir alone (30 checks pass, `record` among them) |

## Targets and results

| Target | Limit | Frozen | After the ECO | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 943 ps | partition +149.2 ps, top +23.7 ps; flat +74.9 ps | partition +106.8 ps, top +10.3 ps (+5.5 ps in the whole run of commit 18ec158); flat +60.2 ps | whole sign-off of the partition; the top's timing groups on commit 151eb9d; `make flat-timing`, `make eco-flat-timing` |
| Hold at FF | 0 ps | partition +12.4 ps, top +11.7 ps (+6.7 ps in the whole run of commit d5cfac3); flat +12.4 ps | partition +12.8 ps, top +12.4 ps (+3.6 ps in the whole run of commit 18ec158); flat +12.8 ps | as above |
| Shift mode, flat setup at SS and hold at FF | 0 ps | +418.2 ps and +12.4 ps | +411.3 ps and +12.8 ps | `make flat-timing`, `make eco-flat-timing` |
| Throughput per module | 271 Gb/s each way | 271.47 Gb/s | 271.47 Gb/s | bench, workload run, in each whole run |
| Throughput per block | 2.17 Tb/s each way | 2171.8 Gb/s | 2171.8 Gb/s | bench, workload run, in each whole run |
| Transmit latency | at most 6 cycles | 4 | 4 | bench, every run |
| Receive latency | at most 9 cycles | 7 (6 to 8 with an edge near a core edge) | the same | bench, every run |
| Latency spread over lanes and repairs | 0 | 0, and unchanged over a repair with an edge 3 ps from a core edge | the same | bench, retrain_edge run |
| Coverage, lines and branches | at least 90% | partition 99.1% and 98.8%, top 99.3% and 99.0% | the same | whole sign-off of each level |
| Mutants caught | 85% of 30, 70% of 20 in control logic | partition 29 of 30 and 18 of 20, top 30 of 30 and 18 of 20 | the same | whole sign-off of each level |
| Equivalence of the routed netlists with the RTL | proved | both levels | both levels | `equiv` of each whole run |
| Partition outline | about 1:2, at most 12,706 um2 | 79.488 x 159.840 um (0.497), 12,705 um2 | kept | partition sign-off, `frozen` check |
| Top outline | at most 137,386 um2 | 739.584 x 185.760 um, 137,385 um2 | kept | top sign-off, `frozen` check |
| Partition utilization | 47% (45 to 49% in `make targets`) | 48.9% in sign-off, 48.5% in `make targets` | 54.7% in sign-off, 54.3% in `make eco-targets`, over (open) | sign-off; `make targets`, `make eco-targets` |
| Channels between partitions | at most 12 um | 10.368 um | kept | `make targets` |
| SLVT share | at most 28% of cells | partition 6.2%, top 0.0%, block 4.7% | partition 8.0%, top 0.0%, block 6.4% | `make targets`, `make eco-targets` |
| Static IR drop, partition | 0.5% per rail | 0.46% (3.2 mV) | 0.50% (3.5 mV) | partition sign-off |
| Static IR drop, top | 2.0% per rail, 2.5% from bump to cell | VDD 2.15% (open), VSS 1.89%; bump to cell 2.41% and 2.34% (commit d5cfac3) | VDD 2.27% (open), VSS 1.99%; bump to cell 2.62% (open) and 2.49% | top sign-off; `make targets` |
| Power | | block 355.1 mW (commit d5cfac3) | block 380.6 mW | top sign-off |
| Placed cells of the block, taps left out | about 226,000 | 238,843 | 334,084 | `make targets`, `make eco-targets` |
| DRC | no class of error beyond a stock block's | partition none (36 of 128 windows); top none on 282 of 1,406 windows (commit d5cfac3) and on 282 more of a second draw | partition none; top none on 282 of 1,406 windows | whole sign-off of each level |
| Scan | every chain shifts | 6 partition chains, 57 block chains | the same | `make lane_module-scan-sim d2d_adapter-scan-sim eco-scan-sim` |
| Reset | no control output unknown after reset | none, on RTL and routed netlists of both levels | none on the ECO netlists | `make reset-check reset-check-gates eco-reset-check-gates` |
| Kit update | no withdrawn cell, SRAMs and partitions in place | | no withdrawn cell at either level (33,379 and 67,092 netlist instances); 4 SRAMs and 8 partitions in their frozen places | `make eco-checks` |
| Hand-off views | built before and after the ECO, LEF and pin order unchanged | built | built; LEF and pin order equal; the top's ECO read the partition's ECO views | `make handoff` (doc/handoff.rst) |

`runs/signoff.csv` holds the figures that the whole runs recorded.

## Status

Closed: the specification, the reference model, the RTL of both levels at
full size, the top-level bench (twelve runs, passing under the sign-off
command and in the four-state simulator, with the surviving mutants argued
in the verification plan), the receive read point across retrainings
(R2-5), constraints for both modes, synthesis, both levels from floorplan
to a routed, filled and merged GDS with scan chains, clock trees and the
partition's views, the partition's whole sign-off before and after the ECO
(SIGNOFF PASS), flat timing of the whole block before and after the ECO,
the scan shift and reset checks of both routed levels and of the ECO
netlists, the top's DRC, the ECO of both levels with no withdrawn cell
left, the hand-off views before and after the ECO, and the chip
integration notes (doc/integration.rst).

Open, each in signoff/pending or the run records:

- The top's static drop on VDD (`d2d_adapter:ir`, `d2d_adapter_eco:ir`):
  2.15% frozen and 2.27% after the ECO against its 2.0% share, at the
  middle of the end partitions. Sign-off draws each partition's current at
  one node on the middle of its pins, and at the 40 um bump pitch the
  nearest VDD bumps of the end partitions are 35 um away. The M8 and M9
  straps are at the deck's widest width and closest spacing after seven
  routed grids, and three more judged at placement did not move the drop
  (runs/top_ir_grid.rst). The ECO keeps that grid, and its partitions draw
  5.6% more power. From bump to cell the block meets 2.5% frozen (2.41%) and
  misses it after the ECO (2.62%). `make targets` and `make eco-targets`
  fail on the same shares (`targets`, `eco-targets`).
- The partition's utilization after the ECO, 54.3% against 45 to 49%
  (`eco-targets`), since the ECO keeps the outline and the pairs and repair
  buffers add 706 um2 of cells. The area recovery of commits e3544a7 to
  1ebf502 (hold buffers removed and hold repaired again, four-input cells as
  kept cells with a tied input) brings it to 50.4% in `make eco-targets`,
  which is the floor under the ECO's rules; its whole partition run fails
  the VSS drop share (0.52%) and the record, and `make signoff` has not run
  on it (Kit update ECO of the partition, Area recovery).
- The frozen top's layout was not judged again in the release build, and
  not under the release bars. Its whole run on commit d5cfac3 is SIGNOFF
  OPEN on ir alone (runs/d2d_adapter_signoff.rst).
- Thin margins: the partition's drop after the ECO meets 0.5% by 0.02 mV.
  Its worst node lies in a knot of repair buffers of the transmit
  sequencer's broadcast nets beside the left SRAM column
  (runs/lane_module_signoff.rst).
- After the ECO the forwarded clocks reach their partition pins 10.6 to
  11.5 ps after the receive bits at SS, against the plan's 10 ps, since the
  ECO made the receive bits' port buffers faster
  (runs/top_clock_skew.rst).
- The flow's own drop analysis reads about a fifth above sign-off at the
  partitions (20% and 23%, runs/top_ir_grid.rst), so it ranks grids but
  does not replace sign-off's drop run.
- Three surviving mutants of the partition and two of the top, and four
  weaknesses found by reading the RTL, each argued or listed in the
  verification plan.
- A single lost forwarded edge is found only at the next frame mark (DR-6),
  as the specification states.
- The block places 238,843 cells (334,084 after the ECO) against the plan's
  226,000, 6% over before the ECO.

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
folder, with `build` a link to a fresh one. A top-level whole run takes
about 90 minutes at eight threads and up to 18.5 GB, so make signoff runs
them one at a time. From the step times in runs/release_1_0.rst that comes
to about four hours on a machine of 15 cores and 47 GB. That order has not
yet been run in one piece.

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
