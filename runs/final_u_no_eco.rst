Run U's back half without ECO sessions: finish, GDS and a full sign-off run
===========================================================================

This run takes run U's routed database (:doc:`run_u_662389e`, 0 router markers) through the finish stage, the
GDS and a full ``signoff run``, without any timing ECO session, to judge the classes other than timing on the
lane-core floorplan for the first time. It was made in a scratch checkout at 73c3199 (the flow of run U's
record), whose build folder was a copy of the main build, with::

   make -o build/flow/7_route.odb gds ECO_SESSIONS= ROUTE_THREADS=4 NUM_THREADS=8
   signoff run signoff/yaupon_pkt.toml -j 3

With no session listed the ECO stage copies the routed database unchanged. The scratch checkout has no lock to
compare, so the sign-off run is not the block's sign-off, and its figures were not recorded into
``runs/signoff.csv``.

.. image:: final_u_no_eco.png
   :alt: Final database of run U without ECO sessions

Finish
------

::

   [INFO ANT-0002] Found 76 net violations.
   [INFO GRT-0015] Inserted 93 diodes.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO DRT-0199]   Number of violations = 2461.
   [INFO DRT-0199]   Number of violations = 265.
   [INFO DRT-0199]   Number of violations = 153.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 2 net violations.
   [INFO DPL-0001] Placed 384610 filler instances.
   finish: done in 1324 s

Antenna repair took 76 nets to 2 with 95 diodes, and the detailed route of the repair ended at 0 markers in four
passes. The stage report of the final database (extracted, one corner a session)::

   report: final  func          slow  setup wns   -2.626 tns  -1504.895 failing  1844  hold wns    0.228
   report: final  func          fast  setup wns    1.374                                 hold wns    0.040
   report: final  scan_shift    slow  setup wns   -0.090 tns     -0.090 failing     1  hold wns    0.014
   report: final  scan_shift    fast  setup wns    1.699                                 hold wns   -0.049 failing 3
   report: final  scan_capture  slow  setup wns   -0.090 tns     -0.090 failing     1  hold wns   -0.015 failing 5
   report: final  scan_capture  fast  setup wns    1.699                                 hold wns   -0.053 failing 23

Hold buffers are 0.43% of the cell area (941,406 um2).

Sign-off run
------------

::

   SIGNOFF FAIL yaupon_pkt (not signed off): 21 passed; failed: routing, drc, lvs, clocks, record; open:
   antenna, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Routing, DRC, LVS and clocks fail only because nothing fails under their rows in ``signoff/pending`` any more
("nothing fails under the pending row ...: remove the row"): on this database the sign-off routing check, the
kit's DRC decks (9,093 s into the run), LVS and the clock checks (slew at every corner included) pass. Run M
had 46 DRC markers and 52 LVS shorts. Record fails because ``runs/signoff.csv`` still holds run M's figures.
Grid, power, IR and parasitics pass. The classes left open:

- antenna: 2 nets, net1201 on Metal4 (ratio 209.09 against 200) and net5184 on Metal4 at a repair buffer's
  input (444.21).
- electrical: 123 pins over the slew limit at the slow corner (worst 3.62 ns against 2.507 ns), 185 pins over
  the capacitance limit (worst 427.8 fF against 300 fF on ``u_ingress.g_dispatch_lane[2].bin[10]``, and macro
  outputs up to 88.98 fF against 64 fF).
- slack: func and mbist setup -3.185 ns (1,930 of 13,620 endpoints, lane 0's sweep slot to read word), reset
  recovery -1.306 ns (core reset into the result FIFO's read synchronizer), scan_shift and scan_capture setup
  -0.281 ns (scan_en to a stagger gate) and fast hold -0.022 ns.

The sign-off timing reads func setup 0.56 ns worse than the flow's own report of the same database (-3.185
against -2.626 ns), so the flow's report and sign-off do not agree within 50 ps (finding F6); the cause was not
traced in this run.

Floorplan check on the final database (``make floorplan-targets`` in the same checkout): utilization, outline,
macros, pins, layers, grid layers, chains and side strips pass; module regions fail on the four stagger gates
that the tree builder moved (R34), macro crossings on 69 nets between lanes (scan hops, as on run T's
placement), and lane nets on 80 nets of one lane that reach outside their channel (53 of them in lane 3),
against 7 on run T's placement.
