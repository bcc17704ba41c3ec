Run X: timing views and corner wire capacitance as sign-off times them
======================================================================

Run X is the flow of commit e609c08 from synthesis to the detailed route, made with ``make route
NUM_THREADS=8 ROUTE_THREADS=10`` in the main checkout. Against run V it changes what the flow times with
(:doc:`f6_correlation`): the flow platform's standard-cell Liberty (the views sign-off reads), every estimate
and extraction at the corner's wire capacitance (slow 1.12, fast 0.88 times nominal), the fitted per-layer wire
capacitance of 15774f5, and the setup sizing at global route of 1de438e. Every figure below is at the slow
corner's capacitance, the view sign-off takes; earlier runs' figures were at nominal capacitance and read about
0.6 ns better than sign-off would.

Stages
------

::

   synthesis        108,941 cells, 48,399 logic cells without buffers and ties, 5,711 flops
   placement        63,165 cells, 56.6% utilization; setup -0.856 ns ideal clocks, -0.055 ns with the
                    0.85 ns macro advance; hold +0.288 ns with the advance
   clock tree       func slow -0.675 ns (TNS -129.8 ns, 934 endpoints), func fast hold 0.032 ns,
                    scan_shift and scan_capture setup 0.305 ns, hold at least 0.030 ns
   global route     0 congested edges, 7.50 m; -2.387 ns (TNS -1,436 ns) before repair; 0.75 ns slew repair
                    (2,062 buffers, 1,664 resized); setup sizing on 20% of the endpoints (1,442 cells, 527 pin
                    swaps, -0.875 ns estimated); 457 diodes; -0.925 ns (TNS -318.7 ns), hold +0.009 ns
   detailed route   0 markers after 9 passes (49,565 / 27,808 / 27,157 / 2,097 / 98 / 42 / 28 / 28 / 0);
                    route stage 10,615 s

Routed, extracted (the route stage's report, one mode and corner a session)::

   report: route  func          slow  setup wns   -0.909 tns   -145.193 failing   708  hold wns    0.185
   report: route  func          fast  setup wns    1.526                                 hold wns    0.048
   report: route  mbist         slow  setup wns   -0.909 tns   -145.193 failing   708  hold wns    0.185
   report: route  scan_shift    slow  setup wns    0.832                                 hold wns    0.154
   report: route  scan_shift    fast  setup wns    2.134                                 hold wns    0.009
   report: route  scan_capture  slow  setup wns    0.832                                 hold wns   -0.140 failing 29
   report: route  scan_capture  fast  setup wns    2.134                                 hold wns   -0.092 failing 37

Run V's routed database, timed the same way (platform Liberty, corner capacitance), reads func setup
-1.775 ns (TNS -1,404 ns, 1,754 endpoints): run X halves the worst slack and cuts TNS tenfold. Its global
route still starts 0.8 ns short of the -0.1 ns entry target (finding F9), and detailed routing took 9 passes.

ECO trial on run V's routed database
------------------------------------

The ECO stage of 4a53a09 without the port buffers (func:slow, with the unchanged cells locked for legalization)
ran on a copy of run V's routed database in a scratch folder (4 threads, ``ECO_ROUTE_ITERATIONS=10``)::

   eco func slow: before                  worst slack max -1.961   tns -1753.828
   sizing (2,799 cells up, 723 pin swaps) -0.812 estimated on the routed parasitics
   64,612 unchanged cells locked; 10,321 nets touched, 10,208 wires stripped
   detailed route: 48,392 / 10,643 / ... / 357 / 350 / 347 / 335 / 182 markers (176 shorts, most at Metal5
                   over the lane 0 and lane 3 macro pin rows)
   eco func slow: after                   worst slack max -3.963   tns -2125.676

(the before and after figures with the library folder's Liberty; with the platform's, -1.775 and -3.782 ns).
Locking the unchanged cells did not help: the rerouted nets themselves detour. On the new worst path the
upsized drivers' nets grew from 0.127 to 0.458 pF (``net1013``, buf_4 to buf_8), 0.097 to 0.373 pF
(``_078230_``) and 0.0085 to 0.077 pF (``_078654_``). The setup sizing of the ECO stage therefore makes timing
worse on a routed database of this floorplan, and is a listed miss; run X's ECO was run with the hold and
design-rule sessions only (``ECO_SESSIONS="scan_capture:slow scan_capture:fast scan_shift:fast func:fast"``,
whose slow session has no setup violation to size).

Run X's ECO
-----------

``make eco NUM_THREADS=8 ROUTE_THREADS=10 ECO_SESSIONS="scan_capture:slow scan_capture:fast scan_shift:fast
func:fast"`` at bf28066's flow (the ECO stage of 4a53a09) on run X's routed database::

   eco scan_capture slow: before   setup 0.832   hold -0.140
   eco scan_capture slow: 19 port buffers inserted; 1291 nets touched, 1161 wires stripped; 0 router markers
   eco scan_capture slow: after    setup 0.709   hold  0.022
   eco scan_capture fast: before   setup 2.074   hold -0.036
   eco scan_capture fast: 105 nets touched, 65 wires stripped; 0 router markers
   eco scan_capture fast: after    setup 2.074   hold  0.026
   eco scan_shift fast:   hold 0.031, nothing changed
   eco func fast:         hold 0.031, nothing changed

Func setup after these sessions was not timed (the func slow session did not run), and the finish stage, the
GDS and a sign-off run have not run on this database. No layout picture was made: the route stage draws one
only for the final database.

Run X rebuilt, with useful skew in the ECO
------------------------------------------

The build folder was lost between sessions, and run X was made again in the main checkout at acad1f5 (whose
flow up to the route stage equals e609c08's) with ``make route NUM_THREADS=8 ROUTE_THREADS=10``. Every stage
figure above came out the same to the last digit (clock tree -0.675 ns, TNS -129.757 ns; global route -2.387
ns before repair and -0.925 ns after; detailed route 0 markers after the same 9 passes; routed func setup
-0.909 ns, TNS -145.193 ns). The route stage took 5,007 s this time.

The ECO of 0f04035 (``make -o build/flow/7_route.odb eco NUM_THREADS=8 ROUTE_THREADS=10``, the default
``ECO_SESSIONS``) then ran on it. Its first session, ``func:slow_fast``, times func at both corners from the
routed extraction and clocks registers later where their inputs fail setup and their outputs have room
(``flow/useful_skew.tcl``, ``runs/skew_y.rst``), then repairs hold at both corners::

   eco func slow_fast: before     setup -0.909 (TNS -145.193)   hold 0.049
   eco func slow_fast: 19 port buffers inserted
   useful skew: 452, 330 and 284 registers in three rounds; 284 register groups with 357 cells
   eco func slow_fast: 684 nets touched, 303 wires stripped; 0 router markers
   eco func slow_fast: after      setup -0.783 (TNS -82.277)    hold -0.039
   eco scan_capture slow: before  setup 0.725   hold -0.140
   eco scan_capture slow: 1235 nets touched, 1122 wires stripped; 1 router marker
   eco scan_capture slow: after   setup 0.709   hold 0.028
   eco scan_capture fast: before  setup 2.074   hold -0.039
   eco scan_capture fast: 143 nets touched, 90 wires stripped; 1 router marker
   eco scan_capture fast: after   setup 2.074   hold 0.017
   eco scan_shift fast:           hold 0.017, nothing changed
   eco func fast: before          hold 0.008; 3 nets touched

The skew session cut func TNS by 43% and the worst slack by 0.126 ns, touching only the new leaf nets and the
hold buffers' nets. What remains lies on the read-word to sweep-slot loop (``doc/design_review.rst``, R37).

Finish stage and the design-rule repair of the scan_capture session
-------------------------------------------------------------------

The finish stage on that ECO result (antenna repair, detailed route, fill; ``make -o build/flow/7_route.odb
gds``) read func setup -2.102 ns (TNS -482.8 ns). The worst path ran through ``fanout12327``, a
``sg13g2_buf_1`` that the scan_capture slow session's ``repair_design`` had put on a lane net (39 buffers on 61
nets for 26 fanout and 34 capacitance misses that only that mode's timing reported): routed around the full lane
channel, its net came to 0.357 pF, a 2.261 ns slew and 1.591 ns of delay, and the next stage 0.924 ns. That
mode's timing cannot see the functional paths it slows. From 43462c2 the slow ECO sessions repair design rules
only in the modes of ``ECO_DESIGN_RULE_MODES`` (func, mbist, scan_shift), and the ECO and finish ran again from
the same routed database::

   eco func slow_fast:    -0.909 -> -0.783 ns (TNS -145.193 -> -82.277), 684 nets touched, 0 router markers
   eco scan_capture slow: design-rule repair left out; hold -0.140 -> 0.008; 424 nets touched, 0 markers
   eco scan_capture fast: hold -> 0.014; 145 nets touched, 0 markers
   eco scan_shift fast:   nothing changed
   eco func fast:         hold 0.008 -> 0.032; 3 nets touched, 0 markers
   finish: 68 nets over the antenna rule, 85 diodes, 2 nets left (report antenna_final.rpt); detailed route
           1,891 / 186 / 143 / 5 / 0 markers

Final database, extracted at the corner capacitance (the finish stage's report, one mode and corner a
session)::

   report: final  func          slow  setup wns -1.268 tns -125.414 failing 669   hold wns 0.112
   report: final  func          fast  setup wns  1.500                            hold wns 0.032
   report: final  mbist         slow  setup wns -1.268 tns -125.414 failing 669   hold wns 0.112
   report: final  mbist         fast  setup wns  1.500                            hold wns 0.032
   report: final  scan_shift    slow  setup wns  0.708                            hold wns 0.080
   report: final  scan_shift    fast  setup wns  2.074                            hold wns 0.018
   report: final  scan_capture  slow  setup wns  0.708                            hold wns 0.080
   report: final  scan_capture  fast  setup wns  2.074                            hold wns 0.018
   hold_buffer_area: PASS 0.36% of cell area is hold buffers, limit 10%

Func setup lost 0.485 ns between the ECO's skew session and the final database. The worst path now starts at
``config_merge[1]`` behind ``hold12386``, a ``dlygate4sd3_1`` (0.687 ns) that the scan_capture slow session's
hold repair put on the configuration register's output, where scan_capture sees hold but not the functional
setup of the merge compare behind it. Hold repair in one mode that costs another mode's setup is a listed miss;
a session of both modes (or the functional setup slack as a bound) would be needed.

Sign-off run
------------

``signoff run signoff/yaupon_pkt.toml -j 10 --record`` (signoff 1.6d) from the main checkout at 43462c2 on this
final database, GDS and synthesis netlist, in 3,450 s (the DRC decks the longest)::

   SIGNOFF FAIL yaupon_pkt (not signed off): 25 passed; failed: clocks; open: antenna, slack, electrical
   OPEN  slack        setup/func/slow_1p08V_125C: -1.2676 ns, config_merge[1]/Q to
                      g_sweep_slot[1].order_count_inverted[6]/D; 669 of 13620 endpoints miss, by 125.5 ns in all
                      (mbist the same); 76 of 78 items passed, every hold and every other mode met
   FAIL  clocks       slew at typ_1p20V_25C in every mode: 275.82 ps (at most 150) at lane 3's
                      g_read_word[1].fields[18]/CLK; 11 of 5711 pins over
   OPEN  electrical   9 of 37 items passed: slew 2 pins (macro inputs, 0.614 ns against 0.595 ns), capacitance
                      30 pins (macro outputs, worst 80.41 fF against 64 fF), fanout 1 pin (an ingress group
                      clock buffer, 10 against 8)
   OPEN  antenna      2 nets: net11441 on Metal3 (211.11 against 200), net7617 on Metal4 (237.82)
   PASS  drc, lvs, routing, grid, ir, power, parasitics, corners, gatesim, bench, coverage, mutants, equiv,
         crossings, sdc, constrained, exceptions, structure, placement, macros, rtl, size, design, lock, goals

The flow's report and sign-off agree on func setup to the digit (-1.268 ns). Sign-off IR at the workload's
peak window (164.8 mW): VDD 0.70%, VSS 0.69% worst drop against 1.6%. ``runs/signoff.csv`` holds the recorded
figures (setup -1.26758 ns, hold +0.017581 ns, die 4,619,400 um2, wire 6.07 m).

The clock slew miss lies behind a group buffer of the skew session: ``useful_skew12155``, an ``sg13g2_buf_2``
driving three registers spread over 38 by 121 um. From the commit after f7d6739 the skew step takes
``sg13g2_buf_4``, or ``sg13g2_buf_8`` where a group spreads over more than 100 um.

Stronger skew buffers, scratch repeat of the ECO
------------------------------------------------

The ECO, finish and GDS ran again from the same routed database with that change, in a scratch worktree on four
threads (``make -o build/flow/7_route.odb gds NUM_THREADS=4 ROUTE_THREADS=4``), and ``signoff run --only
clocks,slack,electrical,antenna`` judged the result in its own output folder::

   eco func slow_fast: -0.909 -> -0.757 ns; 297 register groups with 362 cells; 698 nets touched, 0 markers
   report: final  func  slow  setup wns -1.256 tns -119.017 failing 626
   report: final  scan_shift and scan_capture  hold wns -0.080 slow, -0.029 fast (1 endpoint)
   FAIL  clocks  slew at typ_1p20V_25C: 159.99 ps (at most 150) at lane 2's g_chain_slot[2].word[24]/CLK;
                 1 of 5711 pins over (against 11 at 275.82 ps)
   OPEN  slack   func and mbist setup -1.2557 ns (626 endpoints); hold in scan_shift and scan_capture
                 -0.0797 ns slow, -0.0351 typ, -0.0291 fast at g_lane[0].u_lane.read_bin[7]/SCD
   OPEN  electrical, antenna  as on the main database

The stronger buffers take the clock slew miss from 11 pins to one and func setup 0.012 ns further, but expose
a weakness of the skew step: it bounds each register's delay by its hold slack in func, where the scan input
(SCD) is not timed, so a later-clocked register at the end of a scan hop with no wire (``u_control``'s
``g_lane_delay[3].pixel[1]`` to lane 0's ``read_bin[7]``, 0.715 ns of clock skew) misses shift hold, and the
scan_shift fast session, which read +0.014 ns there before the finish stage, did not repair it. This scratch
result is not the sign-off database; the main build keeps 43462c2's result.

The project's own checks on this database (``make -o build/flow/final.odb scan-chains hold-buffers
floorplan-targets scan-sim shift-ir NUM_THREADS=2``): chain description, scan simulation (shift through every
chain, capture, stagger) and hold-buffer area (0.36%) pass; shift IR passes (worst quarter 61.38 mW, VDD 0.469%
and VSS 0.382% at the load, 0.587% and 0.478% at 1.25 times); the floorplan check passes outline, utilization,
pins, layers and chains and fails module regions (the four stagger gates), macro crossings (65 nets) and lane
nets (174, 106 of them in lane 3).

Hand-off views
--------------

``make -o build/flow/final.odb views NUM_THREADS=8`` on the main build's final database (43462c2's flow; the
views' own stamp in the build folder) took about 23 minutes::

   views: PASS yaupon_pkt.v             (links with 163 ports and 70063 instances)
   views: PASS yaupon_pkt_power.v
   abstract_route: PASS build/handoff/yaupon_pkt.lef, every signal pin reached from outside the block on its own layer
   model_timing: PASS                   (12 Liberty views against the flat extracted timing at the ports)

``make handoff`` (chain description, gate-level scan and BIST simulations, IR reports) was not run on it.

.. image:: final_x.png

The picture is run X's final database (``reports/final.png`` of the finish stage).
