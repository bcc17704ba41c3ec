Run R: run P's placement with the buffer chains removed
========================================================

Run R is the flow as committed at ddd33f2: run P's floorplan, fences and grid, global placement for wire length
(run Q's timing-driven placement overflowed global routing), and placement and clock-tree repair that remove
every chain of three or more ``rebuffer`` cells and repair again by sizing and pin swaps (ce7f11d). It ran on 8
threads with ``make report cts`` in the main checkout. Global placement gave run P's result again.

Placement
---------

.. image:: placed_r_ddd33f2.png

::

   place: 47 rebuffer cells in chains of three or more removed    (after the first repair)
   place: 77 rebuffer cells in chains of three or more removed    (after the repair on the legal placement)
   place: cells 64024, cell_area_um2 904478, utilization_pct 57.3
   place: worst_setup_advanced_ns -0.861, tns -115.7 ns, 405 failing endpoints

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P
     - Run Q
     - Run R
   * - Placed setup with the macro advance (ns)
     - -1.167
     - -0.859
     - -0.861
   * - Placed TNS (ns)
     - -133.9
     - -95.2
     - -115.7
   * - Cell area (um2)
     - 906,752
     - 1,072,194
     - 904,478
   * - Wire length after legalization (m)
     - 6.21
     - 7.67
     - 6.21

The worst families are still the lanes' own (read word to sweep slot, -0.861 ns, 50 endpoints) and the last
chain hop into the readout (-0.841 ns, 3 endpoints). Legalization moved no cell more than 12.8 um. The floorplan
checks on the placed database give the same result as run P's: module regions pass, 62 nets between lanes
cross a macro column outside the mid channel, and 17 lane nets reach outside their channel through a repair
buffer.

Clock trees and global route
----------------------------

::

   cts  func   lane 0 to 3  insertion slow 3.74 to 3.79 ns  advance slow 1.068 to 1.106 ns  fast 0.416 to 0.445 ns
   cts  func          slow  setup wns  -1.139  tns  -261.7  failing 1194   hold wns  0.194
   cts  func          fast  setup wns   1.174                              hold wns  0.032
   cts  scan_shift    slow  setup wns   0.208                              hold wns  0.182
   cts  scan_capture  slow  setup wns   0.219                              hold wns  0.168
   cts  scan_capture  fast  setup wns   1.811                              hold wns  0.030

The worst func path is run P's again: lane 0's read word of slot 3 through an ``a22oi_1`` at (398, 1,149) um that
drives its register 866 um south through 0.157 pF with a 2.04 ns slew. The launching register is clocked at
3.824 ns and the capturing one at 3.139 ns, so 0.69 ns of skew inside lane 0 adds to it.

Global routing, run by route.tcl's global part alone (``/var/cache`` scratch copy of route.tcl up to the guide
check, 8 threads, 199 s), left no overflow::

   Metal2          484086        274304           56.66%             0 /  0 /  0
   Metal3          809535        267768           33.08%             0 /  0 /  0
   Metal4          803595        345789           43.03%             0 /  0 /  0
   Metal5         1194333        152585           12.78%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 9297525 um
   worst slack max -3.378, tns max -1272.6, worst slack min -0.012

Setup with global-route parasitics is 2.2 ns worse than after the tree, so run R was not routed in detail. The
next steps are the lane's long register nets (a register pulled to the far end of its channel) and the skew
inside each lane's tree.

Trial at a higher placement density
-----------------------------------

A trial of run R's flow with ``PLACE_DENSITY = 0.75`` instead of 0.62 (same commit, 8 threads, a scratch build
folder) placed at -0.988 ns with TNS -166.3 ns and 910,943 um2 of cells (run R: -0.861 ns, -115.7 ns). Denser
fences gave no gain, so the setting stays. The trial was stopped before its clock tree.
