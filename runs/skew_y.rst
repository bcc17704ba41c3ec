Run Y: useful skew after the clock trees, judged at global route
===================================================================

Run Y asks whether clocking registers later, where their inputs fail setup and their outputs have room, brings
the global route nearer the -0.1 ns entry target of finding F9. It is run X's placement (commit e609c08, rebuilt
at acad1f5 with the same result: the clock-tree report equals run X's to the last digit) taken through the
clock-tree stage and the global route of commit 9b79466 with ``CTS_USEFUL_SKEW=1``, in a scratch worktree on
four threads (``make -o build/flow/5_place.odb cts NUM_THREADS=4``, then the route stage stopped after its
global-route database). All figures are func at the slow corner with sign-off's corner wire capacitance.

Probe
-----

On run X's clock-tree database (placement parasitics) 1,124 register data pins failed setup. For each, the
probe read the worst slack of the paths that the register launches:

::

   failing data pins                                        1,124
   launch slack above the capture side's need plus 0.1 ns     612   (update_slot fields: 1.9 ns or more out,
                                                                     at most 0.44 ns in)
   launch slack positive but short of that                     84
   launch slack at most 0.1 ns                                428   (read_word center and count copies,
                                                                     sweep_slot order counts)

The last group lies on the loop from the read-word registers through the merge to the sweep-slot registers and
back through the sort and the bypass: both ends of those paths fail, and skew only moves slack round the loop.

The step
--------

``flow/useful_skew.tcl`` gives each failing register the delay that balances its input and output slack at
the slow corner, at most its need plus 0.05 ns and no more than its hold slack at the fast corner allows (0.45
times the slow delay, removal at the reset pin included). The registers of one leaf net that want about the
same delay move behind a new ``sg13g2_buf_2`` (from 47e9b05 ``sg13g2_buf_4``, or
``sg13g2_buf_8`` above a 100 um spread; see ``runs/run_x_e609c08.rst``), with a ``dlygate4sd1`` or ``dlygate4sd3`` ahead of it for the
longer delays; later rounds add a cell ahead of a group whose registers all still want more. The worst clock
pin slew stays that of the tree (0.238 ns slow, 0.159 ns fast, as in run X); the spread of arrivals in a branch
grows from 0.322 to 0.936 ns at the slow corner, which is the intent.

Results
-------

::

   clock tree, before the mode repairs    -0.829 ns (TNS -206.1 ns)
   after the skew step                    -0.521 ns (TNS -114.2 ns); 692, 399 and 324 registers in three
                                          rounds, 469 groups, 514 cells
   clock-tree stage report                -0.265 ns (TNS -48.8 ns, 582 endpoints)   run X: -0.675 (-129.8, 934)
                                          fast hold 0.032 ns, hold buffers 0.24% of cell area (run X 0.24%)
   global route, before repair            -1.469 ns (TNS -1,158.4 ns)               run X: -2.387 (-1,435.5)
   after the design-rule repair           -1.322 ns (end-point TNS -724.9 ns)       run X: -1.555 (-812.6)
   after the setup sizing (estimate)      -0.809 ns                                 run X: -0.875
   after legalization, reroute, diodes    -0.972 ns (TNS -252.9 ns), hold 0.008 ns  run X: -0.925 (-318.7), 0.009

The skew gains 0.41 ns after the tree and 0.9 ns at global route before repair, but after the bounded sizing
the worst slack is no better than run X's (the sizing reaches the same loop paths, and the legalization lost
0.16 ns where run X's lost 0.05 ns); TNS is 21% lower. With no gain in worst slack at the point where detailed
routing starts, the step stays off by default (``CTS_USEFUL_SKEW := 0``). Run Y was not routed in detail.

Skew on the routed database
---------------------------

The same step on run X's global-route database with global-route parasitics (after a locked legalization that
sets the legalizer up; an insertion before a single load pin otherwise stopped with a floating-point exception
in the legalizer's macro check) took func setup from -0.925 to -0.759 ns and TNS from -318.7 to -222.3 ns, with
563 groups and 762 cells, and left hold at -0.203 ns for the hold repair that follows. The ECO stage's
``func:slow_fast`` session applies it on the routed database (``runs/run_x_e609c08.rst``).

Not done: a detailed route of run Y; the loop paths themselves, which need fewer logic levels or shorter wires
between the read-word and sweep-slot registers.
