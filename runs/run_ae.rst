Run AE: no macro diodes at placement, routes that stop on markers, hold after the finish stage
==============================================================================================

Run AD's final database (``runs/run_ad.rst``) passed the strict antenna deck but came out worse than run AB's:
one Metal5 short between two clock leaf nets of lane 1 (sign-off routing and LVS fail), scan hold misses at the
fast corner, func setup -1.312 ns against -0.649 ns, 15 clock pins over 150 ps against 10, 67 slew pins and one
macro output over its limits. Run AE is the layout of the flow changes that answer them, built from an empty
build folder on a new machine, whose cache held none of the earlier runs' databases.

Causes and changes
------------------

- **The short.** Every detailed route of the finish stage, and the ECO's reroute, ran ``ECO_ROUTE_ITERATIONS``
  passes (6) and went on with what was left; on run AD the finish stage's routes left 2, then 3, then 4 Metal5
  shorts between ``clknet_leaf_27`` and ``clknet_leaf_41`` of lane 1. Since 62c9827 every detailed route after
  the main route goes through ``route_until_clean`` (``flow/route_clean.tcl``): up to 12 passes, then the wires
  of the nets that the markers name are stripped and routed again from new guides, up to 3 routes in all, and
  markers left after the last route stop the stage before it writes its database.
- **Scan hold after the finish stage.** Nothing timed the finish stage's reroutes; its antenna repair put two
  diodes on a 2.3 mm test-clock net of lane 2 and rerouted it, and that group's shift clock arrived 0.127 ns
  later. Since 62c9827 the finish stage runs in rounds: the antenna round (``flow/finish.tcl``), then hold-only
  ECO sessions (``ECO_HOLD_ONLY``) of every mode at both corners, each of which repairs hold only where it fails,
  repeated until no session changes anything (at most 3 rounds, or the stage stops); ``flow/fill.tcl`` then
  fills the rows and writes the final database.
- **Setup, slew, clock pins and capacitance.** Up to the ECO, runs AB and AC differ in two flow changes: the
  tree's macro advance climbing every tap level (3657491), and the macro diodes of 728ef60, 2,709 diodes beside
  the macro inputs and the gates that macro outputs drive, put in by placement, with a top-up of 1,366 to 1,462
  more in the finish stage, up to 75.6 um from their pins. Run AC's placement and tree equal run AB's setup to
  the ps, and from global routing on run AC is 0.21 to 0.26 ns behind, with 22 detailed passes against 12 and a
  route stage 2.4 times as long. Run AE keeps the first change and drops the second, so against run AC it
  differs in the diodes alone. On run AB's layout the strict
  deck found only macro inputs over the limit (``runs/run_ac.rst``), which the finish stage's estimate
  (``flow/macro_antenna.py``, 0bfb8dd) now finds and gives a diode at the pin. 8884e18 turns the placement
  diodes and the finish top-up off (``MACRO_DIODES 0``). The slew, clock-pin and capacitance misses of run AD
  were not traced on run AD's database, which this machine does not have; whether they go with the diodes can
  be read only from run AE's final figures, which this record does not have yet.

Build
-----

In a clone of the main checkout at 8884e18, with ``build`` a link to a cache folder:
``make route NUM_THREADS=8 ROUTE_THREADS=10``, as run AB. Synthesis, floorplan, scan, power grid and placement
repeated run AB's placement figures (setup -0.735 ns with the macro advance, 149 and 94 rebuffer cells
removed). The tree reads func slow setup -0.981 ns (TNS -101.6 ns, 770 endpoints); run AB read -0.981 ns, TNS
-104.0 ns and 770 endpoints. The one change to the tree stage's scripts since run AB is that its macro advance
now climbs every tap level (3657491); the TNS difference was not traced further.

Global routing left 4 congested edges, each one net over a capacity of 0, where lane 1's logic nets cross into
the top edge of lane 1 memory 3 (about x 1,123 to 1,210 um, y 799 to 806 um)::

   route: 4 congested edges left to detailed routing, limit 600
   route: at global route before repair
   worst slack max -4.210
   route: repair at global route left out, because global routing left 4 congested edges
   route: antenna repair left to the finish stage, because global routing left 4 congested edges

With any congested edge the route stage left out its design-rule and setup repair and its antenna repair, and
went into detailed routing at -4.210 ns. The run was stopped in the router's first pass. a66475d lets both
repairs run with up to 20 congested edges (``GLOBAL_ROUTE_REPAIR_OVERFLOW``), and the route stage ran again
from the same tree at a66475d::

   route: 4 congested edges left to detailed routing, limit 600
   route: at global route before repair
   worst slack max -4.210
   route: design rules repaired at 2701 s, 0 congested edges after repair
   route: setup sized at 3155 s, 0 congested edges after sizing
   route: antennas repaired at 3182 s        (333 and 18 diodes)
   route: at global route after repair
   worst slack max -1.791
   tns max -456.523
   route: 0 router markers                   (53,077 / 29,701 / 28,074 / 2,241 / 150 / 21 / 1 / 1 / 0)
   route: 8861.45 s elapsed                  (detailed route 1 h 32 min, 6.43 m of wire)

The stage's timing reports (``reports/timing_route.txt``, extracted, one corner a session)::

   route  func          slow  setup wns   -1.475 tns   -174.478 failing   782  hold wns    0.021
   route  func          fast  setup wns    1.197                                 hold wns   -0.156 (57)
   route  scan_shift    slow  setup wns    0.291                                 hold wns    0.004
   route  scan_shift    fast  setup wns    1.968                                 hold wns   -0.130 (19)
   route  scan_capture  slow  setup wns    0.291                                 hold wns   -0.114 (18)
   route  scan_capture  fast  setup wns    1.968                                 hold wns   -0.130 (56)

Against runs AB and AC at the same points (func slow setup, TNS in brackets)::

                                   run AB (f8558cb)    run AC (728ef60, diodes)   run AE (a66475d)
   tree                            -0.981 (-104.0)     -0.981 (-101.1)            -0.981 (-101.6)
   global route after repair       -1.446 (-487.5)     -1.704 (-559.2)            -1.791 (-456.5)
   detailed route passes           12                  22                         9
   routed, extracted               -1.327 (-288.6)     -1.533 (-325.8)            -1.475 (-174.5)
   route stage                     4,800 s             11,475 s                   8,861 s

Without the diodes the detailed route took 9 passes against run AC's 22, and the routed TNS is 151 ns better
than run AC's and 114 ns better than run AB's. The worst path is 0.058 ns better than run AC's and 0.148 ns
worse than run AB's: the diodes account for run AC's longer route and most of its TNS, but not for the worst
path's loss against run AB, which run AE shares with run AC from the tree on (the tree's climbing macro advance
is the other change since run AB, and its TNS after the tree differs by 2.4 ns; the worst path itself was not
traced further). Of the route stage's 8,861 s, the design-rule repair at global route took about 2,500 s and the detailed
route 5,500 s; run AB's record does not split its 4,800 s.

The stop on the real router
---------------------------

``make ci-route-clean`` tests ``route_until_clean`` with a stand-in router. To see it stop on the real one, a
probe ran a hold-only func fast session (``flow/eco.tcl`` of 7b6555c, ``ECO_HOLD_ONLY=1``) on a copy of run
AE's routed database in a scratch build folder, with one pass a route and two routes
(``ECO_ROUTE_ITERATIONS=1 ECO_ROUTE_ATTEMPTS=2``, 4 threads)::

   eco func fast: hold fails (-0.156 ns), hold repair only
   eco func fast: 152 nets touched, 0 wires stripped          (76 hold buffers)
   eco func fast: detailed route 1 of at most 2 leaves 228 router markers
   eco func fast: wires of 149 nets named by the markers stripped: net13382 _097636_ _099238_ u_mbist.run
     {clknet_4_4__leaf_u_ingress.g_group_clock\[3\].u_clock_mux.clock} net13347 net11081 net7817 ...
   eco func fast: ERROR 283 router markers left after 2 detailed routes (.../eco_p1_func_fast_drc_2.rpt)
   p1: 1592.52 s elapsed
   p1 exit 1

The session read the nets from the router's own report, escaped names included, routed them again and then
stopped without writing its database (the copy kept its date from before the session); the second report
holds 283 entries (214 shorts, 69 metal spacing). The first route's report did not survive: the incremental
global route between the two routes wrote its congestion report (the 4 capacity-0 edges at lane 1 memory 3) to
the same path, since no other file was named for it. The markers had been read before that, but the kept
report of an attempt other than the last is the global router's.

ECO
---

``make eco NUM_THREADS=8 ROUTE_THREADS=10`` in the same clone at 7b6555c (``flow/eco.tcl`` with
``route_until_clean``, 12 passes a route), from 17:23. Each session's own timing, extracted before and after
its reroute (func slow setup, and the session's mode at its corner)::

   func slow_fast      -1.475 (TNS -174.5), hold -0.156  ->  -1.160 (TNS -125.7), hold -0.085   1,074 nets, 896 s
   scan_capture slow   setup +0.123, hold -0.014         ->  setup +0.104, hold -0.098          275 nets, 669 s
   func slow           -1.199 (TNS -120.5)               ->  -0.917 (TNS -38.1)                 1,661 nets, 1,839 s
   func slow           -0.917 (TNS -38.1)                ->  -0.911 (TNS -41.0)                 512 nets, 1,173 s
   scan_capture slow   setup +0.096, hold -0.101         ->  setup +0.096, hold -0.001

Every session's detailed route ended with no marker in its first route (12 passes at most), so none needed the
second. Against run AB after the same sessions (-1.077, -0.682 and -0.646 ns) run AE is 0.08 to 0.27 ns behind,
having started the ECO 0.148 ns behind; against run AC (-1.902, -1.196 and -1.313 ns) it is 0.28 to 0.74 ns ahead.
The fast sessions (scan_capture, scan_shift and func) were still running when this record was written;
scan_capture fast began at hold -0.058 ns.

Finish stage on the routed database without the ECO
---------------------------------------------------

A probe ran the finish stage of cbf0c05 (``make -o .../7_eco.odb .../final.odb`` with a copy of run AE's
``7_route.odb`` as ``7_eco.odb``, scratch build folder, 4 threads), from 17:58::

   check_antennas: 93 nets; repair_antennas 144 diodes
   finish1: detailed route 1 of at most 3 leaves 0 router markers   (2,971 / 292 / 251 / 28 / 27 / 27 / 0)
   finish1: antenna round 1 done at 2068 s, 2 nets left
   finish1: antenna round 2 done at 2906 s, 0 nets left
   macro_antenna: 4928 macro input pins, worst estimate 257.3 at lane 3 memory 2 B_ADDR[3] (net net3701);
     40 at or above 150.0, 16 at or above 200.0
   finish1: macro antenna round 1, 40 diodes at 40 pins routed at 3752 s     (0 markers)
   macro_antenna: worst estimate 204.4 at lane 3 memory 0 B_ADDR[4] (net net3697); 1 at or above 150.0,
     1 at or above 200.0
   finish1: macro antenna round 2, 1 diodes at 1 pins routed at 4379 s
   macro_antenna: worst estimate 149.7 at lane 3 memory 0 A_BIST_REN (net net4483); 0 at or above 150.0
   finish1: 4 repair rounds routed; done in 4404 s

Without the placement diodes the estimate flags 40 macro inputs (16 over the limit), against 3 (1 over) on run
AC's route with them (``runs/run_ad.rst``). Two rounds of diodes at the pins left none at 150 or more by the
estimate; every route of the round ended with no marker in its first route. The probe's first round of hold-only
sessions then began: func fast repaired hold from -0.152 ns (150 nets, no marker after its first route,
962 s), mbist fast met hold at +0.031 ns and
changed nothing (76 s), and scan_capture fast began at -0.038 ns. The rest of the round had not run when this
record was written, and the strict deck has not run on the probe.

Where this leaves the block
---------------------------

- The short and the finish stage's untimed reroutes have their mends in the flow (62c9827, 7b6555c): every
  detailed route after the main route stops the stage on markers left, seen on the real router above and on
  six stand-in cases (``make ci-route-clean``), and the finish stage repairs hold in every mode at both
  corners after its reroutes. Neither has yet run through a finished layout.
- Without the macro diodes the route is faster and its TNS better, but run AE's worst path is 0.148 ns behind
  run AB's on the routed database and 0.265 ns behind after the ECO's second func slow session (-0.911 against
  -0.646 ns), so func setup is not back to run AB's figure. The slew, clock-pin and capacitance figures of run AE are known
  only once its finish stage has run.
- Without the macro diodes the finish stage must give about 40 macro inputs a diode at the pin (16 over the
  limit by the estimate); on the probe two rounds left none at 150 or more. The strict antenna deck is the
  judge, and it has run on neither the probe nor run AE.
- The ECO, the finish stage, the GDS and the strict deck of run AE were left running in its clone
  (``make eco``, ``make gds``, ``make antenna-strict``, 8 and 10 threads) when this record was written.
