Run L: clock tree and routing of run K
======================================

Run L took run K's placed database (RTL of 1e23f2e, :doc:`placed_timing_1e23f2e`) through the clock tree of
commit 0593dc1 and the routing stage of commit 0570fa4. The clock tree ran on 6 threads with ``make gds``
in a checkout of 455fb69, whose clock-tree scripts equal those of 0593dc1. It repaired func and mbist with both
corners in one session, as ``SINGLE_CORNER_MODES="scan_capture scan_shift"`` gives. Routing ran on 12 threads
with ``make gds NUM_THREADS=12 SINGLE_CORNER_MODES="scan_capture scan_shift" -o build/flow/6_cts.odb -o
build/flow/5_place.odb`` in a checkout of 0570fa4.

Clock tree
----------

The stage took 218 s for the functional trees, 137 s for the shift trees and about 9 minutes for the repairs
in each mode (``reports/clock_advance.txt``)::

   func   lane 0  insertion slow 3.261 ns  advance slow 1.125 ns  fast 0.415 ns
   func   lane 1  insertion slow 3.260 ns  advance slow 1.135 ns  fast 0.458 ns
   func   lane 2  insertion slow 3.208 ns  advance slow 1.006 ns  fast 0.451 ns
   func   lane 3  insertion slow 3.248 ns  advance slow 1.024 ns  fast 0.460 ns
   shift  group 0  register branch latency fast 1.106 to 1.129 ns
   shift  group 3  register branch latency fast 1.100 to 1.137 ns
   repair_mode scan_shift: hold buffers 8034 um2, 0.80% of cell area

Timing after the tree with placement parasitics, each mode one corner per session (``reports/timing_cts.txt``)::

   cts  func          slow  setup wns   -0.274 tns  -21.142 failing 197  hold wns  0.192
   cts  func          fast  setup wns    1.429                           hold wns -0.130 failing 6
   cts  scan_shift    slow  setup wns    0.337                           hold wns  0.128
   cts  scan_shift    fast  setup wns    1.826                           hold wns  0.030
   cts  scan_capture  fast  setup wns    1.826                           hold wns  0.021

mbist gave the same figures as func. The six fast-corner hold misses run from timestamp inputs (ts_bin,
ts_ctrl, ts_pixel) into the ingress registers. Func had been repaired with both corners loaded, where the port
budgets follow the slow arrival, so the repair did not see them. Commit 75acaf9 repairs every mode one corner
per session, and the hold ECO stage of commit 583433e repairs them on the routed database. Neither has run on
this database.

The clock-tree stage of commit 0f0e24b, which repairs every mode one corner per session and shares its
clock-pin procedures through ``flow/common.tcl``, was run once more on run K's placement on 3 threads (``make
cts NUM_THREADS=3 -o build/flow/5_place.odb`` in a checkout of 0f0e24b). The trees came out identical, with
the same advance in every lane. The fast-corner hold misses are gone, at some cost in slow setup::

   cts  func          slow  setup wns   -0.424 tns  -22.041 failing 195  hold wns  0.192
   cts  func          fast  setup wns    1.339                           hold wns  0.027
   cts  scan_capture  fast  setup wns    1.826                           hold wns  0.021
   repair_mode scan_shift: hold buffers 8158 um2, 0.81% of cell area

Global route
------------

Two attempts with a capacity adjustment of Metal5 over the macros (0.55 and 0.3) were stopped after 37 and 26
extra iterations. Their logs showed ``GRT-0113 Underflow in reduce: cap, reducedCap: 0, 65533`` and Metal5
derated by -1040%: the region adjustment wrapped around on cells whose capacity was already zero and gave the
router more capacity over the macros, not less. Commit 0570fa4 instead blocks Metal5 along each macro's 112
supply pin rows while routing, which takes Metal5 from 1,253,013 to 1,082,853 tracks before derating (945,265
after) and lifts the obstructions after detailed routing.

With the pin rows blocked, global routing ran all 50 extra iterations in 53 minutes and stopped with
GRT-0116, congestion left on 530 edges::

   Layer     Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   Metal2      503680   313884     62.32%       0 /  1 /   2
   Metal3      737609   407909     55.30%       3 /  0 / 108
   Metal4      715613   346844     48.47%       0 /  2 / 184
   Metal5      945265   272737     28.85%       4 /  1 / 236
   Total      2902167  1341374     46.22%       7 /  4 / 530
   Total wirelength: 11710123 um

The first route had no overflow at 38.7% usage and 10.13 m of wire. Of the 430 congested cells in the report,
384 lie east of x = 1,000 um and most between y = 400 and 1,200 um, around the mid channel of lanes 2 and 3
and the east strip. Each overflow is one or two tracks. The Metal5 obstructions moved traffic that had crossed
the macros onto longer paths through the channels, which added 16% of wire. The next run can let detailed
routing take this small overflow (``global_route -allow_congestion``, with the flow still stopping on
guides above Metal5), or keep the obstructions only where the pads are, at the strap crossings.

Detailed routing, the hold ECO, antenna repair, fill, the GDS and sign-off of this run were not reached. The
placement picture is that of run K (:doc:`placed_timing_1e23f2e`).
