Run U: detailed route of the lane-core floorplan with Metal2 at 0.35
====================================================================

Run U routes run T's floorplan (b973588) with the clock-tree stage of 406662d, whose leaf buffers are moved to
their loads, and the route stage's layer adjustments of 662389e: Metal2 0.35, Metal3 0.25, Metal4 0.1, Metal5 0
(run T: 0.1, 0.15, 0, 0). It was made in the main checkout with ``make route NUM_THREADS=8 ROUTE_THREADS=10``,
whose build folder held run T's synthesis, placement and the 406662d clock tree (func setup -0.242 ns after the
tree, :doc:`run_t_b973588`), so only the route stage ran.

Global route
------------

::

   [INFO GRT-0018] Total wirelength: 7630812 um
   route: 0 congested edges left to detailed routing, limit 600
   route: at global route before repair
   worst slack max -1.718
   tns max -933.832
   [INFO RSZ-0034] Found 21 slew violations.
   [INFO RSZ-0036] Found 94 capacitance violations.
   [INFO RSZ-0038] Inserted 99 buffers in 115 nets.
   route: at global route after repair
   worst slack max -1.706
   worst slack min -0.019
   tns max -945.790

Global routing left no overflow in 268 s. After the design-rule repair and the diodes, an electrical probe
with global-route parasitics at the slow corner found one slew miss (a macro data input, 0.614 ns against
0.595 ns) and 48 drivers over the fanout limit of 8 (``wire`` and ``fanout`` buffers of the repair, up to 15
loads, and one clock buffer), and no capacitance miss.

The worst path runs in lane 0 from a sweep slot's order count to a read word (-1.718 ns). The same database
reads -0.241 ns with placement parasitics. Its two slowest stages are an ``inv_1`` driving 0.177 pF (0.929 ns)
and an ``o21ai_1`` driving 0.087 pF (1.431 ns). With placement parasitics those nets have 0.067 and 0.039 pF of
wire, with global-route parasitics 0.154 and 0.081 pF. Their guides show why: the 310 um net from (304, 1,189)
to (318, 921) leaves the lane channel and runs west to x = 29 um, down through the west strip and back east
through the mid channel, and the 215 um net runs west to x = 94 um before it turns south. The lane channel's
vertical tracks are full between the lane core and the mid channel.

.. image:: congestion_u_662389e.png
   :alt: Global-route congestion on Metal2 (left) and Metal4 (right)

The congestion map of the same global route (drawn in a scratch folder on 4 threads, Metal2 on the left and
Metal4 on the right, red at full use) shows Metal2 at full use over every lane core from end to end and over the
strips' logic, and Metal4 hot over the middle 600 um of each lane channel. Metal3 is hot in patches over the
lane cores, and Metal5, the other horizontal layer, is lightly used over the lane channels and hot only along
the mid channel. The lane channels are 280 um wide and each holds about 12,000 cells, so vertical tracks on
Metal2 and Metal4 across the channel are what binds.

Global-route trials on the same tree
------------------------------------

Each ran in a scratch folder on 4 threads with ``route.tcl`` up to the guide check:

- ``repair_timing -setup`` with global-route parasitics on the global route at 0.35 (with rebuffering on 30% of
  the 1,728 failing endpoints, and sizing only on all of them) printed no pass after its first line in 13 and
  20 minutes and was stopped. Setup repair at this stage stays out of the flow.
- ``global_route -critical_nets_percentage 10`` gave the same route and slack (-1.718 ns), because the router
  met capacity without congestion iterations, the only place where that option acts.

Clock branches
--------------

The stage reports now give each clock branch's insertion delay, spread and worst clock-pin slew
(``flow/clock_branches.tcl``, 0594467). On the tree, func at the slow corner, 62 branches over 5,775 clock pins
spread by at most 0.255 ns (lane 0's register group 0) with a worst pin slew of 0.164 ns, with placement
parasitics; with global-route parasitics the widest spread is 0.361 ns (lane 1, group 2) and the worst slew
0.161 ns. The worst path above launches from lane 0's group 3 about 0.3 ns after its capture register's group
0 is clocked.

Detailed route
--------------

The route stage ended at **0 router markers** after 25 passes, in 2 hours 36 minutes of detailed routing on 10
threads (``route: 0 router markers``, 10,125 s for the whole stage, 7.96 GB). Router markers after each pass,
and minutes a pass::

   pass          0       1       2      3     4     5     6     7     8     9    10    11    12
   run U    51,799  29,409  27,432  1,843   295    85    56    56    26    21     9     9     9
   minutes      39      35      34     17     6     3     3     3    13    <1    <1    <1    <1

   pass         13 to 24
   run U         7
   minutes     under 1 each

Run N (the floorplan before the lane cores) began at 51,547 and ended at 73 Metal5 shorts after the same 25
passes and 4 hours 11 minutes on 8 threads; run T's route at Metal2 0.1 was stopped after its first pass at
97,116. The first pass left 18,542 Metal2 shorts and 12,933 Metal2 spacing markers; after the fourth pass 1,567
of the 1,843 were on Metal2. This is the first routed database of the lane-core floorplan.

Timing of the routed database, extracted with the kit's rules, one corner a session (the route stage's
report)::

   route  func          slow  setup wns  -2.618  tns  -1393.687  failing  1844   hold wns   0.229
   route  func          fast  setup wns   1.373                                   hold wns   0.039
   route  scan_shift    slow  setup wns  -0.055  tns     -0.055  failing     1   hold wns   0.014
   route  scan_shift    fast  setup wns   1.713                                   hold wns  -0.046  failing  3
   route  scan_capture  slow  setup wns  -0.055  tns     -0.055  failing     1   hold wns  -0.013  failing  4
   route  scan_capture  fast  setup wns   1.713                                   hold wns  -0.052  failing 23

mbist reads as func. The worst func path is the one of the global route, now -2.618 ns: its routed nets are
longer still, the ``nor2_2`` driving 0.181 pF (0.947 ns), the ``inv_1`` 0.201 pF (1.030 ns) and the ``o21ai_1``
0.129 pF (1.951 ns). Routing follows the global route's detours, so the extracted figure here is worse than the
global-route estimate (-1.706 ns), not better. The worst recovery path is the core reset into the result FIFO's
read pointer synchronizer through a ``mux2_2`` and seven ``buf_1`` fanout buffers in series (-0.833 ns). On the
routed database the widest clock-branch spread is 0.390 ns (lane 2, group 0) and the worst clock-pin slew
0.187 ns at the slow corner, 0.123 ns at the fast one.

Layer adjustments for the next run
----------------------------------

With Metal3 at 0.15 and Metal4 at 0 (Metal2 kept at 0.35), global routing on the same tree left no overflow
and read -1.147 ns (TNS -809.6 ns) against -1.718 ns, and hold +0.034 ns (scratch folder, 4 threads, no repair).
Its first detailed pass (5 threads, without the repair buffers and diodes) left 57,917 markers against 51,799,
19,796 Metal2, 5,905 Metal3 and 4,419 Metal4 shorts, in 7 h 19 min of processor time against 6 h 9 min; it was
stopped after that pass. The flow keeps 0.35, 0.25, 0.1 and 0 for this run.

Slew repair at global route
---------------------------

The worst path's slow stages are slews of 1.0 to 2.0 ns, under the kit's limit of 2.51 ns, so the route stage's
design-rule repair leaves them. With a maximum transition of 0.75 ns set for that repair alone (scratch folder,
2 threads, same tree and adjustments), ``repair_design`` found 1,199 slew and 97 capacitance violations, resized
897 cells and inserted 1,010 buffers in 1,286 nets in 430 s, and the incremental global route left no overflow.
Setup with global-route parasitics went from -1.718 to -1.100 ns (TNS -934 to -783 ns), hold stayed at -0.019
ns. The worst path is then lane 3's sweep-slot order count (-1.100 ns) with no stage over 0.37 ns of slew. This
is not in the flow yet; it and the Metal3 and Metal4 adjustments above are the changes for the next route.
Both together (scratch folder, 6 threads: Metal2 0.35, Metal3 0.15, Metal4 0, Metal5 0, then the repair at
0.75 ns, which made 1,140 slew fixes with 857 resized cells and 864 buffers in 326 s) read -1.123 ns (TNS -723
ns) and hold -0.031 ns at global route, no overflow: the gains do not add. Its worst path, lane 3's read word to
a sweep-slot order count, is about 35 stages of ``nand2_2`` and ``xnor2_1`` with no slew over 0.55 ns, so there
the logic depth binds, not the wires.

Timing ECO, first session
-------------------------

The ECO of the committed flow was started on the routed database as ``make -o build/flow/7_route.odb eco
NUM_THREADS=8 ROUTE_THREADS=14`` (the ``-o`` keeps make from routing again for the new thread count). Its first
session, func at the slow corner, took 5,383 s (``7_eco_func_slow.log``)::

   eco func slow: before
   worst slack max -2.618
   tns max -1393.687
   eco func slow: 4 clock buffer copies made for a fanout limit of 8
   eco func slow: 24 clock buffer copies made for a spread limit of 300 um
   [INFO RSZ-0038] Inserted 68 buffers in 148 nets.        (design rules: 26 slew, 39 fanout, 83 capacitance)
       final |  0 |  2269 |  0 |  0 |  652 |  +0.4% |  -1.399 |  -189.8 |  -21.9 |  164 |     (setup, estimate)
   eco func slow: 11696 nets touched, 11600 wires stripped
   eco func slow: 597 router markers
   eco func slow: after
   worst slack max -4.969
   tns max -2111.217

Setup repair sized 2,269 cells and swapped pins on 652, which its estimate put at -1.399 ns. Every net on a
changed cell was stripped and routed again, 11,600 of them, through lane channels whose vertical tracks were
already full: the incremental global route sent them round further, six detailed passes left 597 markers
(56,048 after the first), and the session's own extraction read -4.969 ns (TNS -2,111 ns). An extraction of
the session's database in a scratch session gives the same figure; its worst path is in lane 0 from a read
word to an update slot through a ``nor4_1`` now driving 0.159 pF (3.32 ns) and an ``a22oi_1`` driving 0.109 pF.
So on this floorplan the ECO makes timing worse: it cannot close a block whose channels are full, and the wide
rip-up of a sizing ECO needs routing room. The second session, func at the fast corner, took fast hold from
-0.019 to +0.033 ns, rerouted 114 nets and left 567 markers (1,924 s, ``7_eco_func_fast.log``). The other six
sessions were stopped before they reported, so that the continuous-integration run had the cores; no finish
stage, GDS or sign-off run of run U exists.

What the next run changes
-------------------------

- The route stage's design-rule repair with a 0.75 ns transition limit (-1.718 to -1.100 ns at global route
  above) and Metal3 at 0.15 and Metal4 at 0 (-1.718 to -1.147 ns), judged together at global route, then one
  detailed route.
- Room in the lane channels: Metal2 is full over every lane core and Metal4 over the middle of each channel,
  while Metal5 is nearly free there. A floorplan or placement change that lowers the vertical demand in the
  lane channels comes before any further ECO work.
- The ECO's setup repair resized 2,269 cells for 1,839 endpoints, and every net on them was routed again. A
  repair bounded to far fewer cells keeps that rip-up small; the ECO is to be judged on the nets it reroutes
  as well as on its estimate.
