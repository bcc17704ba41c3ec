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

The block is **not signed off**. The latest complete pass to a GDS and a full `signoff run` is still run M
(SIGNOFF FAIL, 21 checks passed; routing, antenna, DRC 46 markers, LVS 52 shorts, slack, clocks and electrical
open, figures in `signoff/pending` and `runs/signoff.csv`). Its layout is dirty because its floorplan let the
strips' logic and the lanes' logic spread across the macro columns, where only Metal5 is free.

The floorplan has since been changed, and the changed plan was reviewed by cases before its first run (rows
R18 to R27 of `doc/design_review.rst`):

- The die, not the core, is 3:2: 2,633.76 x 1,753.92 um (1.502:1, 4.62 mm2 against the 4.75 mm2 limit), with
  20 um edge bars and 53.00% starting utilization of the core.
- Every netlist cell has a module (`flow/regions.py`, registers by path, the rest by their nearest named
  neighbours), and global placement fences each lane into its channel, each lane's readout chain stage into
  the mid channel east of the lane, and the strips' logic into the open part of its strip.
- Each band of macro supply pin rows joins the straps at every third row, so two thirds of the rows leave their
  Metal5 tracks free, and the router is kept off Metal5 only along rows with vias.
- `scripts/check_floorplan.py` checks the die's aspect and, on a legalized database, module regions, nets
  between lanes that cross a macro column outside the mid channel, and lane nets that leave their channel.

Four runs took the new floorplan through global routing (run K's synthesis, 8 threads):

| Run | Placement | Placed setup (ns) | After the tree (ns) | Global route |
|---|---|---|---|---|
| P, 155c70a (`runs/placed_p_155c70a.rst`) | fences, for wire length | -1.167 | -1.227 | no overflow, 9.30 m, -2.468 ns |
| Q, ce7f11d (`runs/placed_q_ce7f11d.rst`) | fences, timing-driven with the nets between modules held | -0.859 | -1.034 | 12,278 overflow on 10,043 edges, 14.5 m |
| R, ddd33f2 (`runs/placed_r_ddd33f2.rst`) | fences, for wire length, rebuffer chains removed | -0.861 | -1.139 | no overflow, 9.30 m, -3.378 ns |
| T, b973588 (`runs/run_t_b973588.rst`) | lane cores around the mid channel, final sizing pass after the hold repairs | -0.055 | -0.193 | no overflow, 7.23 m, -0.850 ns |
| U, 662389e (`runs/run_u_662389e.rst`) | run T's placement, 406662d's tree, Metal2 0.35 and Metal3 0.25 at global route | -0.055 | -0.242 | no overflow, 7.63 m, -1.706 ns; detailed route 0 markers, -2.618 ns extracted |

Run N had 29 overflow on 18 edges and run M 51 on 33, so the fences and the freed Metal5 rows make the block
routable globally. Run T keeps each lane's logic within 520 um of the mid channel, which took the placed miss
from 0.861 to 0.055 ns and the miss after the tree from 1.139 to 0.193 ns, but its detailed route at a Metal2
adjustment of 0.1 left 97,116 markers after the first pass and was stopped. Run U routes the same placement,
with the clock-tree stage of 406662d, at 0.35 on Metal2 and 0.25 on Metal3 (662389e): the detailed route ended at
0 router markers after 25 passes in 2 hours 36 minutes on 10 threads, the first clean detailed route of the
block. Its price is timing: func setup is -1.706 ns at global route and -2.618 ns extracted after routing (TNS
-1,394 ns), because the lane channels' vertical tracks (Metal2 and Metal4 across a 280 um channel holding about
12,000 cells) are full and long lane nets detour through the west strip and the mid channel (congestion map in
the record). Scan shift and capture miss fast hold by up to 0.052 ns after routing. The ECO's first session (func, slow
corner) made it worse: it sized 2,269 cells, rerouted the 11,600 nets on them through the full channels, and
its extraction read -4.969 ns with 597 router markers left, so no finish stage, GDS or sign-off run of run U
exists and the figures below for those classes are still runs M and N's. Two changes for the next route were
tried at global route only: a 0.75 ns transition limit in the route stage's design-rule repair (-1.718 to
-1.100 ns) and Metal3 at 0.15 with Metal4 at 0 (-1.147 ns); together they read -1.123 ns, so the gains do not
add, and the lane channels need vertical room before the ECO can help. The stage reports now give insertion delay, spread and worst clock-pin slew for each clock branch
(`flow/clock_branches.tcl`); on run U's routed database the widest spread is 0.390 ns and the worst clock-pin
slew 0.187 ns at the slow corner.
`.ci/run` (the test command `make ci`) passes from a clean clone with an empty HOME at 246afec.

The timing ECO now runs on the routed database in eight sessions, every mode at the slow and the fast corner,
and the finish stage repairs antennas after it; both are on by default (`runs/eco_n_92d2534.rst`). On run N's
routed database the ECO took func setup from -1.943 to -0.728 ns (TNS from -245 to -28 ns) by sizing and pin
swaps, and met scan setup and hold at the slow corner, in the finish stage's extracted report. scan_capture
misses fast hold by 0.020 ns at one endpoint. Antenna repair took the nets over the rule from 505 to 5 with 758
diodes and 7 jumpers, but its six routing passes left 803 router markers over lanes 2 and 3 (73 before the
ECO). A sign-off run of that database (not recorded) passed 21 checks and left slack (func and mbist setup
-0.902 ns), routing, antenna (5 nets), DRC (53 markers), LVS (49 shorts), clocks and electrical open.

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
| Every mode closes at both corners | final, extracted, no ECO: func and mbist setup -4.746 ns (slow), hold -0.292 ns (slow) and -0.169 ns (fast); scan_shift setup met, hold -0.292 ns; scan_capture hold -0.470 ns; sign-off: func setup -5.53 ns. Run N after the ECO, final, extracted: func and mbist setup -0.728 ns (slow), scan_capture hold -0.020 ns (fast), the rest met; its sign-off run: func and mbist setup -0.902 ns (slow), every hold item met. Run U (current floorplan) routed, extracted, before the ECO: func and mbist setup -2.618 ns (slow), scan_capture hold -0.052 ns (fast); after the ECO's first session -4.969 ns | run M, 675aaae; sign-off run at 08c7c0a; run N with the ECO of 92d2534 (`runs/eco_n_92d2534.rst`); run U, 662389e (`runs/run_u_662389e.rst`) | open |
| Hold buffers under 10% of cell area, all modes | 0.81% (8,158 um2 of 1,010,073 um2) | `scripts/hold_buffer_area.py` on run M's final database | met |
| Static IR drop 1.6% at the load (2% at 1.25 times) | VDD 0.42%, VSS 0.40% at 168 mW from the workload's peak window; static drop is linear in the load, so about 0.53% at 1.25 times | signoff ir on run M's final database | met on a layout that still has the router's shorts |
| Shift-load IR drop 1.6% at the load (2% at 1.25 times) | worst quarter 59.95 mW; VDD 0.567% at the load and 0.708% at 1.25 times, VSS 0.352% and 0.439% | `scripts/shift_ir.py` on run M's final database | met |
| Signals on Metal1 to Metal5, TopMetal2 empty | sign-off routing items: 0 nets above Metal5, 0 supply nets above TopMetal1 | sign-off run of run M, 08c7c0a | met |
| DRC and LVS clean, GDS | GDS streamed; 772 router markers; sign-off DRC 46 markers, LVS 52 shorts | run M, sign-off run at 08c7c0a | open |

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
| `make cts`, `route`, `eco`, `finish`, `gds` | Clock trees with per-mode repair, routing, the timing ECO on the routed database (clock fanout and spread, design rules, setup and hold at the slow corner, hold at the fast one, in every mode), antennas and fill, and the GDS |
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
- No routed database of the current floorplan exists. Run T routes globally without overflow, but its first
  detailed pass took 77 minutes on 12 threads and left 97,116 markers, mostly Metal2 shorts in the lane cores,
  so routing, DRC, LVS and antenna stay open with run M's figures.
- Timing is not closed on the current floorplan. Run T misses func setup by 0.193 ns after the tree and by
  0.850 ns with global-route parasitics (lane read word to sweep slot, the readout behind lane 3's chain stage,
  and the result port), so detailed routing would start short of its -0.1 ns entry target.
- `repair_timing` strings rebuffer cells in series on side paths (about 30 on one path of run Q). The flow removes
  such chains after each setup repair in placement and the clock-tree stage; the ECO stage repairs by sizing
  only.
- The floorplan checks still list 70 nets between lanes that cross a macro column outside the mid channel (65
  of them scan hops between lanes, 5 BIST broadcasts) and 7 lane nets with a repair buffer outside their channel
  (run T's placement). The scan stitcher cuts each group into bands by height and snakes through them, so each
  band changes lane at its own height, and the scan ports all lie on the east edge.
- The tree builder moves each stagger gate to the centre of the shift tree it drives, out of the east region,
  and leaves leaf buffers far from small groups of registers (48 clock pins over 150 ps at the typical corner
  on run T's tree, in a placement estimate). The clock-tree stage (406662d) and the ECO stage now move such
  leaf buffers to their loads, which met 150 ps in the same estimate at a cost of 0.05 ns of func setup after
  the tree; neither has run on a routed database yet.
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
