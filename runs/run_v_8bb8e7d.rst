Run V: rail via stacks under every fourth strap, slew repair at global route
============================================================================

Run V is the flow of commit 8bb8e7d from the power grid to the detailed route, made with ``make route
NUM_THREADS=8 ROUTE_THREADS=10`` in the main checkout. Synthesis, the floorplan and the scan insertion are run
K's and run T's again (RTL of 1e23f2e); the power grid changed, so every stage from it on ran again. Two changes
against run U:

- ``flow/pdn.tcl`` keeps each Metal1 rail's via stack to TopMetal1 under every fourth strap of its net only
  (7,691 stacks kept, 15,048 removed over 2,323 rail segments; every segment keeps at least one).
- ``flow/route.tcl`` runs the design-rule repair at global route with a maximum transition of 0.75 ns
  (``GLOBAL_ROUTE_MAX_TRANSITION_NS``) instead of the kit's 2.51 ns.

Why the rail stacks
-------------------

Each stack is 1.52 um wide from Metal1 to Metal5 and recurs on every other rail under a strap, so it closes
about four Metal2 and four Metal4 tracks along the strap's whole column: with a strap of each net every 15 um,
about an eighth of the vertical tracks, in lane channels whose vertical tracks are what binds (run U's
congestion map, :doc:`run_u_662389e`). The trials took run U's tree, removed the stacks in a scratch copy and
global-routed it as the route stage does (4 threads each)::

   stacks kept             Metal2 capacity   Metal4 capacity   wire length   setup     TNS
   every strap (run U)         484,086           686,245         7.63 m      -1.718    -934
   every second strap          503,936           717,924         7.47 m      -1.171    -824
   every fourth strap          514,182           733,859         7.40 m      -1.283    -791
   every fourth, Metal2 0.1    737,842           851,209         7.17 m      -0.930    -744

No trial overflowed. The fourth row uses run T's adjustments (Metal2 0.1, Metal3 0.15), under which run T's
detailed route did not converge, and is shown for the capacity only. A rail carries about 1.3 uA/um at three
times the mean density of the functional load, so with feeds 120 um apart its own drop stays under 1 mV, and
each stack carries about 0.16 mA. The early IR estimate (``flow/ir_estimate.tcl``, an estimate, not the sign-off
figure) reads::

   database                                 VDD       VSS
   run U's tree, a stack under every strap  0.818%    1.000%
   run U's tree, every fourth strap         1.102%    1.120%
   run V's placement                        0.919%    0.821%

against 1.6% at the load. The power grid check of the stage (PSM-0040) finds every supply shape connected.

Placement and clock trees
-------------------------

The placement differs from run T's only through the grid::

   place: worst slack max -0.091, tns max -0.804 (macro advance modelled)
   report: cts  func          slow  setup wns   -0.323 tns    -88.195 failing   768  hold wns    0.230
   report: cts  func          fast  setup wns    1.254                                 hold wns    0.031
   report: cts  scan_shift    slow  setup wns    0.439                                 hold wns    0.162
   report: cts  scan_capture  fast  setup wns    1.909                                 hold wns    0.030

Run U's tree read -0.242 ns in func. The lane insertion delays are 3.592 to 3.697 ns at the slow corner, with a
macro advance of 1.091 to 1.160 ns slow and 0.371 to 0.462 ns fast.

Global route
------------

::

   Metal2          514182        227222           44.19%             0 /  0 /  0
   Metal3          714424        228612           32.00%             0 /  0 /  0
   Metal4          733859        225085           30.67%             0 /  0 /  0
   Metal5         1227756        121581            9.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7399900 um
   route: at global route before repair
   worst slack max -1.319
   tns max -798.080
   [INFO RSZ-0034] Found 1124 slew violations.
   [INFO RSZ-0036] Found 75 capacitance violations.
   [INFO RSZ-0039] Resized 822 instances.
   [INFO RSZ-0038] Inserted 881 buffers in 1193 nets.
   route: design rules repaired at 449 s, 0 congested edges after repair
   route: at global route after repair
   worst slack max -1.015
   worst slack min -0.016
   tns max -726.392

Antenna repair on the global route took 294 nets over the rule to none with 484 diodes and 24 jumpers in three
rounds. Detailed routing was started at -1.015 ns, far from the -0.1 ns at which it should start: this run was
made to see whether the detailed route still converges with the freed tracks and the repair's 881 buffers, and
to give the back half of the flow a routed database, while the setup sizing below was tried in a scratch folder.

Setup sizing at global route
----------------------------

On run U's tree with the stacks under every fourth strap and the 0.75 ns repair (scratch folder, 3 threads),
``repair_timing -setup`` with global-route parasitics, sizing and pin swaps only, on 20% of the 1,658 failing
endpoints and up to 30 passes, ran 2,728 s::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.104 |     -469.6 |     -714.0 |   1658
    final |       0 |    1363 |        0 |      0 |   377 |    +0.3% |   -0.690 |     -166.4 |     -140.6 |    693
   grrt: incremental done at 2732 s
   worst slack max -0.741
   tns max -147.776
   worst slack min 0.002

After legalization and the incremental route (no overflow) setup reads -0.741 ns, TNS -148 ns, and hold
+0.002 ns. The route stage has it since 1de438e (``GLOBAL_ROUTE_SETUP_TNS_PCT`` 20,
``GLOBAL_ROUTE_SETUP_PASSES`` 30); it was run on run V's tree up to the diodes with 1% and one pass to see the
stage run through. Run V itself was routed without it.

Wire capacitance against the extraction
---------------------------------------

Run U's global route read -1.706 ns and its routed extraction -2.618 ns. ``flow/rc_correlate.py`` reads each
net's routed length on every layer from run U's routed database and its total capacitance from the route
stage's extraction, and fits a capacitance per micron for Metal2 to Metal5 over the 39,325 signal nets of 20 um
or more::

   rc_correlate: Metal2 1.6912e-04 -> 1.6651e-04 pF/um
   rc_correlate: Metal3 1.8283e-04 -> 2.0698e-04 pF/um
   rc_correlate: Metal4 1.6645e-04 -> 1.9778e-04 pF/um
   rc_correlate: Metal5 8.5743e-05 -> 1.7107e-04 pF/um
   rc_correlate: wire -signal 1.7307e-04 -> 1.9027e-04 pF/um
   rc_correlate: wire -clock 1.4481e-04 -> 1.8242e-04 pF/um
   rc_correlate: 39325 nets, extracted 1052.08 pF against 863.43 pF from the base values

The platform's values give 18% less capacitance than the extraction on these nets, 33% less on the nets of
300 um or more, and half of it on Metal5. Timed with the fitted values, the same global routes read::

   global route                                  platform values   fitted values
   run U (every strap)                                -1.706            -2.898   (routed, extracted: -2.618)
   run V (every fourth strap, 0.75 ns repair)         -1.015            -1.751
   trial above, with the setup sizing                 -0.741            -0.988

so the platform's values are 0.9 ns optimistic on run U and the fitted ones 0.28 ns pessimistic. Resistances
and vias are kept as the platform gives them: a fit of each net's summed resistance gave the same 0.44 ohm/um on
every layer and 20 ohm a via, which is not a model of path resistance, so it was not used.

Detailed route
--------------

The detailed route ended at **0 router markers after 6 passes** in 1 hour 51 minutes on 10 threads (run U: 25
passes, 2 hours 36 minutes), so the freed tracks and the repair's 881 buffers make the router converge::

   pass          0       1       2      3     4     5
   run V    48,073  27,216  26,009  1,545    76     0
   minutes      31      31      30     15     3     1
   run U    51,799  29,409  27,432  1,843   295    85   ... 0 after pass 24

   route: detailed route done at 7390 s
   route: 0 router markers
   route: done in 7392 s
   Error: route.tcl, 136 invalid command name "lowed"
   make: *** Deleting file 'build/flow/7_route.odb'

The routed database was written, but the stage then failed and make deleted it: ``flow/route.tcl`` was
committed anew (1de438e, the setup sizing below) while this run's OpenROAD was executing it, and OpenROAD reads
its script as it goes, so after the last command of the old text it went on into the new file's bytes. No stage
script may be edited while a stage that runs it is running. The detailed route was run again from the saved
global route (``7_1_global_route.odb``, with its guides and the Metal5 obstructions of the macro supply rows) by
the detailed-route part of 8bb8e7d's ``route.tcl`` alone, on 10 threads in a scratch folder.

The repeat left the same markers after every pass as the run's own (48,073, 27,216, 26,009, 1,545, 76, 0), as
a repeat at the same thread count should, in 6,882 s with other jobs on the machine. Its database was timed by
the route stage's report script (``flow/report_final.tcl``, the kit's extraction rules, one corner a session)::

   report: route  func          slow  setup wns   -1.371 tns   -993.293 failing  1693  hold wns    0.220
   report: route  func          fast  setup wns    1.212                                 hold wns    0.039
   report: route  scan_shift    slow  setup wns    0.152                                 hold wns    0.131
   report: route  scan_shift    fast  setup wns    1.788                                 hold wns    0.012
   report: route  scan_capture  slow  setup wns    0.152                                 hold wns    0.035
   report: route  scan_capture  fast  setup wns    1.788                                 hold wns    0.002
   clock branches: 62 branches over 5775 clock pins, widest spread 0.340 ns, worst slew 0.168 ns (slow)

mbist was not reported and reads as func in every earlier run. Against run U's routed database (-2.618 ns, TNS
-1,394 ns, scan fast hold -0.046 and -0.052 ns, reset recovery -0.833 ns) func setup is 1.25 ns better, the
scan modes meet setup and hold at both corners, and the reset recovery into the result FIFO meets with 0.924
ns, since the 0.75 ns repair replaced its chain of ``buf_1`` fanout buffers' slews. The worst path is again
lane 0's sweep-slot order count to a read word, through a ``nor2_2`` driving 0.141 pF (0.770 ns), a ``buf_1``
fanout buffer and an ``inv_1`` (0.108 pF). The routed figure lies 0.36 ns below the global route's (-1.015 ns,
platform values) and 0.38 ns above the same global route timed with the fitted values (-1.751 ns).

.. image:: routed_v_8bb8e7d.png
   :alt: Run V's routed database

What the next run changes
-------------------------

- The route stage's setup sizing at global route (1de438e) and the fitted wire RC (15774f5) are in the flow,
  so the next run redoes placement, the tree and the route. In a scratch run of 15774f5 from global placement
  to global route (8 threads, figures with the fitted wire RC), placement read -0.489 ns (TNS -1.8 ns), the
  tree -0.454 ns (TNS -109 ns), and the global route -1.895 ns before and -1.138 ns (TNS -750 ns) after the
  0.75 ns repair, which inserted 1,715 buffers and resized 1,546 cells; run V's global route reads -1.751 ns
  (TNS -1,280 ns) with the same values. The setup sizing then resized 1,435 cells with 458 pin swaps in
  2,593 s, and after the incremental route and the diodes (414 diodes, 31 jumpers) the global route reads
  -1.018 ns (TNS -213 ns) with hold at +0.024 ns and no overflow. The trial was stopped at the start of
  detailed routing. With the platform's values, run U's tree with the same sizing read -0.988 ns (TNS -513 ns)
  in the fitted values, so the fitted wire RC gains TNS more than the worst path.
- The ECO's setup repair is to be bounded before it runs on a routed database of this floorplan again
  (:doc:`run_u_662389e`).
- The reset recovery path (core reset into the result FIFO's read synchronizer through seven ``buf_1``
  fanout buffers, -1.306 ns in sign-off on run U's final database) needs a reset buffer tree of stronger
  buffers.
- On run U's final database the sign-off reports give about 11% more capacitance than the flow's report on the
  same nets of the reset path (254 against 229 fF at ``fanout2554``), with the same extraction rules file; the
  sign-off's extraction sets via resistances of its own. That gap (finding F6) is not traced yet.

