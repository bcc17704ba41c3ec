Runs
====

This folder keeps one row for every real run of the flow and a short record for each run that decided
something. A record gives the tool's own lines, the diagnosis, what changed afterwards and the figures before and
after. The runs were made on eight threads, mostly with ``make`` from the top of the repository, and a record says
where a run was made otherwise. The flow repeats a run exactly from the same inputs.

Figures are taken at the slow corner (1.08 V, 125 C) with the functional constraints, 5% early and late derates
on cells and nets, and wires estimated from placement. Setup is judged with ideal clocks, because the clock tree
is not built yet. The macros are timed by their kit Liberty views.

The inputs column names the last commit under the working tree. While the RTL was written, parts of it were not
committed yet, so a row also gives the hash of ``design.json`` and ``rtl/*.sv``, taken as
``sha256sum design.json rtl/*.sv | sha256sum``.

Run table
---------

.. list-table::
   :header-rows: 1
   :widths: 16 10 9 10 8 9 10 12 16

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Placement violations
     - Cell area (um2)
     - Inputs
   * - :doc:`first_synthesis`
     - synthesis
     -
     -
     -
     -
     -
     - 549,978 without buffers and ties
     - working tree, RTL mostly uncommitted
   * - :doc:`candidates`, 4 and 3 candidates
     - synthesis
     -
     -
     -
     -
     -
     - 631,016 and 457,230 without buffers and ties
     - 575bbdc
   * - :doc:`placement_options` A
     - placement
     - -9.709
     - -9,262
     - -0.383
     - 0.0984
     - 0
     - 788,230
     - a7f6d3f and working tree, temporary floorplan
   * - :doc:`placement_options` B
     - placement
     - -2.144
     - -1,129
     - -0.298
     - 0.0992
     - 0
     - 883,497
     - as A
   * - :doc:`placement_options` C
     - placement
     - -3.893
     - -3,834
     - -0.383
     - 0.0984
     - 0
     - 801,555
     - as A
   * - :doc:`placement_options` D
     - placement
     - -1.456
     - -482
     - -0.298
     - 0.0992
     - 0
     - 890,375
     - as A
   * - :doc:`ci_flow`, first
     - global placement
     -
     -
     -
     - 0.0999
     -
     -
     - a7f6d3f and working tree, 26261b563216
   * - :doc:`ci_flow`, second
     - global placement
     -
     -
     -
     - 0.0999
     -
     -
     - as above
   * - :doc:`placed_timing_a7f6d3f`
     - placement
     - -2.067
     - -1,104
     - -0.367
     - 0.0999
     - 0
     - 913,650
     - a7f6d3f and working tree, 26261b563216
   * - :doc:`placed_timing_d7cc345` E
     - placement
     - -0.686
     - -3
     - -0.245
     - 0.0989
     - 0
     - 879,922
     - d7cc345, 91baa37f97de
   * - :doc:`placed_timing_d7cc345` F
     - placement
     - -0.817
     - -62
     - -0.234
     - 0.0996
     - 0
     - 876,586
     - d7cc345, 91baa37f97de
   * - :doc:`ci_flow`, from an empty folder
     - global placement
     -
     -
     -
     - 0.0996
     -
     -
     - d7cc345, 91baa37f97de
   * - :doc:`placed_timing_842fd90` G
     - placement
     - -0.732 (advance)
     - -3
     - -0.685
     - 
     - 0
     - 925,489
     - 842fd90
   * - :doc:`placed_timing_842fd90` H
     - placement
     - -0.431 (advance)
     - -46
     - -0.372
     - 
     - 0
     - 936,067
     - 842fd90, advance in repair
   * - :doc:`placed_timing_842fd90` I
     - placement
     - -0.715 (advance)
     - -95
     - -0.550
     - 
     - 0
     - 945,923
     - 842fd90, 4-cut grid stacks, two repair passes
   * - :doc:`placed_timing_842fd90` J
     - placement
     - -1.171 (advance)
     - -103
     - -0.550
     - 
     - 0
     - 
     - as I, rebuffers removed
   * - :doc:`cts_trial_d7cc345`
     - global route, not converged
     - -2.279
     - -1,699
     - -1.375 (scan, unrepaired)
     - 47,409 edges
     - 0
     - 
     - copy of run F
   * - :doc:`global_route_fix`
     - global route
     - -2.979
     - -2,612
     - -0.333
     - 0
     - 
     - 
     - copy of run F, grid and router layers changed
   * - :doc:`clock_tree_0593dc1` run 3
     - clock tree
     - -0.867
     - -133
     - 0.031
     - 
     - 
     - 
     - copy of run I, flow of 0593dc1
   * - :doc:`first_route_564412c`
     - detailed route, stopped
     - -1.107 (tree)
     - -239
     - 0.012
     - 0
     - 2,155 router violations
     - 
     - copy of run I, flow of 564412c
   * - :doc:`placed_timing_1e23f2e` K
     - placement
     - -0.216 (advance)
     - -31
     - -0.420
     - 
     - 0
     - 938,580
     - 1e23f2e, from an empty folder
   * - :doc:`routed_l_0570fa4` L
     - global route, stopped on congestion
     - -0.274 (tree)
     - -21
     - -0.130 (fast)
     - 530 edges
     - 
     - 
     - run K, trees of 0593dc1, routing of 0570fa4
   * - :doc:`route_trials_623c4d2` A
     - global route, stopped on congestion
     - -0.424 (tree)
     - -22
     - 0.021 (fast)
     - 154
     - 
     - 
     - run K, trees of 0f0e24b, routing of 7c18c02 with new adjustments
   * - :doc:`route_trials_623c4d2` B
     - antenna repair at global route, stopped
     - -0.424 (tree)
     - -22
     - 0.021 (fast)
     - 369 (199 cells)
     - 
     - 
     - as run A, congestion handed on after 12 iterations
   * - :doc:`route_trials_623c4d2` C
     - detailed route, stopped in its second pass
     - -0.424 (tree)
     - -22
     - 0.021 (fast)
     - 369 (199 cells)
     - 64,292 router violations after the first pass
     - 
     - run K, trees of 0f0e24b, routing of 623c4d2
   * - :doc:`routed_m_8bf6043` M, placed
     - placement
     - -0.038 (advance)
     - -0.2
     - -0.420
     - 
     - 0
     - 938,404
     - run K's stitched netlist, placement of 8bf6043
   * - :doc:`routed_m_8bf6043` M, routed
     - GDS and full sign-off run, no ECO, no antenna repair
     - -4.746 (extracted)
     - -602
     - -0.470 (scan_capture, slow)
     - 51 (33 cells)
     - 772 router markers
     - 1,010,073
     - run M's placement, trees and routing of 623c4d2, finish of 675aaae
   * - :doc:`routed_n_ff60c3b` N, placed
     - placement
     - -0.356 (advance)
     - -0.5
     - -0.362
     - 
     - 0
     - 945,184
     - run K's synthesis, floorplan and placement of dee1d42
   * - :doc:`routed_n_ff60c3b` N, routed
     - clock trees and routing
     - -1.943 (extracted)
     - -245
     - -0.200 (scan_capture, slow)
     - 29 (18 edges)
     - 73 router markers after 25 passes
     - 
     - run N's placement, trees of 45741e5, routing of ff60c3b
   * - :doc:`eco_trial_m_0ecd2d5`
     - ECO session func:slow on run M's routed database
     - -3.326 (extracted, trial 7)
     - -29
     - 0.049 (slow)
     - 
     - DRT-1010, then 1,042,638 router violations; 810 markers with the extraction apart (trial 7)
     - 
     - run M's 7_route.odb, eco.tcl of 0ecd2d5, 205cd31 and 37a0aa3
   * - :doc:`eco_n_92d2534`
     - ECO in eight sessions, antenna repair, fill and GDS on run N's routed database
     - -0.728 (extracted)
     - -28
     - -0.020 (scan_capture, fast)
     - 
     - 803 router markers, 5 nets over the antenna rule
     - 1,032,957
     - run N's 7_route.odb, eco.tcl of d2f210f to 92d2534, antenna repair on (default since ab6f078)
   * - :doc:`placed_p_155c70a` P, placed
     - placement with module fences
     - -1.167 (advance)
     - -134
     - -0.402
     -
     - 0
     - 906,752
     - run K's synthesis, floorplan, fences and placement of 155c70a
   * - :doc:`placed_p_155c70a` P, clock trees and global route
     - clock trees and global route
     - -1.227 (trees); -2.468 (global route)
     - -330; -1,319
     - 0.033 (scan_shift, fast)
     - 0 (0 edges)
     -
     -
     - run P's placement, trees of 155c70a with cts_shift.tcl's floor margin of 0.07 ns
   * - :doc:`placed_q_ce7f11d` Q, placed
     - timing-driven placement in the fences, buffer chains removed
     - -0.859 (advance)
     - -95
     - -0.443
     -
     - 0
     - 1,072,194
     - run K's synthesis, run P's floorplan and fences, placement of ce7f11d
   * - :doc:`placed_q_ce7f11d` Q, clock trees and global route
     - clock trees; global route failed
     - -1.034 (trees)
     - -223
     - 0.020 (func, fast)
     - 12,278 (10,043 edges)
     -
     -
     - run Q's placement, trees and routing of ce7f11d
   * - :doc:`placed_r_ddd33f2` R, placed
     - placement for wire length in the fences, buffer chains removed
     - -0.861 (advance)
     - -116
     - -0.402
     -
     - 0
     - 904,478
     - run K's synthesis, run P's floorplan and fences, placement of ddd33f2
   * - :doc:`placed_r_ddd33f2` R, clock trees and global route
     - clock trees and global route
     - -1.139 (trees); -3.378 (global route)
     - -262; -1,273
     - 0.030 (scan_capture, fast)
     - 0 (0 edges)
     -
     -
     - run R's placement, trees of ddd33f2, global part of route.tcl
   * - :doc:`placed_r_ddd33f2` S, placed (trial)
     - run R's flow with PLACE_DENSITY 0.75
     - -0.988 (advance)
     - -166
     - -0.385
     -
     - 0
     - 910,943
     - ddd33f2, scratch build folder; stopped before the clock tree
   * - :doc:`run_t_b973588` T, placed
     - lane cores 520 um around the mid channel, edge boxes at far macro pins
     - -0.055 (advance)
     - -0.9
     - 0.288 (advance)
     -
     - 0
     - 876,979
     - run K's synthesis, b973588
   * - :doc:`run_t_b973588` T, clock trees and global route
     - clock trees, final sizing pass, global route with Metal2 adjustment 0.1
     - -0.193 (trees); -0.850 (global route)
     - -51; -698
     - 0.028 (scan_capture, fast)
     - 0 (0 edges)
     -
     -
     - b973588, route of 09a9524 on 12 threads
   * - :doc:`run_t_b973588` T, detailed route
     - first pass of the detailed route, then stopped
     -
     -
     -
     -
     - 97,116 markers after the first pass (77 min)
     -
     - 09a9524, 12 threads
   * - :doc:`run_t_b973588` T, global-route trials
     - Metal2 adjustments 0.35, 0.5 and 0.65
     - -1.762; -1.959; stopped
     - -872; -1,247
     -
     - 0; 160; 3,624 edges
     -
     -
     - run T's tree, scratch folder, 4 threads each
   * - :doc:`run_t_b973588` T, detailed-route trial at Metal2 0.35
     - first detailed pass on the 0.35 global route, then stopped
     -
     -
     -
     -
     - 53,599 markers after the first pass (60 min)
     -
     - run T's tree, scratch folder, 6 threads
   * - :doc:`run_t_b973588` lane cores of 620 um (trial)
     - lane cores 620 um around the mid channel, edge cells unfenced, clock-tree leaf moves
     - -3.085 (placed, ideal clocks); -1.905 (trees); -1.603 (global route)
     - -10; -126; -722
     - 0.030 (fast)
     - 0 (0 edges)
     - 41,996 markers at 70% of the first detailed pass, then stopped
     -
     - b973588 with 406662d's tree stage, scratch folder, 8 threads; not adopted
   * - :doc:`run_t_b973588` T, committed tree stage
     - run T's placement, clock trees with leaf buffers moved, global route alone at Metal2 0.1 and 0.35
     - -0.242 (trees); -1.025; -1.718 (global route)
     - -67; -748; -934
     - 0.027 (fast)
     - 0; 0 edges
     -
     -
     - 406662d, main build (trees, 8 threads); scratch folders (global route, 6 threads each)
   * - :doc:`run_u_662389e` U, global route
     - run T's placement and 406662d's tree, Metal2 0.35, Metal3 0.25, Metal4 0.1, then design-rule repair and diodes
     - -1.718 (before repair); -1.706 (after)
     - -934; -946
     - -0.019 (slow, global-route parasitics)
     - 0 edges
     -
     -
     - 662389e, main build, 10 threads
   * - :doc:`run_u_662389e` U, detailed route
     - 25 passes from the global route above
     - -2.618 (extracted, func slow)
     - -1,394
     - -0.052 (scan_capture fast)
     -
     - 0 router markers (2 h 36 min)
     -
     - 662389e, main build, 10 threads
   * - :doc:`run_u_662389e` U, global-route trials
     - setup repair at global route (stopped); critical nets 10%; Metal3 0.15 and Metal4 0
     - stopped; -1.718; -1.147
     - ; -934; -810
     - ; ; 0.034
     - 0; 0 edges
     - 57,917 markers after the first pass at Metal3 0.15 and Metal4 0, then stopped
     -
     - 406662d's tree, scratch folders, 4 threads (5 for the detailed pass)
   * - :doc:`run_u_662389e` U, slew repair at global route (trials)
     - 0.75 ns transition limit in the route stage's design-rule repair; alone, then with Metal3 0.15 and Metal4 0
     - -1.100; -1.123
     - -783; -723
     - -0.019; -0.031
     - 0; 0 edges
     -
     -
     - 406662d's tree, scratch folders, 2 and 6 threads; not in the flow
   * - :doc:`run_u_662389e` U, timing ECO
     - committed ECO on the routed database; func slow and func fast sessions, the other six stopped
     - -4.969 (func slow, extracted, from -2.618)
     - -2,111
     - 0.033 (func fast)
     -
     - 597 then 567 router markers
     -
     - 662389e, main build, 14 threads (``make -o build/flow/7_route.odb eco``)
   * - :doc:`final_u_no_eco` U, finish and sign-off without ECO sessions
     - run U's routed database, finish stage (95 diodes, 4 passes), GDS, full ``signoff run``
     - -2.626 (flow report); -3.185 (sign-off)
     - -1,505
     - -0.053 (flow, scan_capture fast); -0.022 (sign-off)
     -
     - 0 router markers; sign-off routing, DRC, LVS and clocks clean; antenna 2 nets
     - 941,406
     - 73c3199, scratch checkout, 4 threads (sign-off -j 3)
   * - :doc:`run_v_8bb8e7d` V, rail stack trials
     - run U's tree with the rail stacks under every second, every fourth strap, every fourth with Metal2 0.1
     - -1.171; -1.283; -0.930
     - -824; -791; -744
     - 0.034; 0.029; -0.014
     - 0; 0; 0 edges
     -
     -
     - 406662d's tree, scratch folders, 4 threads
   * - :doc:`run_v_8bb8e7d` V, global-route repair trials
     - every fourth strap; 0.75 ns slew repair; then setup sizing on 20% of the failing endpoints
     - -1.104; -0.741
     - -714; -148
     - 0.003; 0.002
     - 0; 0 edges
     -
     -
     - 406662d's tree, scratch folders, 4 and 3 threads
   * - :doc:`run_v_8bb8e7d` V, placement
     - rail stacks under every fourth strap (the grid changed, so placement ran again)
     - -0.091
     - -0.804
     -
     -
     -
     -
     - 8bb8e7d, main build, 8 threads
   * - :doc:`run_v_8bb8e7d` V, clock tree
     - 406662d's clock-tree stage
     - -0.323
     - -88.2
     - 0.030 (fast)
     -
     -
     -
     - 8bb8e7d, main build, 8 threads
   * - :doc:`run_v_8bb8e7d` V, global route
     - Metal2 0.35, Metal3 0.25, Metal4 0.1, repair at 0.75 ns (881 buffers, 822 resized), diodes
     - -1.319 (before repair); -1.015 (after)
     - -798; -726
     - -0.016
     - 0 edges
     -
     -
     - 8bb8e7d, main build, 10 threads
   * - :doc:`run_v_8bb8e7d` V, detailed route
     - 6 passes from the global route above; the database was lost and the route repeated from the saved global route
     - -1.371 (extracted, func slow)
     - -993
     - 0.002 (scan_capture fast)
     -
     - 0 router markers (1 h 51 min)
     -
     - 8bb8e7d, main build, 10 threads; the repeat in a scratch folder, 10 threads
   * - :doc:`run_v_8bb8e7d` W, fitted wire RC (trial)
     - 15774f5's settings from global placement to global route, stopped before detailed routing
     - -0.489 (placed); -0.454 (tree); -1.138 (after the slew repair); -1.018 (after the sizing and diodes)
     - -1.8; -109.3; -750; -213
     - 0.024
     - 0 edges
     -
     -
     - 15774f5 in a scratch checkout, 8 threads, figures with the fitted wire RC
   * - :doc:`run_x_e609c08` X
     - platform Liberty, corner wire capacitance (1.12 slow), fitted RC, global-route sizing; from synthesis
     - -0.055 (placed, advance); -0.675 (tree); -0.925 (global route); -0.909 (routed, extracted)
     - -129.8; -318.7; -145.2
     - -0.140 (scan_capture slow, routed)
     - 0 edges
     - 0 router markers after 9 passes
     -
     - e609c08, main build, 8 and 10 threads; figures at the corner capacitance
   * - :doc:`run_x_e609c08` ECO trial on run V
     - ECO func:slow with the unchanged cells locked, on a copy of run V's routed database
     - -1.961 (before); -3.963 (after, extracted)
     - -1,754; -2,126
     -
     -
     - 182 router markers after 10 passes
     -
     - 4a53a09's ECO stage without the port buffers, scratch folder, 4 threads; figures with the library folder's Liberty at the corner capacitance
   * - :doc:`run_x_e609c08` X, ECO
     - hold and design-rule sessions only (scan_capture slow and fast, scan_shift fast, func fast)
     - 0.709 (scan_capture slow); func not timed
     -
     - 0.022 (scan_capture slow); 0.026 (fast)
     -
     - 0 router markers
     -
     - bf28066's flow, main build, 10 threads
   * - :doc:`run_x_e609c08` X rebuilt, ECO and finish, first try
     - run X again from synthesis (identical figures); ECO with the func:slow_fast skew session, then
       scan_capture with its design-rule repair; finish
     - -0.909 (routed); -0.783 (after the skew session); -2.102 (final, extracted)
     - -145.2; -82.3; -482.8
     - -0.039 (after the skew session); 0.032 (final, fast)
     -
     - 0 router markers after the route; 1 left by each scan_capture session; 0 after the finish stage
     -
     - 0f04035's flow, main build, 8 and 10 threads; a scan_capture fanout buffer rerouted to 0.357 pF
   * - :doc:`run_x_e609c08` X final, sign-off
     - ECO without scan_capture's design-rule repair (``ECO_DESIGN_RULE_MODES``), finish, GDS, ``signoff run
       --record``
     - -0.783 (after the skew session); -1.268 (final, extracted and sign-off)
     - -82.3; -125.4
     - 0.018 (scan modes, fast)
     -
     - 0 router markers; sign-off DRC and LVS clean; SIGNOFF FAIL (clocks, slack, electrical, antenna)
     - 1,014,758 (cells, sign-off)
     - 43462c2's flow, main build, 8 and 10 threads; sign-off at 10 jobs
   * - :doc:`run_x_e609c08` X, stronger skew buffers (scratch)
     - the same ECO and finish with the skew step's group buffer sg13g2_buf_4 or sg13g2_buf_8, ``signoff run
       --only clocks,slack,electrical,antenna``
     - -0.757 (after the skew session); -1.256 (final)
     - -119.0 (final)
     - -0.080 (scan_shift and scan_capture slow, one scan input); -0.029 fast
     -
     - 0 router markers; clock-pin slew 1 pin at 159.99 ps (against 11 at 275.82 ps)
     -
     - 47e9b05's skew step on 43462c2's flow, scratch worktree, 4 threads
   * - :doc:`skew_y` Y
     - useful skew after the tree (``CTS_USEFUL_SKEW=1``) on run X's placement, through global route only
     - -0.265 (tree); -1.469 (global route before repair); -0.972 (after repair)
     - -48.8; -1,158.4; -252.9
     - 0.008 (global route)
     - 0 edges
     -
     -
     - 9b79466's flow, scratch worktree, 4 threads, run X's placement; figures at the corner capacitance
   * - :doc:`run_x_e609c08` X, ECO with the test-mode hold bound and macro pin buffers (scratch)
     - func:slow_fast session only, with ``flow/hold_slack.tcl`` probes, then the repeated antenna repair of the
       finish stage
     - -0.909 (routed); -0.749 (after the skew session, no macro buffers); -0.760 (with 129 macro buffers,
       after a first try that let their rewired loads move and stripped 5,647 nets, stopped in its detailed route);
       -0.772 (final, without the scan sessions)
     - -145.2; -79.1; -80.7; -87.2
     - -0.143 (scan_capture slow, final; its sessions did not run)
     -
     - 0 router markers; antenna 2 nets after round 1, 0 after round 2
     -
     - d29b4b6 to fcb212c's ECO and finish on run X's routed database, scratch worktree, 4 threads
   * - :doc:`run_z` Z
     - lane merge compares and partner sums as carry-save levels and prefix adders (7a4380b); Kogge-Stone map
       read; power-grid patch fix; from synthesis
     - -0.309 (placed, advance); -0.241 (tree); -0.925 (global route); -0.823 (routed, extracted)
     - -79.5; -213.1; -80.5
     - 0.006 (scan_capture fast, routed)
     - 0 edges
     - 0 router markers after 9 passes
     -
     - 7a4380b's RTL, da6668c's flow, main build, 8 and 10 threads; figures at the corner capacitance
   * - :doc:`run_z` CI on 1c29a5a
     - global placement of the rewritten lane's netlist, fresh clone (``make ci`` and ``make ci-flow``)
     -
     -
     -
     - 0.12 to 0.14 (lane 2 fence), then GPL-0305
     - stopped in global placement at 4 and 8 threads; passed with the retry of 27894b1
     -
     - 1c29a5a, CI clone, 4 and 8 threads
   * - :doc:`run_z` Z final
     - ECO (skew bounded by test-mode hold, 92 macro pin buffers), finish with repeated antenna repair, GDS,
       ``signoff run --record``
     - -0.596 (after the skew session); -0.598 (final, extracted and sign-off)
     - -39.4; -43.0
     - 0.026 (scan_capture fast, final)
     -
     - 0 router markers; 0 antenna nets; SIGNOFF OPEN (slack, clocks), DRC, LVS, antenna and electrical pass
     - 1,053,100 (cells, sign-off)
     - 27894b1's flow (ECO of fcb212c), main build, 8 and 10 threads; sign-off at 8 jobs
   * - :doc:`run_aa` ECO trials on run Z
     - one func slow session on run Z's ECO database: in-place sizing with and without repair_design, with the
       pin-row obstructions or without layer adjustment in the incremental global route, and a second session
     - -1.421 (with repair_design); -0.383 (in place); -0.371; -0.378; -0.344 (second session)
     - -214.1; -12.6; -12.6; -12.8; -10.4
     -
     -
     - 0 router markers, except 10 with the obstructions
     -
     - 5f3b2e0's ECO, scratch worktree, 4 threads
   * - :doc:`run_aa` placement probe
     - global placement of the current netlist three ways, each routed globally straight after legalization
     -
     -
     -
     - 0 edges (density cap 0.9); 19 (wire length only); 124 (overflow 0.12); run Z's placement 10
     -
     -
     - 1c29a5a's netlist, scratch folders, 3 threads (probe), 2 threads (global route)
   * - :doc:`run_aa` AA
     - current RTL text from synthesis; routability density cap 0.9; chain removal behind a branching rebuffer
       (first start stopped at 641 congested edges after the 0.15 retry)
     - -0.735 (placed, advance); -0.981 (tree); -1.292 (global route); -0.998 (routed, extracted)
     - -104.0; -363.7; -165.7
     - -0.155 (fast, routed)
     - 0 edges
     - 0 router markers after 12 passes
     -
     - 1c29a5a's RTL, 5f3b2e0's flow (placement with b9c1f6a's chain removal), main build, 8 and 10 threads
   * - :doc:`run_aa` timing-driven trial
     - run AA's fenced database with ``GPL_TIMING_DRIVEN=1``, to global route
     - -0.100 (placed, advance); -0.173 (tree)
     - -1.5; -21.0
     - 0.194 (tree)
     - 878 edges (Metal4 773), stopped
     -
     -
     - 5f3b2e0's flow, scratch build, 3 threads; the tree's fast macro advance bound lowered to 0.33 ns for
       the trial only
   * - :doc:`run_aa` AA final
     - ECO with the in-place sizing session, finish, GDS
     - -0.846 (skew session); -0.731 (in-place sizing); -0.764 (final, extracted)
     - -147.4; -62.6; -105.0
     - 0.008 (scan_shift fast, final)
     -
     - 0 router markers; 0 antenna nets; 14 clock pins over 150 ps at the typical corner (own probe)
     - 1,076,958 (cells, flow)
     - 5f3b2e0's flow, main build, 8 and 10 threads
   * - :doc:`run_ab` timing-driven probes
     - run AA's fenced database placed timing-driven four ways (defaults, net weight 1.3, resizer changes not
       kept, not kept with net weight 1.5), each routed globally after legalization; two taken to the tree
     - -0.594 and -0.701 (placed); -0.511 and -0.928 (tree); -1.174 (global route, not kept)
     - -96.6 and -114.7 (tree)
     -
     - 1,933; 2,081; 0; 6 edges
     -
     -
     - f8558cb's flow with a probe option for global placement, scratch folders, 2 and 3 threads
   * - :doc:`run_ab` AB
     - ``make signoff`` from an empty build folder; ECO with scan_capture slow ahead of two func slow sessions
     - -0.735 (placed, advance); -0.981 (tree); -1.446 (global route); -1.327 (routed, extracted)
     - -104.0; -487.5; -288.6
     - -0.190 (fast, routed)
     - 0 edges
     - 0 router markers after 12 passes
     -
     - f8558cb, main build, 8 and 10 threads
   * - :doc:`run_ab` AB final
     - ECO, finish, GDS, sign-off run with record, views, own checks
     - -1.077 (skew session); -0.646 (second func slow session); -0.649 (final, extracted and sign-off)
     - -220.9; -45.8; -79.5
     - 0.014 (fast, final)
     -
     - 0 router markers; 0 antenna nets; SIGNOFF OPEN (slack, clocks, electrical); abstract FAIL (a clock wire
       in a pin cut-out); floorplan targets FAIL
     - 1,082,421 (cells, flow)
     - f8558cb, main build, 8 and 10 threads; sign-off at 8 jobs
   * - :doc:`run_ab` ECO replay on run AA
     - f8558cb's ECO sessions on a copy of run AA's routed database
     - -0.846 (skew session); -0.875 (after scan_capture slow); -0.804 (first func slow, estimate -0.423);
       -0.812 (second func slow, estimate -0.659)
     - -147.4; -141.2; -58.7; -81.3
     - 0.028 (fast, after the ECO)
     -
     - 0 router markers in the last session
     -
     - scratch worktree, 4 threads
   * - :doc:`run_ab` ECO replay on run AB without pin swaps
     - run AB's ECO with ``ECO_PIN_SWAP=0`` on a copy of its routed database, stopped after the first func slow
       session
     - -1.077 (skew session); -1.530 (after scan_capture slow); -0.991 (first func slow, estimate -1.046;
       run AB with pin swaps -0.682)
     - -220.9; -233.6; -94.7
     -
     -
     -
     -
     - scratch worktree, 4 threads
   * - :doc:`run_ab` ECO sizing without pin swaps
     - one func slow session on a copy of run AA's database after f8558cb's ECO, with and without pin swaps
     - -0.779 (with); -0.786 (without)
     - -41.2; -29.4
     -
     -
     - 0 router markers
     -
     - scratch worktree, 3 threads
   * - :doc:`run_ab` placement repeat
     - ``make report`` from an empty build folder, to check that the current flow repeats run AB's placement
     - -0.735 (placed, advance)
     - -73.5
     - -0.303
     - 0.0986
     -
     - 937,339
     - 54889bb's flow and RTL, main build, 8 threads
   * - :doc:`run_ac` AC
     - ``make signoff`` from an empty build folder with diodes at the macro gates; stopped at the session's end
       in the ECO's sixth session (scan_capture fast)
     - -0.735 (placed, advance); -0.981 (tree); -1.704 (global route); -1.533 (routed, extracted); -1.902
       (skew session)
     - -101.1; -559.2; -325.8; -247.7
     - -0.230 (routed)
     - 0 edges
     - 0 router markers after 22 passes; 2,709 diodes at placement, 458 macro gate pins beyond 15 um
     - 952,085 (placed)
     - 728ef60, main build, 8 and 10 threads
   * - :doc:`run_ac` finish without the ECO
     - finish stage, GDS and strict antenna deck on a copy of run AC's routed database
     -
     -
     -
     -
     - 1,366 diodes added, 1,156 pins beyond 15 um; check_antennas 78 to 0 nets; strict deck 12 markers at 2
       gates (ratio 215.9 against 200 from Metal2 up, lane 1 memory 1)
     -
     - 728ef60, scratch build folder, 4 threads
   * - :doc:`run_ac` diode insertion trials
     - ``flow/macro_diodes.tcl`` on copies: legalized after run AC's first placement with every other cell held;
       and on the stitched placement with the ties moved, legalized with every cell, before repair
     -
     -
     -
     -
     - 457 of 6,097 pins beyond 15 um (farthest 55.6 um); 192 of 7,404 (farthest 29.1 um); chose insertion ahead
       of the first legalization
     -
     - 728ef60's procedure before commit, scratch sessions, 8 threads
   * - :doc:`run_ad` finish without the ECO
     - finish stage of 0bfb8dd (macro antenna estimate and diodes at the pins), GDS and strict antenna deck on
       a copy of run AC's routed database
     -
     -
     -
     -
     - estimate 214.6 at lane 1 memory 1 B_BIST_ADDR[0] and 3 pins at 150 or more, 131.1 worst after one round of
       3 diodes; check_antennas 0 nets; strict deck 0 markers
     -
     - 0bfb8dd, scratch build folder, 5 threads
   * - :doc:`run_ad` AD
     - run AC's routed database through the ECO (``make eco``), the finish stage of 0bfb8dd and the GDS, the
       strict antenna deck and a sign-off run
     - -1.313 (ECO, second func slow); -1.312 (final, extracted)
     - -70.0; -74.3
     - -0.095 (final, scan_capture fast)
     -
     - 4 router markers after the finish stage (Metal5 shorts between two clock leaf nets); 1,462 diodes added
       and 1,173 macro gate pins beyond 15 um; macro antenna estimate 214.6 to 176.9 after 5 and 2 pin diodes;
       strict deck 0 markers; sign-off routing and LVS fail (one short), slack, clocks and
       electrical open, 22 pass, DRC not finished when recorded
     -
     - 60eb328 (ECO) and d1ef9f2 (finish, sign-off) on run AC's build folder, 4 and 10 threads, sign-off 8 jobs

   * - :doc:`run_ae` AE
     - from an empty build folder without macro diodes (8884e18); its first route left out the repair at
       global route for 4 congested edges (-4.210 ns) and was stopped in its first detailed pass; the route
       again with the repair up to 20 congested edges (a66475d), the ECO with routes that stop on markers
       (7b6555c); in its ECO, after its second func slow session, when this row was written
     - -0.981 (tree); -1.791 (global route); -1.475 (routed, extracted); -0.911 (ECO, second func slow)
     - -101.6; -456.5; -174.5; -41.0
     - -0.156 (routed, func fast)
     - 4 edges (0 after the repair)
     - 0 router markers after 9 passes; every ECO session's route 0 markers in its first route
     -
     - 8884e18 to 7b6555c in a clone, 8 and 10 threads
   * - :doc:`run_ae` probes
     - a hold-only func fast session with 1 pass and 2 routes; the finish stage of cbf0c05 without the ECO, on
       copies of run AE's routed database
     -
     -
     -
     -
     - the session stopped on 283 router markers without writing its database; antenna repair 93 nets to 0 in
       two rounds, macro antenna estimate 257.3 worst, 40 pins at 150 or more, 16 over 200
     -
     - 7b6555c and cbf0c05, scratch build folders, 4 threads

From run G on, the WNS column of a placement gives the figure with the macro advance modelled, while TNS and
hold are still with ideal clocks. From run E on, the records also give the setup figure with the specified macro
clock advance of 0.85 ns, modelled as a negative latency on the macro clock pins. For clock-tree and routing
rows, WNS, TNS and hold are after the tree with placement parasitics, and hold is the worst of both corners.
The overflow is global placement's final density overflow, or for routing rows the global router's overflowed
edges. Placement violations are those that ``check_placement`` finds after legalization, and for the first
detailed route the router's own violation count. Run M's routed row gives extracted timing of the final
database, one corner a session, and its cell area leaves out the fill cells. Run M is the first to reach a
GDS.
