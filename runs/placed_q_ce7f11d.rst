Run Q: timing-driven placement inside the fences, buffer chains removed
========================================================================

Run Q repeats run P's floorplan, fences and grid and changes two things in placement. Global placement is
timing-driven again, with the 1,945 nets between modules and the port nets held from the resizer while the
fences exist (e13c37c), and placement and clock-tree repair remove every chain of three or more ``rebuffer``
cells in series and repair again without buffering (ce7f11d). It ran on 8 threads with ``make report cts
BUILD_DIR=/var/cache/yaupon_q/flow`` from the main checkout at ce7f11d, on a copy of run K's synthesis.

Why the held nets
-----------------

With fences in, timing-driven global placement stopped at its first timing iteration with ``[CRITICAL
RSZ-2008] buffering pin ...: wire step options empty`` and the process ended (``runs/placed_p_155c70a.rst``).
The pins it stopped on drive nets between regions, where a buffer has no legal place in either region. Holding
those nets as dont-touch during global placement lets it run through, and they are released afterwards::

   global_place: 1945 nets between modules held from the resizer
   global_place: fences dropped, 10 placement blockages restored

Why the chains
--------------

The first placement of run Q read -2.297 ns in the placed report while its own repair had ended at -0.836 ns.
The worst path ran through about 30 ``sg13g2_buf_1`` rebuffer cells in series, all within 40 um of each other
at (970 to 1,010, 845 to 880) um, which add 4 ns and drive nothing else. The placement held 301 rebuffer cells in
such chains. Removing them in a scratch session took the same database to -0.870 ns (TNS -119.9 to -66.9 ns,
derated, macro advance modelled). The flow now removes them after every setup repair and repairs again by
sizing and pin swaps only::

   place: 112 rebuffer cells in chains of three or more removed    (after the first repair)
   place: 204 rebuffer cells in chains of three or more removed    (after the repair on the legal placement)

Placement
---------

.. image:: placed_q_ce7f11d.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Run N (no fences)
     - Run P (fences, no timing)
     - Run Q
   * - Repair's start after ``repair_design`` (ns)
     - -1.542
     - -8.815
     - -6.579
   * - Placed setup with the macro advance (ns)
     - -0.356
     - -1.167
     - -0.859
   * - Placed TNS (ns)
     - -0.5
     - -133.9
     - -95.2
   * - Cells, cell area (um2)
     - 68,782, 945,184
     - 64,789, 906,752
     - 79,426, 1,072,194
   * - Utilization of the core
     - 58.3%
     - 57.3%
     - 61.2%

The worst placed path of run Q is a macro read into the read word's fold register (-0.859 ns, 4 endpoints), which
the clock tree's macro advance addresses. The lanes' own families follow at -0.44 ns. Timing-driven placement
kept 165,000 um2 more cells than run P's, most of them buffers of its own repair.

Floorplan checks on the placed database
---------------------------------------

``scripts/check_floorplan.py --legal`` on run Q's ``5_place.odb``: outline, utilization, side strips and module
regions pass. 57 nets between lanes cross a macro column north or south of the mid channel (4 at global
placement, all BIST broadcasts; the rest through repair buffers), and 7 lane nets reach outside their channel
through a repair buffer. Both stay listed misses.

Clock trees and global route
----------------------------

::

   cts  func   lane 0 to 3  insertion slow 3.77 to 3.87 ns  advance slow 0.907 to 1.094 ns  fast 0.365 to 0.431 ns
   cts  func          slow  setup wns  -1.034  tns  -223.1  failing 1154   hold wns  0.219
   cts  func          fast  setup wns   1.397                              hold wns  0.020
   cts  scan_shift    slow  setup wns   0.262                              hold wns  0.160
   cts  scan_shift    fast  setup wns   1.834                              hold wns  0.033
   repair_mode func: 0 rebuffer cells in chains of three or more removed

The worst func path after the tree is a macro read (lane 2, slot 2, ``A_DOUT[4]`` at 5.68 ns after its clock)
through four XOR levels of the parity check, each ``xnor2_1`` driving 30 to 40 fF. Global routing then failed::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          484086        336415           69.49%             1 /  4 / 2796
   Metal3          809535        393718           48.64%             1 /  1 / 181
   Metal4          803595        507450           63.15%             1 /  4 / 8707
   Metal5         1194333        420353           35.20%             8 /  2 / 594
   [INFO GRT-0018] Total wirelength: 14481640 um
   route: ERROR 10043 congested edges exceed the limit of 600

The wire length is 56% above run P's (9.30 m), and the placed wire length 23% above (7.67 m against 6.21 m after
legalization). The overflow lies across the whole north half (y = 1,000 to 1,400 um) at every x. Global
placement's own routability pass had already inflated the cells by 47.65% (run P: 27.22%) and kept 165,000 um2
more cells from its timing iterations. Timing-driven placement inside the fences therefore trades routability for
0.2 to 0.3 ns, and the flow goes back to placing the fences for wire length (``GPL_TIMING_DRIVEN = 0``) with the
chain removal of ce7f11d kept. Run Q was not routed in detail.
