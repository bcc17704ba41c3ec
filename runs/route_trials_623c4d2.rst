Runs A, B and C: global routing with the macro pin rows blocked
==============================================================

Runs A, B and C took run K's placement (RTL of 1e23f2e, :doc:`placed_timing_1e23f2e`) with the clock trees of
commit 0f0e24b (hold met in every mode, func setup -0.424 ns with placement parasitics,
:doc:`routed_l_0570fa4`) into the routing stage. Each blocked Metal5 along the macros' 1,792 supply pin rows, as
run L did, and each gave Metal4 and Metal5 their whole capacity and Metal3 an adjustment of 0.15 in place of
0.25 (Metal2 kept 0.35). They decided how the routing stage of commit 623c4d2 treats congestion.

Run A, 8 threads, flow of 7c18c02 with the adjustments on the command line
---------------------------------------------------------------------------

Global routing ran all 50 extra iterations in 22 minutes and stopped with GRT-0116::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          503680        271241           53.85%             0 /  0 /  0
   Metal3          839798        358218           42.66%             3 /  0 / 15
   Metal4          837643        348262           41.58%             0 /  2 / 65
   Metal5         1082853        230629           21.30%             6 /  1 / 74
   Total          3263974       1208350           37.02%             9 /  3 / 154
   Total wirelength: 10362088 um

The extra capacity took the overflow from run L's 530 to 154, and more iterations would not remove the rest.

Run B, 6 threads: congestion handed on after 12 iterations
-----------------------------------------------------------

With ``global_route -allow_congestion -congestion_iterations 12`` the global route took 4 minutes and left 369
overflow on 199 cells of the congestion report (Metal2 1, Metal3 25, Metal4 75, Metal5 268), with 9.75 m of
wire. Of the 199 cells, 75 are upright edges of no capacity inside the right-hand macro column of lanes 1 to 3
(x = 1,116 to 1,130, 1,641 to 1,692 and 2,232 to 2,239 um), and most of the rest lie over the same columns and
the east strip. Nets such as ``_017349_`` run from a cell east of lane 3's macros (x = 2,345 um) to one in the
lane's channel (x = 2,183 um), and cross the macro column where only the gaps between pin rows carry Metal5.

Antenna repair at global route then found 1,464 violations, inserted 399 jumpers and 1,323 diodes, and began
to reroute 1,866 nets incrementally. Each incremental pass took about 50 s, and after 30 passes in 25 minutes
the run was stopped. A scratch session on run C's global route with one congestion iteration a pass ended
after 33 passes with ``GRT-0232 Routing congestion too high``: an incremental global route gives up while the
congestion of the loaded guides remains, congestion allowed or not. The same repair with the Metal5 pin-row
obstructions lifted for the incremental route took 98 s: 1,464 violations, then 40, then none.

Run C, 8 threads, routing stage of 623c4d2
------------------------------------------

Run C repeated run B's global route (the same 369 overflow and 9.75 m of wire) and left antenna repair to the
finish stage. Timing read at global route, with both corners in one session, was -3.597 ns setup and -0.788 ns
hold. Detailed routing started at 64,292 violations after its first pass and was stopped in its second, once
run M (:doc:`routed_m_8bf6043`) had shown that most of this congestion came from the tie cells.

What changed
------------

Commit 623c4d2 lets global routing hand up to 600 congested edges to detailed routing after 12 extra
iterations, and routes the nets of the ECO and of antenna repair globally without the pin-row obstructions,
restoring them for detailed routing. The long tie nets found while reading run B's congestion report led to
commit 8bf6043 and run M.
