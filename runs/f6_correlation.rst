Flow timing against sign-off timing on one database
===================================================

The flow's stage report of run U's final database (:doc:`final_u_no_eco`) read func setup -2.626 ns at the
slow corner, and sign-off's run on the same database read -3.185 ns. This record finds the two causes, shows
the flow's report agreeing with sign-off once both are taken out, and gives the changes that e609c08 made.

What was run
------------

- The database is run U's final database as the sign-off run of :doc:`final_u_no_eco` read it (scratch
  checkout at 73c3199), with the flow's extraction of it (``final.spef``, written by ``flow/report_final.tcl``)
  and sign-off's own files in its output folder (``parasitics/``, ``timing/func/slow_1p08V_125C/``).
- The flow's report is ``flow/report_final.tcl`` of e609c08, one mode and corner a session, run from that
  checkout with ``STAGE=final`` on that database, with two threads. It was run three ways: as at 9df9d9a
  (nominal capacitance, the library folder's Liberty), with the corner capacitance only, and with the corner
  capacitance and the platform's Liberty (the settings of e609c08).

Cause 1: corner wire capacitance
--------------------------------

Sign-off's SPEF of each corner is the same extraction as the flow's (the files differ in three bytes: the date
and the unit line), and its unit line carries the corner::

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

On the worst recovery path, net ``_002992_`` (driven by the reset mux ``_191534_``) has 0.2262 pF of wire in
the SPEF; the flow's report gave it 0.237 pF with its pins, sign-off 263.96 fF. The flow now reads each
extraction at its corner's capacitance (``flow/corner_rc.tcl``), and applies the same scales to the fitted
nominal estimates of placement, clock tree and global route (``flow/wire_rc.tcl`` over ``flow/set_rc.tcl``).
Resistance is not scaled, as in sign-off's files.

Cause 2: Liberty revision
-------------------------

Sign-off times the standard cells with the flow platform's views (``sg13g2_stdcell_*`` revision 0.1.3); the
flow read the library folder's revision 0.1.4. Their delay tables agree to about 1e-5 ns, but revision 0.1.4
gives input pins a capacitance range (for example 0.00238 to 0.00269 pF where 0.1.3 gives 0.00256 pF), and the
timer takes the top of the range for setup. With the corner capacitance alone, every stage of the worst setup
path was 1 to 3% slower than in sign-off (data path 10.017 ns against 9.874 ns). ``SLOW_LIB``, ``FAST_LIB``
and ``TYP_LIB`` now name the platform's copies.

Figures
-------

Worst slack in ns, run U's final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Flow, as at 9df9d9a
     - Flow, corner capacitance, library folder's Liberty
     - Flow, e609c08 (corner capacitance, platform Liberty)
     - Sign-off
   * - func setup, slow
     - -2.626
     - -3.359
     - -3.185 (TNS -2,180.709)
     - -3.185154
   * - reset recovery, slow
     - -0.828
     - -1.363
     - -1.306
     - -1.3058
   * - func hold, slow
     - 0.228
     - 0.224
     - 0.270
     - 0.26994
   * - func setup, fast
     - 1.374
     - 1.405
     - 1.457
     - 1.441718
   * - func hold, fast
     - 0.040
     - 0.044
     - 0.055
     - 0.055403

With e609c08's settings the flow and sign-off agree on the worst func path (the same lane 0 sweep slot to read
word path, to the picosecond at the slow corner) and within 16 ps at the fast corner.

The scan modes, e609c08's settings against sign-off (the scan_capture fast session was not run)::

   check                     flow     sign-off
   scan_shift setup slow    -0.281    -0.281295
   scan_shift hold slow      0.057     0.056575
   scan_shift setup fast     1.807     1.807196
   scan_shift hold fast     -0.022    -0.02208
   scan_capture setup slow  -0.281    -0.281295
   scan_capture hold slow    0.053     0.05265

The typical corner is not timed by the flow's report; sign-off's typical figures were not compared.

Run V's routed database at the corner capacitance
-------------------------------------------------

Run V's routed database (:doc:`run_v_8bb8e7d`), timed again by the same script with the corner capacitance
and the library folder's Liberty (the platform's views were not yet in use for this read)::

   report: route  func          slow  setup wns   -1.961 tns  -1753.828 failing  1802  hold wns  0.212
   report: route  func          fast  setup wns    1.234                                 hold wns  0.043
   report: route  scan_shift    slow  setup wns   -0.055 tns     -0.082 failing     3  hold wns  0.141
   report: route  scan_shift    fast  setup wns    1.862                                 hold wns -0.004 failing 1
   report: route  scan_capture  slow  setup wns   -0.055 tns     -0.082 failing     3  hold wns -0.013 failing 1
   report: route  scan_capture  fast  setup wns    1.862                                 hold wns -0.004 failing 1

At nominal capacitance the same database read -1.371 ns. Every run before e609c08 optimized the slow corner
at nominal capacitance, so each stage's setup figure in the earlier records is about 0.6 ns better than
sign-off would read it at that stage.

What changed
------------

e609c08: ``flow/corner_rc.tcl`` (scales: slow 1.12, fast 0.88, typical 1.0; stops on a SPEF whose unit line is
not ``*C_UNIT 1 PF`` and on an unknown corner), ``flow/wire_rc.tcl`` (stops on a line of ``set_rc.tcl`` it
does not parse and on a one-corner session that loaded two corners' views), the report, ECO and hand-off SPEF
reads, the platform's Liberty views, and the stamps of every stage that reads the wire RC. Each stop was seen
once on a bad input (a SPEF in fF, corner ``bogus``, a ``set_layer_rc -layer Metal9`` line, slow and fast views
in one session).
