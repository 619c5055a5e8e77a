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

![Placed lane_module partition](doc/images/lane_module_placed.png)

The design is not signed off. The partition is routed and its whole
sign-off run passes every layout, timing, equivalence, crossing and
gate-level check, with the mutant score and coverage open. The top is placed
and routed on the partition's views and merged into one GDS, and flat timing
of the whole block is met in both modes at SS and FF, but the top's whole
sign-off run has not been made (see Status).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS | 943 ps | partition +166.3 ps (routed, sign-off); whole block flat +9.0 ps | partition whole sign-off; `make flat-timing` |
| Hold at FF | 0 ps | partition +9.4 ps (routed, sign-off); whole block flat +9.7 ps | partition whole sign-off; `make flat-timing` |
| Throughput per module | 271 Gb/s each way | 271.47 Gb/s | bench, workload run |
| Throughput per block | 2.17 Tb/s each way | 2171.8 Gb/s | bench, workload run |
| Transmit latency | at most 6 cycles | 4 | bench, every run |
| Receive latency | at most 9 cycles | 7 (8 after wander) | bench, every run |
| Latency spread over lanes and repairs | 0 | 0 and 0 | bench, every run |
| Partition utilization | 47% | 48.8% routed | partition whole sign-off |
| Partition outline | about 1:2 | 79.488 x 159.84 um | `make lane_module-floorplan` |
| Channels between partitions | at most 12 um | 10.368 um | `make check-floorplan` |
| SLVT share | at most 28% of cells | 6.5% placed partition | `make lane_module-place` |
| Static IR drop, partition | 0.5% per rail | 0.31% | partition whole sign-off |
| Static IR drop, top | 2.0% per rail | 0.62% (estimated power, temporary partition abstract) | runs/top_ir_first_floorplan.rst |
| Partition routing | M1 to M5, no violation | 0 router and 0 DRC violations | partition whole sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control logic | partition 27 of 30 and 14 of 20, top passes both | `make function` |
| Sign-off | SIGNOFF PASS at both levels | partition: every layout and timing check passes, coverage to be rerun; top not run whole | runs/lane_module_signoff.rst |

The partition figures come from the whole sign-off run of commit 43a50dc
(runs/lane_module_signoff.rst, runs/signoff.csv). The bench and mutant
figures come from `make function` at commit 2691654. The whole run's
coverage build met a bench that was being changed and failed one run, so
coverage of the partition is to be run again. `signoff run --only coverage`
passed at both levels with the bench before its last change. The flat
timing figures come from the routed top and partitions of commit 57eeafd
(`make flat-timing`, runs/d2d_adapter_route.rst).

## Status

Closed: the specification, the reference model, the RTL of both levels at
full size, the top-level bench (ten runs, passing under the sign-off
command and in the four-state simulator), constraints for both modes,
synthesis, the partition from floorplan to a routed, filled GDS with its
views, the top placed, routed and merged on those views, and flat timing of
the whole block (func and shift, SS and FF) from the routed netlists and
parasitics of every level.

Open, each with its figure in the run records:

- a whole sign-off run of the partition on the current bench (the last one
  failed coverage on a bench being changed);
- three surviving mutants at the top: the armed transmit switch's frame
  comparison in one copy, and two saturating counters;
- the top's whole sign-off run, and the four-state check that no control
  output is unknown after reset;
- RTL freeze, which waits for the items above;
- the late kit update by ECO, not started.

## Running

`make test` runs what CI runs on every landing: the model's tests, the
bench in the four-state simulator, the sign-off command's lock, design,
bench and mutant checks at both levels, the partition's flow through
placement with its checks and on to routing for its views, the top's
placement on those views, the equivalence of the
placed netlist with the RTL, the early constraint checks of both levels and
the floorplan checks. `.ci/run` installs the Python packages it needs and
calls it.

The project needs the installed `signoff` command, Verilator, OpenROAD,
KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and
how each step uses them are listed in [tools/README.rst](tools/README.rst).

| Folder | Contents |
|---|---|
| `rtl/` | RTL of both levels and the wrappers |
| `sim/` | the SRAM's simulation model |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model and its tests |
| `constraints/` | SDC of each level, by mode |
| `flow/` | floorplan, power grid, placement and later stages of each level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `doc/` | specification, interface, floorplan, budgets, verification plan, design review |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks must refuse |
| `tools/` | everything that names the tools |
