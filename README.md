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

Revision 1.2 changes one behaviour of the partition, so that a transmit map
switch wins over training's reload of the transmit map, and takes it into
the released layout by a functional ECO on the kit update's routed
partition (doc/map_eco.rst). The block therefore has six signed-off levels:
`lane_module` and `d2d_adapter` as frozen, `lane_module_eco` and
`d2d_adapter_eco` after the kit update, and `lane_module_map_eco` and
`d2d_adapter_map_eco` after the functional ECO.

![Routed d2d_adapter_map_eco, revision 1.2, from the release build of commit 649441a: eight partitions in a row, the stream band above, the PHY band below and the mesh registers in channels 2, 4 and 6, with M6 and M7 drawn](doc/images/d2d_adapter_map_eco_routed.png)

The picture shows `d2d_adapter_map_eco` as `make map-image` draws it from
the release build of commit 649441a. The top's own layout is that of the
kit update, and the partitions are drawn as their abstracts.

## Release 1.2

Release 1.2 is the design and flow of commit 649441a. `make signoff
SIGNOFF_FLAGS=--record` ran on a clean checkout of it, all six levels
together, in 142 minutes. Every step passed but `eco-targets`
and `map-targets`, which fail on the partition's utilization after the kit
update. `make release` then ran the six whole runs again under the release
bars, all six SIGNOFF PASS. Each step's time and peak memory are in
runs/release_1_2.rst, and
every figure below comes from that build. The commits after 649441a change
the reference model, this README, the run records, the documents and
`runs/signoff.csv`, whose rows that build recorded.

**The block is not signed off as a whole, for one project target.** All six
whole runs in `make signoff` are SIGNOFF PASS, and so are the release runs
below. The partition's utilization after the kit update is 50.4% against
the 45 to 49% of `make eco-targets` and `make map-targets`, which the
sign-off command does not judge: the ECOs keep the outline, and the cells
that replace the withdrawn ones take more area than they did (signoff/pending,
runs/eco_lane_module.rst). The functional ECO adds 2.4 um2 of cells to that.

| Level | Revision | Whole run in `make signoff` | Release run |
|---|---|---|---|
| `lane_module` | 1.1, frozen | SIGNOFF PASS (28 checks) | SIGNOFF PASS (29 checks, `record` among them) |
| `lane_module_eco` | 1.1, kit update | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks, `record` among them) |
| `lane_module_map_eco` | 1.2 | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks, `record` among them) |
| `d2d_adapter` | 1.1, frozen | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks, `record` among them) |
| `d2d_adapter_eco` | 1.1, kit update | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks, `record` among them) |
| `d2d_adapter_map_eco` | 1.2 | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks, `record` among them) |

### Errata by revision

| Revision | Levels | Erratum | Workaround |
|---|---|---|---|
| 1.1 | `lane_module`, `lane_module_eco` and their tops | A transmit map switch committed before `TX_TRAFFIC` is set is overwritten by training's next reload. One armed for the first frame of traffic serves only the word of slot 0 when a reload falls in the cycle of the top's slot 2 of that frame. | Arm a transmit map switch only for a frame after the first frame of traffic. |
| 1.2 | `lane_module_map_eco`, `d2d_adapter_map_eco` | None known. `ID` reads as in revision 1.1, and chain 3 of each module is one register longer. | Software that cannot tell the revision keeps the workaround of 1.1. |

The Interface specification gives the behaviour of both revisions (Armed
switches, Transmit map switches and training; Revisions and errata). The
nine transmit map switch runs of `make map-bench` show it: map_first,
map_earlier, map_retrain and map_cancel_commit fail on revision 1.1's RTL and
netlist with the lane miss that the erratum describes, and all nine pass on
revision 1.2's RTL and on the ECO's final netlist in every module
(runs/map_switch_bench.rst, runs/map_commit_bench.rst).

## Targets and results

| Target | Limit | Frozen | Kit update ECO | Functional ECO (1.2) | Run |
|---|---|---|---|---|---|
| Core clock, setup at SS | 943 ps | partition +149.2 ps, top +23.7 ps; flat +74.9 ps | partition +111.5 ps, top +44.0 ps; flat +55.9 ps | partition +111.3 ps, top +44.0 ps; flat +56.0 ps | whole sign-off of each level; `make flat-timing`, `make eco-flat-timing`, `make map-flat-timing` |
| Hold at FF | 0 ps (the flow keeps 10 ps) | partition +12.4 ps, top +11.7 ps; flat +12.4 ps | partition +10.4 ps, top +11.6 ps; flat +10.4 ps | partition +10.4 ps, top +11.6 ps; flat +10.4 ps | as above |
| Shift mode, flat setup at SS and hold at FF | 0 ps | +418.2 ps and +12.4 ps | +411.1 ps and +10.4 ps | +411.1 ps and +10.4 ps | as above |
| Throughput per module and block | 271 Gb/s and 2.17 Tb/s each way | 271.47 and 2171.8 Gb/s | the same | the same | bench, workload run, in each whole run |
| Transmit and receive latency | at most 6 and 9 cycles | 4 and 7 (6 to 8 with an edge near a core edge) | the same | the same | bench, every run |
| Latency spread over lanes and repairs | 0 | 0, and unchanged over a repair with an edge 3 ps from a core edge | the same | the same | bench, retrain_edge run |
| Transmit map switch over training's reload | revision 1.2 (Interface specification) | map_first, map_earlier, map_retrain and map_cancel_commit fail (erratum) | the same, on the netlist | all nine runs pass on the RTL and the final netlist | `make map-bench`, `make map-bench-gates` |
| Coverage, lines and branches | at least 90% | partition 99.1% and 98.8%, top 99.3% and 99.0% | the same | partition 99.2% and 98.8%, top 99.3% and 99.1% | whole sign-off of each level |
| Mutants caught | 85% of 30, 70% of 20 in control logic | partition 29 of 30 and 18 of 20, top 30 of 30 and 18 of 20 | the same | partition 29 and 18, top 30 and 17 (a new survivor, listed); top 30 and 18 with the far map change on the training run | whole sign-off of each level; the top's function checks (runs/map_commit_bench.rst) |
| Equivalence of the routed netlists with the RTL | proved | both levels | both levels | both levels, the partition against the patched RTL; `make map-equiv` | `equiv` and `rtl` of each whole run |
| Partition outline | about 1:2, at most 12,706 um2 | 79.488 x 159.840 um (0.497), 12,705 um2 | kept | kept | partition sign-off, `frozen` check |
| Top outline | at most 137,386 um2 | 739.584 x 185.760 um, 137,385 um2 | kept | kept, the top's layout unchanged | top sign-off, `frozen` check; `make map-top-unchanged` |
| Partition utilization | 47% (45 to 49% in `make targets`) | 48.9% in sign-off, 48.5% in `make targets` | 50.8% in sign-off, 50.4% in `make eco-targets`, over (open) | 50.8% in sign-off, 50.4% in `make map-targets`, over (open) | sign-off; `make targets`, `eco-targets`, `map-targets` |
| Channels between partitions | at most 12 um | 10.368 um | kept | kept | `make targets` |
| SLVT share | at most 28% of cells | partition 6.2%, top 0.0%, block 4.7% | partition 6.3%, top 0.0%, block 4.6% | partition 6.3%, top 0.0%, block 4.6% | `make targets`, `eco-targets`, `map-targets` |
| Static IR drop, partition | 0.5% per rail | VDD 0.27%, VSS 0.46% (3.2 mV) | VDD 0.31% (2.2 mV), VSS 0.30% | VDD 0.29%, VSS 0.30% (2.1 mV) | partition sign-off |
| Static IR drop, top | 2.0% per rail, 2.5% from bump to cell | VDD 1.46% (10.2 mV), VSS 1.28%; bump to cell 1.72% and 1.74% | VDD 1.56% (10.9 mV), VSS 1.37%; bump to cell 1.87% and 1.67% | VDD 1.56%, VSS 1.37%; bump to cell 1.85% and 1.67% | top sign-off; the targets |
| Power | | partition 25.03 mW (four SRAMs at 3 mW each), block 259.7 mW | partition 26.79 mW, block 283.4 mW | partition 26.79 mW, block 283.4 mW | whole sign-off of each level |
| Placed cells of the block, taps left out | about 226,000 | 238,849 | 255,572 | 255,820 | the targets |
| Functional ECO's changes to the partition | | | | 41 cells added, 10 removed, 7 resized, none moved; 175 nets routed again on M1 to M5 | `frozen` of the partition's sign-off (doc/map_eco.rst) |
| DRC | no class of error beyond a stock block's | partition none (36 of 128 windows); top none on 282 of 1,406 windows and on 282 more of a second draw | partition none; top none on 282 of 1,406 windows | partition none; top none on 282 of 1,406 windows | whole sign-off of each level; `make d2d_adapter-drc-seed` |
| Scan | every chain shifts | 6 partition chains, 57 block chains | the same | the same, chain 3 of each partition at 745 registers | the scan shift of each level |
| Reset | no control output unknown after reset | none, on RTL and routed netlists of both levels | none on the ECO netlists | none on the functional ECO's netlists | `make reset-check`, `reset-check-gates`, `eco-reset-check-gates`, `map-reset-check-gates` |
| Kit update | no withdrawn cell, SRAMs and partitions in place | | no withdrawn cell; 4 SRAMs and 8 partitions in their frozen places | the same | `make eco-checks`, `map-checks` |
| Hand-off views | built in every revision, LEF and pin order unchanged, SDC read alone | built | built, LEF and pin order equal | built, LEF and pin order equal; 24 hand-off SDC files within 0.001 ps of the constraints | `make handoff` (doc/handoff.rst) |

`runs/signoff.csv` holds the figures that the whole runs recorded.

## Status

Closed: the specification, the reference model, the RTL of both levels at
full size, the top-level bench (twelve runs, passing under the sign-off
command and in the four-state simulator, with the surviving mutants argued
in the verification plan), the receive read point across retrainings
(R2-5), constraints for both modes, synthesis, both levels from floorplan
to a routed, filled and merged GDS with scan chains, clock trees and the
partition's views, the kit update's ECO of both levels with no withdrawn
cell left, the functional ECO of revision 1.2 on the kit update's routed
partition with its review (Design review, M-1 to M-10) and its six bench
runs, the whole sign-off of all six levels (SIGNOFF PASS in one
`make signoff`, and under the release bars), flat timing of the whole block
in all three revisions, the scan shift and reset checks of every routed
level, the top's DRC, the SRAMs drawn at their specified 3 mW
(runs/sram_power.rst), the hold margin of the tops
(runs/top_clock_skew.rst), the hand-off views of all three revisions with
SDC that reads on its own, and the chip integration notes
(doc/integration.rst).

Open, each in signoff/pending or the run records:

- The partition's utilization after the kit update, 50.4% against 45 to 49%
  (`eco-targets`, and `map-targets` after the functional ECO, which adds
  2.4 um2). The withdrawn cells' replacements cost 224.5 um2 over the frozen
  3,106.8 um2: four-input cells as tied five-input cells and their ties,
  hold padding with kept buffers, which give about half the delay per area
  of the withdrawn ones at FF, and the port buffers. Every other cell at its
  smallest variant would still leave 49.9% (runs/eco_lane_module.rst, Area
  recovery).
- Margins: hold at FF is +10.4 ps in the partition after either ECO and
  +11.6 ps at the ECO tops, close to the 10 ps that the flow keeps, and flat
  hold is +10.4 ps.
- After the kit update the forwarded clocks reach their partition pins 10.6
  to 11.5 ps after the receive bits at SS, against the plan's 10 ps, since
  the ECO made the receive bits' port buffers faster
  (runs/top_clock_skew.rst).
- Revision 1.2 keeps `ID`, so software cannot tell it from 1.1 by its
  registers (M-8). No bench run cancels a transmit map switch in the cycle
  of its commitment or restarts training in that cycle; those cases ran only
  in the change's review. map_cancel's cancel cycle rests on the register
  port's timing (Verification plan). The reference model loads the transmit
  map once, at the far side's first DONE.
- The functional ECO changes base layers, since the partition carries no
  spare cells (doc/integration.rst, Functional ECOs).
- The hand-off SDC was read back in OpenROAD only, and the exceptions'
  reasons stay in `constraints/` (doc/handoff.rst).
- The flow's own drop analysis reads above sign-off at the partitions
  (1.71% against 1.46% on VDD), so it ranks grids but does not replace
  sign-off's drop run.
- `make signoff` kept its thread counts to 15, but the one-minute load went
  above 15 in 88 of 285 samples, at most 17.5, while a top-level whole run
  went beside a partition run or the second DRC draw (runs/release_1_2.rst).
- Three surviving mutants of the partition and two of the top, and three
  weaknesses found by reading the RTL besides the erratum of revision 1.1,
  each argued or listed in the verification plan.
- A single lost forwarded edge is found only at the next frame mark (DR-6),
  as the specification states.
- The block places 238,849 cells (255,572 after the kit update, 255,820
  after the functional ECO) against the plan's 226,000, 6% over before the
  ECOs.

## Running

`make test` runs what CI runs on every landing: the model's tests, the
bench in the four-state simulator, the six transmit map switch runs on the
released and the patched RTL (`make map-bench`), the four-state reset check
of the RTL of both levels and its refusal of a register without reset, the
sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the partition's flow through placement with its checks and on to
routing for its views, the top's placement on those views, the equivalence
of the placed netlist with the RTL, the early constraint checks of both
levels and the floorplan checks. `.ci/run` installs the Python packages it
needs and calls it.

`make signoff`, outside CI, rebuilds both levels from the RTL to GDS and
runs each level's whole sign-off, the top's DRC on a second draw of
windows, and the project's own checks: flat timing across the hierarchy,
the scan shift through every chain of both routed levels, the four-state
reset check of the routed netlists and the targets that the sign-off
command does not measure. It then takes the late kit update by ECO at both
levels, and the functional ECO (revision 1.2) on the kit update ECO's
layouts, each with its whole sign-off runs and its checks, and builds the
hand-off views of both levels in all three revisions (`make handoff`,
doc/handoff.rst). Steps run as their inputs allow (flow/signoff.mk), each
with its log under `build/signoff_run`. With
`SIGNOFF_FLAGS=--record` its whole runs write their figures to
`runs/signoff.csv`; `make release` then runs each level's whole sign-off
again under the release bars, which compare the figures with that record
and fail on any open item (`make release-LEVEL` starts one level once its
own whole run has recorded). Build folders belong under a cache
folder, with `build` a link to a fresh one.

The steps are planned for 15 cores and 47 GB in two rows, each step
waiting for the one before it in its row. The first row, at eight threads,
builds the frozen and kit update levels and then runs the three top-level
whole runs one after another, so that no two of them go beside the second
row. The second row, at seven threads, runs the three
partition whole runs (12 GB each), the functional ECO's builds, the flat
timing, the second DRC draw, the targets and the hand-off. The frozen top's
run starts once the frozen partition's run ends, and the tops' runs then
follow each other. On release 1.2 the plan took 142 minutes, with at most
27.2 GB in use, and the one-minute load went up to 17.5 while a top-level
run went beside a seven-thread step (runs/release_1_2.rst). Each step's time
and peak memory go to its `.memory` file, and the machine's memory and load
to `machine.tsv`. `make release` runs the three tops one after another at
eight threads and beside them the three partitions one after another at
seven. Its partition row can start (`make release RELEASE_TOPS=`) once the
partitions have recorded, and its tops (`make release-LEVEL`) once the last
top-level whole run has ended.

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
| `eco/` | the kit update's platform, the ECO of both levels and its checks, and the functional ECO with its RTL and bench patches |
| `scripts/` | the project's own checks and the hand-off views |
| `signoff/`, `designs/` | sign-off configuration of each level and its ECO, and design descriptions |
| `doc/` | specification, interface, floorplan, budgets, verification plan, design review, kit update ECO, functional ECO and its checks, chip integration, hand-off views |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks must refuse |
| `tools/` | everything that names the tools |
