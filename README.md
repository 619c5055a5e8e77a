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
partition (doc/map_eco.rst). Revision 1.3 has revision 1.2's function with a
new `ID` and fixes of four training and register port faults of the earlier
revisions, synthesized and laid out anew at both levels on the updated kit
with revision 1.2's floorplan, outlines, pins and pin order, to take back
the area and power that the ECOs spent (doc/rev13_plan.rst). It is the
revision that is handed over. The block
therefore has eight signed-off levels: `lane_module` and `d2d_adapter` as
frozen, `lane_module_eco` and `d2d_adapter_eco` after the kit update,
`lane_module_map_eco` and `d2d_adapter_map_eco` after the functional ECO,
and `lane_module_rev13` and `d2d_adapter_rev13`.

![Routed d2d_adapter_rev13, revision 1.3, from the make signoff build of commit 94e8fba: eight partitions in a row, the stream band above, the PHY band below and the mesh registers in channels 2, 4 and 6, with M6 and M7 drawn](doc/images/d2d_adapter_rev13_routed.png)

The picture shows `d2d_adapter_rev13` as `make rev13-image` draws it from
the make signoff build of commit 94e8fba, with the partitions drawn as their
abstracts. The partition's placed and routed pictures are
doc/images/lane_module_rev13_placed.png and
doc/images/lane_module_rev13_routed.png.

## Hand-off: revision 1.3 at commit 94e8fba

The block is handed over as revision 1.3 with its training and register
port faults fixed (Errata by revision below), its phase FIFO's read paths
bounded at half a period at both levels and in flat timing, and both levels
laid out anew. `make signoff SIGNOFF_FLAGS=--record` ran on a clean clone
with `build` a link to an empty folder, all eight levels together, in
254 minutes, with at most 35.2 GB in use (runs/rev13_corrections.rst). Its
one-minute load went above 15 only in its first 103 minutes, up to 32.5,
while CI jobs ran niced beside it. The clone was of commit 48b0e49
and was brought to commit 302c02a at minute 22, to 101a0db at minute 48 and
to 94e8fba at minute 76. Those commits change revision 1.3's bench patch,
its make include, `make test`, tests and documents, and no step had read
them before, with one exception: the partition's whole run of revision 1.3
started at minute 74 with the bench copy of 101a0db, which lacks only
lane_slot_pair and lane_info_votes, two runs outside the sign-off
configuration's twelve. Every step passed but `eco-targets` and `map-targets`, the two utilization rows listed in signoff/pending. All
eight whole runs are SIGNOFF PASS. Every figure of revision 1.3 below comes
from that build; the figures of revisions 1.1 and 1.2 came out as in
release 1.3's build. The commits after 94e8fba change this README, the run
records, the documents and `runs/signoff.csv`, whose rows that build
recorded. `make release` was not run on this build; release 1.3's release
runs of commit 0ec2f6a are in runs/release_1_3.rst. The check lines of both
revision 1.3 levels' whole runs stand in runs/rev13_corrections.rst.

Release 1.3 (commit 0ec2f6a) handed over revision 1.3 without these fixes,
and its views are replaced by those of this build.

| Level | Revision | Whole run in `make signoff` |
|---|---|---|
| `lane_module` | 1.1, frozen | SIGNOFF PASS, 28 checks, 24.7 min |
| `lane_module_eco` | 1.1, kit update | SIGNOFF PASS, 29 checks, 27.7 min |
| `lane_module_map_eco` | 1.2 | SIGNOFF PASS, 29 checks, 18.1 min |
| `lane_module_rev13` | 1.3 | SIGNOFF PASS, 29 checks, 29.2 min |
| `d2d_adapter` | 1.1, frozen | SIGNOFF PASS, 29 checks, 64.2 min |
| `d2d_adapter_eco` | 1.1, kit update | SIGNOFF PASS, 30 checks, 65.8 min |
| `d2d_adapter_map_eco` | 1.2 | SIGNOFF PASS, 30 checks, 62.5 min |
| `d2d_adapter_rev13` | 1.3 | SIGNOFF PASS, 30 checks, 66.0 min |

### Recovery in revision 1.3

| Figure | Revision 1.2 | Revision 1.3 | Run |
|---|---|---|---|
| Top's hold buffers | 31,995 | 8,008 (25.03%, target at most a quarter, missed by ten) | `make rev13-cell-counts` |
| Partition's hold buffers | 2,825 | 1,815 | `make rev13-cell-counts` |
| Partition utilization | 50.4% | 48.85% (45 to 49%) | `make map-targets`, `make rev13-targets` |
| Block power at the workload | 283.4 mW | 270.9 mW | top's whole run |
| Top's own power (block less eight partitions) | 69.1 mW | 57.0 mW | top's whole run |
| Partition power | 26.79 mW | 26.74 mW | partition's whole run |
| Placed cells without taps, partition | 23,422 | 19,755 | `make rev13-cell-counts` |
| Placed cells without taps, top | 68,444 | 43,159 | `make rev13-cell-counts` |
| Placed cells without taps, block (plan 226,000) | 255,820 | 201,199 | `make rev13-cell-counts` |

The partition's hold buffers are needed ones. The top's routed repair keeps 5 ps over the flow's margin, because sign-off's extraction read the shortest paths of the middle modules up to 5.1 ps faster than the router's, and flat timing holds every level to 10 ps. That puts the top ten buffers over the quarter of revision 1.2's count, listed as open. The record Revision 1.3: training and register port corrections and the FIFO read bound gives each attempt. The worst paths of revision 1.3 and what would be tried next:

| Level | Worst setup at SS | Worst hold at FF | Next |
|---|---|---|---|
| `lane_module_rev13` | +97.7 ps, `frame[0]` into `u_training.tx_next_frame[15]` | +10.5 ps, `u_config.shadow_write_data[2]` into `u_tx_ram1` | the SRAMs clocked one level up, which their 210 ps of read hold allows (Revision 1.3 layout plan, SRAMs) |
| `d2d_adapter_rev13` | +20.4 ps, `u_lane1`'s chain 5 out to `scan_out[20]` in functional mode | +12.6 ps, `st_tx_data3[216]` into `u_stream3.tx_data_out[216]` (T0) | T0 on a tree of its own, 22.6 ps ahead at FF, with the stitch kept to one stretch a module (Design review, L-1 and L-5), which would take most of the stream inputs' hold buffers and the margin over the router's extraction with them |

### Errata by revision

| Revision | `ID` | Levels | Erratum | Workaround |
|---|---|---|---|---|
| 1.1 | 0x4D44_0001 | `lane_module`, `lane_module_eco` and their tops | A transmit map switch committed before `TX_TRAFFIC` is set is overwritten by training's next reload. One armed for the first frame of traffic serves only the word of slot 0 when a reload falls in the cycle of the top's slot 2 of that frame. | Arm a transmit map switch only for a frame after the first frame of traffic. |
| 1.1 and 1.2 | 0x4D44_0001 | `lane_module`, `lane_module_eco`, `lane_module_map_eco` and their tops | A lane wrong only in bits 2 to 0 passes training and corrupts those bits of every word it carries, and as the lowest working lane the information word. | Check delivered words end to end after training, and map a corrupting lane out by a receive map switch and the far die's transmit map switch. |
| 1.1 and 1.2 | 0x4D44_0001 | `lane_module`, `lane_module_eco`, `lane_module_map_eco` and their tops | One lane in step with a wrong slot, as the lowest lane in step, fails the whole training. | None. |
| 1.1 and 1.2 | 0x4D44_0001 | `lane_module`, `lane_module_eco`, `lane_module_map_eco` and their tops | A slip or stopped clock found in the frame that carries LAST lets the transmit side enter traffic at the next slot 0. | Restart training on both dies after every slip or clock event, as for any slip. |
| 1.1 and 1.2 | 0x4D44_0001 | `lane_module`, `lane_module_eco`, `lane_module_map_eco` and their tops | A read that meets the start of a core reset just after the core side finished it can be acknowledged torn, with `DROPPED` clear. | Discard reads that may have met the start of a core reset, and read again. |
| 1.2 | 0x4D44_0001 | `lane_module_map_eco`, `d2d_adapter_map_eco` | None besides the four above. `ID` reads as in revision 1.1, and chain 3 of each module is one register longer. | Software that cannot tell the revision keeps the workarounds of 1.1. |
| 1.3 | 0x4D44_0103 | `lane_module_rev13`, `d2d_adapter_rev13` | None known. | None. |

The Interface specification gives the behaviour of each revision and the
`ID` field (Armed switches, Transmit map switches and training; Training;
Revisions and errata). The nine transmit map switch runs of `make
map-bench` show the erratum of revision 1.1: map_first, map_earlier,
map_retrain and map_cancel_commit fail on revision 1.1's RTL and netlist,
and all nine pass on revision 1.2's RTL and on the ECO's final netlist in
every module (runs/map_switch_bench.rst, runs/map_commit_bench.rst).
Revision 1.3's bench copy, which expects its `ID`, passes the twelve
released runs, the nine map runs and its training and register port runs
on its RTL and on its partition netlist in every module (`make rev13-bench`,
`make rev13-bench-gates`). `make rev13-fix-runs` requires lane_info_bits,
lane_slot_early, slip_last_frame and reset_after_done to fail on revision
1.3's RTL without `rev13/rtl_fixes.patch`, which holds the four fixes, and
each does (runs/rev13_corrections.rst).

## Targets and results

| Target | Limit | Frozen | Kit update ECO | Functional ECO (1.2) | Revision 1.3 | Run |
|---|---|---|---|---|---|---|
| Core clock, setup at SS | 943 ps | partition +149.2 ps, top +23.7 ps; flat +74.9 ps | partition +111.5 ps, top +44.0 ps; flat +55.9 ps | partition +111.3 ps, top +44.0 ps; flat +56.0 ps | partition +97.7 ps, top +20.4 ps; flat +45.5 ps | whole sign-off of each level; `make flat-timing`, `make eco-flat-timing`, `make map-flat-timing`, `make rev13-flat-timing` |
| Hold at FF | 0 ps (the flow keeps 10 ps) | partition +12.4 ps, top +11.7 ps; flat +12.4 ps | partition +10.4 ps, top +11.6 ps; flat +10.4 ps | partition +10.4 ps, top +11.6 ps; flat +10.4 ps | partition +10.5 ps, top +12.6 ps; flat +10.6 ps | as above |
| Shift mode, flat setup at SS and hold at FF | 0 ps | +418.2 ps and +12.4 ps | +411.1 ps and +10.4 ps | +411.1 ps and +10.4 ps | +356.1 ps and +10.6 ps | as above |
| Throughput per module and block | 271 Gb/s and 2.17 Tb/s each way | 271.47 and 2171.8 Gb/s | the same | the same | 271.47 and 2171.8 Gb/s | bench, workload run, in each whole run |
| Transmit and receive latency | at most 6 and 9 cycles | 4 and 7 (6 to 8 with an edge near a core edge) | the same | the same | 4 and 7 (up to 8) | bench, every run |
| Latency spread over lanes and repairs | 0 | 0, and unchanged over a repair with an edge 3 ps from a core edge | the same | the same | 0 | bench, retrain_edge run |
| Transmit map switch over training's reload | revision 1.2 (Interface specification) | map_first, map_earlier, map_retrain and map_cancel_commit fail (erratum) | the same, on the netlist | all nine runs pass on the RTL and the final netlist | all nine runs pass on the RTL and the partition netlist (`make rev13-bench`, `rev13-bench-gates`) | `make map-bench`, `make map-bench-gates` |
| Coverage, lines and branches | at least 90% | partition 99.1% and 98.8%, top 99.3% and 99.0% | the same | partition 99.2% and 98.8%, top 99.3% and 99.1% | partition 99.2% and 98.8%, top 99.3% and 98.7% | whole sign-off of each level |
| Mutants caught | 85% of 30, 70% of 20 in control logic | partition 29 of 30 and 18 of 20, top 30 of 30 and 18 of 20 | the same | partition 29 and 18, top 30 and 17 (a new survivor, listed); top 30 and 18 with the far map change on the training run | partition 28 of 30 and 18 of 20, top 28 of 30 and 18 of 20; survivors 1, 20 and 25 caught by three bench runs on mutated copies, the others argued | whole sign-off of each level; the top's function checks (runs/map_commit_bench.rst) |
| Equivalence of the routed netlists with the RTL | proved | both levels | both levels | both levels, the partition against the patched RTL; `make map-equiv` | both levels, against revision 1.3's RTL; `make lane_module_rev13-equiv` on the placed partition | `equiv` and `rtl` of each whole run |
| Partition outline | about 1:2, at most 12,706 um2 | 79.488 x 159.840 um (0.497), 12,705 um2 | kept | kept | revision 1.2's, kept | partition sign-off, `frozen` check |
| Top outline | at most 137,386 um2 | 739.584 x 185.760 um, 137,385 um2 | kept | kept, the top's layout unchanged | revision 1.2's, kept | top sign-off, `frozen` check; `make map-top-unchanged` |
| Partition utilization | 47% (45 to 49% in `make targets`) | 48.9% in sign-off, 48.5% in `make targets` | 50.8% in sign-off, 50.4% in `make eco-targets`, over (open) | 50.8% in sign-off, 50.4% in `make map-targets`, over (open) | 48.85% by the targets' rule (48.8% in `make rev13-targets`) | sign-off; `make targets`, `eco-targets`, `map-targets` |
| Channels between partitions | at most 12 um | 10.368 um | kept | kept | 10.368 um | `make targets` |
| SLVT share | at most 28% of cells | partition 6.2%, top 0.0%, block 4.7% | partition 6.3%, top 0.0%, block 4.6% | partition 6.3%, top 0.0%, block 4.6% | partition 4.2%, top 0.0%, block 3.3% | `make targets`, `eco-targets`, `map-targets` |
| Static IR drop, partition | 0.5% per rail | VDD 0.27%, VSS 0.46% (3.2 mV) | VDD 0.31% (2.2 mV), VSS 0.30% | VDD 0.29%, VSS 0.30% (2.1 mV) | VDD 0.21%, VSS 0.22% (1.5 mV) | partition sign-off |
| Static IR drop, top | 2.0% per rail, 2.5% from bump to cell | VDD 1.46% (10.2 mV), VSS 1.28%; bump to cell 1.72% and 1.74% | VDD 1.56% (10.9 mV), VSS 1.37%; bump to cell 1.87% and 1.67% | VDD 1.56%, VSS 1.37%; bump to cell 1.85% and 1.67% | VDD 1.56% (10.9 mV), VSS 1.37%; bump to cell 1.77% and 1.58% | top sign-off; the targets |
| Power | | partition 25.03 mW (four SRAMs at 3 mW each), block 259.7 mW | partition 26.79 mW, block 283.4 mW | partition 26.79 mW, block 283.4 mW | partition 26.74 mW, block 270.9 mW | whole sign-off of each level |
| Placed cells of the block, taps left out | about 226,000 | 238,849 | 255,572 | 255,820 | 201,199 | the targets |
| Functional ECO's changes to the partition | | | | 41 cells added, 10 removed, 7 resized, none moved; 175 nets routed again on M1 to M5 | laid out anew | `frozen` of the partition's sign-off (doc/map_eco.rst) |
| DRC | no class of error beyond a stock block's | partition none (36 of 128 windows); top none on 282 of 1,406 windows and on 282 more of a second draw | partition none; top none on 282 of 1,406 windows | partition none; top none on 282 of 1,406 windows | partition none; top none | whole sign-off of each level; `make d2d_adapter-drc-seed` |
| Scan | every chain shifts | 6 partition chains, 57 block chains | the same | the same, chain 3 of each partition at 745 registers | 6 partition chains, 57 block chains, every chain shifts | the scan shift of each level |
| Reset | no control output unknown after reset | none, on RTL and routed netlists of both levels | none on the ECO netlists | none on the functional ECO's netlists | none on revision 1.3's netlists (`make rev13-reset-check-gates`) | `make reset-check`, `reset-check-gates`, `eco-reset-check-gates`, `map-reset-check-gates` |
| Kit update | no withdrawn cell, SRAMs and partitions in place | | no withdrawn cell; 4 SRAMs and 8 partitions in their frozen places | the same | no withdrawn cell; 4 SRAMs and 8 partitions in revision 1.2's places (`make rev13-checks`) | `make eco-checks`, `map-checks` |
| Hand-off views | built in every revision, LEF and pin order unchanged, SDC read alone | built | built, LEF and pin order equal | built, LEF and pin order equal; 24 hand-off SDC files within 0.001 ps of the constraints | built, LEF and pin order equal to the frozen revision's; 32 hand-off SDC files of the four revisions within 0.001 ps | `make handoff` (doc/handoff.rst) |

`runs/signoff.csv` holds the figures that the whole runs recorded.

## Status

Closed: the specification, the reference model, the RTL of both levels at
full size, the top-level bench (twelve runs, passing under the sign-off
command and in the four-state simulator, with the surviving mutants argued
in the verification plan), constraints for both modes, synthesis, both
levels from floorplan to a routed, filled and merged GDS with scan chains,
clock trees and the partition's views, the kit update's ECO of both levels
with no withdrawn cell left, the functional ECO of revision 1.2 with its
review (Design review, M-1 to M-10) and its nine bench runs, among them
map_far_switch, which catches mutant 100 of revision 1.2's draw, and
map_cancel_commit and map_train_commit, which time a cancel and a training
start in the cycle of a commitment (runs/map_commit_bench.rst), revision
1.3 at both levels with its new `ID`, its fixes of the training and register
port faults of revisions 1.1 and 1.2 with their runs, each seen to fail
without the fixes, the phase FIFO's read bound of 471 ps at both levels and
in flat timing, its layout plan from revision 1.2's
area, power and hold buffers by kind (runs/rev12_area_power.rst) and the
plan's review (Design review, L-1 to L-8), the whole sign-off of all eight
levels (SIGNOFF PASS in one `make signoff`), flat timing of the whole block
in all four revisions, the scan shift and reset checks of every routed
level, the top's DRC, the hand-off views of all four revisions, the chip
integration notes from revision 1.3's layout (doc/integration.rst), and CI
on revision 1.3's function, placement and early checks.

Open, each in signoff/pending or the run records:

- The ECO levels' partition utilization, 50.4% against 45 to 49%
  (`eco-targets`, `map-targets`), stays as released: both ECOs keep the
  frozen layout. Revision 1.3 lays the partition out anew at 48.85%.
- The top of revision 1.3 holds 8,008 hold buffers, 25.03% of revision
  1.2's 31,995 against the recovery target of a quarter: its routed repair
  keeps 5 ps over the flow's margin, because sign-off's extraction reads
  the middle modules' shortest paths up to 5.1 ps faster than the router's
  (runs/rev13_corrections.rst). T0 on a tree of its own is what would be
  tried next, with the advance that review row L-1 gives (22.6 ps at FF),
  since the plan's 30 ps would put T0's registers beyond the
  Specification's 30 ps of the partitions' mean. The cloned FIFO gates of
  the plan need eight clones an entry to keep the clock slew (L-7).
- Hold margins stay thin in the partition and flat (+10.5 and +10.6 ps
  against the flows' 10 ps).
- Revisions 1.1 and 1.2 keep the four faults (errata above) and bound their
  FIFO read paths at one period, as they were signed off.
- The training and register port runs and the three runs that catch
  survivors 1, 20 and 25 are not among the sign-off configuration's twelve
  runs, which it holds at most, so the sign-off reports keep those three as
  survivors. The reset_after_done run shows its hazard only through a check
  bound inside the design, which the sign-off bench may not hold.
- Revision 1.3's attempts ran in the working tree, each recorded with its
  figures (runs/lane_module_rev13.rst, runs/d2d_adapter_rev13.rst,
  runs/rev13_corrections.rst).
- After the kit update the forwarded clocks reach their partition pins 10.6
  to 11.5 ps after the receive bits at SS, against the plan's 10 ps
  (runs/top_clock_skew.rst). At revision 1.3's top they are within 2.7 ps
  at SS (`make d2d_adapter_rev13-insertion`).
- A cancel or a training start one or two cycles after a commitment is run
  by no bench run. The commit-cycle runs rest on the register port's timing
  (runs/map_commit_bench.rst).
- The hand-off SDC was read back in OpenROAD only, and the exceptions'
  reasons stay in `constraints/` (doc/handoff.rst).
- The flow's own drop analysis reads above sign-off at the partitions, so
  it ranks grids but does not replace sign-off's drop run.
- Surviving mutants of both levels, each argued or caught in the
  verification plan, and three weaknesses found by reading the RTL besides
  the errata of revisions 1.1 and 1.2.
- A single lost forwarded edge is found only at the next frame mark (DR-6),
  as the specification states.
- The frozen block and its ECOs place 238,849 to 255,820 cells against the
  plan's 226,000. Revision 1.3 places 201,199.

## Running

`make test` runs what CI runs on every landing: the model's tests, the
bench in the four-state simulator, the nine transmit map switch runs on the
released and the patched RTL (`make map-bench`), revision 1.3's bench copy
on its RTL (`make rev13-bench`, 29 runs), its training and register port
runs on its RTL without the fixes, each of which must fail there (`make
rev13-fix-runs`), the three runs that catch the survivors 1, 20 and 25 of
its mutant draws, each on a copy of the RTL with the mutant (`make
rev13-mutant-1`, `rev13-mutant-20`, `rev13-mutant-25`), the four-state reset
check of the RTL of both levels in revisions 1.1 and 1.3 and its refusal of
a register without reset, the sign-off command's lock, design, bench,
coverage and mutant checks at both levels of revisions 1.1 and 1.3, and for
both revisions the partition's flow through placement with its checks and on
to routing for its views, the top's placement on those views, the
equivalence of the placed netlist with the RTL, the early constraint checks
of both levels, each with its level's own configuration, and the floorplan
checks. `.ci/run` installs the Python packages and the Debian package it
needs and calls it. On commit 94e8fba it passed in 29 minutes on a clean
clone with an empty `HOME`, niced beside the whole runs of `make signoff`
(runs/rev13_corrections.rst).

`make signoff`, outside CI, rebuilds both levels from the RTL to GDS and
runs each level's whole sign-off, the top's DRC on a second draw of
windows, and the project's own checks: flat timing across the hierarchy,
the scan shift through every chain of both routed levels, the four-state
reset check of the routed netlists and the targets that the sign-off
command does not measure. It then takes the late kit update by ECO at both
levels, the functional ECO (revision 1.2) on the kit update ECO's layouts,
and lays revision 1.3 out anew on the updated kit, each with its whole
sign-off runs and its checks, and builds the hand-off views of both levels
in all four revisions (`make handoff`, doc/handoff.rst). Steps run as their
inputs allow (flow/signoff.mk), each with its log under
`build/signoff_run`. With `SIGNOFF_FLAGS=--record` its whole runs write
their figures to `runs/signoff.csv`; `make release` then runs each level's
whole sign-off again under the release bars, which compare the figures with
that record and fail on any open item (`make release-LEVEL` starts one
level once its own whole run has recorded). Build folders belong under a
cache folder, with `build` a link to a fresh one.

The steps are planned for 15 cores, 47 GB and a one-minute load of 15 in
two rows, each step waiting for the one before it in its row. The first row
builds the frozen and kit update levels, runs the frozen and kit update
tops' whole runs, and then the flat timing, the checks, the second DRC
draw, the targets and the hand-off of every revision, and revision 1.3's
integration tables. The second row runs
the four partitions' whole runs, the functional ECO's and revision 1.3's
builds, and then the functional ECO's and revision 1.3's tops' whole runs,
so that each row holds one top-level whole run at a time. The builds keep
the thread counts their layouts were made at (eight for the frozen
partition, which runs alone, six for the tops and the second row's builds,
four for the kit update ECO), and every other step runs at five threads, so
that the rows hold at most eleven threads together: each whole run adds
about three to the load beyond its threads, and eight beside six took it
to 17.1. On release 1.3 the plan took 198 minutes, with at most
33.1 GB in use and a one-minute load of at most 12.9
(runs/release_1_3.rst). On commit 94e8fba it took 254 minutes, with CI
jobs niced beside it in its first 103 (runs/rev13_corrections.rst). Each step's time and peak memory go to its `.memory`
file, and the machine's memory and load to `machine.tsv`. `make release`
runs the four tops one after another at six threads and beside them the
four partitions one after another at five.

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
| `rev13/` | revision 1.3's RTL and bench patches, applied after the functional ECO's |
| `scripts/` | the project's own checks and the hand-off views |
| `signoff/`, `designs/` | sign-off configuration of each level in each revision, and design descriptions |
| `doc/` | specification, interface, floorplan, budgets, verification plan, design review, kit update ECO, functional ECO and its checks, chip integration, hand-off views |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks must refuse |
| `tools/` | everything that names the tools |
