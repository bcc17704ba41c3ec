# Yaupon-PKT

Yaupon-PKT is the photon-stream peak tracker of an automotive SPAD lidar receiver, built in IHP SG13G2 for a
133 MHz core clock. It takes four TDC timestamps per cycle on its west edge, keeps a ranked list of four
candidate peaks for each of a zone's 1,024 pixels in sixteen two-port SRAMs, ages them at every sub-frame mark,
and at zone end sends one depth word per pixel on an AXI4-Stream port on its east edge. The method is the
histogram-free candidate update of "SSC: histogram-free Spatial and Statistical Correlation based depth
measurement" (mert-dToF), sections IV-C to IV-E and V-B. The block has full scan with four staggered shift
clocks and a memory BIST, and it is implemented flat as one sign-off level, `yaupon_pkt`, so its sign-off
timing is already flat timing.

![Routed block](runs/final_u_no_eco.png)

The picture is run U's routed database after the finish stage, without ECO sessions (RTL of commit 1e23f2e,
`runs/final_u_no_eco.rst`): four lane columns of four turned macros, each lane's logic in a core box around the
mid channel between the north and south halves, the ingress pins on the west edge and the result and test pins
on the east edge, with the TopMetal1 grid and the edge bars over all.

## Status

The block is **not signed off**. The timing of every mode is open, and no final database of the flow with its
timing ECO exists. The latest full `signoff run` of the current floorplan judged run U's routed database taken
through the finish stage and the GDS without any ECO session, in a scratch checkout at 73c3199
(`runs/final_u_no_eco.rst`): SIGNOFF FAIL, with routing, DRC, LVS and clocks clean (they fail only because
their rows in `signoff/pending` have nothing left under them, so the rows were removed), grid, power, IR and
parasitics passing, and antenna (2 nets), electrical (123 slew and 185 capacitance pins) and slack (func
setup -3.185 ns) open. The last sign-off run from this checkout, with the figures in `runs/signoff.csv`, is
still run M's, whose floorplan let the strips' and lanes' logic spread over the macro columns.

**Latest (run X, e609c08, main checkout, `runs/run_x_e609c08.rst`):** the flow now times with the Liberty views
and the corner wire capacitance that sign-off uses (slow 1.12, fast 0.88 times nominal; `runs/f6_correlation.rst`:
on run U's final database the flow's report and sign-off now agree, -3.185 ns func setup both, where they
differed by 0.56 ns). Run X routed to 0 markers in 9 passes and reads, extracted at sign-off's corners, func
setup -0.909 ns (TNS -145 ns, 708 endpoints; run V the same way -1.775 ns), scan modes' setup met, scan_capture
hold -0.140 ns slow and -0.092 ns fast. The ECO stage's setup sizing was tried on run V's routed database and
made it worse (-1.961 to -3.963 ns: the rerouted nets detour); run X's ECO runs hold and design-rule sessions
only. No final database of run X, no GDS and no sign-off run exist yet. CI passed at 4a53a09; later commits
change documents and run records only.

The current floorplan was reviewed by cases before its first run (rows R18 to R27 of `doc/design_review.rst`):

- The die, not the core, is 3:2: 2,633.76 x 1,753.92 um (1.502:1, 4.62 mm2 against the 4.75 mm2 limit), with
  20 um edge bars and 53.00% starting utilization of the core.
- Every netlist cell has a module (`flow/regions.py`), and global placement fences each lane's logic into a
  core box 520 um north and south of the mid channel, each lane's readout chain stage into the mid channel
  east of the lane, and the strips' logic into the open part of its strip.
- Each band of macro supply pin rows joins the straps at every third row, so two thirds of the rows leave their
  Metal5 tracks free. Each Metal1 rail joins the TopMetal1 straps under every fourth strap of its net only
  (8bb8e7d), which frees about an eighth of the vertical tracks in the lane channels.
- `scripts/check_floorplan.py` checks the die's aspect and, on a legalized database, module regions, nets
  between lanes that cross a macro column outside the mid channel, and lane nets that leave their channel.

Runs of the current floorplan (run K's synthesis, 8 threads):

| Run | Change | Placed setup (ns) | After the tree (ns) | Global route | Detailed route |
|---|---|---|---|---|---|
| P, 155c70a (`runs/placed_p_155c70a.rst`) | fences, for wire length | -1.167 | -1.227 | no overflow, 9.30 m, -2.468 ns | |
| Q, ce7f11d (`runs/placed_q_ce7f11d.rst`) | fences, timing-driven with the nets between modules held | -0.859 | -1.034 | 12,278 overflow, 14.5 m | |
| R, ddd33f2 (`runs/placed_r_ddd33f2.rst`) | fences, rebuffer chains removed | -0.861 | -1.139 | no overflow, 9.30 m, -3.378 ns | |
| T, b973588 (`runs/run_t_b973588.rst`) | lane cores around the mid channel | -0.055 | -0.193 | no overflow, 7.23 m, -0.850 ns (Metal2 0.1) | 97,116 markers after pass 0, stopped |
| U, 662389e (`runs/run_u_662389e.rst`) | Metal2 0.35, Metal3 0.25 at global route | -0.055 | -0.242 | no overflow, 7.63 m, -1.706 ns | 0 markers after 25 passes, 2 h 36 min; -2.618 ns extracted |
| V, 8bb8e7d (`runs/run_v_8bb8e7d.rst`) | rail stacks under every fourth strap, 0.75 ns slew repair at global route | -0.091 | -0.323 | no overflow, 7.40 m, -1.015 ns | 0 markers after 6 passes, 1 h 51 min; -1.371 ns extracted, scan modes met (repeat from the saved global route) |

Setup figures are func at the slow corner with the platform's wire RC. Run V's detailed route converges in 6
passes, which meets the aim of zero markers within about 10 passes; its global route still starts 0.9 ns short
of the -0.1 ns entry target. Its routed database was lost when the stage script was edited during the run
(the record says how) and was routed again from the saved global route in a scratch folder: extracted, func
setup reads -1.371 ns (TNS -993 ns) against run U's -2.618 ns, and the scan modes and the reset recovery now
meet. Two changes for the
next run are committed and tried at global route only:

- Setup sizing with global-route parasitics on 20% of the failing endpoints (1de438e): on run U's tree with the
  new rail stacks it took global-route setup from -1.104 to -0.741 ns (TNS -714 to -148 ns), hold +0.002 ns.
- Wire capacitance per layer fitted to run U's routed extraction (`flow/rc_correlate.py`, `flow/set_rc.tcl`,
  15774f5). The platform's values are 18% low on run U's nets (33% on nets over 300 um, half on Metal5): they
  read run U's global route at -1.706 ns against -2.618 ns extracted, the fitted values at -2.898 ns. The
  placement and clock-tree stages now see those loads: in a scratch run of this flow the placed setup reads
  -0.489 ns and after the tree -0.454 ns, and the global route -1.138 ns (TNS -750 ns) after the slew repair,
  against -1.751 ns (TNS -1,280 ns) for run V timed with the same values, and -1.018 ns (TNS -213 ns, hold
  +0.024 ns) after the setup sizing and the diodes.

The timing ECO made run U worse: its first session sized 2,269 cells, rerouted the 11,600 nets on them through
the full channels and read -4.969 ns against -2.618 ns (`runs/run_u_662389e.rst`); it has not run on run V.
The stage reports give insertion delay, spread and worst clock-pin slew for each clock branch
(`flow/clock_branches.tcl`). `.ci/run` (the test command `make ci`) passes from a clean clone with an empty HOME
at 15774f5, 63a1450 and 3985b1e; the commit after 3985b1e changes this line only.

The hand-off views and reports (`make views`, `make handoff`, `doc/integration.rst`) are written and were tried
on run M's final database, where every check passes and each was seen failing once on a broken input. Their
figures come from run M and are marked as trial figures until a clean final database exists.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Stream efficiency at least 98% | 100.03% | bench workload, sign-off run of run M | met |
| Intake lost at a mark at most 257 cycles | 257 | bench workload, sign-off run of run M | met |
| Intake lost at a configuration write at most 1 cycle | 1 | bench workload, sign-off run of run M | met |
| Bench runs pass, mutants caught (85% and 70%) | 16 of 16 bench items, mutants pass; 29 of 30 (96.7%) and 20 of 20 mutants caught | sign-off run of run M at 675aaae; the counts from `signoff run --only bench,coverage,mutants` at 7c18c02 (same RTL) | met; one survivor listed below |
| Coverage 90% of lines and branches | 100% lines (862 of 862), 99.7% branches (325 of 326) | signoff coverage, sign-off run of run M | met |
| No unknown control output after reset (four-state) | none | `scripts/reset_xcheck.sh`, `make ci` at 4000112 | met |
| About 31,000 cells, at most 93,000 | 48,426 without buffers and ties | synthesis, run K, 1e23f2e | within bound, 1.6 times the estimate |
| Outline 3:2, long edges north and south, 53% starting utilization, die at most 4,750,000 um2 | die 2,633.76 x 1,753.92 um (1.502:1, 4,619,444 um2), core 2,613.60 x 1,632.96 um, 53.00% | floorplan of run P, 155c70a | met |
| Sixteen chains, four per group, lengths within 5% | 354 to 359 flops (1.4%) | `scripts/scan_chains.py` on run M's final database | met |
| Scan shift through every chain, one capture, stagger timing, no macro enable | every check passes; flops behind the macros capture unknown data | `scripts/scan_sim.sh` on run M's final netlist | met |
| Placed WNS at 7.5 ns, slow corner, 5% OCV, at least -0.375 ns | -0.055 ns with the 0.85 ns macro advance modelled | placement, run T, b973588 | met |
| Macro clock advance 0.85 ns slow, 0.35 ns fast | func 1.049 to 1.112 ns slow, 0.403 to 0.423 ns fast; shift 1.033 to 1.112 ns slow, 0.378 to 0.428 ns fast | clock tree, run T, b973588 | met |
| Every mode closes at both corners | Run X routed (e609c08, `runs/run_x_e609c08.rst`), extracted at sign-off's corner capacitance, no setup ECO: func and mbist setup -0.909 ns (TNS -145 ns), scan setup met, scan_capture hold met after the hold ECO (+0.022 ns slow, +0.026 ns fast); no sign-off run on it. Run U (current floorplan), final database without ECO sessions, sign-off: func and mbist setup -3.185 ns (slow; the flow's report -2.626 ns), reset recovery -1.306 ns, scan_shift and scan_capture setup -0.281 ns and fast hold -0.022 ns. Run U routed, after the ECO's first session: -4.969 ns. Run V routed (repeat from its saved global route), extracted, no ECO: func setup -1.371 ns (TNS -993 ns), reset recovery met, scan_shift and scan_capture setup and hold met at both corners. Run N (old floorplan) after the ECO, sign-off: func setup -0.902 ns, every hold met | `runs/run_x_e609c08.rst`, e609c08; `runs/final_u_no_eco.rst` (scratch checkout at 73c3199); `runs/run_u_662389e.rst`; `runs/run_v_8bb8e7d.rst`, 8bb8e7d; `runs/eco_n_92d2534.rst` | open |
| Hold buffers under 10% of cell area, all modes | 0.43% of 941,406 um2 | `scripts/hold_buffer_area.py` on run U's final database without ECO sessions (`runs/final_u_no_eco.rst`, scratch checkout at 73c3199) | met; the ECO's hold buffers are not in it |
| Static IR drop 1.6% at the load (2% at 1.25 times) | VDD 0.60%, VSS 0.61% at 162 mW from the workload's peak window, so about 0.76% at 1.25 times; early estimate with the rail stacks under every fourth strap (8bb8e7d): 0.92% and 0.82% on run V's placement | signoff ir on run U's final database without ECO sessions (`runs/final_u_no_eco.rst`, scratch checkout at 73c3199), a stack under every strap; `flow/ir_estimate.tcl` on run V (`runs/run_v_8bb8e7d.rst`) | met on run U; the estimate only for the current grid |
| Shift-load IR drop 1.6% at the load (2% at 1.25 times) | worst quarter 59.95 mW; VDD 0.567% at the load and 0.708% at 1.25 times, VSS 0.352% and 0.439% | `scripts/shift_ir.py` on run M's final database | met |
| Signals on Metal1 to Metal5, TopMetal2 empty | sign-off routing passes | sign-off run of run U's final database without ECO sessions (`runs/final_u_no_eco.rst`, scratch checkout at 73c3199) | met on that database |
| DRC and LVS clean, GDS | GDS streamed; 0 router markers; sign-off DRC and LVS clean; 2 nets over the antenna rule | sign-off run of run U's final database without ECO sessions (`runs/final_u_no_eco.rst`, scratch checkout at 73c3199) | met on that database, which misses timing; no final database of the flow with its ECO |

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
| `make cts`, `route`, `eco`, `finish`, `gds` | Clock trees with per-mode repair, routing, the timing ECO on the routed database (port buffers, clock fanout and spread, design rules and hold in the sessions of `ECO_SESSIONS`; setup sizing in a slow session of func is left out by default), antennas and fill, and the GDS |
| `make views` | The hand-off views into `build/handoff/`: GDS, abstract LEF with pin cut-outs, Liberty per mode and corner, netlists, SPEF per corner and SDC per mode, each read back by its own check (`doc/integration.rst`) |
| `make handoff` | The chain and stagger-group description, the gate-level scan and BIST simulations, and the IR reports of both modes, into `build/handoff/` |
| `make scan-chains`, `scan-sim`, `shift-ir`, `hold-buffers`, `floorplan-targets`, `reset-xcheck` | The project's own checks on the final database; `make own-checks` runs them all |
| `make signoff` | Everything from a clean checkout to the GDS, then `signoff run --record`, the views and hand-off reports, and the own checks; it takes hours |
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
- Timing is not closed on the current floorplan. Run V starts detailed routing at -1.015 ns (func, slow,
  global-route parasitics with the platform's wire RC), not within the -0.1 ns entry target, and the lanes'
  read-word and sweep-slot paths are about 35 logic stages; routed, it reads -1.371 ns before any ECO. The setup
  sizing at global route and the fitted wire RC are committed but have not run through a detailed route yet.
- The timing ECO's setup repair sizes every cell it can on the failing paths and then strips and reroutes every
  net on them, and on this floorplan the rerouted nets detour (0.127 to 0.458 pF on one upsized driver's net):
  it took func setup from -2.618 to -4.969 ns on run U, and from -1.961 to -3.963 ns on run V even with the
  unchanged cells locked (`runs/run_x_e609c08.rst`). The default `ECO_SESSIONS` therefore leaves out the slow
  sessions of func, mbist and scan_shift (their setup sizing is a listed miss) and runs scan_capture at both
  corners and the fast hold sessions of scan_shift and func; setup must be closed before detailed routing.
- OpenROAD reads the script on its command line as it runs; the long stages now source their script whole
  through `flow/whole.tcl` (e609c08).
- `repair_timing` strings rebuffer cells in series on side paths (about 30 on one path of run Q). The flow removes
  such chains after each setup repair in placement and the clock-tree stage; the ECO stage repairs by sizing
  only.
- The floorplan checks list 69 nets between lanes that cross a macro column outside the mid channel (scan hops
  between lanes) and 80 lane nets that leave their channel through repair buffers, 53 of them in lane 3, on run
  U's final database without ECO sessions. The scan stitcher cuts each group into bands by height and snakes
  through them, so each band changes lane at its own height, and the scan ports all lie on the east edge.
- The tree builder moves each stagger gate to the centre of the shift tree it drives, out of the east region,
  and leaves leaf buffers far from small groups of registers (48 clock pins over 150 ps at the typical corner
  on run T's tree, in a placement estimate). The clock-tree stage (406662d) and the ECO stage now move such
  leaf buffers to their loads, which met 150 ps in the same estimate at a cost of 0.05 ns of func setup after
  the tree. Runs U and V were built with it, and sign-off clocks passes on run U's final database without ECO
  sessions; the stagger gates still stand outside the east region.
- The timestamp inputs have little room between setup and hold, and no dedicated ingress clock branch exists
  yet. The specification derives the window (Budgets, Timestamp input window): on run T's tree the ingress
  registers need a hold buffer at the fast corner by 0.16 ns, and the repair's delay cell then costs the slow
  corner 0.61 ns, which leaves setup at -0.018 ns.
- The hand-off views were built and checked on run M's final database, which still has router shorts.
- The timing ECO repairs setup by sizing and pin swaps only. On the routed database every rebuffering attempt
  failed (RSZ-0075), one stopped a session (RSZ-0074) and a buffer removal crashed one, so the detoured nets of
  the macro columns keep their drivers (`runs/eco_n_92d2534.rst`).
- Each ECO session and the antenna repair reroute with six detailed passes. On run N they raised the router
  markers from 73 to 173 to 186, and the antenna repair's route to 803.
- The clock-tree stage now names its buffer nets apart from the buffers (794bade), and the ECO and finish
  stages rename any net that shares a name with an instance before extracting; runs M and N were built
  before that, and the route stage's reports of those runs left such clock nets without parasitics
  (STA-1652).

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
