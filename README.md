# mccall-abe

mccall-abe is the near-field signal-redundancy aberration estimator of a cardiac ultrasound receive ASIC. It takes the beamformer's focused RF for 64 elements, cross-correlates common-midpoint element pairs over 16 lags, and solves correlation-weighted normal equations for four depth zones. The 64 delay corrections of each zone go back to the beamformer's delay table. It is hardened in IHP SG13G2 at 137.5 MHz as a top level, `mccall_abe`, that holds four copies of one hardened partition, `abe_part`, and 18 SRAMs.

![Placed top level with scan and spares: the west strip with the input, broadcast and output banks and the two record SRAMs, and the 2x2 partition array](runs/pictures/mccall_abe_place.png)

The design is **not signed off**. Both levels have scan, spare clusters and clock trees, and reach global route. The partition's global route still overflows where nets cross its SRAMs, so neither level is detailed-routed yet, and no whole `signoff` run has been made. The flow's later stages (detailed route with decap and antenna repair, filler, metal fill, extraction and GDS) are written but have not run on this design.

The RTL is frozen. Its last change splits each lane's product into two half products (design review D6), because the full 12 x 12 product missed the clock by 1.2 ns at the partition's global route.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Window throughput (`pair_cycles`) | at most 136 cycles | 136 | bench `workload` |
| Snapshot (`snapshot_cycles`) | at most 4,400 cycles | 4,389 | bench `workload` |
| Input latency, port to snapshot write | at most 5 cycles | 4 on the RTL and the placed netlists with scan; the check fails on the netlists after the clock trees (wrong samples, listed in `signoff/pending`) | bench; `checks/input_latency.sh` |
| Partition size, synthesized | 34,000 cells (ceiling) | 17,985 with its 4 macros, 16,853 without buffers and ties | [part_place_2](runs/part_place_2.rst) |
| Top's own size | 28,000 cells (ceiling) | 16,157 | [top_groute_2](runs/top_groute_2.rst) |
| Partition utilization | 53 +- 2% | 54.9% placed, with scan, spares and shared ties | [part_scan_cts_1](runs/part_scan_cts_1.rst) |
| Partition setup at placement | WNS no worse than -0.36 ns | -0.199 ns with scan | [part_scan_cts_1](runs/part_scan_cts_1.rst) |
| Partition after the clock tree | met | setup -0.069 ns, hold +0.051 ns, SRAMs 0.737 ns ahead | [part_scan_cts_1](runs/part_scan_cts_1.rst) |
| Partition global-route overflow | 0 | 184 in the first route with every round of rip-up, before repair (384 after 5 rounds; 1,399 before the layer derating was eased) | [part_groute_3](runs/part_groute_3.rst) |
| Lanes out of the SRAM channels | none inside | 26 of 410 lane registers inside | [part_place_2](runs/part_place_2.rst) |
| Scan chains | every flop in a chain | partition 563, 563, 563, 561; top 3,141, 3,141, 3,141, 3,131 and APB 338; the shift simulation passes on both levels' netlists after their trees, and no control output is unknown after reset | [part_scan_cts_1](runs/part_scan_cts_1.rst), `checks/scan_shift.sh` |
| Top setup at placement | WNS no worse than -0.36 ns | -0.04 ns with scan (placed partition's views) | [top_cts_1](runs/top_cts_1.rst) |
| Top after the clock tree | met | setup -0.01 ns, hold +0.05 ns, SRAMs 0.813 ns and partitions 1.769 ns ahead | [top_cts_1](runs/top_cts_1.rst) |
| Channels between partitions | at most 80 um | 79.80 and 79.68 um | [top_groute_1](runs/top_groute_1.rst) |
| Top at global route, after repair | met, no overflow | setup -0.47 ns, hold -0.51 ns; 54 overflows round the lower record SRAM, none in the channels | [top_cts_1](runs/top_cts_1.rst) |
| Channel use | at most 70% of raw tracks | 76.2% and 71.8% | [top_cts_1](runs/top_cts_1.rst) |
| Partition static IR, north feed only | 0.6% | 0.58% at 1.25 times peak power (estimate: placed cells, 0.2 activity) | `checks/phys/ir.tcl` |
| Top static IR, its own cells | 1.0% at peak power (15 mV at 1.25 times) | 12.9 mV VDD, 11.0 mV VSS at 1.25 times (estimate: copies of the top after its tree, rebuilt with the new grid, 0.2 activity) | `checks/phys/ir.tcl` |
| Bench mutants | 26 of 30, and 14 of 20 in control | 26 of 30, and 16 of 20 | CI `ci_function` |
| Coverage | 90% of lines and branches | 99.41% of lines, 98.39% of branches, no exclusions | CI `ci_function` |
| Memory BIST, 18 SRAMs | passes | passes in RTL simulation | bench `mbist` |

Detailed routing, antenna repair, decap and filler, metal fill, GDS, DRC, LVS, extracted timing, flat timing, the gate-level BIST and the whole `signoff` run of either level have not run yet. The project's own checks of the final netlists and databases (`make checks`) are written and were seen to fail on bad inputs, but have no final database to run on.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | The plan (specification, floorplan, clocking), the interface specification, integration notes and the design review |
| `rtl/` | SystemVerilog, one module per file; `abe_pkg` holds `LANES` |
| `model/` | Bit-exact Python reference model and its self-test |
| `tb/`, `tests/` | Top-level testbench, its scenario generator and cases, and unit tests |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | Synthesis settings and the own Tcl stages of each level |
| `signoff/` | Sign-off configuration of each level, the locked limits and the pending list |
| `checks/` | The project's own checks of the final netlists and databases, described in the Project checks document |
| `runs/` | The table of runs, run records and layout pictures |

## Building

You need the installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and `signoff`, the project's sign-off command.

| Command | Result |
|---|---|
| `make model` | Reference model self-test |
| `make bench` | Top-level testbench, every run |
| `make unit` | Unit tests of the partition, the normal-equation unit, the register file, the BIST and the top's core |
| `make part` | Partition from synthesis through scan, clock tree, routing, fill and GDS, with its floorplan check |
| `make top` | Partition views (one corner a session), top synthesis and the same stages to GDS, with its floorplan check |
| `make early` | `signoff run --early` on both levels |
| `make signoff` | Both levels from a clean checkout to GDS, the whole `signoff` run of each, then `make checks` |
| `make checks` | The project's own checks: scan shift through every chain, four-state reset, input latency, flat timing, utilization, channels and pin order, spares, decap share and IR at 1.25 times peak power (see the Project checks document) |

`build/` holds every result and is not committed. Each stage rebuilds only when the contents of its inputs change.

## Testing

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the model's self-test, `signoff run signoff/mccall_abe.toml --only lock,design,bench,coverage,mutants`, the partition's flow through global placement with scan stitching and its checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, the floorplan and scan targets and `signoff run --early`), and the top's synthesis with `signoff run --early` on its netlist.

Only `SIGNOFF PASS` from `signoff` signs a level off. What is not met stands in `signoff/pending`.
