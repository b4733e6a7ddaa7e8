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
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 and 18 of 20 | 30 of 30 and 18 of 20 | signoff-partition-3; signoff function checks, 972c0f7 |
| coverage | 90% of lines and branches | 100% and 100% | 99.0% and 94.8% | signoff-partition-3; signoff coverage, 3ed48bc |
| routed setup slack, every mode at SS | 0 or better | +4.0 ps | +67.2 ps | signoff-partition-3, signoff-top-1 |
| routed hold slack, every mode at FF | 0 or better | +5.4 ps | -22.8 ps on 198 ingress registers behind s_axis_tdata | signoff-partition-3, signoff-top-1 |
| clock skew | 100 ps through the hierarchy | 20.5 ps inside the partition | 96.2 ps at SS and 80.1 ps at FF across both levels (own flat timing) | signoff-partition-3, signoff-top-1 |
| partition utilization | 53% | 53.6% placed, 53.8% routed | | signoff-partition-3 |
| channels between partitions | 12 um at most | | 11.88 and 11.90 um | route-top-1 |
| SLVT share | 25% of cells at most | 0% | 0% | signoff-partition-3, route-top-1 |
| hold-buffer area | under 10% of cell area | 1.6% routed | 2.0% routed | signoff-partition-3, route-top-1 |
| scan chains | 8 a level, within 5% of the mean, hops of 40 um at most | 286 to 287 flops, longest hop 34.9 um | 925 to 926 flops, longest hop 37.2 um | signoff-partition-3, route-top-1 |
| scan shift through all 40 chains | every chain shifts | final netlists of both levels pass at 10 ns | | route-top-1 |
| static IR drop, sign-off's workload | 0.5% partition, 2.5% top | 0.21% | 3.65% (VDD), 2.52% (VSS) | signoff-partition-3, signoff-top-1 |
| static IR drop at the design point (own check) | 0.5% partition, 2.5% top | 0.27% at 35.9 mW | 4.79% (VDD), 3.03% (VSS) at 218.2 mW | signoff-partition-3, signoff-top-1 |
| bench on the gate-level netlists, BIST runs included | every run passes | 24 of 24, synthesized and routed | 24 of 24, synthesized and routed | signoff-partition-3, signoff-top-1 |
| DRC and LVS | no error beyond a stock block's | pass | 43 DRC markers in 310 windows, 827 router markers, 29 shorts | signoff-partition-3, signoff-top-1 |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL, 21 checks passed and 9 failed | signoff-partition-3, signoff-top-1 |

![routed top](runs/hj_engine_routed.png)

## Status

The RTL is frozen at commit f00ff41, the last change to rtl/: from then on an RTL change needs a reason from a report, a review or a failing test (doc/specification.rst, RTL freeze).

The partition is signed off: its whole sign-off run passes (signoff-partition-3) and is recorded in runs/signoff.csv. The top is routed to GDS and has had its first whole sign-off run (signoff-top-1), which fails. The die is 114,162 um2, an L of 429.84 x 354.24 um less its 215.14 x 177.12 um notch (doc/specification.rst, Outline). What is open stands in signoff/pending with its figure:

- The top's routing: 827 router markers, 29 shorts and 43 DRC markers in the sampled windows, most of them at the east end of the channel between `u_part0` and `u_part1`, where its global route stays over capacity, beside the staging register files' pins and at the notch corner. Starting `u_part1`'s response registers above `u_part0`, as the plan suggests, did not move their nets onto M7 over `u_part0` (route-top-1).
- The top's supply drop: 3.65% on VDD on the workload and 4.79% at the design point, against 2.5%, at the north-east corner of the hub by the staging register files, whose nearest VDD bump of the checkerboard is 70 um away.
- The top's hold at FF on the ingress ports (-22.8 ps, 198 endpoints) and slew on the partitions' `scan_mode` pins: the ECO stage repaired on the router's extraction, which read these paths 25 ps better than the sign-off.
- The top's row in runs/signoff.csv waits for its checks to pass.

- Two control mutants of the top survive that no port can show: a staging BIST engine that reports done early (the partitions' engines always finish later, so the run's end does not move), and an APB completion that differs only in a setup phase longer than one cycle, which APB does not allow.
- Known weaknesses:
  - The partition's setup margin is 4 ps, on its worst path from the `rst_n` port through the reset fan-out, which the partition does not register at its edge.
  - The top has 20,091 cells after synthesis, 25% over its planned 16,000.
  - The bench's March model assumes that failures from engines of different depths never fall in one cycle, so the record's order between the partitions' and the top's engines within one cycle is not tested.
  - The sign-off DRC deck runs on a sample of windows: 42 of 210 in the partition, where a second sample (seed 5) also passed, and 310 of 1,548 in the top.
  - The flat timing in shift leaves out the 3,168 registers behind clock gates whose test enable shift holds at 1, because the timer passes no edge through such a gate.
  - The partition's `rsp_seq` output is left open at the top, so the one partition mutant that only it shows survives.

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

The tools needed are those installed on the project's machines: the four tools named in tools/README.rst, OpenROAD (pictures and own checks), OpenSTA (flat timing and constraint checks), KLayout (the GDS merge and the cells' V1 cuts), Verilator and the `signoff` command, which is the project's sign-off. `build/` holds every generated file and is never committed.

```
make test                      # what CI runs: the checks listed below
make hj_partition-place_detail # one level up to a stage
make hj_engine-place_detail    # the top, with the partition's views
make signoff                   # both levels to GDS, the sign-off command on each, then the own checks
make flat-timing               # both levels flat, every mode at SS and FF, with the clk skew across them
make ir-design-point           # the static drop of each level at 1.25 times the greater of probe and BIST power
make scan-shift                # all 40 scan chains of the final netlists, shifted in simulation
make bump-sources              # regenerate signoff/hj_engine.bumps.toml from the top's grid
```

`make test` runs the sign-off command's lock, design, bench and mutant checks on the top, the partition's flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence check of that netlist against the RTL, `signoff run --early` on both levels and the floorplan check. It closes with a line `N passed, N failed`.
