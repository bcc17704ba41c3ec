First detailed route
====================

This run took run I's placed database (RTL of 842fd90, :doc:`placed_timing_842fd90`) through the clock tree of
commit 564412c and into detailed routing, with ``make gds NUM_THREADS=8 HOLD_MODES=mbist -o
build/flow/5_place.odb``. Hold repair in the scan modes was left out, as in the trial, because the shift
subtrees were not balanced yet (:doc:`clock_tree_0593dc1` fixed that later). It was stopped in the eleventh
detailed-routing iteration, when the violations had become Metal5 shorts that the router cleared only slowly.

Clock tree
----------

The trees of commit 564412c (delay cells ahead of the register muxes) gave the following, with placement
parasitics and both corners loaded in one session::

   cts  func          slow  setup wns   -1.107 tns   -239.193 failing   785  hold wns    0.082
   cts  func          fast  setup wns    1.171                               hold wns    0.012
   cts  scan_capture  fast  setup wns    1.631                               hold wns   -1.354 failing  4064

Global route
------------

Global routing converged with no overflow after 21 minutes, with usage of 57.5% on Metal2, 44.9% on Metal3,
45.5% on Metal4 and 21.5% on Metal5, and 10.13 m of wire. Antenna repair ahead of detailed routing took 1,130
violations to none in four iterations. Setup with global-routing parasitics read -7.698 ns against -1.103 ns
with placement parasitics on the same database. That difference was not explained before the run was stopped.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
   * - 0
     - 61,747 (Metal2 shorts 19,719, Metal2 spacing 11,463, Metal5 shorts 6,131)
   * - 1
     - 28,852
   * - 2
     - 25,929
   * - 3
     - 4,114
   * - 4
     - 2,988
   * - 7
     - 2,742 (Metal5 shorts 2,627, Metal5 spacing 112, Metal4 3)
   * - 10
     - 2,155

The first iteration took 21 minutes and later ones 2 to 7 minutes each on 8 threads. The Metal2 violations were
gone by the fourth iteration. What remained were Metal5 shorts over the macros. Each macro is turned, so its
Metal4 supply pins run east-west, across the TopMetal1 straps. Every crossing carries a stacked via with a
6.0 x 4.4 um Metal5 pad, about 400 per macro, over about half of the macro's height. The global router counts
capacity at the edges between its cells, where these short pads do not show, so it sent more nets east-west
over the macros than Metal5 could carry.

The fix is in ``flow/common.tcl`` (commit 8063cb5): global routing keeps 45% of Metal5's capacity over each
macro. The Metal2 adjustment, which had been raised to 0.45 for the first iteration's Metal2 violations, went
back to 0.35. Antenna repair, fill, the GDS and sign-off were not reached in this run, and no layout picture
of it exists.
