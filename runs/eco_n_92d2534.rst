ECO and finish on run N's routed database
=========================================

The timing ECO ran end to end for the first time, in eight sessions (every mode at the slow and the fast
corner), on run N's ``7_route.odb`` (:doc:`routed_n_ff60c3b`, 73 router markers). The finish stage then
repaired antennas on the result and routed again, filled the rows, and the GDS was streamed. Everything ran on 6
threads in a working tree whose ``build/`` held run N's flow folder.

How the run was made
--------------------

The first two sessions ran as ``make -o build/flow/7_route.odb eco ECO_SESSIONS="func:slow func:fast
scan_shift:slow scan_capture:slow mbist:slow scan_shift:fast scan_capture:fast mbist:fast" NUM_THREADS=6`` with
``flow/eco.tcl`` of d2f210f. The list stopped at the third session and twice more later (below). After each fix
the sessions left were run by the same loop, with make's environment, on the work database that the last good
session had written, rather than again from ``7_route.odb``. So the database is not exactly what ``make eco`` at 92d2534
gives from scratch: its func sessions ran without the renaming of 2171917, and with rebuffering and buffer
removal allowed (neither changed anything there). The finish stage and the GDS ran as ``make -o
build/flow/7_route.odb -o build/flow/7_eco.odb finish FINISH_ANTENNA_REPAIR=1 NUM_THREADS=6``, then ``gds``.

What stopped the sessions
-------------------------

A second copy of a spread clock buffer. The scan_shift slow session stopped at once::

   eco scan_shift slow: 0 clock buffer copies made for a fanout limit of 8
   Error: eco.tcl, 162 invalid command name "NULL"

func:slow had given the far loads of 71 spread leaf nets a copy named ``<buffer>_near``. One leaf's remaining
loads still spread over more than 300 um, so the next slow session made a second copy of the same name, and
``dbInst_create`` returned NULL. Since 2171917 a further copy is numbered (``_near2``).

Rebuffering from the global route. The mbist slow session stopped in setup repair::

   [WARNING RSZ-0075] makeBufferedNet failed for driver _136692_/Y   (29 times; in func:slow up to the
                                                                      message limit of 1,000)
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_136838_/Y' and net '_042185_' at grid
                    (1306800, 118800): found route to 1 pins, expected 2

With ``-skip_buffering`` (1c20555) the next attempt crashed in a buffer removal::

   Signal 11 received
    3# rsz::Resizer::stitchTrees(...)
    4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    6# rsz::UnbufferMove::doMove(sta::Path const*, float)

Every move that builds a net's tree from its global route fails on the routed database, so since 92d2534 the
setup repair of the ECO sizes cells and swaps pins only (``-skip_buffering -skip_buffer_removal
-skip_gate_cloning``). No session had inserted a buffer by rebuffering before either.

Names that the SPEF could not place. Run N's routed database has 178 nets named like an instance (the clock-tree
stage's balance and trunk buffers), and every session before 2171917 printed ``[WARNING STA-1652] ... pin
shift_balance30696:8 not found`` up to the message limit, so those clock nets were timed without parasitics.
Since 2171917 each session renames them before its extraction, as the finish stage did. The route stage's
figures below still carry that fault; the final ones do not.

The ECO sessions
----------------

Each session's figures come from its own child extraction before and after its repair and route (``eco MODE
CORNER: before`` and ``after`` in ``7_eco_MODE_CORNER.log``). Setup is at the session's corner.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Changes
     - Markers after
     - Seconds
   * - func:slow
     - -1.943 to -0.867
     - -245.2 to -33.5
     - 0.107 to 0.124
     - 71 clock buffer copies, 4 buffers, 690 cells sized, 231 pin swaps
     - 186
     - 1,774
   * - func:fast
     - 1.514
     - 0
     - -0.016 to 0.029
     - 7 hold buffers
     - 173
     - 806
   * - scan_shift:slow
     - -0.217 to 0.321
     - -0.550 to 0
     - -0.181 to 0.019
     - 1 clock buffer copy, 1 buffer, 3 cells sized, 17 hold buffers
     - 175
     - 948
   * - scan_capture:slow
     - 0.321
     - 0
     - -0.084 to 0.053
     - 8 hold buffers
     - 174
     - 942
   * - mbist:slow
     - -0.867 to -0.739
     - -33.6 to -18.6
     - 0.138 to 0.134
     - 118 cells sized, 195 pin swaps
     - 174
     - 1,041
   * - scan_shift:fast
     - 1.771
     - 0
     - -0.113 to -0.013
     - 32 hold buffers
     - 175
     - 807
   * - scan_capture:fast
     - 1.772
     - 0
     - -0.081 to -0.022
     - 57 hold buffers
     - 181
     - 775
   * - mbist:fast
     - 1.311
     - 0
     - 0.037
     - none, route skipped
     - 
     - 97

The eight sessions took 7,190 s (the three that stopped took about 300 s more). Each session's detailed route
ended at 173 to 186 markers, about 100 more than run N's route had left, and its later passes took few of them
away. The hold repairs ended at +0.030 ns or more in their own estimate, but two fast sessions read -0.013 and
-0.022 ns once their changes were routed and extracted. No ``insert_buffer -load_pins`` step mends such leftovers
yet.

Finish
------

``check_antennas`` found 505 nets over the rule on the ECO's database (run M's: 455). ``repair_antennas``
inserted 753 diodes in its first round and 5 diodes and 7 jumpers on 6 nets in the later ones, and 5 nets stay
over the rule (``antenna_final.rpt``, one clock net and four signal nets). The router warned
``[WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed
routing``. The detailed route that followed went from 14,098 to 2,582, 1,518, 865, 839, 821 and 803 markers in
its passes (``finish: antennas repaired and rerouted at 1387 s``), 680 of them shorts, 631 on Metal5 and 153 on
Metal4, all but 43 between x = 1,600 and 2,400 um. The stage took 1,419 s, and its eight report sessions took
another 10 minutes. The GDS was streamed in 10 s.

.. image:: eco_n_final.png

The picture of ``final.odb`` was drawn by the finish stage's report (``flow/report_final.tcl``).

Before and after
----------------

Extracted with the kit's rules, one corner a session: the route stage's report of ``7_route.odb`` and the finish
stage's report of ``final.odb``. mbist reads as func in both.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns), route
     - final
     - Setup TNS (ns), route
     - final
     - Hold WNS (ns), route
     - final
   * - func, slow
     - -1.943 (805 failing)
     - -0.728 (133)
     - -245.2
     - -28.2
     - 0.107
     - 0.163
   * - func, fast
     - 1.330
     - 1.144
     - 0
     - 0
     - 0.015
     - 0.035
   * - scan_shift, slow
     - -0.214 (3)
     - 0.405
     - -0.442
     - 0
     - -0.176 (13)
     - 0.103
   * - scan_shift, fast
     - 1.580
     - 1.809
     - 0
     - 0
     - -0.126 (25)
     - 0.006
   * - scan_capture, slow
     - -0.214 (3)
     - 0.405
     - -0.442
     - 0
     - -0.200 (21)
     - 0.049
   * - scan_capture, fast
     - 1.580
     - 1.809
     - 0
     - 0
     - -0.126 (55)
     - -0.020 (1)

.. list-table::
   :header-rows: 1

   * - Figure
     - Route
     - Final
   * - Router markers
     - 73
     - 803
   * - Nets over the antenna rule
     - not checked (505 after the ECO)
     - 5
   * - Hold buffers (``hold_buffer_area.py``)
     - 
     - 1.19% (12,282 of 1,032,957 um2)

The worst func path is now lane 3's slot 3 macro to its BIST mismatch register (-0.728 ns), and then lane 2's read
word to sweep slot 0 (-0.651 ns).

Own checks
----------

Each ran alone on one thread on ``final.odb`` beside the sign-off run, as ``make -o build/flow/7_route.odb -o
build/flow/7_eco.odb CHECK NUM_THREADS=1``, because ``make own-checks`` calls make again without the ``-o``
options and would have rebuilt the ECO. All six passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hold-buffers
     - PASS, 1.19% of cell area
   * - floorplan-targets
     - PASS, 0 failed; 1,977 cells in the west strip and 3,809 in the east strip, all within 60 um of their pins
   * - scan-chains
     - PASS, 16 chains, 354 to 359 flops (1.39%)
   * - reset-xcheck
     - PASS
   * - scan-sim
     - PASS, every check of the Icarus and Verilator runs; both agree on all 17,121 capture bits
   * - shift-ir
     - PASS, worst quarter 61.39 mW; VDD 0.421% at the load and 0.526% at 1.25 times, VSS 0.509% and 0.636%

Sign-off
--------

``signoff run signoff/yaupon_pkt.toml -j 5 --out DIR`` ran from the working tree at
92d2534 (the later commits change only make defaults and documents) on ``final.odb`` and ``final.gds``, on 5 jobs
so that the own checks had the sixth thread. The lock item read N/A, because that checkout has no lock to compare
with. Its timing items, extracted by sign-off at maximum and minimum RC::

   OPEN  slack   76 of 78 items passed
         fail setup/func/slow_1p08V_125C: -0.90214 ns, g_lane[3].u_lane.g_memory[3].u_sram.u_macro/B_DOUT[0] to
              g_lane[3].u_lane.g_bist_slot[3].port_b_mismatch[0]$_DFF_PN0_/D; 392 of 13620 endpoints miss,
              by 83.15 ns in all
         fail setup/mbist/slow_1p08V_125C: the same

Every hold item passed, in every mode at every corner. Worst slack by mode and corner (ns, from the run's
``report.json``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func, mbist
     - -0.902
     - 0.660
     - 1.273
     - 0.157
     - 0.111
     - 0.059
   * - scan_shift
     - 0.243
     - 1.339
     - 1.899
     - 0.156
     - 0.094
     - 0.029
   * - scan_capture
     - 0.243
     - 1.339
     - 1.899
     - 0.123
     - 0.042
     - 0.018

The flow's own report read scan_capture fast hold at -0.020 ns, where sign-off reads +0.018 ns.

The run took 67 minutes and ended in ``SIGNOFF FAIL yaupon_pkt (not signed off): 21 passed; failed: record; open:
routing, antenna, drc, lvs, slack, clocks, electrical``. The record item failed only because the run was not
recorded: its figures differ from run M's row of ``runs/signoff.csv`` (setup -0.902 against -5.530 ns, hold
+0.018 against -0.476 ns, cell area, wire length, excepted endpoints). The open items against run M's
sign-off run:

.. list-table::
   :header-rows: 1

   * - Item
     - Run M, no ECO
     - Run N, ECO and antenna repair
   * - slack
     - func and mbist setup -5.53 ns (1,457 endpoints), hold up to -0.48 ns
     - func and mbist setup -0.902 ns (392 endpoints, 83.15 ns in all), every hold item met
   * - antenna
     - 455 nets
     - 5 nets, worst ratio 291.5 against 200 on Metal4
   * - routing
     - 536 Metal5 and 68 Metal4 shorts
     - 281 shorts; 540 Metal5 and 87 Metal4 short markers, 49 spacing, 8 cut
   * - drc
     - 46 markers
     - 53 markers: 25 M4.b, 14 M5.b, 9 V4.b, 5 M5.e
   * - lvs
     - 52 shorts
     - 49 shorts
   * - clocks
     - clock slew up to 194 ps against 150 ps (typical) on 12 pins
     - up to 336.67 ps on 29 of 5,711 pins, in every mode
   * - electrical
     - slew up to 5.22 ns, capacitance up to 297 fF
     - slew up to 3.82 ns on 37 pins, capacitance up to 231 fF on 114 pins (slow corner)

Every other item passed, among them placement, grid, power, ir, equiv, rtl, gatesim, crossings, corners,
parasitics, sdc and goals.

What failed or was not run
--------------------------

- Func setup still misses by 0.728 ns with 133 endpoints, because sizing alone does not shorten the detoured nets
  over the macro columns, and rebuffering does not work on the routed database.
- The antenna repair's route left 803 markers against run N's 73. Six passes are too few for 758 diodes in the
  congested columns; the route, DRC and LVS items therefore stay open.
- scan_capture misses fast hold by 0.020 ns at one endpoint.
- The final report lists slew, capacitance and fanout misses (``electrical_final_func.rpt``). Its worst clock
  fanout, ``clkbuf_3_2_0_core_clk`` with 15 loads, is 5 balance buffers and 10 antenna diodes (read from
  ``final.def``), which the flow's timer counts as loads.
- The typical-corner clock slew on the mbist registers rose from 194 to 337 ps. Whether the spread-buffer copies
  or the diodes on the clock nets caused it was not checked.
- The run was not repeated from ``7_route.odb`` with the scripts of 92d2534, and ``make own-checks`` itself was
  not run.
