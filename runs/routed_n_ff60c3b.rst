Run N: side strips open only along their pins
=============================================

Run N took run K's synthesis (RTL of 1e23f2e) through the whole flow again from the floorplan, with three
changes against run M: each side strip is open to placement only within 60 um of its first and last pin (commit
dee1d42), the shift-mode register branches are balanced late enough for every lane's macro floor (45741e5), and
detailed routing is bounded by DETAILED_ROUTE_ITERATIONS = 24 (ff60c3b). It ran on 8 threads: ``make report
route NUM_THREADS=8`` in a working tree whose placement, clock-tree and routing files equal ff60c3b's, with ``build/`` a link to a cache folder that held run K's synthesis, whose stamp was
unchanged.

Why the strips
--------------

Run M's global placement put 653 cells of lane 3 (41,472 um2, mostly the read words, sweep and update slots of
slots 1 and 3) into the east strip, across lane 3's east macro column from the macro pins they serve, and 199
cells of lane 0 into the west strip. 495 of run M's 772 router markers lay over lane 3's east column. A net that
crosses a turned macro has only Metal5, and only the gaps between the macro's supply pin rows, which the flow
blocks on Metal5. ``flow/pins.py`` now blocks each strip north and south of its pins plus 60 um; the west strip
stays open from 639 to 1,218 um and the east strip from 665 to 1,198 um. ``scripts/check_floorplan.py --legal``
checks that no cell but fill lies in a strip beyond that window; on run M's final database it fails with 8,021
cells outside the windows, and on run N's clock-tree database it passes (1,949 cells in the west strip and
3,703 in the east strip, all within the windows; ``check_floorplan.py --legal build/flow/6_cts.odb``).

Placement
---------

.. image:: placed_n_dee1d42.png

::

   place: 7377 tie cells moved to their loads
   legalized wire length 5.81 m (run M: 5.53 m)
   place: cells 68782, cell_area_um2 945184, utilization_pct 58.3
   place: worst_setup_advanced_ns -0.356 (run M: -0.038), one endpoint (lane 3, slot 3 BIST compare),
          tns -0.5 ns; worst_hold_ns -0.362 (ideal clocks)

Nets with pins on both sides of a macro column and all pins north, or all south, of the mid channel (so that the
mid channel cannot carry them; nets along the edge rows count too), counted on the clock-tree databases: lane 3's east column 728 in run M, 385 in run
N; but lane 2's east and lane 3's west column (back to back) 483 and 541 in run M, 696 and 755 in run N.

Where the strips' own logic went
--------------------------------

Neither run placed the strips' logic beside its pins. Median cell positions (x, y in um) after placement::

   module          run M           run N           pins
   u_ingress       (274, 1,401)    (374, 1,574)    west edge, 699 to 1,158
   u_control       (422, 1,472)    (488, 1,726)    (mid channel, 850 to 1,002)
   u_readout       (2,074, 1,366)  (1,585, 1,699)  (east strip)
   u_result_fifo   (2,346, 1,503)  (1,574, 1,726)  east edge, 724 to 1,138
   u_scan_stagger  (2,521, 1,344)  (2,161, 1,624)  east edge

In run N the result FIFO, the readout and the stagger unit lie along the north edge rows, above the macros, from
x = 973 to 2,146 um, and no cell of them lies in the east strip, whose window holds 336 named registers of lane
3, 283 tie cells, 2,225 unnamed logic cells, 615 placement buffers and lane 3's clock leaf buffers instead; the ingress registers of the timestamp inputs
lie about 1.2 mm from their input buffers (``ts_valid[0]``: buffer at (11, 701), register at (284, 1,646)). A
scratch global placement with the east window widened to 250 um each side of the pins (474 to 1,388 um) left the
FIFO on the north edge as well (median (1,712, 1,720)), and a second one with that window and without
timing-driven placement left it in the north half of lane 3's channel (median (2,013, 1,580)). In run M the FIFO had 361 of its 684 cells in the east
strip, but north of the pins, and the ingress also lay north. What pulls these modules north was not found;
the next step is to fence them (``odb::dbRegion``) where the floorplan puts them.

Clock trees
-----------

The shift-mode trees first stopped the stage: the register branches came out 0.18 ns faster than in run M and
three lanes' macros led their registers by only 0.19 to 0.33 ns at the fast corner, under the 0.35 ns floor.
With the target raised to each lane's macro latency plus the floor (45741e5)::

   shift  lane 0  advance slow 1.092 ns  fast 0.399 ns
   shift  lane 1  advance slow 0.984 ns  fast 0.436 ns
   shift  lane 2  advance slow 1.108 ns  fast 0.440 ns
   shift  lane 3  advance slow 1.187 ns  fast 0.435 ns
   shift  balance cells 155

Timing after the tree with placement parasitics, one corner a session::

   cts  func          slow  setup wns  -0.949  tns  -88.686  failing 406   hold wns  0.187
   cts  func          fast  setup wns   1.116                              hold wns  0.030
   cts  scan_shift    slow  setup wns   0.166                              hold wns  0.032
   cts  scan_capture  fast  setup wns   1.727                              hold wns  0.030

The worst func path (lane 2, sweep slot 2 to update slot 1) is launched 0.64 ns late: its launching leaf
buffer (``clkbuf_leaf_54``) takes 0.75 ns behind a ``buf_16`` that drives 0.30 pF, and two hold cells
(``dlygate4sd3_1``, 1.39 ns) sit on the same path.

Global route
------------

Global routing took 130 s and handed 18 congested edges (29 overflow) to detailed routing, against run M's 33
(51)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          503680        227933           45.25%             0 /  0 /  0
   Metal3          839798        287335           34.21%             0 /  0 /  0
   Metal4          837643        252966           30.20%             0 /  1 /  1
   Metal5         1082853        163514           15.10%             4 /  0 / 28

All 18 lie at x = 1,116 to 1,123 um or 2,232 to 2,246 um, 40 to 57 um inside the east macro columns of lanes 1
and 3. At x = 2,235 um a VDD TopMetal1 strap overlaps the end of the VDD! pin rows by only 1.27 um, so its via
stacks there are 1.27 um wide (read from the grid database); the rows' Metal5 obstructions end at 47 um and
start again at 53 um from the pin edge.

Detailed route
--------------

Router violations after each pass, and minutes a pass on 8 threads (run M: 6 threads for its first ten passes,
then again on 12 threads with the same counts)::

   pass          0       1       2       3      4     5     6     7     8     9     10    11    12
   run N    51,547  24,083  22,914   2,094    914   810   794   775   608   573   425   400   374
   minutes      23      21      20      11      3     1     2     1     3     7    12     7     7
   run M    48,716  23,665  21,308   1,855    948   888   859   841   822   783   772 (end)

   pass         13      14      15      16     17    18    19    20    21    22    23    24
   run N       364     353     352     352    552   316   302   264   263   146    93    73
   minutes       5      13      15      11      1    18    19    21    19     2     1     1

The route ended after its 25th pass at 73 markers, in 4 hours 11 minutes (``route: 73 router markers``, 15,058
s), all of them Metal5 shorts between x = 1,600 and 1,900 um, over the back-to-back east column of lane 2 and
west column of lane 3, where the crossings away from the mid channel had risen. Lane 3's east column, where
run M left 495 of its 772 markers, has none.

Timing of the routed database, extracted with the kit's rules, one corner a session (the route stage's
report; run M's final database for comparison)::

   route  func          slow  setup wns  -1.943  tns  -245.175  failing  805   hold wns   0.107
   route  func          fast  setup wns   1.330                                hold wns   0.015
   route  scan_shift    slow  setup wns  -0.214  tns    -0.442  failing    3   hold wns  -0.176  failing 13
   route  scan_shift    fast                                                   hold wns  -0.126  failing 25
   route  scan_capture  slow  setup wns  -0.214                                hold wns  -0.200  failing 21
   route  scan_capture  fast                                                   hold wns  -0.126  failing 55
   run M final  func    slow  setup wns  -4.746  tns  -601.814  failing 1176   hold wns  -0.292

mbist reads as func. The routed database was kept; the flow did not go on to the finish stage, the GDS or a
sign-off run in this state, because the ECO and antenna repair do not yet work on a routed database
(:doc:`eco_trial_m_0ecd2d5`).
