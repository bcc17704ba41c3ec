# Yaupon-PKT

Yaupon-PKT is the photon-stream peak tracker of an automotive SPAD lidar receiver, built in IHP SG13G2 for a
133 MHz core clock. It takes four TDC timestamps per cycle on its west edge, keeps a ranked list of four
candidate peaks for each of a zone's 1,024 pixels in sixteen two-port SRAMs, ages them at every sub-frame mark,
and at zone end sends one depth word per pixel on an AXI4-Stream port on its east edge. The method is the
histogram-free candidate update of "SSC: histogram-free Spatial and Statistical Correlation based depth
measurement" (mert-dToF), sections IV-C to IV-E and V-B. The block has full scan with four staggered shift
clocks and a memory BIST, and it is implemented flat as one sign-off level, `yaupon_pkt`, so its sign-off
timing is already flat timing.

![Routed block](runs/routed_m_final.png)

The picture is the final database of run M (RTL of commit 1e23f2e, `runs/routed_m_8bf6043.rst`): four lane
columns of four turned macros, the mid channel between the north and south halves, the ingress pins on the west
edge and the result and test pins on the east edge, with the TopMetal1 grid over all.

## Status

The block is **not signed off**. Run M is the first pass from placement to a GDS and a `signoff run` of every
check in every mode (all but DRC had reported when this was committed), and it is dirty: detailed routing ended with 772 router markers over the macro columns, the timing ECO and antenna
repair did not run, and func setup misses by 4.7 ns after routing in the flow's report (5.5 ns in sign-off's). `signoff/pending` lists every failing check
with its figure, and `runs/routed_m_8bf6043.rst` says what the run showed. Run M placed run K's stitched
netlist with the tie cells moved to their pins (commit 8bf6043), and routed with the stages of 623c4d2; its
finish stage (commit 675aaae) ran without the ECO and without antenna repair, as its record says. `make ci`
passes from a clean checkout at 4000112.

Run M's `signoff run signoff/yaupon_pkt.toml -j 6 --record` (at 08c7c0a, whose flow equals 675aaae's; 94
minutes, most of it DRC) ended in **SIGNOFF FAIL**: 21 checks passed (design, size, bench, coverage, mutants,
structure, equiv, gatesim, rtl, crossings, placement, macros, grid, parasitics, corners, power, ir,
constrained, exceptions, sdc, goals); routing, antenna, DRC (46 markers), LVS (52 shorts), slack, clocks and
electrical are open with the figures in `signoff/pending`; record failed only on a pending row that this commit
removes. Its figures are in `runs/signoff.csv`. The lock item printed N/A, because that checkout had no lock to
compare with.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Stream efficiency at least 98% | 100.03% | bench workload, sign-off run of run M | met |
| Intake lost at a mark at most 257 cycles | 257 | bench workload, sign-off run of run M | met |
| Intake lost at a configuration write at most 1 cycle | 1 | bench workload, sign-off run of run M | met |
| Bench runs pass, mutants caught (85% and 70%) | 16 of 16 bench items, mutants pass; 29 of 30 (96.7%) and 20 of 20 mutants caught | sign-off run of run M at 675aaae; the counts from `signoff run --only bench,coverage,mutants` at 7c18c02 (same RTL) | met; one survivor listed below |
| Coverage 90% of lines and branches | 100% lines (862 of 862), 99.7% branches (325 of 326) | signoff coverage, sign-off run of run M | met |
| No unknown control output after reset (four-state) | none | `scripts/reset_xcheck.sh`, `make ci` at 4000112 | met |
| About 31,000 cells, at most 93,000 | 48,426 without buffers and ties | synthesis, run K, 1e23f2e | within bound, 1.6 times the estimate |
| Outline 3:2, long edges north and south, 53% starting utilization | die 2,550.24 x 1,852.20 um, core 2,530.08 x 1,685.88 um, 53.03% | floorplan, run K, 1e23f2e | met |
| Sixteen chains, four per group, lengths within 5% | 354 to 359 flops (1.4%) | `scripts/scan_chains.py` on run M's final database | met |
| Scan shift through every chain, one capture, stagger timing, no macro enable | every check passes; flops behind the macros capture unknown data | `scripts/scan_sim.sh` on run M's final netlist | met |
| Placed WNS at 7.5 ns, slow corner, 5% OCV, at least -0.375 ns | -0.038 ns with the 0.85 ns macro advance modelled | placement, run M, 8bf6043 | met |
| Macro clock advance 0.85 ns slow, 0.35 ns fast | 1.006 to 1.135 ns slow, 0.415 to 0.460 ns fast | clock tree, run M | met |
| Every mode closes at both corners | final, extracted, no ECO: func and mbist setup -4.746 ns (slow), hold -0.292 ns (slow) and -0.169 ns (fast); scan_shift setup met, hold -0.292 ns; scan_capture hold -0.470 ns | run M, 675aaae | open |
| Hold buffers under 10% of cell area, all modes | 0.81% (8,158 um2 of 1,010,073 um2) | `scripts/hold_buffer_area.py` on run M's final database | met |
| Static IR drop 1.6% at the load (2% at 1.25 times) | VDD 0.42%, VSS 0.40% at 168 mW from the workload's peak window; static drop is linear in the load, so about 0.53% at 1.25 times | signoff ir on run M's final database | met on a layout that still has the router's shorts |
| Shift-load IR drop 1.6% at the load (2% at 1.25 times) | worst quarter 59.95 mW; VDD 0.567% at the load and 0.708% at 1.25 times, VSS 0.352% and 0.439% | `scripts/shift_ir.py` on run M's final database | met |
| Signals on Metal1 to Metal5, TopMetal2 empty | global routing gives TopMetal1 no capacity and stops on any guide above Metal5; detailed routing is given Metal1 to Metal5 | run M, 623c4d2 | held by the flow's settings; sign-off's own layer item is in the report.json that run M had not yet written |
| DRC and LVS clean, GDS | GDS streamed; 772 router markers; LVS 52 shorts; DRC not finished at commit time | run M, 675aaae | open |

Run M's record gives each command and thread count. `runs/README.rst` lists every run.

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
| `make cts`, `route`, `eco`, `finish`, `gds` | Clock trees with per-mode repair, routing, the timing ECO on the routed database (clock fanout, design rules and setup at the slow corner, hold at the fast one), antennas and fill, and the GDS |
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
  simulation of run K and of run M's final netlist). Pattern generation must treat the macro outputs as
  unknown (`doc/design_review.rst`, R16).
- Detailed routing does not converge over the macro columns. Global routing blocks Metal5 along the turned
  macros' supply pin rows, which leaves only the gaps between rows for nets that cross a macro column, and
  about 43 um from the pin edge the VDD! and VSS! rows together leave almost none. Run M stalled at 772
  markers, 495 of them over lane 3's right-hand column, crossed by the nets of the east strip. The next step
  is to keep cells out of the east strip, or to block Metal5 only at the supply via pads.
- The timing ECO stage (`make eco`) has not run on a routed database: in run M each ECO session and antenna
  repair would have rerun the stalled detailed route. Run M's routed timing is therefore unrepaired.
- The timestamp inputs have little room between setup and hold. The ingress group clocks are balanced to
  the core mean at the slow corner with `buf_2` cells behind a long wire, so at the fast corner an ingress
  register can be clocked 0.44 ns after the input budget's reference register (`runs/routed_m_8bf6043.rst`);
  hold buffers on those inputs then cost setup at the slow corner (-0.437 ns after the tree).
- The hand-off views were built on run M's final database, which still has router shorts.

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
