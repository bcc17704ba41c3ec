Run AC: diodes at the macro gates
=================================

A strict antenna run on the layout of f5f0b98 (the kit's antenna deck with a driver or diode counted only from
the metal that joins it, and the gates and metal inside the SRAMs seen) found five macro-input nets over the
Metal4 ratio of the technology LEF: ``g_lane[2].u_lane.g_memory[2]`` B_ADDR[7] at 268, ``g_lane[0]`` memory 1
A_BIST_ADDR[4] and A_ADDR[7] at 246, ``g_lane[1]`` memory 3 B_ADDR[0] at 244 and ``g_lane[2]`` memory 0 B_ADDR[7]
at 239, against 200. Sign-off's antenna check and the flow's ``check_antennas`` pass them: neither sees the gate
area and wire inside the macro, and the deck as installed counts a diode that only a higher metal joins.

728ef60 puts a diode beside each macro input and each gate that a macro output drives
(``flow/macro_diodes.tcl``), unless the net's driver sits within 15 um (``MACRO_DIODE_DISTANCE_UM``), as a tie
cell that placement moved to its pin does. Placement adds them at their pins ahead of its first legalization; the
finish stage adds the ones that later repair took away and those of the macro clock pins, with every other cell
held in place, and routes them before its antenna repair. ``make antenna-strict`` (one of the own checks) runs
the strict deck on the GDS and ``scripts/antenna_strict.py`` lists its markers.

Run AC is ``make signoff NUM_THREADS=8 ROUTE_THREADS=10`` from an empty build folder at 728ef60 in the main
checkout. It was stopped at the session's end in the ECO's sixth session (scan_capture fast), so it has no
final database, GDS or sign-off run. A probe took run AC's routed database through the finish stage and the GDS
without the ECO, to run the strict deck on it.

Stages
------

::

   synthesis        same RTL and flow of synthesis as run AB
   placement        2,709 diodes; setup -0.735 ns with the macro advance (run AB -0.735), 69,811 cells
   clock tree       func slow -0.981 ns (TNS -101.1 ns, 769 endpoints; run AB -0.981 ns, -104.0 ns, 770)
   global route     0 congested edges; -3.894 ns before repair; -1.704 ns after repair (TNS -559.2 ns;
                    run AB -1.446 ns, -487.5 ns)
   detailed route   0 markers after 22 passes (55,832 / 31,121 / 29,629 / 2,738 / 357 / 75 / 24 / 24 / 4 / 4 /
                    1 for 11 passes / 0); route stage 11,475 s (run AB 12 passes, 4,800 s); 6.55 m of wire
   routed           func slow -1.533 ns (TNS -325.8 ns; run AB -1.327 ns, -288.6 ns)
   ECO              func slow_fast after -1.902 ns (TNS -247.7 ns), hold -0.505 ns; scan_capture slow after
                    setup +0.351 ns, hold -0.200 ns; func slow after -1.196 ns, second func slow after
                    -1.313 ns; scan_capture slow after setup +0.382 ns, hold +0.021 ns; stopped in
                    scan_capture fast

The placement repeats run AB's setup to the ps. From global routing on, run AC is 0.21 to 0.26 ns behind run AB,
and its detailed route took 2.4 times as long with ten more passes. The cause was not traced: the route's markers
were not read by place, and the diodes' pins beside the macro pins, where pin access was already the densest,
are only the likeliest reading.

Diodes
------

Placement's report (``reports/macro_diodes_place.tsv``) measures each macro gate pin to the nearest diode or
driver on its net, from 1 um outside the macro's halo for a macro pin::

   place: 6097 macro gate pins, 2709 diodes added
   place: 6097 macro gate pins, nearest diffusion a diode at 3134, a driver at 2963, none at 0;
          farthest 56.35 um, 458 beyond 15 um

The 458 lie along the busiest macro edges (lane 2 memory 1 71, lane 1 memory 1 57, lane 0 memory 1 49) and at
gates in dense lane logic (84 at pin A of a gate on a DOUT net). The rows next to the halo are full there: the
ties of the bit-mask and read-port data pins sit in them, so the legalizer puts a diode where it finds a site,
up to 56 um away. Two trials on copies of the databases set the insertion point: legalized after placement with
every other cell held, 457 of 6,097 pins were left beyond 15 um (farthest 55.6 um); put in on the stitched
placement with the ties moved and legalized with every cell, 192 of 7,404 (farthest 29.1 um); at the point the
stage now uses, after placement repair and ahead of the first legalization, 458.

Finish without the ECO
----------------------

``flow/finish.tcl`` of 728ef60 on a copy of run AC's ``7_route.odb`` in a scratch build folder (4 threads), then
``make gds`` and ``make antenna-strict`` there (4 threads)::

   finish: 6104 macro gate pins, 1366 diodes added
   finish: 6104 macro gate pins, nearest diffusion a diode at 3201, a driver at 2903, none at 0;
           farthest 73.25 um, 1156 beyond 15 um
   finish: 1226 nets with new macro diodes routed at 2428 s
   check_antennas 78 nets; repair_antennas 86 diodes; round 1 leaves 0 nets
   finish: done in 4217 s

Why 1,366 pins had no diode or driver within 15 um after the route stage, against 458 after placement, was not
traced; the route stage's repair, which put 2,565 buffers on 2,360 nets, is the likeliest cause. Legalized with
every other cell held, the finish stage's diodes land up to 73 um from their pins. The route of the 1,226 nets
left check_antennas 78 nets over the rule, which its repair took to 0 in one round.

The strict deck ran 2,137 s on 4 threads and left 12 markers at 2 gates, both inside lane 1's memory 1, 1.8 um
apart::

   antenna_strict: 31 rules run, 12 markers at 2 gates
     Ant.b_Metal2 to Ant.b_TopMetal2: 2 each
     marker Ant.b_Metal2 at (1148.210, 1295.725) um in g_lane\[1\].u_lane.g_memory\[1\].u_sram.u_macro
       [#sum_m1_m2] float: 215.885984566
     marker Ant.b_Metal2 at (1150.023, 1295.725) um in g_lane\[1\].u_lane.g_memory\[1\].u_sram.u_macro
       [#sum_m1_m2] float: 215.885984566
   antenna_strict: FAIL 12 markers

The cumulative ratio is 215.9 against 200 from Metal2 up and grows no further, and is the same at both gates, so
most likely they share one piece of metal that only Metal1 and Metal2 join, the SRAM's own wire among it. Which macro pin it belongs to was not
traced: the summary names the instance at a marker, not the pin. This macro has the most pins whose nearest
diode or driver lies beyond 15 um (57 after placement). The five nets of f5f0b98 (239 to 268 on Metal4) are
gone from this layout, whose routes differ throughout.

This layout is not the block's final one: the ECO's reroute and its own diode top-up come between, and the
strict deck has not run on a final database of 728ef60.

.. image:: final_ac_no_eco.png

The picture is the probe's final database (run AC's route, the finish stage without the ECO), drawn with
``save_image`` at the finish report's settings, outside the flow.

Where this leaves the block
---------------------------

Not shown yet: the strict deck on a final database of 728ef60 (after the ECO), a sign-off run of that database,
and which pin the two remaining gates belong to. The diodes that lie far from their pins, and run AC's slower
and later route, are listed in the README's weaknesses.
