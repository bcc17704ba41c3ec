Run T: lane cores, a sizing pass after the hold repairs, and the first detailed route of the new floorplan
=========================================================================================================

Run T is the flow of commit b973588 from synthesis to the clock tree, made with ``make cts NUM_THREADS=8`` in
the main checkout on a new machine, and routed with ``make route NUM_THREADS=8 ROUTE_THREADS=12`` at 09a9524,
which adds only the route stages' thread count. Synthesis is run K's again (RTL of 1e23f2e).

The change against run R is where each lane's logic may sit. In run R one fence covered the whole 1.6 mm
channel, so placement spread the lane's logic evenly over it, and the worst placed path ran 2.4 mm up and down
the channel with 2.05 ns of its delay in wires. Each lane now has a core box, 520 um north and south of the mid
channel, and only the cells on nets to far macro data pins go to the two edge boxes beyond it
(``flow/regions.py``). The cone from lane 3's chain stage into the readout joins the east strip. The clock-tree
stage balances register branches down to 0.05 ns with ``buf_1`` cells, and after every mode's hold repair a
sizing-only setup pass in func holds every hold buffer as it is.

Placement
---------

.. image:: placed_t_b973588.png

::

   regions: 55839 cells assigned, 16 without a module, 1445 lane cells at macro pins beyond the lane cores
   regions: east      3808 cells     75679 um2 in    149148 um2 ( 50.7%)
   regions: lane0_core  11782 cells    159108 um2 in    321870 um2 ( 49.4%)
   place: 0 rebuffer cells in chains of three or more removed
   place: cells 63165, cell_area_um2 876979, utilization_pct 56.6
   place: worst_setup_advanced_ns -0.055, tns -0.882 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R
     - Run T
   * - Placed setup with the macro advance (ns)
     - -0.861
     - -0.055
   * - Placed TNS (ns)
     - -115.7
     - -0.882
   * - Wire length after legalization (m)
     - 6.21
     - 4.97
   * - Cell area (um2)
     - 904,478
     - 876,979
   * - Setup after the tree, func, slow (ns)
     - -1.139 (TNS -261.7)
     - -0.193 (TNS -50.5)
   * - Global route wire length (m), overflow
     - 9.30, 0
     - 7.23, 0
   * - Setup at global route, func, slow (ns)
     - -3.378 (Metal2 adjustment 0.35)
     - -0.850 (TNS -697.7, Metal2 adjustment 0.1)

The placed misses are the lanes' read-word and sweep-slot paths, all within 0.055 ns. The placed target of
-0.375 ns is met. The floorplan check on the placed database passes module regions and fails two items:
70 nets between lanes cross a macro column north or south of the mid channel (run R: 62), 65 of them scan hops
between the lanes' registers, and 7 lane nets reach outside their channel through a repair buffer (run R: 17).

Clock trees
-----------

::

   cts: func   lane 0  macros  16 pins  registers  1120  insertion slow 3.584 ns  advance slow 1.112 ns  fast 0.409 ns
   cts: func   lane 3  macros  16 pins  registers  1120  insertion slow 3.583 ns  advance slow 1.049 ns  fast 0.403 ns
   cts           func          slow  setup wns   -0.193 tns    -50.500 failing   593  hold wns    0.264
   cts           func          fast  setup wns    1.404                               hold wns    0.032
   cts           scan_shift    slow  setup wns    0.435                               hold wns    0.148
   cts           scan_shift    fast                                                   hold wns    0.036
   cts           scan_capture  fast                                                   hold wns    0.028

The final sizing pass, with 372 hold buffers held, took func setup from -0.466 to -0.193 ns in 84 s and left
every mode's hold as it was.
The remaining func misses are the lanes' paths and the result port (m_axis_tready to m_axis_tlast, -0.188 ns,
through a hold delay cell and a fanout tree over the east window), and the reset recovery into the result
FIFO's read pointer synchronizer (-0.142 ns, a chain of seven ``buf_1`` fanout buffers).

A clock-pin slew probe at the typical corner on this tree (placement parasitics) found 48 pins over 150 ps: the
four stagger gates at 0.714 ns, because the tree builder moved them to the centre of the shift trees 1,487 um
from the scan clock's leaf buffer, and the result FIFO's registers at up to 0.20 ns, whose leaf buffers stood up
to 710 um from them. In all, 196 of 1,088 leaf buffers stood more than 150 um from their loads' centre. The ECO
stage now moves every leaf buffer over 100 um from its loads to their centre (``flow/clock_leaves.tcl``, 8302f30);
on this tree the probe then found no clock pin over 150 ps (worst 0.131 ns). The clock-tree stage now does the
same right after each tree is built (406662d). Its trial on run T's placement (scratch folder, 8 threads) moved
206 functional and 3 shift leaf buffers, met 150 ps in the same probe, and read func setup after the tree at
-0.242 ns (TNS -67.0 ns) against -0.193 ns, with every mode's fast hold at +0.027 ns or more.

The timestamp inputs show the window of ``doc/spec.rst`` (Timestamp input window). At the slow corner the
worst, ts_valid[3] into ``u_ingress.ingress_taken``, misses by 0.018 ns through a ``dlygate4sd3_1`` hold cell
(0.613 ns) that the fast-corner hold repair added; at the fast corner the ingress registers are clocked 0.28 ns
after the port reference, where 0.12 ns would need no hold cell.

Global route
------------

::

   Metal2          690228        275600           39.93%             0 /  0 /  0
   Metal3          809535        238944           29.52%             0 /  0 /  0
   Metal4          803595        180086           22.41%             0 /  0 /  0
   Metal5         1194333         87257            7.31%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7225624 um
   route: at global route before repair
   worst slack max -0.850
   tns max -697.662

Global routing left no overflow in 101 s. Design-rule repair with global-route parasitics found 7 slew and 32
capacitance violations and inserted 24 buffers, and left no congested edge. Antenna repair on the global route
took 299 nets over the rule to none with 512 diodes and 104 jumpers in four rounds. Setup
with global-route parasitics is 0.66 ns worse than after the tree. The same worst path reads -0.155 ns with
placement parasitics on the global-route database while its guides are only 1.04 times its net length, so most
of the difference is the parasitic estimate, not detours. Detailed routing was started at -0.850 ns, short of the
-0.1 ns at which it should start.

Global-route trials on run T's tree
-----------------------------------

Global routing alone was repeated on run T's clock-tree database with larger layer adjustments, on 4 threads
each in a scratch folder, without the design-rule and antenna repairs (``route.tcl`` up to the guide check, then
setup with global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Adjustments Metal2, Metal3, Metal4, Metal5
     - Congested edges
     - Wire (m)
     - Func setup (ns)
     - TNS (ns)
   * - 0.1, 0.15, 0, 0 (run T)
     - 0
     - 7.23
     - -0.850
     - -697.7
   * - 0.35, 0.25, 0.1, 0
     - 0
     - 7.63
     - -1.762
     - -872.3
   * - 0.5, 0.35, 0.15, 0
     - 160
     - 8.29
     - -1.959
     - -1,246.9
   * - 0.65, 0.5, 0.15, 0.15
     - 3,624 (stopped)
     - 8.57
     -
     -

Every step away from Metal2 costs timing at global route, because the lane channels' vertical tracks are on
Metal2 and Metal4 only and the nets that lose Metal2 detour.

Detailed route
--------------

The detailed route was stopped early in its second pass. Its first pass took 77 minutes on 12 threads and ended
at 97,116 markers (run N: 51,547 in 23 minutes on 8 threads), and the second pass was at 20% after 12 minutes::

   [INFO DRT-0199]   Number of violations = 97116.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing      332      0  21812      0    602      0    913      0     39
   Recheck            325      0   6605      0   3185      0   1478      0    450
   Short              255     71  49258    254   8740     42   2258      5    465
   [INFO DRT-0267] cpu time = 13:59:25, elapsed time = 01:16:56, memory = 6360.27 (MB), peak = 7348.11 (MB)

Three quarters of the markers are Metal2 shorts and spacing. The global route had put 1.96 m of wire on Metal2
with its adjustment of 0.1, and the lane cores hold their cells at 57 to 58% of their area after the tree,
which global placement measured at 72% with its padding (``doc/design_review.rst``, R29). At that pass rate the
route would not have ended within the session, and it had not started at the timing that detailed routing
needs, so no routed database of run T exists and the ECO, finish and sign-off stages were not run.

A first detailed pass on the global route with Metal2 at 0.35 (the second row of the trials above, scratch
folder, 6 threads) ended at 53,599 markers in 60 minutes, 5 hours 54 minutes of processor time against run T's
14 hours::

   [INFO DRT-0199]   Number of violations = 53599.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing      270      0  12989      0    358      0    785      0    210
   Short              175     66  18938    109   4283     12   2375     11   1304

That is run N's first-pass count (51,547), whose route ended at 73 markers after 25 passes. Metal2 shorts fell
from 49,258 to 18,938, so the Metal2 adjustment of 0.1 is what overloads the router, and the price of 0.35 is
0.9 ns of setup at global route. The trial was stopped in its second pass.

Lane cores of 620 um
--------------------

A scratch run of the same flow with ``LANE_CORE_REACH`` at 620 um (lane cores at 42.8% of their area instead of
49.4%) and the edge cells left unfenced (global placement diverged with GPL-0305 on the sparse two-box edge
fences) placed badly: lane 3's BIST compare from a far data bit spread over three gates with 0.1 pF each, -3.085
ns with ideal clocks, and -1.905 ns after the tree. Routed globally at Metal2 0.1 it had no overflow (7.15 m).
Its first detailed pass (8 threads) counted markers as run T's did at the same points, 20,738 at 30% (run T:
21,106) and 41,996 at 70% (41,606), and was stopped there. The density of the lane cores therefore does not
set the router's load at this adjustment, the Metal2 adjustment does, and unfenced edge cells are not a way to
go.

The committed clock-tree stage (406662d, leaf buffers moved) was rerun in the main build on run T's placement
and gave func setup -0.242 ns after the tree again. Global routing alone on that tree (scratch folders, 6
threads each) gave no overflow at both adjustments, -1.025 ns (TNS -748 ns) at Metal2 0.1 and -1.718 ns
(TNS -934 ns) at 0.35, against -0.850 and -1.762 ns on run T's own tree.

