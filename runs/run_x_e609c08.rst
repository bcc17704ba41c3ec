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
