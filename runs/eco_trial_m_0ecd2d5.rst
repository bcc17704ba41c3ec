ECO trials on run M's routed database
=====================================

The timing ECO stage (``flow/eco.tcl``) had never run on a routed database. These trials ran its func:slow
session on a copy of run M's ``7_route.odb`` (:doc:`routed_m_8bf6043`, 772 router markers), on 6 threads:
``make -o DIR/7_route.odb DIR/7_eco.odb BUILD_DIR=DIR ECO_SESSIONS=func:slow NUM_THREADS=6`` from the working
tree, with DIR a scratch folder holding only that database.

Trial 1: the timer saw no wires (eco.tcl of 6469d17)
----------------------------------------------------

::

   eco func slow: before
   worst slack max 0.332
   worst slack min -0.462
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0098] No setup violations found

The flow's report of the same database, extracted with the kit's rules, reads -4.746 ns. The session called
``extract_parasitics``, which does not annotate the timer by itself; the report stage writes and reads back a
SPEF. The trial was stopped. Since 0ecd2d5 the session writes and reads the SPEF of each extraction.

Trial 2: one endpoint repaired (ECO_SETUP_TNS_PCT = 0)
------------------------------------------------------

With the SPEF read, the session saw -4.746 ns and 1,173 failing endpoints, but ``repair_timing -repair_tns 0``
worked on one of them (``Repairing 1 out of 1173``). The trial was stopped; the setting is 100 since 0ecd2d5.

Trial 3: repair, then the router stops (0ecd2d5)
------------------------------------------------

::

   eco func slow: 3 clock buffer copies made for a fanout limit of 8
   eco func slow: 25 clock buffer copies made for a spread limit of 300 um
   [INFO RSZ-0034] Found 23 slew violations.
   [INFO RSZ-0036] Found 111 capacitance violations.
   [INFO RSZ-0038] Inserted 8 buffers in 134 nets.
   [INFO RSZ-0094] Found 1173 endpoints with setup violations.
          0* |  0 |   0 | 0 | 0 |   0 | +0.0% | -4.746 | -1126.7 | -594.9 | 1173
       final |  0 | 780 | 0 | 0 | 255 | +0.1% | -3.179 |  -765.3 |  -11.3 |   49
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 37 endpoints with hold violations.
        0 | 0 |  0 | 0 | +0.0% | -0.340 | -6.953 | u_result_fifo.g_entry[7].stored[9]$_DFF_P_/SCD
    final | 0 | 37 | 0 | +0.0% |  0.038 |  0.000
   eco func slow: 3342 nets touched, 3269 wires stripped

Setup repair took the worst slack from -4.746 to -3.179 ns and the failing endpoints from 1,173 to 49, by sizing
780 cells up and swapping pins on 255; every attempt to rebuffer failed (``RSZ-0075 makeBufferedNet failed``,
many times), so the long detoured nets kept their drivers. Hold at the slow corner was repaired with 37 buffers.
These figures are the repair's own estimate, before the touched nets were routed again.

The detailed route then stopped at the start of its first pass::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2539.68, 945.84) end=(2549.28, 946.26), layer Metal3
                    on net m_axis_tdata[16]
   (64 nets in all)

Each such net's wire is orthogonal when decoded from the database: ``m_axis_tdata[16]`` has a Metal3 path from
(2,539.68, 946.26) extended to the pin at (2,549.28, 946.26) and a second Metal3 path from (2,539.68, 945.84)
to (2,539.68, 946.26). The router joins the start of one path to the extended end of the other. All 64 nets
are among the 4,966 nets of the database that have an extended point (a stub onto an off-grid macro or block
pin).

Trial 4: those nets stripped (205cd31)
--------------------------------------

Stripping the wires of all 4,909 nets with an extended point, besides the 3,269 touched ones, let the router
start, but its first pass took 37 minutes and ended at::

   [INFO DRT-0199]   Number of violations = 1042638.
   Short          Metal1 4825  Metal2 47003  Metal3 461101  Metal4 136106  Metal5 103047
   Min Area       Metal2 180315  Metal3 36731  Metal4 12725

against 48,716 after the first pass of run M's whole route. The trial was stopped and the change reverted
(fcdcba1). Why the router did so much worse than on an empty database was not found. Run M's routed database holds
global-route guides for all of its 73,047 signal nets (read afterwards), so the stripped nets did not lack
guides in the database; whether the ECO session's incremental global route changed them was not checked.

Trial 5: the same database routed again unchanged
-------------------------------------------------

A scratch session read run M's ``7_route.odb``, blocked the Metal5 pin rows as the flow does, and ran
``detailed_route -droute_end_iter 1`` on 6 threads with nothing changed and nothing stripped. It raised no
DRT-1010 and ended with 771 violations (772 before) in under seven minutes. The error of trial 3 therefore
comes from what the ECO session changes before its route (the incremental global route, the clock and repair
buffers, the legalization, or the stripping of the touched nets), not from the routed database alone; which of
these was not found.

Trial 6: rewired and removed cells counted too
----------------------------------------------

Setup repair swaps pins without moving a cell, and the session compared only master and place, so the nets of
swapped pins kept wires that ran to the wrong pins. Counting each cell's orientation and pin connections, and
the nets of removed cells, raised the touched nets from 3,342 to 6,730, but the router still stopped at the
start of its first pass with DRT-1010 (``net28921`` and others at the east pins of lane 0's slot 1 macro).

Trial 7: extraction in a session of its own (37a0aa3)
-----------------------------------------------------

Trial 5 routed without extracting first, trials 3 and 6 extracted in the same session. With the extraction
moved into a child session (``flow/extract.tcl``) whose SPEF the ECO session reads, the router ran its first
pass without DRT-1010 and ended it after 6 minutes at 21,233 violations, against 48,716 after the first pass
of run M's whole route. The later passes ended at 4,450, 3,707, 909, 821, 813, 810 and 810 (run M's route
had left 772; 707 shorts, 93 spacing and 10 cut-spacing markers at the end), and the session, 2,009 s in all,
timed its own result from a fresh extraction::

   eco func slow: before   worst slack max -4.746   worst slack min -0.292   tns max -601.482
   eco func slow: after    worst slack max -3.326   worst slack min  0.049   tns max  -29.412

The after-figures come from an extraction in the same session, for which RCX defined its own corner
(``MinMax0``) from the same model index 0 as the flow's corner ``X``; since 4defa27 the session reads them from
the same child extraction as the before-figures. The session wrote its database and then stopped on its last line with ``invalid command name "corner:"``;
eco.tcl had been edited (comments only) while it ran, which is the likely cause, not confirmed. Only the
func:slow session was tried; the fast session, the finish stage and sign-off were not run on the result.

What follows
------------

The ECO sessions and the antenna repair after routing (which reroutes the same way) stay off by default until
both ECO sessions and the finish stage have run through on one database. Run M's slack, electrical and antenna misses therefore stand as
listed. What the trials did show: with the SPEF read and every endpoint repaired, sizing alone removes most of
the failing endpoints but not the worst slack, which needs the detoured nets rebuffered or rerouted.
