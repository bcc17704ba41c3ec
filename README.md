# Yaupon-PKT

Yaupon-PKT is the photon-stream peak tracker of an automotive SPAD lidar receiver, built in IHP SG13G2 for a
133 MHz core clock. It takes four TDC timestamps per cycle on its west edge, keeps a ranked list of four
candidate peaks for each of a zone's 1,024 pixels in sixteen two-port SRAMs, ages them at every sub-frame mark,
and at zone end sends one depth word per pixel on an AXI4-Stream port on its east edge. The method is the
histogram-free candidate update of "SSC: histogram-free Spatial and Statistical Correlation based depth
measurement" (mert-dToF), sections IV-C to IV-E and V-B. The block has full scan with four staggered shift
clocks and a memory BIST, and it is implemented flat as one sign-off level, `yaupon_pkt`, so its sign-off
timing is already flat timing.

![Placed block](runs/placed_timing_1e23f2e.png)

The picture is the placed block of run K (RTL of commit 1e23f2e, `runs/placed_timing_1e23f2e.rst`): four lane
columns of four turned macros, the mid channel between the north and south halves, the ingress strip on the
west edge and the result and test strip on the east edge.

## Status

The block is **not signed off**, and no full `signoff run` on a routed database exists yet. The RTL, the
testbench, the model, the constraints for all four modes and the flow from synthesis to the GDS and hand-off
views are in place, and `make ci` passes from a clean checkout (80f7b95). Placement meets its timing target
(run K), and the clock trees keep the macro advance, balance the shift clocks and leave hold met in the scan
modes (run L). The first detailed route stopped on Metal5 shorts over the macros
(`runs/first_route_564412c.rst`). Run L blocked Metal5 along the macros' supply pin rows, and its global route
then ended with 530 overflowed edges around the east half of the mid channel (`runs/routed_l_0570fa4.rst`). Antenna repair, fill, the GDS, DRC, LVS,
the views, the gate-level simulations of the final netlist and the full sign-off run are open, and
`signoff/pending` lists each open item with its figure.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Stream efficiency at least 98% | 100.03% | bench workload, CI run at 80f7b95 | met |
| Intake lost at a mark at most 257 cycles | 257 | bench workload, 80f7b95 | met |
| Intake lost at a configuration write at most 1 cycle | 1 | bench workload, 80f7b95 | met |
| Bench runs pass, mutants caught (85% and 70%) | 11 of 11 runs, 27 of 30 (90%) and 19 of 20 (95%) | `make ci`, 80f7b95 | met; after new cases 29 of 30 and 20 of 20 (mutants run at 900f437), one survivor listed below |
| Coverage 90% of lines and branches | 100% lines (862 of 862), 99.7% branches (325 of 326) | signoff coverage, 900f437 | met |
| No unknown control output after reset (four-state) | none | `scripts/reset_xcheck.sh`, `make ci` at 80f7b95 | met |
| About 31,000 cells, at most 93,000 | 48,426 without buffers and ties | synthesis, run K, 1e23f2e | within bound, 1.6 times the estimate |
| Outline 3:2, long edges north and south, 53% starting utilization | die 2,550.24 x 1,852.20 um, core 2,530.08 x 1,685.88 um, 53.03% | floorplan, run K, 1e23f2e | met |
| Sixteen chains, four per group, lengths within 5% | 354 to 359 flops (1.4%) | placement, run K, 1e23f2e | met |
| Scan shift through every chain, one capture, stagger timing, no macro enable | every check passes, 540 flops capture unknown macro data | `scripts/scan_sim.sh` on run K's placed database | met on the placed netlist; final netlist not yet |
| Placed WNS at 7.5 ns, slow corner, 5% OCV, at least -0.375 ns | -0.216 ns with the 0.85 ns macro advance modelled | placement, run K, 1e23f2e | met |
| Macro clock advance 0.85 ns slow, 0.35 ns fast | 1.006 to 1.135 ns slow, 0.415 to 0.460 ns fast | clock tree, run L | met |
| Every mode closes at both corners | after the tree, placement parasitics: func and mbist setup -0.274 ns (slow) and hold -0.130 ns on six timestamp inputs (fast) in run L; with every mode repaired one corner per session (0f0e24b), setup -0.424 ns and hold met; scan modes met in both | clock tree, run L | open |
| Hold buffers under 10% of cell area, all modes | 0.80% (run L), 0.81% (0f0e24b) | clock tree, run L | met before routing |
| Static IR drop 1.6% at the load (2% at 1.25 times) | 0.55% on each rail, estimate with a default activity | `make ir-estimate`, run K | estimate only; the workload's load needs the final netlist |
| Shift-load IR drop 1.6% at the load (2% at 1.25 times) | worst quarter 49.5 mW, VSS 0.614% at the load and 0.768% at 1.25 times | `scripts/shift_ir.py` on run K's placed database | met at placement (wires estimated, no clock tree) |
| Signals on Metal1 to Metal5, TopMetal2 empty | global routing gives TopMetal1 no capacity and stops on any guide above Metal5 | first route, 564412c | held at global route; detailed route not finished |
| DRC and LVS clean, GDS | first detailed route stopped at 2,155 router violations, all but a few Metal5 shorts; run L's global route left 530 overflowed edges | first route, 564412c; run L, 0570fa4 | open |

Run K placed the RTL of 1e23f2e with the flow of that commit. Run L continued from it with the clock tree of
commit 0593dc1 (repairing func and mbist with both corners in one session) on 6 threads, and the routing stage
of commit 0570fa4 on 12 threads, which stopped in global routing; the ECO and finish stages did not run.
`runs/README.rst` lists every run.

The RTL of commit 1e23f2e is ready to freeze. Its floorplan (run K) gives a die of 2,550.24 x 1,852.20 um and a
core of 2,530.08 x 1,685.88 um at a measured starting utilization of 53.03%, so that outline can join the
limits. The later commits change the testbench cases, the flow and the documents, not the RTL.

The block keeps four candidates per pixel. Three candidates would lie nearer the planned 31,000 cells (32,424
against 46,415 at commit 575bbdc), but the lane-column floorplan then cannot reach 53% utilization at 3:2
(`runs/candidates.rst`).

## Using the repository

You need the installed tools of this machine: Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off and a required tool. Only a `signoff run` that ends in SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench with mutants, the model self-checks, the four-state reset check, the flow through global placement with its checks, and `signoff run --early` |
| `make synth`, `floorplan`, `scan`, `pdn`, `global-place`, `place`, `report` | The flow up to placement, each stage saving a database under `build/flow/` |
| `make ir-estimate` | The early static IR estimate on the placed database |
| `make cts`, `route`, `eco`, `finish`, `gds` | Clock trees with per-mode repair, routing, the hold ECO on the routed database, antennas and fill, and the GDS |
| `make views` | The hand-off views: abstract LEF, Liberty per corner, netlists, SPEF per corner and SDC (`doc/integration.rst`) |
| `make scan-chains`, `scan-sim`, `shift-ir`, `hold-buffers`, `floorplan-targets`, `reset-xcheck` | The project's own checks on the final database; `make own-checks` runs them all |
| `make signoff` | Everything from a clean checkout to the GDS and views, then `signoff run --record` and the own checks; it takes hours |
| `signoff run signoff/yaupon_pkt.toml` | The sign-off on what `build/flow/` holds |

A stage reruns only when the content of its inputs or its settings changes. The thread count is part of the
floorplan and power-grid settings, so a new `NUM_THREADS` redoes those stages. `build/` may be a link to a cache
folder.

## Known weaknesses

- One RTL mutant survives: the acknowledge synchronizer's first stage of the result FIFO without its reset.
  Its effect is one cycle of the flush handshake after a core reset, which no port shows by analysis; this is
  not proved.
- In scan capture the macros are held idle, so the flops behind their outputs capture unknown data (540 in the
  simulation of run K). Pattern generation must treat the macro outputs as unknown (`doc/design_review.rst`,
  R16).
- The hold ECO stage (`make eco`) has not run yet. The per-corner repair of func and mbist has run only in the
  clock-tree stage on run K's placement (`runs/routed_l_0570fa4.rst`).
- The hand-off views were tried only on a placed database with placement parasitics.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking testbench, the four-state reset bench and the gate-level scan testbench |
| `model/` | The bit-exact reference model, its self-checks and the case generator |
| `tests/cases/` | Stimulus and expected words written by the model |
| `constraints/` | SDC for func, mbist, scan_shift and scan_capture |
| `flow/` | The flow stages (Tcl, Python on OpenDB) and their settings |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, integration notes and the design review |
| `runs/` | The run table and a record of each run that decided something |
