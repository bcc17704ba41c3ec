Run M: ties at their pins, first pass to the GDS
===============================================

Run M took run K's stitched database (RTL of 1e23f2e, :doc:`placed_timing_1e23f2e`) through the placement stage
of commit 8bf6043, which puts each tie cell at the pins it drives before legalization, and then through the
clock trees and routing of commit 623c4d2, all on 6 threads (``make report route NUM_THREADS=6 -o
build/flow/5_2_stitch.odb`` in a checkout of 8bf6043, whose clock-tree and routing stages equal 623c4d2's).

Why the ties moved
------------------

Run B's congestion report (:doc:`route_trials_623c4d2`) named nets from tie cells hundreds of microns from the
macro pins they drive, such as ``_096370_``: a tie cell at (1,360, 890) um for lane 1's ``B_BM[9]`` at (1,076,
1,179) um. Global placement had left all 2,624 ties of the macros' bit masks, BIST bit masks and read-port data
in that state, with a median length of about 570 um and 1.42 m of wire in all, much of it across the macro
columns. The same nets gave the 1.55 ns slews at the macro pins of the earlier clock-tree runs.

Placement
---------

.. image:: placed_m_8bf6043.png

::

   place: 7377 tie cells moved to their loads
   tie nets: 7,377, total length 0.046 m, longest 17 um (run K: 1.42 m, 2,624 over 50 um)
   legalized wire length 5.49 m (run K: 7.02 m)
   place: cells 68212, cell_area_um2 938404, utilization_pct 58.1
   place: worst_setup_advanced_ns -0.038 (run K: -0.216), worst_hold_ns -0.420 (ideal clocks)

Clock tree
----------

The registers barely moved, so the trees came out as in run L, with the same advance in every lane (1.006 to
1.135 ns slow, 0.415 to 0.460 ns fast). Timing after the tree with placement parasitics, one corner a session::

   cts  func          slow  setup wns  -0.437  tns  -21.518  failing 196   hold wns  0.192
   cts  func          fast  setup wns   1.333                               hold wns  0.027
   cts  mbist         slow  setup wns  -0.437  tns  -21.518  failing 196   hold wns  0.192
   cts  scan_shift    slow  setup wns   0.337                               hold wns  0.128
   cts  scan_shift    fast  setup wns   1.826                               hold wns  0.030
   cts  scan_capture  fast  setup wns   1.826                               hold wns  0.021

The worst func paths run from the timestamp inputs to the ingress registers. Their hold buffers, added at the
fast corner, cost setup at the slow one: ``ts_ctrl`` passes a ``dlygate4sd3_1`` (0.56 ns slow) and a ``buf_2``
driving 0.17 pF before ``u_ingress.ingress_class[3]``. Read one corner a session, that register's clock
arrives 0.44 ns after the input budget's reference register at the fast corner, but close to it at the slow
corner: the ingress branches hang from the core tree through two ``buf_2`` balance cells and a long wire,
balanced at the slow corner only, and have two buffer levels below their mux against five in the lanes. The
group means differ by less than 0.1 ns from the core mean at either corner; the spread inside an ingress group
comes from its root buffer, which drives 16 loads (the fanout limit is 8). The electrical report after the tree
lists those three roots and nothing else.

Global route
------------

Global routing took 125 s and handed 33 congested cells (51 overflow) to detailed routing, against run B's 199
cells (369) on run K's placement::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          503680        229208           45.51%             0 /  0 /  0
   Metal3          839798        276317           32.90%             0 /  0 /  0
   Metal4          837643        234787           28.03%             0 /  1 /  5
   Metal5         1082853        160553           14.83%             4 /  0 / 46
   Total          3263974        900865           27.60%             4 /  1 / 51
   Total wirelength: 7918689 um

The rest lies at one column of cells inside the right-hand macro of lanes 1 to 3, about 43 um from the pin edge
(x = 1,116, 1,678 and 2,232 um), where the VDD! pin rows end and the VSS! rows begin, so that the blocked rows
leave hardly any Metal5 track across the macro. Most such nets join the east strip to lane 3's channel.

Detailed route
--------------

The first detailed route, with 64 passes allowed, went::

   pass        0       1       2       3      4     5     6     7     8     9
   violations  48,716  23,665  21,308  1,855  948   888   859   841   822   783

The first three passes took 28, 20 and 23 minutes on 6 threads, the fourth seven, and the later ones one to
five, each taking off 20 to 40 violations. That route was stopped after its tenth pass and the stage was run
again on 12 threads with ``DETAILED_ROUTE_ITERATIONS=10``; it repeated the same counts pass for pass and ended
after the eleventh pass at 772 markers, in 83 minutes in all (``make route NUM_THREADS=12
DETAILED_ROUTE_ITERATIONS=10`` in a checkout of 4000112)::

   Short Metal5 563, Short Metal4 88, Metal Spacing Metal5 62, Metal Spacing Metal4 37,
   Cut Spacing Via4 20, Metal Spacing Metal3 2

495 of the 772 lie between x = 2,200 and 2,300 um, over lane 3's right-hand macro column, where the nets between
the east strip and the lane's channel cross; most of the rest lie over the other macro columns. The
congestion left by global routing is where detailed routing failed.

Finish and GDS
--------------

The finish stage ran with ``ECO_SESSIONS=`` (no timing ECO) and ``FINISH_ANTENNA_REPAIR=0`` (``make finish
ECO_SESSIONS= FINISH_ANTENNA_REPAIR=0 NUM_THREADS=4 DETAILED_ROUTE_ITERATIONS=10`` in a checkout of 675aaae),
because each would rerun detailed routing over the whole block into the same stall. It found 455 nets over the
antenna rule, left them, placed 430,221 fill cells and renamed 196 nets that shared a name with an instance.
The GDS took 9 s.

.. image:: routed_m_final.png

Timing of the final database, extracted with the kit's rules, one corner a session::

   final  func          slow  setup wns  -4.746  tns  -601.814  failing 1176   hold wns  -0.292  failing 35
   final  func          fast  setup wns   1.146                                hold wns  -0.169  failing 42
   final  mbist         slow  setup wns  -4.746  tns  -601.814  failing 1176   hold wns  -0.292  failing 35
   final  scan_shift    slow  setup wns   0.002                                hold wns  -0.292  failing 25
   final  scan_shift    fast  setup wns   1.678                                hold wns  -0.169  failing 29
   final  scan_capture  slow  setup wns   0.002                                hold wns  -0.470  failing 42

The worst func path, inside lane 3, passes a ``nand4_1`` that drives 0.264 pF (3.65 ns, slew 4.67 ns), and a
``a21oi_1`` on the same path drives 0.123 pF: nets that the router took around the macro columns, several
times as long as placement had estimated. The electrical report in func lists 38 slew misses (15 of them on
cell pins with the 2.51 ns limit, up to 4.68 ns; the rest on macro address, data and BIST-enable pins, up to
0.22 ns over their 0.6 and 1.0 ns limits), 107 capacitance misses, mostly macro outputs driving long routed
nets (up to 0.27 pF against 0.06 pF), and the three ingress clock roots with 16 loads. These are what the timing ECO (repair of design rules and setup at the slow corner, hold at the fast
one) exists for; it did not run in this pass.

Sign-off
--------

``signoff run signoff/yaupon_pkt.toml -j 10 --record`` ran on the final database and GDS in the same checkout.
Its lines, shortened::

   PASS  design, size, bench (16 of 16), coverage, mutants
   pass  structure, placement, equiv, crossings, grid, macros, gatesim, parasitics, corners, rtl, power, ir,
         constrained, exceptions, sdc (each failed only on its old pending row, which nothing failed under)
   OPEN  antenna      455 nets break an antenna rule, worst ratio about 225 against 200
   OPEN  electrical   0 of 37 items: slew up to 5.22 ns (64 pins, slow), capacitance up to 297 fF on macro
                      outputs (155 pins), fanout 16 on the three ingress clock roots
   OPEN  slack        62 of 78 items: func setup -5.530 ns slow (1,457 of 13,620 endpoints), func hold -0.334 ns
                      slow, -0.189 ns typical, -0.118 ns fast; scan_shift and scan_capture setup -0.175 ns
                      (scan_en to a stagger gate); scan_capture hold -0.476 ns slow
   OPEN  routing      4 of 11 items: 536 Metal5 and 68 Metal4 shorts, 45 spacing, 11 Via4 cut spacing, 240 traced
                      shorts, mostly signal wires against VDD or VSS at the macros' supply pin rows
   OPEN  clocks       46 of 50 items: clock slew 194 ps against 150 ps at the typical corner on 12 mbist pins
   OPEN  lvs          9 of 10 items: 52 shorts
   drc          the front-end, back-end and well decks and four of the six extra decks had finished; two
                extra decks were still running after 50 minutes when this record was written, so the run
                had printed no DRC line, no verdict and no runs/signoff.csv

Sign-off times the slow corner with its own extraction and reads 0.78 ns more setup miss than the flow's
report (-5.530 against -4.746 ns) on the same path. Power from the workload's peak window was 168 mW, and the
static drop 0.42% on VDD and 0.40% on VSS.
