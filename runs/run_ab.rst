Run AB: a clean ``make signoff`` with the reordered ECO
=======================================================

Run AA's func slow ECO session kept 0.115 of the 0.446 ns of setup that its sizing estimated, and the scan_capture
slow session after it moved leaf clock buffers that no later session timed. Run AB puts the scan_capture slow
session ahead of func slow, adds a second func slow session, buffers macro outputs over the margin in every
session (f8558cb), and builds the block with one ``make signoff NUM_THREADS=8 ROUTE_THREADS=10`` from synthesis
in an empty build folder at f8558cb, as a clean checkout would. Beside it, scratch builds probed timing-driven
global placement and the ECO's sizing estimate.

Stages
------

::

   synthesis        same netlist as run AA (1_synth.v identical)
   placement        setup -0.735 ns (run AA -0.735); chain removal 149 and 94 cells (run AA 149 and 89)
   clock tree       func slow -0.981 ns (TNS -104.0 ns, 770 endpoints), as run AA
   global route     0 congested edges; -3.362 ns before repair; -1.446 ns after repair (TNS -487.5 ns;
                    run AA -1.292 ns), hold -0.317 ns
   detailed route   0 markers after 12 passes (54,693 / 29,792 / 29,350 / 1,812 / 201 / 62 / 2 / 1 / 1 /
                    1 / 1 / 0); route stage 4,800 s
   routed           func slow -1.327 ns (TNS -288.6 ns, 1,018 endpoints; run AA -0.998 ns)

Run AB and run AA share the netlist and the tree's timing to the digit, but not the placement: five more
rebuffer cells were removed in the placement stage's second pass. From there the global route's repair and the
detailed route drift apart by 0.33 ns, in the wrong direction for run AB.

ECO
---

::

   func slow_fast       before -1.327 (TNS -288.6), hold -0.190
                        19 port buffers, 153 macro pins buffered; useful skew 455 groups with 583 cells;
                        18 hold buffers; 1,265 nets touched; 4 router markers
                        after  -1.077 (TNS -220.9), hold -0.593 (scan_capture timing)
   scan_capture slow    before setup -0.332, hold -0.593; 9 macro pins buffered again; 57 registers moved
                        from clock trunk nets to leaf buffers; 24 clock buffer copies for the fanout limit and
                        23 for the spread limit; 91 hold buffers; 396 nets touched, 1 marker
                        after  setup 0.007, hold -0.096; func setup -1.530 (TNS -233.6), read in the replay
                        below, whose first three sessions repeat run AB's to the digit
   func slow (first)    after -0.682 (TNS -55.2); its log was overwritten by the second session
   func slow (second)   sizing estimate -0.429; 3 macro pins buffered; 627 nets touched, 1 marker
                        after  -0.646 (TNS -45.8)
   scan_capture fast    hold -0.100 to 0.014, 9 hold buffers
   scan_shift fast      3 hold buffers;  func fast  2 hold buffers, hold 0.031

Both func slow sessions write ``7_eco_func_slow.log``, so the first one's log is lost; the make recipe should
number repeated sessions.

Final database
--------------

Antenna repair and detailed route in two rounds (1 violation, 0 after round 2), fill, 1,125 s; the GDS::

   final  func          slow  setup wns   -0.649 tns    -79.531 failing   446  hold wns    0.102
   final  func          fast  setup wns    1.463                                 hold wns    0.030
   final  mbist         slow  setup wns   -0.649 tns    -79.531 failing   446  hold wns    0.102
   final  scan_shift    slow  setup wns   -0.016 tns     -0.016 failing     1  hold wns    0.077
   final  scan_shift    fast  setup wns    1.848                                 hold wns    0.014
   final  scan_capture  slow  setup wns   -0.016 tns     -0.016 failing     1  hold wns    0.050
   hold_buffer_area: PASS 0.65% of cell area is hold buffers, limit 10%

Func setup ends 0.115 ns better than run AA's final database (-0.764 ns) from a route 0.329 ns worse, and 0.051
ns short of run Z's (-0.598 ns). The scan modes now miss setup by 16 ps at one endpoint: with scan_capture slow
ahead of func slow, no slow scan session times the two func sessions' sizing. A scan_capture slow session at the
end of the list, or scan setup as a bound in func sizing, is needed.

Sign-off run
------------

``make signoff`` ran ``signoff run signoff/yaupon_pkt.toml -j 8 --record`` from the main checkout at f8558cb on
the final database (3,244 s, DRC the longest), and then the views, the hand-off reports and the own checks::

   SIGNOFF OPEN yaupon_pkt (not signed off): 26 passed; open: slack, clocks, electrical
   OPEN  slack       setup/func/slow_1p08V_125C: -0.64918 ns, g_lane[2].u_lane.g_read_word[1].count_inverted[11]
                     to g_read_word[2].fields[28]; 445 of 13620 endpoints miss, by 79.51 ns in all
                     setup/scan_shift and scan_capture/slow: -0.015946 ns, scan_en to
                     u_scan_stagger.g_shift_gate[0].u_shift_gate.u_gate/GATE; 1 of 17164 endpoints
   OPEN  clocks      slew/*/typ_1p20V_25C: 211.98 ps (at most 150),
                     g_lane[1].u_lane.g_read_word[1].count_inverted[4]/CLK; 10 of 5711 pins over
   OPEN  electrical  capacitance/scan_shift and scan_capture/slow: fanout10123/X 323 fF (at most 300)
   PASS  drc, lvs, antenna, routing, grid, ir, power, parasitics, corners, gatesim, bench, coverage, mutants,
         equiv, crossings, exceptions, constrained, sdc, macros, placement and the rest (26 in all)

The slack figure equals the flow's final report within 1 ps. The macro outputs pass: every session read them
again, and the scan_capture slow session buffered 9 of them a second time. The registers that run AA's tree had
left on trunk nets were moved to leaf buffers (57), yet 10 clock pins miss: the worst hangs on
``clknet_leaf_9`` of lane 1's group 1 clock, whose buf_8 drives 7 loads within about 190 um of half perimeter
over 1,223 um of wire after the ECO's reroute. The electrical miss is the same kind of detour on a data net: the
sg13g2_buf_1 ``fanout10123`` in lane 2 drives 1,476 um of wire for loads within about 660 um of half perimeter.
The clock net carries useful-skew buffers of the first ECO session, so the ECO's incremental route built it
again; where the data net's detour arose was not traced.

Views, hand-off reports and own checks
--------------------------------------

``make views`` stopped at the abstract: the routed database has a wire of another net inside a signal pin's
cut-out, which the abstract generator checks::

   abstract_lef: 163 pin shapes of 163 signal pins on Metal3, 0.6 um clearance
   abstract_lef: ERROR a shape of clknet_1_0_3_g_lane\[0\].u_lane.g_group_clock\[3\].u_clock_mux.test_clock lies
   in the cut-out of pin ts_bin[16]
   abstract_lef: FAIL

The netlists and SPEF were written before it; the Liberty views, their checks and ``make handoff`` did not run on
run AB. Nothing in the route keeps other nets 0.6 um from a pin, and run Z's database happened to have none
there; whether the wire came from the route stage or the ECO was not traced. Routing obstructions beside each pin on its own layer, in the route and ECO stages, are the fix; they
are not written yet.

The own checks (``make own-checks`` inside ``make signoff``)::

   scan-chains, scan-sim (16 chains of 354 to 359 flops, Icarus and Verilator agree on 17,121 bits), hold buffers
   (0.65%), reset four-state check                                                                  PASS
   shift IR   65.90 mW; VDD 0.469% and VSS 0.434% at the load, 0.587% and 0.544% at 1.25 times     PASS
   floorplan targets                                                                                FAIL
      module regions: the four stagger shift gates at x = 1,420.6 um, away from the east region
      macro crossings: 59 nets between lanes cross a macro column north or south of the mid channel
      lane nets: 423 nets of one lane reach outside its channel and the mid channel (lane 0 223)

Timing-driven global placement
------------------------------

Run AA's trial of timing-driven placement met -0.173 ns after the tree but left 878 congested edges. Four probes
placed run AA's fenced database (the same netlist) on two threads and routed it globally straight after
detailed placement, as the probe of run AA did::

   placement                                   resizer area kept   congested edges   global-route wire
   wire length (run AA's probe)                        -                  0             7,748,280 um
   timing-driven, defaults                          +21.97%            1,933           10,593,504 um
   timing-driven, net weight at most 1.3            +22.03%            2,081           10,682,193 um
   timing-driven, resizer changes not kept            0                   0             7,919,294 um
   as above, net weight at most 1.5                   0                   6             7,776,612 um
   timing-driven with -routability_use_grt        stopped with a floating-point exception (exit 136)

Timing-driven placement runs the resizer's repair at each of its reweighting steps and by default keeps those
changes: 260,878 um2 of buffers (22% of the cell area) stay in the lanes' fences and the wire grows by 37%.
With ``-keep_resize_below_overflow 0`` the changes are undone after timing is read, and the placement routes as
well as the wire-length one. Taken on through placement repair, the tree and the global route (three threads;
the tree needed a fourth tap level in lane 0, 0.383 ns of fast advance, which ``cts.tcl`` did not try)::

                                      run AB       not kept      not kept, weight 1.5
   placed                             -0.735       -0.594        -0.701
   after the tree                     -0.981       -0.511        -0.928
   global route after repair          -1.446       -1.174        (not run)
                                                   5 congested edges, 8,328,009 um

The probe's route stage was edited to repair with up to 10 congested edges; it was stopped at detailed routing.
Without the kept changes the gain after the tree is 0.47 ns of WNS but 7 ns of TNS, and 0.27 ns at the global
route, less than the spread between runs AA and AB. Timing-driven placement is not the default.

The ECO's sizing estimate
-------------------------

Every func slow session so far lost most of its estimated gain after the reroute (run AA 0.115 of 0.446 ns,
and on a copy of run AA's routed database with f8558cb's session order, -0.875 ns to an estimate of -0.423 ns
and -0.804 ns after the reroute). The session order is therefore not the cause. Two more sessions on that
copy's ECO output, three threads each, with and without pin swaps in the sizing::

                                   before           estimate   after the reroute
   sizing with pin swaps           -0.812 (TNS -81.3)   -0.575     -0.779 (TNS -41.2)
   sizing without pin swaps        -0.812 (TNS -81.3)   -0.812     -0.786 (TNS -29.4)

Without pin swaps the estimate agrees with the routed result, and TNS ends 11.8 ns better; with them 0.2 ns of
the estimate is lost. A probe that sized run AA's final database and read its SPEF back found the wire
capacitance of every resized cell's nets unchanged, while the SPEF reader reported STA-1651 (pin not connected to
the net) at the swapped pins: the extracted network of each net still names the pins it had before the swap, so
the timer most likely sees a swapped pin without its wire until the nets are extracted again.

A replay of the whole ECO on run AB's routed database without pin swaps (``ECO_PIN_SWAP=0``, four threads;
its first three sessions equal run AB's to the digit) tells the other side. Run AB's first func slow session,
with pin swaps, took -1.530 ns to -0.682 ns after the reroute; without them the sizing estimated no better than
-1.046 ns and the reroute gave -0.991 ns (TNS -94.7 ns, against run AB's -55.2 ns). The replay was stopped
after that session. Pin swaps stay in (``ECO_PIN_SWAP = 1``); their estimate is not to
be trusted to the tenth of a nanosecond, and the sizing's real gain is only known after the reroute.

The worst routed path of run AB shows why: ``read_from_memory`` of lane 2 reaches ``g_read_word[1].center_inverted[2]``
through ``fanout2202`` (sg13g2_buf_8 driving 0.565 pF, 0.98 ns at the next gate) and ``fanout1419`` (sg13g2_buf_1
driving 0.089 pF at 0.568 ns slew, 0.68 ns). The selects of the read-word merge fan out over every bit of the
four slots across the lane's 1,040 um core box. Splitting those select registers per slot is the next change
with a reason from this report.

Not done
--------

- The final scan_capture slow session, the numbered session logs, the ``ECO_PIN_SWAP`` setting and the tree's
  climb past the third tap level are committed after run AB; no run has used them end to end.
- Routing keep-outs around the signal pins (the abstract's failure) and a check for detoured clock and fanout
  nets after the ECO's reroute (clocks and electrical) are not written.
- The probe of timing-driven placement was not routed in detail.

Placement repeat
----------------

``make report NUM_THREADS=8 ROUTE_THREADS=10`` from an empty build folder, with the flow and RTL of 54889bb,
repeated run AB's placement to the ps (17 min 42 s)::

   place: worst_setup_advanced_ns -0.735
   place: setup WNS -0.735 ns with the macro advance misses the target of -0.375 ns

All 20 failing path families lie on the lane loop. The worst path, lane 1's sweep-slot order count to
read-word center (23 cells), ends in an ``sg13g2_o21ai_1`` placed 680 um south of its read-word register and
driving 0.149 pF (1.77 ns at 2.2 ns slew). The miss stands in ``signoff/pending`` as placed_wns.
