# mccall-abe

mccall-abe is the near-field signal-redundancy aberration estimator of a cardiac ultrasound receive ASIC. It takes the beamformer's focused RF for 64 elements, cross-correlates common-midpoint element pairs over 16 lags, and solves correlation-weighted normal equations for four depth zones. The 64 delay corrections of each zone go back to the beamformer's delay table. It is hardened in IHP SG13G2 at 137.5 MHz as a top level, `mccall_abe`, that holds four copies of one hardened partition, `abe_part`, and 18 SRAMs.

![Routed partition abe_part: the four snapshot SRAMs in the east, the lanes and control logic in the west, ports on the west edge](runs/pictures/abe_part_final.png)

Both levels are signed off at the specified outline, in one build of this checkout's flow: the partition `abe_part`, 1,316.64 x 941.22 um, ends its whole `signoff` run with **SIGNOFF PASS abe_part** (29 passed, setup +0.006 ns, hold +0.050 ns, 51.8% routed; `runs/signoff_abe_part_13.txt`), and the top `mccall_abe`, 3,733.44 x 2,033.64 um with four copies of it, with **SIGNOFF PASS mccall_abe** (30 passed, setup +0.108 ns, hold +0.048 ns; [top_solver_13](runs/top_solver_13.rst), `runs/signoff_mccall_abe_13.txt`). The project's own checks (`make checks`) pass on the same final databases. That build started from an empty `build/` but was not one uninterrupted `make signoff`: the partition's second ECO and the top's first ECO databases were kept when a procedure that neither calls was added to `flow/common/eco_routes.tcl`, and the later stages were rerun after fixes to the second ECO, the final stage and the hand-off abstract. A whole `make signoff` in a fresh clone, which took in the same flow fixes before reaching their stages and shared the machine with that build, repeated the layout and passed both sign-offs with the same recorded figures; its `make checks` had not finished (run record "Top with the over-relaxed solver", last section). A whole `make signoff` at the start of a session, with its stage wall times, is still to be recorded. The figures in the table below name the run that made them.

![Routed top mccall_abe: the strip with its SRAMs and logic in the west, the four partitions east of it](runs/pictures/mccall_abe_final.png)

The RTL's last change is in the top's solver. Each Gauss-Seidel update is over-relaxed by 31/16, the solution vector holds 21 bits in 1/8192 sample, and `SOLVE.SWEEPS` resets to 128, so that a solve at the default settings reaches the solution of the zone's normal equations (interface specification, Rounds and solve; design review D1). The partition's RTL is unchanged by it. The scan wiring of the top ties the partitions' scan inputs low and gates each chain join into a partition with `scan_en`, because the equivalence of the final netlist with the RTL failed on those 16 inputs.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Window throughput (`pair_cycles`) | at most 136 cycles | 136 | bench `workload` |
| Snapshot (`snapshot_cycles`) | at most 4,400 cycles | 4,389 | bench `workload` |
| Input latency, port to snapshot write | at most 5 cycles | 4 on the final netlists (`make check-sim`, which also passed the scan shift of every chain and the reset check) | bench; `checks/input_latency.sh`, [top_eco2_9](runs/top_eco2_9.rst) |
| Partition outline | 53 +- 2% utilization, die at most 1,270,000 um² | 1,316.64 x 941.22 um (1,239,250 um²): 45.3% placed, 50.7% at global route, 51.8% routed (403,695 um² of cells, spares included) | [part_outline_11](runs/part_outline_11.rst), `make check-phys` |
| Partition global route | no overflow | 0 after repair, and 0 in the route stage's own route | [part_outline_11](runs/part_outline_11.rst) |
| Partition detailed route | no DRC, no antenna violation | 0 violations, 0 antenna violations after the second ECO; sign-off drc and antenna pass | [part_outline_11](runs/part_outline_11.rst) |
| Partition setup, extracted, slow corner (1.12 times capacitance) | met | +0.006 ns after the second ECO, the same in the flow and in sign-off (-0.757 ns routed before any ECO, -0.678 ns after the first) | [part_outline_11](runs/part_outline_11.rst) |
| Partition hold, extracted | met | +0.050 ns | [part_outline_11](runs/part_outline_11.rst) |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS abe_part**, 29 passed, on the partition rebuilt with the mended RTL and fed at its outline's pins (IR 0.16% and 0.14% against 0.6%) | [part_ir_12](runs/part_ir_12.rst), `runs/signoff_abe_part_13.txt` |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS mccall_abe**, 30 passed, on the partition above with the mended solver, with the partition's hand-off views | [top_solver_13](runs/top_solver_13.rst), `runs/signoff_mccall_abe_13.txt` |
| Decap share | at least half of the empty rows | 84.6% in the partition, 91.8% in the top | [part_outline_11](runs/part_outline_11.rst), [top_solver_13](runs/top_solver_13.rst) |
| Lanes out of the SRAM channels | none inside | 15 of 514 lane registers inside, all of lane 7's product stage; listed | [part_outline_11](runs/part_outline_11.rst), CI floorplan check |
| Top setup at placement | WNS no worse than -0.36 ns | -0.07 ns (TNS -0.07 ns) with the mended solver | [top_solver_13](runs/top_solver_13.rst) |
| Top global route | no overflow | 0 markers in the whole die; WNS +0.09 ns and hold +0.05 ns after repair | [top_solver_13](runs/top_solver_13.rst) |
| Top detailed route | no DRC, no antenna violation | 0 routing violations after 10 rounds (42 minutes at 12 threads); 0 routing violations and 0 antenna nets after the second ECO | [top_solver_13](runs/top_solver_13.rst) |
| Top setup and hold, sign-off | met | setup +0.108 ns, hold +0.048 ns; flat timing over both levels: setup +0.057 ns (`func` and `mbist`, slow), hold +0.061 ns (fast) | [top_solver_13](runs/top_solver_13.rst), `make phys-flat-timing` |
| Static IR, whole array flat | 2% per rail at 1.25 times peak | VDD 20.99 mV (1.75%), VSS 20.69 mV (1.72%) | `make phys-ir-flat`, [top_solver_13](runs/top_solver_13.rst) |
| Channels between partitions | at most 80 um | 79.80 and 79.68 um | [top_groute_1](runs/top_groute_1.rst) |
| Channel use | at most 70% of raw tracks | 71.3% and 73.9% at the worst cuts, no overflow; listed | [top_solver_13](runs/top_solver_13.rst) |
| Bench mutants, top draw | 85% | 28 of 30 (93.3%), control 15 of 20 (75%). The two survivors change nothing at the ports: one lets the result counter of the snapshot timer count while no snapshot runs (it is loaded with 0 at every start), the other writes partition 3's beat 3 into SRAM field 4, which partition 3 never reads | `signoff run --only lock,design,bench,coverage,mutants` on the mended solver |
| Solve at the default settings | within 2/64 sample of the exact solution (interface specification, Rounds and solve) | 1.40/64 at 128 sweeps over 60 random zones (model self-test, seed 1); through the ports, four profiles at 20, 8, 15 and 5/64 from the true delays, each within its converged error plus 2/64 | `make model`, bench `extremes` |
| Bench mutants, partition draw | 85% | 27 of 30 (90%), control 20 of 20, with a stuck SRAM read bit in the `mbist` run | [bench_mutants_2](runs/bench_mutants_2.rst) |
| Coverage | 90% of lines and branches | passes in the partition's `signoff` run and in CI | CI `ci_function` |
| Memory BIST, 18 SRAMs | passes, and fails on a faulty SRAM | passes in RTL and on the final netlists of both levels together, from a random start: `mbist_done` at cycle 2,568 of 2,600, `mbist_fail` 0 (seed 1); `mbist_fail` rises with a stuck read bit in any partition's or the top's SRAM (RTL), and in `u_part2`'s and the top's on the final netlists | bench `mbist`, `make check-mbist`, `make check-sim-faults`, partition `signoff` run (`gatesim`) |

### First whole `signoff` run of the partition

The run on the routed partition before its ECO (figures in `runs/signoff.csv`) passed lock, design, size, structure, placement, crossings, grid, equiv, routing, lvs, parasitics, corners, macros, power, bench, coverage, constrained, clocks, sdc, ir, gatesim and rtl. It failed:

| Check | Result | Done since |
|---|---|---|
| slack | setup -1.279 ns in `func` and `mbist` at the slow corner, 173 endpoints | the flow now times at sign-off's 1.12 and 0.88 times capacitance; the ECO brought it to -0.722 ns |
| electrical | 53 pins over the slew limit (3.30 ns against 2.51 ns), one pin at 313.6 fF | the ECO repairs slew and capacitance first |
| antenna | 5 nets, ratios up to 373.65 against 200 | passes in the second run, after the ECO |
| drc | global density of Metal2, Metal3 and Metal4 at 24.4%, 29.9% and 33.5% against 35% | the project's fill rules gave 36.0%, 38.6% and 44.0% on the same layout |
| mutants | 23 of 30 (76.7%) | 25 of 30 with new bench checks; listed |

A second whole run on the layout after the ECO (figures in `runs/signoff.csv`) ended with SIGNOFF FAIL on two checks: slack (setup -0.722 ns at the slow corner in `func` and `mbist`, 105 endpoints, hold +0.031 ns) and electrical (14 pins over the slew limit, 2.999 ns against 2.507 ns). Mutants stand open on the pending list. Every other check passed, drc and antenna included.

A third whole run, on the same layout rebuilt from a clean checkout, gave the same slack and electrical figures and also failed gatesim: in the gate-level `mbist` run with a stuck SRAM read bit the fault landed in no SRAM, because flattening had renamed the partition's SRAM instances (`u_u_snap2`). The bench's SRAM model now folds those prefixes, and `signoff run signoff/abe_part.toml --only gatesim` then passed 22 of 22.

### Sizes for the die area

The partition's layout on the earlier outline held 412,331 um² of standard cells, spares included. At 53% of the core outside its SRAMs and their 10 um halos that needs about 778,000 um² there, which sets the partition's outline at 1,316.64 x 941.22 um (1.239 mm², under the goal of 1,270,000 um²; the plan, Floorplan, Partition). With the top's 980 um strip, 80 um channels and 34 um margins for the supply bars, the top's die is 3,733.44 x 2,033.64 um (7.59 mm², under the goal of 7,750,000 um²; run record "Top on the 53% partition outline").

## Open items

These stand in `signoff/pending` with their figures and causes. None is a `signoff` check; each is a target of the plan that the project's own checks judge.

| Item | Figure | Why it stays open |
|---|---|---|
| Lane registers in the SRAM channels | 15 of 514 inside, all of lane 7's product stage, 48 to 325 um into the upper channel | setting them back west of the mouth left the lane's logic inside and read -4.48 ns at global route; the partition routes with them without overflow or DRC and meets timing |
| Top channel use | 72.4% and 73.3% at global route on the new outline against 70% (74.6% and 73.9% on the signed-off layout) | no overflow; the broadcast bus alone takes 212 tracks, and the plan's Metal5 corridor along the partitions' pin edge needs a blockage in the partition's route and a partition rebuild |

One weakness is known from reading the RTL and was not simulated: if `mbist_en` is raised while the round waits for its outstanding snapshot (`STATUS.ROUND` 1), the records are cleared when it falls but the zone counts are not, and they are cleared only by the clear after the next solve. The interface specification (Test and memory BIST) allows `mbist_en` only while no snapshot is outstanding, or with a core reset after the test, so this use lies outside it; its sentence that the zone counts are cleared does not hold there.

The top's flow is rebuilt for the partition's new outline (run record "Top on the 53% partition outline"). From the clock tree on, the top's stages estimate Metal2 to Metal5 with one wire resistance fitted to the extraction (design review D14), and each partition has its own balance target. The channel mouth's registers stay 20 um off the west pair, which took the top's detailed route from 3 hours with two shorts left to 42 minutes, the global route's last setup repair aims at 0.2 ns, the first ECO routes globally with a 14% reserve, and the second ECO routes the first one's antenna nets again and moves the buffers that clock only the junction island's lockup latches to them (run record "Top with the over-relaxed solver"). Still to be run: the whole `make signoff` from a clean checkout with its stage wall times, and the release on it.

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

You need the installed tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, Python 3 with numpy (for the flat IR check), and `signoff`, the project's sign-off command.

| Command | Result |
|---|---|
| `make model` | Reference model self-test |
| `make bench` | Top-level testbench, every run |
| `make unit` | Unit tests of the partition, the normal-equation unit, the register file, the BIST and the top's core |
| `make part` | Partition from synthesis through scan, clock tree, routing, fill and GDS, with its floorplan check |
| `make top` | Partition views (one corner a session), top synthesis and the same stages to GDS, with its floorplan check |
| `make handoff` | Hand-off views of both levels in `build/handoff`: GDS, netlist, LEF abstract, Liberty at the slow, typical and fast corners (one corner a session, without the ports' driving cells), SPEF at the same corners, standalone constraints of each mode and pin files (see the integration notes) |
| `make early` | `signoff run --early` on both levels |
| `make signoff` | Both levels from a clean checkout to GDS and their hand-off views, the whole `signoff` run of each, then `make checks` |
| `make checks` | The project's own checks: scan shift through every chain, four-state reset, input latency, memory BIST of the 18 SRAMs, flat timing, utilization, channels and pin order, spares, decap share, IR at 1.25 times peak power, and the hand-off views in a standalone OpenSTA session with their pin files (see the Project checks document) |

`build/` holds every result and is not committed. Each stage rebuilds only when the contents of its inputs change.

## Testing

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the model's self-test, `signoff run signoff/mccall_abe.toml --only lock,design,bench,coverage,mutants`, the partition's flow through global placement with scan stitching and its checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, the floorplan and scan targets and `signoff run --early`), and the top's synthesis with `signoff run --early` on its netlist.

Only `SIGNOFF PASS` from `signoff` signs a level off. What is not met stands in `signoff/pending`.
