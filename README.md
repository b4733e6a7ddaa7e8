# Bourree-HJ

Bourree-HJ is a multi-column hash-join engine for a database accelerator, implemented in ASAP7 at 1.0 GHz. Rows of 256 bits arrive on an AXI4-Stream as build or probe rows. A key-assembly crossbar gathers up to four key columns into a 128-bit key, CRC-32C picks one of four table partitions and a bucket, and every build row that a probe matches leaves as a joined 256-bit row on a second stream. The top `hj_engine` holds the datapath, the probe staging and result queue memories, the APB registers, the IEEE 1149.1 TAP and the BIST controller. The partition `hj_partition` is hardened once and placed four times, each with 256 buckets of four slots in eight SRAM macros. The design has full scan with clock gating and March C- BIST on all 40 macros.

![placed partition](runs/hj_partition_placed.png)

## Targets and results

Figures name the run that made them; runs/ has the table and a record of each run. Placement figures use ideal clocks and the macros' typical-only views, so they are estimates.

| target | limit | hj_partition | hj_engine | run |
|---|---|---|---|---|
| build rate | 1000 per mille | | 1000 (bench on the RTL) | signoff bench, 3ed48bc |
| probe rate, at most one match a probe | 1000 per mille | | 1000 | signoff bench, 3ed48bc |
| probe latency | 18 cycles at most | | 17 | signoff bench, 3ed48bc |
| BIST run | 20,000 cycles at most | | 2,599 | signoff bench, 3ed48bc |
| mutants caught | 85% of 30, 70% of 20 in control | | 29 of 30 and 18 of 20, two survivors listed below | signoff function checks in CI, 105f276 |
| coverage | 90% of lines and branches | | 99.0% and 94.8% | signoff coverage, 3ed48bc |
| placed setup slack at SS | -50 ps or better | +82.3 ps, TNS 0 | +79.8 ps, TNS 0 | place-1 |
| routed setup slack, every mode at SS | 0 or better | +55.7 ps (capture) | not routed | signoff-partition-1 |
| routed hold slack at FF | 0 or better | +9.4 ps | not routed | signoff-partition-1 |
| clock skew | 100 ps through the hierarchy | 18 ps inside the partition | not measured | signoff-partition-1 |
| partition utilization | 53% | 53.5% placed, 53.8% routed | | place-1, signoff-partition-1 |
| channels between partitions | 12 um at most | | 10.8 um | place-1 |
| SLVT share | 25% of cells at most | 0% | 0% | place-1 |
| hold-buffer area | under 10% of cell area | 0.02% placed, 2.44% routed | 0% placed | place-1, signoff-partition-1 |
| scan chains | 8 a level, within 5% of the mean, hops of 40 um at most | 286 to 287 flops, longest hop 34.9 um | 925 to 926 flops, longest hop 34.8 um | place-1 |
| static IR drop, sign-off's workload | 0.5% partition, 2.5% top | 1.26% (VDD), 1.22% (VSS) | not measured | signoff-partition-2 |
| bench on the gate-level netlists, BIST runs included | every run passes | 24 of 24, synthesized and routed | not routed | signoff-partition-2 |
| DRC and LVS | no error beyond a stock block's | LVS passes, DRC 31 markers of V1.S.3 | not routed | signoff-partition-1 |

## Status

The design is not signed off. Both levels are placed at full size on the designed floorplan and meet the placed timing target. The partition is routed to GDS and has had one whole sign-off run; the top has a clock tree and a global route but is not routed yet.

What is open, each with its figure in signoff/pending:

- The top does not route yet (route-global-top-1): 2,544 global-route overflows, mostly where `u_part1`'s buses turn into the channel under `u_part0` and where the result stream runs beside `u_part2`, with M7 nearly empty; -142.8 ps setup at SS after global route; the clock tree ends 341 ps apart between the partitions' clock pins and the farthest top flops. The mirrored partitions' pins lie off the top's M5 tracks, because the partition is a whole number of M5 pitches wide, and detailed routing of the top stops at pin access. A width half a placement step wider puts them on track, but the partition's scan stitching then left one hop over 40 um, so that change waits.
- The partition's sign-off (signoff-partition-1 and signoff-partition-2): DRC rule V1.S.3 (31 markers from pin-access vias, which the router's rules do not hold), seven ports without a buffer, and a static IR drop of 1.26% on VDD against its 0.5% share, at the memory clock buffers. Slack, clocks, equivalence, LVS, routing, crossings and the bench on the partition pass. A trial build found the causes of all three misses (runs/partition-fixes-trial.rst); only the port buffers are in the flow so far.
- Not yet run or written: flat timing and clock skew across both levels (`make flat-timing` is written and waits for the top's route), the IR drop check at 1.25 times the design point, gate-level BIST runs on the final netlists, and RTL freeze.
- Two mutants survive that no port can show: a staging BIST engine that reports done early (the partitions' engines always finish later, so the run's end does not move), and an APB completion that differs only in a setup phase longer than one cycle, which APB does not allow.
- Known weaknesses: the partition's `rst_n` and `bist_rst_n` fan out from the port without a register at the partition's edge (+82 ps placed, the worst path of the partition); the top is 25% over its planned cell count; the bench's March model assumes that failures from engines of different depths never fall in one cycle, so the record's order between the partitions' and the top's engines within one cycle is not tested.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hj_pkg.sv` holds the sizes |
| `models/` | simulation models of the four macros, with stuck-bit injection for BIST tests |
| `tb/` | the self-checking testbench and its reference model |
| `constraints/` | SDC for both levels, by mode (func, shift, capture, bist) |
| `flow/` | layout scripts, one per stage, with the settings of each level |
| `scripts/` | the project's own checks and the CI runner |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the specification's locked limits, and the pending list |
| `designs/` | the design description of each level read by the sign-off command |
| `doc/` | specification, interface, design review |
| `runs/` | the run table, run records, placed pictures and report excerpts |

## Building

The tools needed are those installed on the project's machines: the four tools named in tools/README.rst, OpenROAD (pictures), Verilator and the `signoff` command, which is the project's sign-off. `build/` holds every generated file and is never committed.

```
make test                      # what CI runs: the checks listed below
make hj_partition-place_detail # one level up to a stage
make hj_engine-place_detail    # the top, with the partition's views
make signoff                   # both levels to GDS, the sign-off command on each, then the own checks
```

`make test` runs the sign-off command's lock, design, bench and mutant checks on the top, the partition's flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence check of that netlist against the RTL, `signoff run --early` on both levels and the floorplan check. It closes with a line `N passed, N failed`.
