Run Z: the restructured lane loop
=================================

Run X's worst paths ran round the lane's loop from the read-word registers through the merge compares and
partner sums to the sweep-slot registers (review row R37), where each partner sum mapped to a 20-stage carry.
Commit 7a4380b writes the compares and sums as one or two carry-save levels ahead of a Kogge-Stone prefix
adder, and synthesis now hands the Kogge-Stone map to the techmap step that reads it. ``make lane-equiv``
proves the lane equal to the frozen lane of 1e23f2e. On one lane synthesized alone with a fanout load model,
the worst read-word to sweep path gained 0.8 ns and the lane loop's worst path 1.1 ns, for 4% more cells.

Run Z is the flow from synthesis to the detailed route, made with ``make route NUM_THREADS=8
ROUTE_THREADS=10`` in the main checkout, synthesized from the RTL of 7a4380b and placed with the power-grid fix
of da6668c. Its lane text was later rewritten for Icarus Verilog (1c29a5a: ``carry_save`` returns its outputs);
the logic is proved equal, but that text synthesizes to a different netlist, so a rebuild from 1c29a5a or later
does not repeat run Z bit for bit.

Power grid
----------

The larger netlist sizes the die at 2,650.08 x 1,765.26 um (53.00%, 1.501:1), and the first power-grid run
stopped::

   [WARNING PSM-0038] Unconnected shape on net VDD at (2264.810um, 101.750um) - (2266.330um, 102.370um), layer: Metal5.
   ... 189 such shapes, one column from y = 101.75 to 1,659.11 um
   [ERROR PSM-0069] Check connectivity failed on VDD.

The column lies where a VDD strap covers the end of the rails by 2 um. Such a stack has a Metal5 patch of its
own, which the removal of rail stacks under three of every four straps left behind. The patches now go with
their stack (da6668c), and the check passes.

Global placement on the rewritten lane
--------------------------------------

CI on 1c29a5a, whose lane text synthesizes to a different netlist than run Z's, stopped in global placement at
4 threads and again at 8 (``make ci-flow`` in a fresh clone)::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   ...  2990 |   0.1287 |  4.797573e+06 |   +0.00% |  6.62e+29 |  (group_lane2)
   [INFO GPL-1014] Final placement area: 1423846.99 (+19.94%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length

The lane 2 fence, its cells inflated by 20% for routability, stayed at 0.12 to 0.14 overflow against the
default target of 0.1 while the density penalty grew without bound. 27894b1 places a second time with an
overflow target of 0.15 when the first placement stops; ``make ci-flow`` then passed at 8 threads, and CI passed
at 27894b1 and ca5568a. No run has gone past global placement on that netlist yet.

Stages
------

::

   synthesis        50,800 logic cells without buffers and ties (run X 48,399), 5,711 flops
   placement        66,252 cells, 57% utilization; setup -0.309 ns with the 0.85 ns macro advance
                    (run X -0.055 ns)
   clock tree       func slow -0.241 ns (TNS -79.5 ns, 798 endpoints; run X -0.675 ns, TNS -129.8 ns),
                    func fast hold 0.033 ns, scan_shift and scan_capture setup 0.419 ns, hold at least 0.032 ns
   global route     0 congested edges; -3.478 ns (TNS -1,610 ns) before repair; slew repair (2,226 buffers,
                    1,719 resized), setup sizing (1,579 cells, 498 pin swaps), 408 diodes;
                    -0.925 ns (TNS -213.1 ns; run X -0.925 ns, TNS -318.7 ns), hold -0.038 ns
   detailed route   0 markers after 9 passes (51,580 / 28,406 / 26,935 / 1,889 / 176 / 22 / 8 / 8 / 0),
                    6.19 m; route stage 5,634 s (run X 10,615 s)

Routed, extracted (the route stage's report)::

   report: route  func          slow  setup wns   -0.823 tns    -80.477 failing   498  hold wns    0.199
   report: route  func          fast  setup wns    1.524                                 hold wns    0.004
   report: route  scan_shift    slow  setup wns    0.782                                 hold wns    0.128
   report: route  scan_shift    fast  setup wns    2.147                                 hold wns    0.028
   report: route  scan_capture  slow  setup wns    0.782                                 hold wns    0.021
   report: route  scan_capture  fast  setup wns    2.147                                 hold wns    0.006

Against run X's routed database (-0.909 ns, TNS -145.2 ns, 708 endpoints) the worst slack gains 0.09 ns and
TNS halves. The gain after the tree (0.43 ns) did not survive global routing: the worst path at global route now
runs from a read-word count register through the same-pixel bypass into another read word's center register,
whose data input is driven from 715 um away (``g_lane[3].u_lane.g_read_word[3].center_inverted[9]`` at y =
1,334 um, its driver at y = 620 um, through five wire buffers of 1.2 ns), and its clock arrives 0.62 ns
before the launching register's. The lane's logic spreads over the 1,040 um core box around the mid channel,
and a read-word register sits by its loads on one side while its data cone sits on the other.

ECO
---

``make -o build/flow/7_route.odb eco NUM_THREADS=8 ROUTE_THREADS=10`` with the default sessions at the flow of
fcb212c (the ECO of da6668c, d29b4b6, 37c8232). The hold probes (``flow/hold_slack.tcl``) ran first; the skew
session then bounded each register's later clock by the test modes' hold too::

   eco func slow_fast: before            setup -0.823 (TNS -80.5)   hold 0.045
   eco func slow_fast: 92 macro pins buffered
   eco func slow_fast: useful skew, 320 / 179 / 145 registers want a later clock in three rounds
                       (24 / 36 / 40 bounded by test-mode hold); 200 register groups with 233 cells
   eco func slow_fast: 620 nets touched, 275 wires stripped, 0 router markers
   eco func slow_fast: after             setup -0.596 (TNS -39.4)   hold 0.029
   eco scan_capture slow: before         hold  0.023
   eco scan_capture slow: one clock buffer of 9 loads shared; 30 hold buffers; 0 router markers
   eco scan_capture slow: after          hold -0.029
   eco scan_capture fast: before         hold -0.020
   eco scan_capture fast: 48 hold buffers; 0 router markers
   eco scan_capture fast: after          hold  0.031
   eco scan_shift fast, func fast:       nothing to change

On run X the same sessions, with the func-only skew bound, had put a 0.687 ns delay cell on ``config_merge[1]``;
here no hold buffer lands on a func path that fails. The scan_capture slow session saw 33 hold misses (worst
-0.306 ns at ``g_lane[2].u_lane.sweep_pixel[5]``) that its extracted timing before the change did not show:
its clock-fanout split gives the new clock net no parasitics until it is routed, and after the routing the
session ends at -0.029 ns, which no later slow session repairs.

Finish and final database
-------------------------

``make -o build/flow/7_route.odb -o build/flow/7_eco.odb gds NUM_THREADS=8 ROUTE_THREADS=10`` at 27894b1's
flow: one round of antenna repair and detailed route left 0 nets over the rule (stage 333 s), then fill and the
GDS. The final report::

   final  func          slow  setup wns   -0.598 tns    -43.032 failing   406  hold wns    0.204
   final  func          fast  setup wns    1.479                                 hold wns    0.034
   final  mbist         slow  setup wns   -0.598 tns    -43.032 failing   406  hold wns    0.204
   final  scan_shift    slow  setup wns    0.632                                 hold wns    0.057
   final  scan_shift    fast  setup wns    2.076                                 hold wns    0.032
   final  scan_capture  slow  setup wns    0.632                                 hold wns    0.057
   final  scan_capture  fast  setup wns    2.076                                 hold wns    0.026
   hold_buffer_area: PASS 0.34% of cell area is hold buffers, limit 10%

Against run X's final database (-1.268 ns, TNS -125.4 ns, 669 endpoints) func setup gains 0.67 ns and TNS
falls to a third; every hold is met.

Sign-off
--------

``signoff run signoff/yaupon_pkt.toml -j 8 --record`` from the main checkout at 85ca435, after the antenna and
electrical rows were taken out of ``signoff/pending`` (a first start at 9c5314e reported that nothing failed
under them and was stopped)::

   PASS  antenna, electrical (37 of 37), drc (3,512 s), lvs, routing, grid, ir, power, gatesim (24 of 24),
         bench (17 of 17), coverage, mutants, equiv, rtl, crossings, sdc, constrained, corners, ...
   OPEN  slack   setup/func/slow_1p08V_125C: -0.59836 ns, g_lane[3].u_lane.g_read_word[0].fields[11] to
                 g_lane[3].u_lane.g_sweep_slot[1].merged[11]; 406 of 13620 endpoints miss, by 43.03 ns in all
   OPEN  clocks  slew/*/typ_1p20V_25C: 180.48 ps (at most 150) at
                 g_lane[2].u_lane.g_read_word[2].center_inverted[2]/CLK; 2 of 5711 pins over
   SIGNOFF OPEN yaupon_pkt (not signed off): 27 passed; open: slack, clocks

IR at the workload's peak window (165.6 mW): VDD 0.751%, VSS 0.741% against 1.6%. The slack figure equals the
flow's own final report to the digit. The two clock pins hang on a clock-tree leaf net whose sg13g2_buf_8
drives 5 registers spread over 116 um; the useful-skew group buffers meet the limit.

Own checks and hand-off on the same database: ``scripts/check_floorplan.py --legal`` fails module regions (the
four stagger gates), macro crossings (64 nets) and lane nets (242); chains 354 to 359 flops, scan simulation,
shift IR (63.18 mW, VDD 0.494%, VSS 0.515%), hold buffers (0.34%), ``make views`` and ``make handoff`` pass.
