Clock trees by structure
========================

These three runs developed the clock-tree stage of commit 0593dc1 on the placed database of run I (RTL of
842fd90, placed WNS -0.715 ns with the macro advance modelled). Each was ``make cts NUM_THREADS=4 -o
build/flow/5_place.odb`` in a scratch checkout. The first was stopped from outside after 24 minutes, in scan
hold repair; the second and third ran to the end in 21 and 20 minutes.

Cause
-----

In the trial (:doc:`cts_trial_d7cc345`) the tree builder balanced every branch up to the slowest one, so the
registers sat at about 5.1 ns of insertion delay, and delay cells ahead of each register mux then clocked the
macros early. With 5% derates on large unshared insertion delays, func setup lost about 1.5 ns to the tree.
In shift the delay cells sat on the core_clk input of the muxes only, so one group's subtrees differed by about
2 ns, and scan hold could not be repaired. Two smaller causes were found on the way. The scan constraints
matched only ``sg13g2_sdfrbpq_1``, so scan flops that repair had resized lost the scan-enable window and showed
false hold misses on their SCE pins. With both corners loaded in one session, the shift clocks took the slow
corner's latency up to their stagger gates at the fast corner too, which showed a -0.131 ns hold miss as
-0.729 ns.

Fix
---

- ``flow/cts.tcl`` builds the functional trees with ``-no_insertion_delay``, buffers the wire from each clock
  pin to its tree root (it cost 0.96 ns unbuffered), brings the shared units' small branches to the mean
  arrival with 40 cells, and moves each lane's macro mux to the nearest tree net upstream that arrives early
  enough. It stops if any lane's advance is under 0.85 ns slow or 0.35 ns fast.
- ``flow/cts_shift.tcl`` builds the shift trees afterwards and brings every register branch of all four groups
  to one latency at the fast corner, with cells on the shift inputs of the muxes only.
- ``flow/repair_mode.tcl`` repairs func too, and setup as well as hold, with the scan modes one corner per
  session. ``flow/report_final.tcl`` reports every mode one corner per session.
- ``constraints/scan.tcl`` matches every drive strength of the scan flops and clock gates.

Figures
-------

Run 3, with the scan modes timed one corner per session (``reports/clock_advance.txt``)::

   func   lane 0  insertion slow 3.368 ns  advance slow 1.145 ns  fast 0.439 ns
   func   lane 1  insertion slow 3.331 ns  advance slow 1.130 ns  fast 0.454 ns
   func   lane 2  insertion slow 3.327 ns  advance slow 0.988 ns  fast 0.468 ns
   func   lane 3  insertion slow 3.494 ns  advance slow 0.973 ns  fast 0.425 ns
   shift  group 0  register branch latency fast 1.104 to 1.137 ns
   shift  group 3  register branch latency fast 1.105 to 1.137 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial (d7cc345, placed -0.817 ns)
     - Run 3 (842fd90, placed -0.715 ns)
   * - func setup, slow
     - -2.279 ns, TNS -1,698.5 ns
     - -0.867 ns, TNS -132.8 ns
   * - func hold, slow and fast
     - 0.169 and 0.030 ns
     - 0.258 and 0.031 ns
   * - scan_shift hold, slow and fast
     - -0.829 and -1.375 ns, not repaired
     - 0.040 and 0.034 ns
   * - scan_capture hold, slow and fast
     - -1.276 and -1.375 ns, not repaired
     - 0.036 and 0.031 ns
   * - scan setup, slow
     - -1.029 ns
     - +0.056 ns
   * - Hold buffers
     - 0.40%, func and mbist only
     - 0.80% over all modes
   * - Register insertion delay, slow
     - about 5.1 ns
     - 3.33 to 3.49 ns

The advance comes out at 0.97 to 1.15 ns at the slow corner because the fast-corner floor of 0.35 ns binds and
a tap moves the advance by 0.2 to 0.4 ns a level. The worst functional path after the tree runs inside lane 2
from a group-0 register to a group-1 register. The tree costs it about 0.2 ns, of which about 0.11 ns is the
5% derate on the mux and subtree that the two groups do not share. Func TNS grew from -57.9 ns placed to
-132.8 ns, because setup repair after the tree works on the worst endpoint only. The electrical report still
shows slew misses of up to 1.55 ns against 0.38 ns on macro BM, BIST_BM and DIN pins, which are data and tie
nets. These runs were judged with placement parasitics only, and the scan-mode figures in the table come from
single-corner sessions of a scratch script, made before ``flow/report_final.tcl`` changed to single corners.
