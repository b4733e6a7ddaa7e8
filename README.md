# Bourree-HJ

Bourree-HJ is a multi-column hash-join engine for a database accelerator, implemented in ASAP7 at 1.0 GHz. Rows of 256 bits arrive on an AXI4-Stream as build or probe rows. A key-assembly crossbar gathers up to four key columns into a 128-bit key, CRC-32C picks one of four table partitions and a bucket, and every build row that a probe matches leaves as a joined 256-bit row on a second stream. The top `hj_engine` holds the datapath, the probe staging and result queue memories, the APB registers, the IEEE 1149.1 TAP and the BIST controller. The partition `hj_partition` is hardened once and placed four times, each with 256 buckets of four slots in eight SRAM macros. The design has full scan with clock gating and March C- BIST on all 40 macros.

![placed partition](runs/hj_partition_placed.png)

## Targets and results

Figures name the run that made them; runs/ has the table and a record of each run. The partition's figures come from signoff-partition-6 and the top's from signoff-top-7 (route-top-8), the recorded runs of release 1.1 (runs/release-1.1.rst), unless the row names another run. The ECO's figures come from signoff-eco1-1 and the own checks run on its outputs in the same clean clone at 993a3b5 (runs/eco1.rst).

| target | limit | hj_partition | hj_engine | hj_engine_eco1 (release 1.2) | run |
|---|---|---|---|---|---|
| build rate | 1000 per mille | | 1000 (bench on the RTL) | 1000 (patched bench) | signoff bench, signoff-eco1-1 |
| probe rate, at most one match a probe | 1000 per mille | | 1000 | 1000 | signoff bench, signoff-eco1-1 |
| probe latency | 18 cycles at most | | 17 | 17 | signoff bench, signoff-eco1-1 |
| BIST run | 20,000 cycles at most | | 2,599 | 2,599 | signoff bench, signoff-eco1-1 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 and 18 of 20 | 30 of 30 and 18 of 20 | 29 of 30 and 18 of 20, none drawn in the new lines; three planted faults in the new logic caught | signoff-partition-6, signoff-top-7, signoff-eco1-1 |
| coverage | 90% of lines and branches | 100% and 100% | 99.1% and 94.8% | 99.1% and 94.8% | signoff-partition-6, signoff-top-7, signoff-eco1-1 |
| routed setup slack, every mode at SS | 0 or better | +21.7 ps | +57.4 ps (capture), +59.6 ps in func | +21.0 ps (func, the new `evt_miss` path) | signoff-partition-6, signoff-top-7, signoff-eco1-1 |
| routed hold slack, every mode at FF | 0 or better | +6.3 ps | +4.9 ps | +5.2 ps | signoff-partition-6, signoff-top-7, signoff-eco1-1 |
| clock skew through the hierarchy | 100 ps | 19.6 ps inside the partition | 75.6 ps at SS and 42.5 ps at FF across both levels (own flat timing) | 79.5 ps at SS and 42.5 ps at FF across both levels (own flat timing) | signoff-partition-4, route-top-8, signoff-eco1-1 |
| flat timing, both levels, every mode at SS and FF | setup and hold 0 or better | | pass in every mode at SS and FF (setup +57.4 ps, hold +4.3 ps at worst) | pass in every mode at SS and FF (setup +21.0 ps, hold +4.3 ps at worst) | make flat-timing, route-top-8, signoff-eco1-1 |
| size: placed instances without filler and decap cells | planned 22,000 a partition, 16,000 at the top, about 104,000 for the engine | 14,891: 12,225 cells, 2,658 taps, 8 macros (11,032 cells after synthesis) | 36,279: 29,130 cells, 7,141 taps, 8 macros (20,080 after synthesis); the whole engine 95,843 with its 40 macros | 36,534: 29,385 cells, 7,141 taps, 8 macros (255 cells added by the ECO; 19,979 after synthesis of the patched RTL); the whole engine 96,098 with its 40 macros | final DEFs of signoff-partition-6 and signoff-top-7, signoff-eco1-1 |
| partition utilization | 53% | 53.7% in the final layout (53.6% placed) | |  | make hj_partition-targets, final-targets-1 at 84b43eb |
| channels between partitions | 12 um at most | | 11.88, 11.88 and 11.90 um | unchanged | make hj_engine-targets, final-targets-1 at 84b43eb; signoff-eco1-1 |
| outline | 19,700 and 152,300 um2 at most | 19,670 um2 | 152,267 um2 bounding box, the L 114,162 um2 | unchanged (frozen check: 0 changes to ports, pins, pin order, outline and placement) | signoff goals, signoff-eco1-1 |
| SLVT share | 25% of cells at most | 0% | 0% | 0% | make LEVEL-targets on the final layouts, final-targets-1 at 84b43eb; signoff-eco1-1 |
| hold-buffer area | under 10% of cell area | 1.55% (314 cells, 27.0 um2) in the final layout | 3.92% (2,874 cells, 184.8 um2) in the final layout | 3.90% in the final layout | make LEVEL-targets, final-targets-1 at 84b43eb; make hj_engine_eco1-targets, signoff-eco1-1 |
| scan chains | 8 a level, within 5% of the mean, hops of 40 um at most | 286 to 287 flops, longest hop 34.9 um, in the final layout | 925 to 926 flops, one lockup latch, longest hop 34.9 um, in the final layout | 925 to 949 flops (chains 1 and 2 grew to 935 and 949), one lockup latch, longest hop 34.9 um, in the final layout | make LEVEL-floorplan-check, final-targets-1 at 84b43eb; make hj_engine_eco1-floorplan-check, signoff-eco1-1 |
| scan shift through all 40 chains | every chain shifts | final netlists of both levels pass at 10 ns | | final netlists pass at 10 ns | make scan-shift, route-top-8, signoff-eco1-1 |
| static IR drop, sign-off's workload | 0.5% partition, 2.5% top | 0.21% | 1.86% (VDD), 1.31% (VSS) | 1.86% (VDD), 1.31% (VSS) | signoff-partition-6, signoff-top-7, signoff-eco1-1 |
| static IR drop at the design point (own check) | 0.5% partition, 2.5% top | 0.27% at 36.0 mW | 2.39% (VDD), 1.64% (VSS) at 218.2 mW | 2.39% (VDD), 1.64% (VSS) at 218.2 mW | make ir-design-point, route-top-8, signoff-eco1-1 |
| bench on the gate-level netlists, BIST runs included | every run passes | 24 of 24 | 24 of 24, synthesized and final netlists | 24 of 24, synthesized and final netlists | signoff-partition-6, signoff-top-7, signoff-eco1-1 |
| DRC and LVS | no error beyond a stock block's | pass | pass; DRC found no marker in the 310 of 1,548 windows it ran on | pass; DRC found no marker in the 310 of 1,548 windows it ran on | signoff-partition-6, signoff-top-7, signoff-eco1-1 |
| whole sign-off | SIGNOFF PASS, then PASS under --release | SIGNOFF PASS, 29 checks passed, then PASS under --release | SIGNOFF PASS, 29 checks passed, then PASS under --release | SIGNOFF PASS, 31 checks passed, then PASS under --release | signoff-partition-6, signoff-top-7, release 1.1; signoff-eco1-1, release 1.2 |

![routed top](runs/hj_engine_routed.png)

## Status

The RTL is frozen at commit f00ff41: from then on an RTL change needs a reason from a report, a review or a failing test (doc/specification.rst, RTL freeze). One change has been made since, the BIST start register of commit 4ff3a6e, for the failing bench run `bist_saturate`.

Both levels are signed off, and release 1.1 is commit 0baa614 (runs/release-1.1.rst). A clone of the repository beside the locked limits, so that the lock check ran, with an empty build folder, built both levels from the RTL to GDS and ran the sign-off command whole on each with `--record`: signoff-partition-6 (at 8360329) and signoff-top-7 (route-top-8, at d5a16ec) give SIGNOFF PASS. At 0baa614, which adds only run records and documents to d5a16ec, the clone wrote both levels' GDS again from the same databases with the same sha256, and then both levels passed `signoff run --release` against the record, the top's levels check reading the rewritten partition GDS with no file put back. The project's build folder built the same commit to the same bytes. Every own check that `make signoff` runs passed there: flat timing of both levels in every mode at SS and FF, the drop at the design point, the scan shift through all 40 chains, the reset check, the target and floorplan checks and the flow's correlation with the sign-off. Since release 1.0 the top's BIST engines start in the same cycle as the partitions' (an RTL change for the failing bench run `bist_saturate`), the top's synthesized netlist is proved equal to its RTL (`make hj_engine-equivalence`), the top's ECO keeps the slow corner's late paths out of the fast corner's hold repair (runs/closure-timing.rst), scan stitching keeps synchronizers' first stages off clock changes (runs/signoff-top-6.rst), and the GDS and hand-off SPEF are written without dates. The figures of both levels are in runs/signoff.csv, and signoff/pending is empty. Release 1.0 is commit b1fb972 with route-top-4 (runs/release-1.0.rst).

The die is 114,162 um2, an L of 429.84 x 354.24 um less its 215.14 x 177.12 um notch (doc/specification.rst, Outline), within the specification's 152,300 um2 for the bounding rectangle.

The closure of the routed top's misses is recorded class by class in runs/: routing at the channel under `u_part0`, the junction and the staging register files' pins (closure-routing.rst), the supply drop (closure-drop.rst), hold at the ports and the flow's correlation with the sign-off (closure-timing.rst), slew on the partitions' static inputs (closure-electrical.rst), skew across both levels and flat timing in shift (closure-skew.rst), and the partition's setup margin (closure-partition-margin.rst). The hand-off views are built by `make handoff` and the chain definitions by `make chains`; doc/test.rst gives the TAP, the BIST procedure and the test modes, and doc/integration.rst what the chip team needs.

Release 1.2 is commit 08c304a (runs/release-1.2.rst): the top `hj_engine_eco1`, which is release 1.1's routed top with ECO 1, the `MISSES` counter at `0x058` (runs/eco1.rst), and release 1.1's partition. A clean clone of 08c304a beside the locked limits ran `make -k signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=7` in 146 minutes: it built both released levels with release 1.1's sha256 (partition GDS cc3d39df, top GDS f0b9d4df, top database 28fffc75) and the ECO with eco1-1's (GDS 3242bb4f), and gave SIGNOFF PASS under `--release` for hj_partition (29 passed), hj_engine (30) and hj_engine_eco1 (32, its record check 19 of 19). Every own check passed there on both released levels and on the ECO'd top. The ECO's recorded run is signoff-eco1-1, SIGNOFF PASS with 31 passed, in a clean clone at 993a3b5: 255 cells added, none moved, removed or resized, 620 nets rerouted, all within the ECO's own goals; setup +21.0 ps at SS and hold +5.2 ps at FF; flat timing with the partitions passes in every mode at SS and FF (clk skew 79.5 ps); the drop at the design point is 2.39% on VDD, as released; the patched bench catches three faults planted in the new logic; and make's equivalence check proves the patched RTL's synthesized netlist equal to the patched RTL, while the sign-off's equiv check proves the ECO'd netlist equal to that synthesized netlist. The ECO's hand-off views replace the released top's (doc/integration.rst). `make signoff` holds each released level's final layout to the hold-buffer, SLVT, utilization, channel, chain-balance and hop targets. In the project's build folder at 84b43eb, with release 1.2's bytes, it gave SIGNOFF PASS on all three configurations and every own check passed (final-targets-1, runs/final-targets-1.rst). The release 1.1 rerun from the floorplan is explained and fixed in e1ae637 (a missing hash file that make 4.4 treated as intermediate).

- Two control mutants of the top survive that no port can show: a staging BIST engine that reports done early (the partitions' engines always finish later, so the run's end does not move), and an APB completion that differs only in a setup phase longer than one cycle, which APB does not allow.
- Known weaknesses:
  - The top's global route ends with about twenty gcell edges one track into the router's reserve (21 after the first route and 19 at the end in route-top-8, 12 at the end in route-top-6), on the M5 straps' columns where the corridor's buses pass the notch corner and at the east end of the region above `u_part0`; detailed routing clears them with no marker, but the flow's overflow limit is 24, not the 0 that closure asks. Three layout changes aimed at it did not remove it (runs/closure-routing.rst): the corridor by the notch corner is full to the reserve, and its first strap column carries M4 at 92% of its tracks, over the 90% that the routing budget asks of a layer (doc/specification.rst, Routing budget). The repairs on the global routes are on for slew, capacitance and fanout only; setup and hold are repaired by the ECO on the sign-off's extraction.
  - The design point leaves 0.1% of drop margin at the hub's north-east corner (2.39% against 2.5% on VDD in route-top-8, 2.40% in route-top-6), whose nearest VDD bumps stand 59 um away.
  - Two builds of one commit differ only in the flow's own SPEF files, whose header carries the writer's date, and in the CPU time that the synthesis report gives. No stage reads either into its hash and neither is handed off. Every database, netlist, DEF, GDS, view and hand-off SPEF came out byte-identical (runs/release-1.1.rst).
  - In release 1.1's clone, `make` after both levels' finish stamps were removed ran the top again from its floorplan. The cause, a missing hash file that make 4.4 treated as intermediate, is fixed in e1ae637. A rebuild now redoes only the finish stages.
  - The ECO's worst setup path, +21.0 ps, is the new `evt_miss` path from a channel's `out_valid` (runs/eco1.rst).
  - No mutant of the sign-off's draw (signoff-eco1-1) fell in the ECO's new lines. Three faults planted in the new logic stand in, and the bench catches each, but a miss read from slot 0 alone is caught by one of the 17 runs only, the workload run (runs/eco1.rst).
  - A clone outside the project's parent folder has no locked limits beside it, so the sign-off's lock check reads N/A there (as in signoff-top-4). Release 1.1's clone was placed beside them, and its lock check passed.
  - The partition's worst setup path is still the reset fan-out from its `rst_n` port (+21.7 ps); no register was added at its edge.
  - The top has about 20,100 cells after synthesis, 26% over its planned 16,000.
  - Two partitions' BIST failures in one cycle always share an address, because engines of equal depth read in lock step, so the record's choice between partitions is tested at one address only (`bist_saturate`). Failures of different addresses in one cycle cannot be set up.
  - The sign-off's RTL-to-netlist check of the top still settles 26 of its 24,721 compare points, the CRC-32C outputs (`u_hash.out_hash`), on random cycles (signoff-top-2 to signoff-top-7). The project's own proof now covers them: `make hj_engine-equivalence`, which CI runs, proves the top's synthesized netlist equal to its RTL at all 2,410 of its compare points, and the sign-off's equiv check proves the final netlist equal to the synthesized one. That proof compares the partitions and register files at their pins, holds `scan_en` at 0 and runs without the control rule, so glitches and clock crossings are left to the sign-off's crossing check (tools/README.rst).
  - The sign-off DRC deck runs on a sample of windows: 42 of 210 in the partition and 310 of 1,548 in the top.
  - The partition's `rsp_seq` output is left open at the top, so the one partition mutant that only it shows survives.
  - The flow's worst shift setup path is a `scan_out` port while the sign-off's is an internal one, so their shift setup figures differ by up to 48 ps in route-top-8 (both above +400 ps).
  - In scan shift OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the hand-off read-back and the own flat timing leave the registers behind the 16 clock gates untimed in shift (3,424 endpoints), and with them a clock's port budgets whenever its reference register is one of them (route-top-7's `clk`, not route-top-8's). The sign-off times them in every mode (doc/integration.rst, Port budgets).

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
| `doc/` | specification, interface, test, integration notes, design review |
| `runs/` | the run table, run records, placed pictures and report excerpts |

## Building

The tools needed are those installed on the project's machines: the four tools named in tools/README.rst, OpenROAD (pictures and own checks), OpenSTA (flat timing and constraint checks), KLayout (the GDS merge and the cells' V1 cuts), Verilator and the `signoff` command, which is the project's sign-off. `build/` holds every generated file and is never committed.

```
make test                      # what CI runs: the checks listed below
make hj_partition-place_detail # one level up to a stage
make hj_engine-place_detail    # the top, with the partition's views
make signoff                   # both levels and the ECO to GDS, the sign-off command on each, then the own checks
make hj_engine_eco1            # ECO 1 on the released top's routed database, to GDS (eco/)
make hj_engine_eco1-checks     # the own checks on the ECO'd top, after its sign-off run
make hj_engine_eco1-handoff    # the ECO'd top's hand-off views, in build/handoff/hj_engine_eco1
make flat-timing               # both levels flat, every mode at SS and FF, with the clk skew across them
make ir-design-point           # the static drop of each level at 1.25 times the greater of probe and BIST power
make equivalence               # both levels' synthesized netlists proved equal to their RTL
make scan-shift                # all 40 scan chains of the final netlists, shifted in simulation
make hj_engine-targets         # a level's final layout against the cell, hold-buffer and channel targets
make hj_engine-floorplan-check # a level's final layout against the floorplan, layer and scan targets
make bump-sources              # regenerate signoff/hj_engine.bumps.toml from the top's grid
make timing-correlation        # the ECO's last slack against the last sign-off run, by mode and corner
make chains                    # scan chain definitions of both levels for the hand-off, in build/handoff/chains
make handoff                   # hand-off views of both levels and their read-back, in build/handoff
```

`make test` runs the RTL lint, the check of the test document's BIST steps against the bench's sequence, the constraint checks of both synthesized levels, the sign-off command's lock, design, bench, coverage and mutant checks on the top, the partition's flow through global placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proofs of the partition's synthesized and placed netlists and of the top's synthesized netlist against their RTL, `signoff run --early` on both levels, the placed partition's floorplan and target checks, the four-state reset check, and on the ECO's patched RTL and bench the lint, the sign-off command's lock, design and bench checks and the equivalence proof of its synthesized netlist. It closes with a line `N passed, N failed`; on 84b43eb it gave 15 passed, 0 failed in 21 minutes in a clean clone with an empty HOME.
