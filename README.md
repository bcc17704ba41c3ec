# Yaupon-PKT

Yaupon-PKT is the photon-stream peak tracker of an automotive SPAD lidar receiver, built in IHP SG13G2 for a
133 MHz core clock. It takes four TDC timestamps per cycle on its west edge, keeps a ranked list of four
candidate peaks for each of a zone's 1,024 pixels in sixteen two-port SRAMs, ages them at every sub-frame mark,
and at zone end sends one depth word per pixel on an AXI4-Stream port on its east edge. The method is the
histogram-free candidate update of "SSC: histogram-free Spatial and Statistical Correlation based depth
measurement" (mert-dToF), sections IV-C to IV-E and V-B. The block has full scan with four staggered shift
clocks and a memory BIST, and it is implemented flat as one sign-off level, `yaupon_pkt`, so its sign-off
timing is already flat timing.

![Routed block](runs/final_z.png)

The picture is run Z's final database (`runs/run_z.rst`; flow of commit 27894b1, RTL of commit 7a4380b): four
lane columns of four turned macros, each lane's logic in a core box around the mid channel between the north
and south halves, the ingress pins on the west edge and the result and test pins on the east edge, with the
TopMetal1 grid and the edge bars over all.

## Status

The block is **not signed off**. No finished layout has yet been built with the current flow.

- **Last finished layout: run AD** (`runs/run_ad.rst`): run AC's route of 728ef60 (macro diodes at placement),
  the ECO at 60eb328 and the finish stage of 0bfb8dd, at d1ef9f2. Its sign-off run at d1ef9f2 recorded no
  verdict, since DRC had not finished. Routing and LVS fail on one Metal5 short between two clock leaf nets of
  lane 1; slack is open (func and mbist setup -1.312 ns; scan_capture hold -0.095 ns and scan_shift hold
  -0.056 ns at the fast corner), and so are clocks (15 pins over 150 ps, worst 259.17 ps) and electrical (67
  slew pins, lane 1 memory 1 A_DOUT[10] at 64.08 fF); 22 checks pass. The strict antenna deck
  (`make antenna-strict`) reports no marker on its GDS. These are the rows of `signoff/pending`.
- **Last layout that passed routing, DRC, LVS and every hold: run AB** (f8558cb, `runs/run_ab.rst`): func and
  mbist setup -0.649 ns, 10 clock pins over 150 ps (211.98 ps), one fanout buffer at 323 fF against 300 fF.
  The strict antenna deck found macro inputs over the limit on that flow's layout (`runs/run_ac.rst`).
- **Best func setup: run Z** (`runs/run_z.rst`), -0.598 ns.
- **Flow changes since run AD**, not yet through a finished layout (`runs/run_ae.rst`):
  - 8884e18: no macro diodes at placement and no top-up in the finish stage (`MACRO_DIODES 0`); the finish
    stage's estimate (`flow/macro_antenna.py`) gives a diode at the pin to each macro input near the limit.
    The diode procedures (`flow/macro_diodes.tcl`) stay in the tree for `MACRO_DIODES 1`; they ran in run AC
    (728ef60) and in run AD's finish stage (d1ef9f2).
  - 62c9827: every detailed route after the main route routes until the router leaves no marker, or stops the
    stage (`flow/route_clean.tcl`); the finish stage runs hold-only ECO sessions of every mode at both
    corners after its reroutes, in rounds until no session changes anything, and then fills the rows.
  - a66475d: the repair at global route and the diodes ahead of detailed routing run with up to 20 congested
    edges (`GLOBAL_ROUTE_REPAIR_OVERFLOW`).
  - 7b6555c and cbf0c05: a hold-only session whose repair changes nothing prints the hold it leaves as a MISS
    line; the finish stage makes its log and report folders.
- **Run AE** (`runs/run_ae.rst`), the layout of these changes from an empty build folder, was in its ECO when this
  was written. Its placement repeats run AB's (-0.735 ns); its detailed route ended with 0 markers after 9
  passes at -1.475 ns extracted (TNS -174.5 ns; run AB -1.327 ns and -288.6 ns, run AC with the diodes
  -1.533 ns and -325.8 ns), and after the ECO's second func slow session it reads -0.911 ns (TNS -41.0 ns; run
  AB -0.646 ns). Its finish stage, GDS, strict antenna deck and sign-off have not run. On its routed database
  without the ECO the finish stage's estimate flagged 40 macro inputs at 150 or more (16 over 200), and its two
  rounds of diodes at the pins left none at 150 or more (worst 149.7); the strict deck has not run on it.

**Best database: run Z (`runs/run_z.rst`).** The lane's merge compares and partner sums are now
carry-save levels ahead of Kogge-Stone prefix adders (7a4380b, proved equal to the frozen lane by `make
lane-equiv`), and synthesis reads the Kogge-Stone map in the step that uses it. Run Z was built from synthesis
with that RTL: func setup after the tree -0.241 ns (run X -0.675 ns), at global route -0.925 ns (TNS -213 ns
against -319 ns), routed -0.823 ns after 9 detailed passes to 0 markers in half of run X's route time. The ECO
bounds its useful skew by the test modes' hold as well (`flow/hold_slack.tcl`), buffers 92 macro pins near the
macro's capacitance or slew limit, and leaves every cell that only changes nets in place; the finish stage
repeats antenna repair while nets break the rule. The final database reads func and mbist setup **-0.598 ns**
(TNS -43.0 ns, 406 endpoints; run X -1.268 ns), every hold met at both corners, scan setup +0.632 ns, 0 nets
over the antenna rule and hold buffers 0.34% of cell area. The sign-off run of this database from the main checkout at 85ca435 (`signoff run --record`, 8 jobs) ends in **SIGNOFF OPEN** (27 passed; open: slack, clocks, both in `signoff/pending`; `runs/signoff.csv`): DRC, LVS, antenna, electrical, routing, grid, IR (VDD 0.75%, VSS 0.74% at 165.6 mW), power, gate-level simulation, bench, coverage and mutants pass; slack is func and mbist setup; clocks is 2 clock pins at 180 ps against 150 ps at the typical corner, on a clock-tree leaf whose buf_8 drives 5 registers spread over 116 um.

The worst paths still lie on the lane loop (`doc/design_review.rst`, R37), now round the same-pixel bypass from
one read-word register into another and from the read word through the merge into the sweep slot. The gain of
the restructured sums after the tree did not survive global routing: each lane's logic spreads over the 1,040 um
core box around the mid channel, and a read-word register that sits by its loads on one side has its data
cone on the other (on run Z's global route, 715 um and five wire buffers of 1.2 ns on the worst path). Closing
func setup needs that loop placed together, which the flow does not yet do.

The current floorplan was reviewed by cases before its first run (rows R18 to R27 of `doc/design_review.rst`):

- The die, not the core, is 3:2: 2,650.08 x 1,765.26 um on run Z (1.501:1, 4.68 mm2 against the 4.75 mm2
  limit), with 20 um edge bars and 53.00% starting utilization of the core; the floorplan script sizes it from
  the synthesized cell area.
- Every netlist cell has a module (`flow/regions.py`), and global placement fences each lane's logic into a
  core box 520 um north and south of the mid channel, each lane's readout chain stage into the mid channel
  east of the lane, and the strips' logic into the open part of its strip.
- Each band of macro supply pin rows joins the straps at every third row, so two thirds of the rows leave their
  Metal5 tracks free. Each Metal1 rail joins the TopMetal1 straps under every fourth strap of its net only
  (8bb8e7d), which frees about an eighth of the vertical tracks in the lane channels.
- `scripts/check_floorplan.py` checks the die's aspect and, on a legalized database, module regions, nets
  between lanes that cross a macro column outside the mid channel, and lane nets that leave their channel.

Runs of the current floorplan (run K's synthesis up to run Y, run Z's and run AA's own; 8 threads):

| Run | Change | Placed setup (ns) | After the tree (ns) | Global route | Detailed route |
|---|---|---|---|---|---|
| P, 155c70a (`runs/placed_p_155c70a.rst`) | fences, for wire length | -1.167 | -1.227 | no overflow, 9.30 m, -2.468 ns | |
| Q, ce7f11d (`runs/placed_q_ce7f11d.rst`) | fences, timing-driven with the nets between modules held | -0.859 | -1.034 | 12,278 overflow, 14.5 m | |
| R, ddd33f2 (`runs/placed_r_ddd33f2.rst`) | fences, rebuffer chains removed | -0.861 | -1.139 | no overflow, 9.30 m, -3.378 ns | |
| T, b973588 (`runs/run_t_b973588.rst`) | lane cores around the mid channel | -0.055 | -0.193 | no overflow, 7.23 m, -0.850 ns (Metal2 0.1) | 97,116 markers after pass 0, stopped |
| U, 662389e (`runs/run_u_662389e.rst`) | Metal2 0.35, Metal3 0.25 at global route | -0.055 | -0.242 | no overflow, 7.63 m, -1.706 ns | 0 markers after 25 passes, 2 h 36 min; -2.618 ns extracted |
| V, 8bb8e7d (`runs/run_v_8bb8e7d.rst`) | rail stacks under every fourth strap, 0.75 ns slew repair at global route | -0.091 | -0.323 | no overflow, 7.40 m, -1.015 ns | 0 markers after 6 passes, 1 h 51 min; -1.371 ns extracted, scan modes met (repeat from the saved global route) |
| X, e609c08 and 43462c2 (`runs/run_x_e609c08.rst`) | platform Liberty, corner capacitance, fitted RC, sizing at global route; ECO with useful skew | -0.055 | -0.675 | no overflow, 7.50 m, -0.925 ns | 0 markers after 9 passes; -0.909 ns extracted, -0.783 ns after the skew session, -1.268 ns on the final database |
| Y, 9b79466 (`runs/skew_y.rst`) | useful skew after the tree, run X's placement | | -0.265 | no overflow, -0.972 ns | not routed |
| Z, 7a4380b to 27894b1 (`runs/run_z.rst`) | lane sums as carry-save and prefix adders; skew bounded by test-mode hold, macro pin buffers | -0.309 | -0.241 | no overflow, -0.925 ns | 0 markers after 9 passes (6.19 m), 1 h 34 min; -0.823 ns extracted, -0.596 ns after the skew session, -0.598 ns on the final database |
| AA, 5f3b2e0 (`runs/run_aa.rst`) | current RTL text; routability density cap 0.9; chain removal behind a branching rebuffer; ECO sizing in place | -0.735 | -0.981 | no overflow, -1.292 ns | 0 markers after 12 passes, 1 h 30 min; -0.998 ns extracted, -0.846 ns after the skew session, -0.731 ns after the in-place sizing, -0.764 ns on the final database |
| AB, f8558cb (`runs/run_ab.rst`) | `make signoff` from an empty build folder; ECO with scan_capture slow ahead of two func slow sessions, macro outputs read in every session | -0.735 | -0.981 | no overflow, -1.446 ns | 0 markers after 12 passes, 1 h 20 min; -1.327 ns extracted, -1.077 ns after the skew session, -0.646 ns after the second func slow session, -0.649 ns on the final database; SIGNOFF OPEN |

Setup figures are func at the slow corner; up to run V with the platform's wire RC, from run X with the
fitted wire RC at sign-off's corner capacitance. Runs U and V and the earlier run X records give the steps that
led here: the setup sizing at global route, the fitted wire capacitance, the platform Liberty views, and the
ECO's setup sizing, which made timing worse after the reroute when the legalizer moved the resized cells (run U
-2.618 to -4.969 ns, run V -1.961 to -3.963 ns); from 5f3b2e0 the ECO's func slow session sizes in place. The stage reports give insertion delay, spread and worst clock-pin slew for
each clock branch (`flow/clock_branches.tcl`). `.ci/run` (the test command `make ci`) passes from a clean clone with an empty HOME at cbf0c05 and a66475d (10 passed, 0 failed each, with the detailed-route stop's cases), at 89e3b89 and at 0bfb8dd (9 passed, 0 failed each, with the macro antenna estimate's cases), at 728ef60 (8 passed, 0 failed, with the strict antenna summary's cases), at 6da0800 (7 passed, 0 failed, 11 min 16 s, with coverage in its sign-off items), and before coverage was added at 27894b1, ca5568a and 544744f; at fcb212c it failed in the four-state reset check (Icarus took no function output arguments, fixed in 1c29a5a), and at 1c29a5a in global placement (fixed in 27894b1).

The hand-off views and reports (`make views`, `make handoff`, `doc/integration.rst`) are written; each check was
seen failing once on a broken input. `make -o build/flow/final.odb -o build/flow/final.gds views NUM_THREADS=4`
ran on run Z's final database: the netlists link (163 ports, 72,630 instances), the abstract LEF passes the
test placement route (every signal pin reached on its own layer), and the Liberty views of the four modes at
three corners match the flat extracted timing at the ports within the 2% tolerance (`model_timing: PASS`).
`make -o build/flow/final.odb -o build/flow/final.gds handoff NUM_THREADS=4` then built the chain description,
the gate-level scan and BIST simulations and the IR reports of both modes on the same database (scan_chains,
scan_sim, bist, ir_func and ir_shift: PASS). `doc/integration.rst` gives run Z's figures from those views and
reports and from its sign-off run's clock report.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| Stream efficiency at least 98% | 100.03% | bench workload, sign-off run of run Z's final database (85ca435, `runs/run_z.rst`) | met |
| Intake lost at a mark at most 257 cycles | 257 | bench workload, sign-off run of run Z's final database (85ca435, `runs/run_z.rst`) | met |
| Intake lost at a configuration write at most 1 cycle | 1 | bench workload, sign-off run of run Z's final database (85ca435, `runs/run_z.rst`) | met |
| Bench runs pass, mutants caught (85% and 70%) | 17 of 17 bench items, mutants pass with one survivor | `make ci` (`signoff run --only lock,design,bench,mutants,coverage`) at 6da0800 | met; one survivor listed below |
| Coverage 90% of lines and branches | signoff coverage passes (4 of 4 items; 2 of 518 points left out, the result FIFO's unreachable state codes) | `make ci` at 6da0800, and the sign-off runs of runs Z and AB | met |
| No unknown control output after reset (four-state) | none | `scripts/reset_xcheck.sh`, `make ci` at 27894b1 | met |
| About 31,000 cells, at most 93,000 | 50,800 without buffers and ties | synthesis, run Z, 7a4380b | within bound, 1.6 times the estimate |
| Outline 3:2, long edges north and south, 53% starting utilization, die at most 4,750,000 um2 | die 2,650.08 x 1,765.26 um (1.501:1, 4,678,080 um2), core 2,629.92 x 1,644.30 um, 53.00% | `scripts/check_floorplan.py` on run Z | met |
| Sixteen chains, four per group, lengths within 5% | 354 to 359 flops (1.4%) | `scripts/scan_chains.py` and `scripts/check_floorplan.py` on run Z's final database | met |
| Scan shift through every chain, one capture, stagger timing, no macro enable | every check passes; flops behind the macros capture unknown data | `scripts/scan_sim.sh` on run Z's final netlist | met |
| Placed WNS at 7.5 ns, slow corner, 5% OCV, at least -0.375 ns | -0.735 ns with the 0.85 ns macro advance modelled | placement, run AB, f8558cb (`runs/run_ab.rst`), repeated by `make report` at 54889bb | open (`signoff/pending`, placed_wns) |
| Macro clock advance 0.85 ns slow, 0.35 ns fast | func 1.049 to 1.112 ns slow, 0.403 to 0.423 ns fast; shift 1.033 to 1.112 ns slow, 0.378 to 0.428 ns fast | clock tree, run T, b973588 | met |
| Every mode closes at both corners | func and mbist setup -0.598 ns at the slow corner (406 endpoints, TNS 43.0 ns); scan_shift and scan_capture setup met (+0.632 ns); hold met in every mode at both corners (+0.026 ns at least); sign-off equals the flow's report | sign-off run of run Z's final database (85ca435, `runs/run_z.rst`) | open |
| Hold buffers under 10% of cell area, all modes | 0.34% of cell area | `scripts/hold_buffer_area.py` on run Z's final database | met |
| Static IR drop 1.6% at the load (2% at 1.25 times) | VDD 0.75%, VSS 0.74% at 165.6 mW from the workload's peak window, so about 0.94% at 1.25 times | signoff ir, sign-off run of run Z's final database (85ca435, `runs/run_z.rst`) | met |
| Shift-load IR drop 1.6% at the load (2% at 1.25 times) | worst quarter 63.18 mW; VDD 0.494% at the load and 0.618% at 1.25 times, VSS 0.515% and 0.644% | `scripts/shift_ir.py` on run Z's final database | met |
| Signals on Metal1 to Metal5, TopMetal2 empty | sign-off routing passes | sign-off run of run Z's final database (85ca435, `runs/run_z.rst`) | met |
| DRC and LVS clean, GDS | GDS streamed; 0 router markers; sign-off DRC, LVS, antenna and electrical pass; clock-pin slew 180 ps at 2 pins against 150 ps | sign-off run of run Z's final database (85ca435, `runs/run_z.rst`) | DRC, LVS, antenna and electrical met; clocks open |
| DRC and LVS clean, latest final database | one Metal5 short between clock leaf nets of lane 1 (routing and LVS fail); DRC not finished when written; 67 slew pins and one macro output over their limits; 15 clock pins over 150 ps | sign-off run of run AD's final database (d1ef9f2, `runs/run_ad.rst`) | open (`signoff/pending`) |
| Antenna ratios with the gates and wire inside the SRAMs (the kit's deck, a driver or diode counted only from the metal that joins it) | 0 markers (31 rules) | `make antenna-strict` on run AD's final GDS (d1ef9f2); on run AC's route through the finish stage of 0bfb8dd without the ECO, 0 markers (`runs/run_ad.rst`); on 728ef60's finish stage 12 markers at 2 gates, ratio 215.9 (`runs/run_ac.rst`) | met on run AD; the estimate, not the deck, guides the finish stage (Known weaknesses) |

Run M's record gives each command and thread count. `runs/README.rst` lists every run.

The RTL was frozen at commit 1e23f2e. Since then one change has followed, for a timing report (R37): commit
7a4380b writes the lane's merge compares and partner sums as carry-save levels ahead of prefix adders, with the
same registers, and `make lane-equiv` proves the lane equal to the frozen one. The frozen RTL's floorplan (run K)
gave a die of 2,550.24 x 1,852.20 um; the floorplan script sizes the die from the synthesized cell area, so the
restructured lane's 4% more cells give run Z a die of 2,650.08 x 1,765.26 um (4,678,080 um2, 1.501:1) at 53.00%.

The block keeps four candidates per pixel. Three candidates would lie nearer the planned 31,000 cells (32,424
against 46,415 at commit 575bbdc), but the lane-column floorplan then cannot reach 53% utilization at 3:2
(`runs/candidates.rst`).

## Using the repository

You need the installed tools of this machine: Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off and a required tool. Only a `signoff run` that ends in SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench with mutants and coverage, the model self-checks, the four-state reset check, the lane's equivalence with the frozen RTL, the strict antenna summary on its three cases, the macro antenna estimate on its three databases, the detailed-route stop on its six cases, the flow through global placement with its checks, and `signoff run --early` |
| `make synth`, `floorplan`, `scan`, `pdn`, `global-place`, `place`, `report` | The flow up to placement, each stage saving a database under `build/flow/` |
| `make ir-estimate` | The early static IR estimate on the placed database |
| `make cts`, `route`, `eco`, `finish`, `gds` | Clock trees with per-mode repair, routing, the timing ECO on the routed database (port buffers, clock fanout and spread, design rules and hold in the sessions of `ECO_SESSIONS`; setup sizing in the func slow sessions keeps cells in place), then the finish stage in rounds: antennas and a diode at each macro input whose estimated ratio with the SRAM's own metal nears the limit (`flow/macro_antenna.py`), hold-only ECO sessions of every mode at both corners until none changes anything; then fill and the GDS. Every detailed route after the main one routes until no marker is left or stops the stage |
| `make views` | The hand-off views into `build/handoff/`: GDS, abstract LEF with pin cut-outs, Liberty per mode and corner, netlists, SPEF per corner and SDC per mode, each read back by its own check (`doc/integration.rst`) |
| `make handoff` | The chain and stagger-group description, the gate-level scan and BIST simulations, and the IR reports of both modes, into `build/handoff/` |
| `make lane-equiv` | Proves the lane equal to the frozen lane of commit 1e23f2e (Yosys equiv_simple and equiv_induct over every register and port) |
| `make scan-chains`, `scan-sim`, `shift-ir`, `hold-buffers`, `floorplan-targets`, `reset-xcheck`, `antenna-strict` | The project's own checks on the final database; `make own-checks` runs them all. `antenna-strict` runs the kit's antenna deck on the GDS with a driver or diode counted only from the metal that joins it (about 36 minutes on 4 threads) and lists its markers (`scripts/antenna_strict.py`) |
| `make signoff` | Everything from a clean checkout to the GDS, then `signoff run --record`, the views and hand-off reports, and the own checks; it takes hours |
| `signoff run signoff/yaupon_pkt.toml` | The sign-off on what `build/flow/` holds |

A stage reruns only when the content of its inputs or its settings changes. The thread count is part of the
floorplan and power-grid settings, so a new `NUM_THREADS` redoes those stages. `build/` may be a link to a cache
folder.

## Known weaknesses

- One RTL mutant survives: the acknowledge synchronizer's first stage of the result FIFO without its reset.
  Its effect is one cycle of the flush handshake after a core reset, which no port shows by analysis; this is
  not proved.
- In scan capture the macros are held idle, so the flops behind their outputs capture unknown data (76 flops
  in the simulation of run Z's final netlist, 540 on run M's; the count depends on the loaded pattern). Pattern generation must treat the macro outputs as
  unknown (`doc/design_review.rst`, R16).
- Timing is not closed. Run Z starts detailed routing at -0.925 ns (func, slow, global-route parasitics at the
  corner capacitance), not within the -0.1 ns entry target, and ends at -0.598 ns on the final database. The
  worst paths run round the lane loop (R37); the restructured merge sums shortened it by 0.43 ns after the tree,
  but at global route the read-word registers sit by their loads, up to 715 um from their data cones.
- Run Z was synthesized from the lane text of 7a4380b. The lane was then rewritten for Icarus Verilog (1c29a5a),
  with the same logic (`make lane-equiv`) but a different netlist from synthesis, so `make` at a later commit
  rebuilds a different, equal design rather than run Z bit for bit. On that netlist the first global placement
  stopped (GPL-0305, the lane 2 fence at 0.12 to 0.14 overflow), and the flow now places a second time with an
  overflow target of 0.15 (27894b1); runs AA to AE were built from that netlist.
- The timing ECO's setup repair sizes cells on the failing paths and then strips and reroutes every net on
  them, and on this floorplan the rerouted nets detour (0.127 to 0.458 pF on one upsized driver's net). With
  the legalizer free to move the resized cells it took func setup from -2.618 to -4.969 ns on run U and from
  -1.961 to -3.963 ns on run V (`runs/run_x_e609c08.rst`); since 5f3b2e0 the func slow sessions keep each
  resized cell in place (`ECO_SIZE_IN_PLACE`). mbist and scan_shift have no slow session of their own, and
  scan_capture's slow sessions do not repair design rules, since its fanout buffer on a lane net rerouted to
  0.357 pF and cost func 1.3 ns.
- Hold repair in one mode cannot see another mode's setup. On run X scan_capture's slow ECO session put a
  0.687 ns delay cell on `config_merge[1]`, behind a register that the func skew step had clocked later; the
  skew step now keeps the test modes' hold room, and on run Z no hold buffer landed on a failing func path. The
  scan_capture slow session's clock-fanout split gives the new clock net no parasitics until it is routed, so
  its hold repair saw 33 misses that its extracted timing before did not show (30 buffers on run Z).
- The useful-skew step bounds each register's delay by its hold slack in func and by the test modes' hold slack
  that `flow/hold_slack.tcl` writes before the ECO sessions (scan_capture and scan_shift at both corners, mbist at
  the fast corner). Across its rounds it counts the delay it has added from fixed estimates per cell (0.1 ns
  for the group buffer, 0.4 and 0.8 ns with a delay cell ahead of it), not from timing.
- The useful-skew step after the tree (`CTS_USEFUL_SKEW`) is off: run Y gained 0.41 ns after the tree but
  nothing at global route (`runs/skew_y.rst`). The skew step estimates its new leaf nets without parasitics in
  the ECO, and its hold budget uses a fixed ratio of 0.45 between the corners' delays.
- The bench's `merging` case catches every mutant drawn in the merge compares and partner sums, but a fault
  model of those adders in a scratch script (not part of the repository) found it catches only about 27% of the
  stuck-at-0 faults in the partner-sum adders that some input can reach, since that needs sums up to 2^14 in
  every adder of every lane. The lane's equivalence with the frozen RTL (`make lane-equiv`) is proved, so this
  concerns the bench's power to find future changes, not the present logic.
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
- The hand-off views and reports were built and checked on run Z's final database, which is not signed off,
  and `doc/integration.rst` quotes run Z's figures. On run AB's database `make views` stopped at the abstract,
  because a clock wire lies in pin ts_bin[16]'s cut-out; the route keeps no other net 0.6 um from a pin yet.
- The finish stage's macro antenna estimate (`flow/macro_antenna.py`) is an estimate: it leaves out the SRAM's
  own Metal1 and the vias and counts no standard-cell gate, and it has been compared with the deck at one pin
  only (214.6 against 215.9 on run AC's route). Its diodes land where the legalizer finds room, 12 to 46 um from
  their aim on run AD's probe, since the rows beside the busiest macro edges are full of the ties of the
  constant macro pins. `make antenna-strict` on the GDS is the judge, and it takes about 40 minutes. With the
  placement diodes off (8884e18) 40 pins reached the flag on run AE's route (3 on run AC's); no finished layout
  of the current flow has been through the deck yet.
- Every detailed route after the main one now routes until the router leaves no marker or stops the stage
  (62c9827). The stop and its report reading are tested with a stand-in router (`make ci-route-clean`) and were
  run on the real router on run AE's routed database (`runs/run_ae.rst`); the main route's own markers are still
  a listed miss after `DETAILED_ROUTE_ITERATIONS` passes, for the ECO's routes to clear or stop on. Between two
  routes the incremental global route writes its congestion report over the failed route's marker report,
  since `route_until_clean` names no file of its own for it; the markers are read before, and the last route's
  report is kept.
- The finish stage's hold-only sessions repair hold after its reroutes, but nothing repairs setup there: a hold
  buffer or a rerouted net that costs setup at the slow corner shows only in the final report.
- The route stage leaves out its repair at global route when more than `GLOBAL_ROUTE_REPAIR_OVERFLOW` (20) edges
  stay congested; run AE's tree left 4 (one net each over a capacity of 0 at the top edge of lane 1 memory 3),
  which before a66475d sent it into detailed routing at -4.210 ns.
- The ECO's incremental reroute can detour a net several times its half perimeter (run AB: a clock leaf net at
  1,223 um for 190 um, a fanout net at 1,476 um for 660 um), which is behind run AB's clock-slew and electrical
  misses; no check after the reroute catches it yet.
- The timing ECO repairs setup by sizing and pin swaps only. On the routed database every rebuffering attempt
  failed (RSZ-0075), one stopped a session (RSZ-0074) and a buffer removal crashed one, so the detoured nets of
  the macro columns keep their drivers (`runs/eco_n_92d2534.rst`).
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
