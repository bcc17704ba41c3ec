Integration
===========

Yaupon-PKT is handed to the chip as one hardened block, ``yaupon_pkt``, 2,650.08 um wide and 1,765.26 um high in
run Z. Its timestamp port is on the west edge, its result, test and BIST ports are on the east edge, and its supply
pads are on the north and south edges. This page tells you how to place the block, which timing it expects at its
ports, how to feed its supplies and clocks, how to run scan and memory BIST, and which views you receive. The
behaviour at the ports is specified in :doc:`interface`, and the design behind it in :doc:`spec`.

Figures on this page
--------------------

The block is not signed off. The measured figures on this page come from run Z, the last full sign-off run,
whose final database was built by the flow of commit 27894b1 from the RTL of commit 7a4380b (run record "Run Z:
the restructured lane loop"). The views, their checks and the test and power reports were built on that
database with ``make views`` and ``make handoff``. The clock arrivals and the port skew were read from the report
of its sign-off run at commit 85ca435, which ended in SIGNOFF OPEN. In that run func and mbist setup miss by
0.598 ns at the slow corner and two clock pins exceed the clock-pin slew limit, while every other check passes
or has nothing to judge. A signed-off database will change these figures, and the reports delivered with it
replace them. Where run Z gave no figure, the page says so. Only the broken inputs on which the checks of the
views were first seen failing come from an earlier database (run M).

Placement
---------

Place the block unturned (orientation N). The timestamp pins then face west, towards the TDC arbiter beyond the
hybrid-bond field, and the result and test pins face east. The abstract declares no symmetry, so the unturned
orientation is the only legal one. A mirrored copy would put the ingress on the east edge, and the ingress budget
of 2.375 ns inside the block leaves no room for the longer path that would follow.

TopMetal2 over the block is yours. The block uses nothing above TopMetal1, and the abstract leaves TopMetal2 open.
Keep room on it for the ten supply taps described under Supplies.

Pins
----

Every signal pin is a 1.0 x 0.2 um rectangle on Metal3 at the block's edge, on the Metal3 track grid (0.42 um
pitch). In run Z's abstract the pins of a group lie 5.04 um apart, and neighbouring groups 15.12 um apart. The
abstract opens a cut-out of 0.6 um around each pin in the Metal3 obstruction, so your router reaches each pin
from outside on Metal3. Route to the pins on Metal3 along the pin's track. The exact coordinates are in
``yaupon_pkt.lef``.

.. list-table::
   :header-rows: 1
   :widths: 10 40 20 30

   * - Edge
     - Pins
     - y range, run Z
     - Budget outside the block
   * - West
     - core_clk, core_rst_n, ts_valid[3:0], ts_pixel[31:0], ts_bin[43:0], ts_ctrl (in), ts_stall (out); 84 pins
     - 655.5 to 1,114.4 um
     - ts inputs and ts_stall 4.9 ns of 7.5 ns (core_clk)
   * - East
     - result_clk, result_rst_n, m_axis_tready (in), m_axis_tvalid, m_axis_tdata[31:0], m_axis_tlast,
       m_axis_tuser[1:0] (out)
     - 786.6 to 978.3 um
     - 4.5 ns of 10 ns (result_clk)
   * - East
     - scan_clk, test_mode, scan_en, scan_in[15:0], bist_mode (in), scan_out[15:0], scan_phase[1:0],
       bist_done, bist_fail (out); 79 east pins in all
     - 680.7 to 771.6 um and 993.2 to 1,094.2 um, on either side of the result pins
     - scan_in and scan_out 8 ns of the 20 ns shift period, scan_en and scan_phase 2 ns of 5 ns, bist_done and
       bist_fail 3 ns of 7.5 ns

Every budget counts from the mean clock arrival at the block's registers. The outside delay is what your logic
may use, and the rest of the period, less the 0.225 ns setup uncertainty, is the block's. Minimum delays are 0 ns.
Each port is timed with an ``sg13g2_buf_2`` driver and a 20 fF load. test_mode and bist_mode are static and are
held by case analysis in each mode, so they carry no budget.

Supplies
--------

The block has two rails, VDD and VSS, at 1.2 V nominal. Its only supply pins are five TopMetal1 landing pads per
rail, each 20 x 20 um in run Z's abstract, three on the north edge and two on the south edge. Place a TopMetal2
tap of your grid over every pad and join it to the pad with TopVia2, as a macro grid of your power grid that
holds only the connection (``add_pdn_connect`` in OpenROAD). The abstract's TopMetal1 obstruction covers the
pads too, and the pads are the rail's pin shapes on top of it.

.. list-table::
   :header-rows: 1
   :widths: 8 8 36 24 24

   * - Rail
     - Edge
     - Pad (block coordinates, um)
     - Run Z, at the load
     - Run Z, at 1.25 times
   * - VDD
     - north
     - 431.68 to 451.68, 1,740.26 to 1,760.26
     - 32.4 mA
     - 40.5 mA
   * - VDD
     - north
     - 1,315.04 to 1,335.04, 1,740.26 to 1,760.26
     - 26.4 mA
     - 33.0 mA
   * - VDD
     - north
     - 2,198.40 to 2,218.40, 1,740.26 to 1,760.26
     - 25.3 mA
     - 31.7 mA
   * - VDD
     - south
     - 873.36 to 893.36, 30.0 to 50.0
     - 35.3 mA
     - 44.2 mA
   * - VDD
     - south
     - 1,756.72 to 1,776.72, 30.0 to 50.0
     - 33.9 mA
     - 42.4 mA
   * - VSS
     - north
     - 431.68 to 451.68, 1,715.26 to 1,735.26
     - 36.7 mA
     - 45.8 mA
   * - VSS
     - north
     - 1,315.04 to 1,335.04, 1,715.26 to 1,735.26
     - 32.4 mA
     - 40.4 mA
   * - VSS
     - north
     - 2,198.40 to 2,218.40, 1,715.26 to 1,735.26
     - 28.9 mA
     - 36.1 mA
   * - VSS
     - south
     - 873.36 to 893.36, 5.0 to 25.0
     - 28.1 mA
     - 35.1 mA
   * - VSS
     - south
     - 1,756.72 to 1,776.72, 5.0 to 25.0
     - 27.3 mA
     - 34.2 mA

The currents are those of the functional peak (165.6 mW, 153.3 mA per rail at 1.08 V), which is the larger load,
summed over the grid's resistors that leave each pad in sign-off's IR solve of run Z. The currents at 1.25 times
are scaled, because the static grid is linear. In shift (63.18 mW, 58.5 mA per rail) the pads of run Z carry 8.8
to 15.1 mA each. Each pad and its vias are sized for 47 mA, against 45.8 mA at the busiest pad of run Z at 1.25
times.

IR budget
~~~~~~~~~

The specification allows the block a static drop of 2% of the supply per rail at 1.25 times its load (1.6% at
the load), counted from its TopMetal1 pads to its cells. Your grid's drop from the package to the TopMetal2 taps
adds to the block's, because the two are in series. The specification does not split the chip's 2% between the
levels, so reserve the block's measured drop in your own budget.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Drop at 1.25 times the load, worst rail
     - Run Z
     - Share of the 2%, run Z
   * - Functional peak
     - VDD 0.939% (10.14 mV, at a load of 165.6 mW)
     - 47%
   * - Shift, worst quarter with random fill
     - VSS 0.644% (6.95 mV, at a load of 63.18 mW)
     - 32%

The functional figure is sign-off's IR solve of run Z, scaled to 1.25 times, and the shift figure is solved at
1.25 times by the project's shift IR check. Both come from the reports of ``make handoff`` on run Z's final
database. On run Z the functional load gives the larger drop, with its worst spot on the west edge at about
(84, 820) um, beside a clock buffer of the control unit's group 2 clock (VDD). The block therefore takes 0.94% of
the 2%, which leaves 1.06% for your grid up to the taps. In shift the worst spots lie in the east half, at the
stagger unit (VDD) and near (2,450, 953) um (VSS).

A signed-off database will change these figures, so take the share to reserve from the reports delivered with
it. The reports ``power/ir_func.txt`` and ``power/ir_shift.txt`` give the load, the drop of each rail at the
load and at 1.25 times, the worst spot and the current of each pad.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 8 12 68

   * - Clock
     - Edge
     - Period
     - Source
   * - core_clk
     - West
     - 7.5 ns
     - The clock of the TDC arbiter that drives the timestamp port
   * - result_clk
     - East
     - 10 ns
     - The clock of the AXI4-Stream sink, asynchronous to core_clk
   * - scan_clk
     - East
     - 5 ns
     - The tester, used while test_mode is high. In functional mode it clocks only the stagger unit, which
       test_mode holds in reset, so you may stop it.

The block divides scan_clk into four 20 ns shift clocks, shift_clk0 to shift_clk3, with rising edges 5 ns apart.
They exist only inside the block. In functional mode every register runs on core_clk or result_clk.

The port budgets count from the mean arrival of each clock at the block's registers, so balance your registers
against that mean. The table gives sign-off's mean arrival on run Z and the earliest and latest register
arrivals of the rising edge that run Z's timing models carry as their min_clock_tree_path and
max_clock_tree_path arcs. The arcs are nominal, from an ideal transition at the clock pin. Sign-off takes its mean
with the SDC's ``sg13g2_buf_2`` driver on the clock pin and the 5% derates, so the mean of result_clk and
scan_clk lies above the latest arrival in the models. The macros' clocks are advanced on purpose (:doc:`spec`), so
the spread of core_clk is wide.

.. list-table::
   :header-rows: 1
   :widths: 24 10 30 36

   * - Clock, mode
     - Corner
     - Mean arrival, run Z
     - Earliest to latest arrival, run Z
   * - core_clk, func and mbist
     - slow
     - 3.620 ns
     - 2.239 to 4.051 ns
   * - core_clk, func and mbist
     - typ
     - 2.272 ns
     - 1.436 to 2.533 ns
   * - core_clk, func and mbist
     - fast
     - 1.527 ns
     - 0.983 to 1.705 ns
   * - result_clk, func and mbist
     - slow
     - 0.867 ns
     - 0.725 to 0.832 ns
   * - result_clk, func and mbist
     - typ
     - 0.547 ns
     - 0.459 to 0.526 ns
   * - result_clk, func and mbist
     - fast
     - 0.368 ns
     - 0.315 to 0.357 ns
   * - scan_clk, every mode
     - slow
     - 0.364 ns
     - 0.244 to 0.245 ns
   * - scan_clk, every mode
     - typ
     - 0.213 ns
     - 0.142 ns
   * - scan_clk, every mode
     - fast
     - 0.138 ns
     - 0.096 to 0.097 ns
   * - shift_clk0 to shift_clk3, scan_shift and scan_capture
     - slow
     - 3.638 to 3.755 ns from scan_clk
     - not in the models
   * - shift_clk0 to shift_clk3, scan_shift and scan_capture
     - typ
     - 2.321 to 2.390 ns from scan_clk
     - not in the models
   * - shift_clk0 to shift_clk3, scan_shift and scan_capture
     - fast
     - 1.574 to 1.618 ns from scan_clk
     - not in the models

Sign-off's port skew is the largest distance of a register on a port path from its clock's mean arrival. On run
Z its largest value at any corner is 0.478 ns, for shift_clk1 at the slow corner in scan_shift and scan_capture.
At the slow corner it is 0.118 ns for core_clk and 0.046 ns for result_clk. Because the block has macros,
sign-off allows the larger of 3% of the period and 500 ps, which is 0.6 ns for the shift clocks and 0.5 ns for
core_clk and result_clk.

Resets
------

core_rst_n and result_rst_n are active low. Each asserts asynchronously and releases through a two-stage
synchronizer of its own clock, and each may be asserted alone. A reset pulse must last at least three cycles of
both clocks (30 ns). While test_mode is high the synchronizers are bypassed and the resets act straight from the
pins.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - core_rst_n
     - ts_stall rises at once and stays high through the clearing sweep, at most 270 core cycles after the
       release. Any sweep or readout is aborted and the configuration returns to its reset values. The result
       port keeps its handshake. Up to three more words of the zone can leave, then an open zone is closed with
       one word of data zero, tlast and tuser[1], and the FIFO is emptied.
   * - result_rst_n
     - m_axis_tvalid falls at once and the FIFO is emptied. The readout discards the rest of the zone whose
       readout has started, and a zone end taken meanwhile waits with ts_stall high. The rules are given
       under Resets in :doc:`interface`.

The SDC bounds both reset pins to one core cycle with ``set_max_delay -ignore_clock_latency`` and drops their
hold check. A model cannot carry that exception, because its reset arcs include the clock latency, so time the
reset pins from the block's SDC.

Test protocol
-------------

test_mode is static during a test. With test_mode high every register takes the shift clock of its scan group,
the macro enables are held low and the reset synchronizers are bypassed.

1. Set test_mode high and keep scan_clk running at 200 MHz. scan_phase then counts 0 to 3 and gives the phase of
   the next scan_clk rising edge.
2. Raise scan_en. The block retimes it on scan_clk. The edge that takes the change clocks no group, and the
   shift clocks then stay stopped for one whole 20 ns frame before they restart at phase 0, 25 ns after that edge.
   scan_phase keeps counting through that idle frame (:doc:`interface`, Test mode).
3. Shift. Group g shifts on the scan_clk rising edge of phase g, once per frame. Chain c = 4g + i is chain i of
   group g, so drive scan_in[c] and strobe scan_out[c] against group g's edge. ``test/scan_chains.rst`` lists
   each chain's group, phase, pins and length, and ``test/scan_chains.tsv`` its flops in order from scan_in.
4. Lower scan_en after the last shift edge that you need. After the idle frame, every group captures on the next
   phase 0 edge.
5. Raise scan_en again. After the idle frame you unload the result and load the next pattern.

scan_out is low in functional mode. Scan reaches no memory, so test the macros with the BIST. Two capture rules
follow from the design review (:doc:`design_review`, R16 and R17):

- The macro read data is unknown in test mode, so the flops behind the macro outputs (the read words with their
  parity folds, and the BIST compare flags) capture an unknown value. Treat the macro outputs as unknown in
  pattern generation and mask those flops at unload. On run Z's final netlist the gate-level scan simulation
  found 76 such flops with unknown macro outputs (44 BIST compare flags and 32 parity flops of the read words).
  The count depends on the loaded pattern.
- The macros' BIST write and read strobes are not gated in test mode and toggle with the chain data in shift.
  No access results, because the BIST and macro enables stay low. Their pin power is part of the shift load.

Memory BIST
-----------

1. Set bist_mode high and release core_rst_n. Hold bist_mode for at least four core_clk cycles after the
   release (:doc:`interface`, Memory BIST).
2. The block runs March C- on all sixteen macros through both ports. ts_stall stays high.
3. bist_done rises within 5,120 core cycles plus at most 16 cycles of latency. bist_fail is then valid, and high
   if any compare failed. Both hold until the next core reset.
4. Assert core_rst_n and release it with bist_mode low to start normal operation. The clearing sweep then
   empties every candidate set.

Views
-----

``make views`` writes the views from ``build/flow/final.odb`` into ``build/handoff/`` and checks them, and
``make handoff`` writes the test and power reports beside them. Both read the database and the GDS that
``make finish`` and ``make gds`` wrote. Both also read the last ``signoff run`` in ``build/signoff/yaupon_pkt``
(``SIGNOFF_DIR``): the models take its workload activity and ``make handoff`` its functional IR result, so run
them again after sign-off. The views are rebuilt when the content of the database, the constraints, the kit
views that are read, the activity or the view scripts changes. To try them on an older database without
rebuilding it, name the database as old (``make -o build/flow/final.odb -o build/flow/final.gds views``).

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - File in ``build/handoff/``
     - Contents
     - Target
   * - ``yaupon_pkt.gds``
     - Layout with fill, streamed with the kit's layer map, with the standard cells' and macros' own layouts
     - ``make views`` (from ``make gds``)
   * - ``yaupon_pkt.lef``
     - Abstract: size, the signal pins on the east and west edges, the ten TopMetal1 landing pads as the only
       supply pins, one obstruction per layer from Metal1 to TopMetal1 with a cut-out around each signal pin
     - ``make views``
   * - ``lib/yaupon_pkt_MODE_CORNER.lib``, ``lib/yaupon_pkt_MODE_CORNER_early.lib``
     - Timing model for each mode (func, mbist, scan_shift, scan_capture) and corner (slow 1.08 V 125 C, typ
       1.2 V 25 C, fast 1.32 V -40 C): port arcs, pin capacitances, leakage and switching power, with an early
       copy for min delays
     - ``make views``
   * - ``netlist/yaupon_pkt.v``, ``netlist/yaupon_pkt_power.v``
     - Final netlist without fill, without and with VDD and VSS on every cell
     - ``make views``
   * - ``netlist/yaupon_pkt_scan.v``
     - The scan-stitched netlist that the scan simulation reads (the final netlist, with any net that shares an
       instance's name renamed)
     - ``make views``
   * - ``spef/yaupon_pkt_CORNER.spef``
     - Parasitics of the routed database for slow, typ and fast
     - ``make views``
   * - ``sdc/``
     - The constraints of each mode as sign-off reads them (``func.sdc``, ``mbist.sdc``, ``scan_shift.sdc``,
       ``scan_capture.sdc``) with ``functional.tcl`` and ``scan.tcl``
     - ``make views``
   * - ``checks/``
     - The checks of the views (see below)
     - ``make views``
   * - ``test/scan_chains.rst``, ``test/scan_chains.tsv``
     - Chain and stagger-group description, generated from the final database
     - ``make handoff``
   * - ``test/scan_sim.txt``, ``test/bist_sim.txt``
     - Gate-level scan simulation and memory BIST simulation of the final netlist
     - ``make handoff``
   * - ``power/ir_func.txt``, ``power/ir_shift.txt``
     - IR reports of both modes
     - ``make handoff``

Parasitics
~~~~~~~~~~

The kit has one extraction model, which gives nominal values. Each SPEF holds that extraction with its
corner's capacitance scale in the unit line: ``*C_UNIT 1.12 PF`` in the slow SPEF (maximum wire capacitance),
``*C_UNIT 0.88 PF`` in the fast one (minimum) and ``*C_UNIT 1 PF`` in the typical one. Resistance is nominal in
all three. These are the corners that the block's sign-off times; a reader that ignores the unit line's factor
reads the nominal extraction.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session that loads its own corner alone, because with several corners
loaded the fast model gets the slow clock-to-output. The models are written from a copy of each mode's SDC
without ``set_driving_cell``, because the model writer adds a port's driving cell into every arc of the port, and
your own driver would then be counted twice. The arcs therefore start at the block's pins with an ideal input
transition. Add your driver's delay into the pin capacitance, as your timer does.

Note that the fast corner's standard cells are characterized at -40 C, while the kit's only fast view of the
macro is characterized at -55 C. The fast models and the block's fast-corner sign-off both use that macro view
under the -40 C corner name.

Each mode and corner has two models. ``yaupon_pkt_MODE_CORNER.lib`` holds the latest clock-to-output of each
output, because the model writer gives every output one arc, from its latest path.
``yaupon_pkt_MODE_CORNER_early.lib`` is the same model with each output's arc tables moved to the earliest path
of that output edge. Read the first for max delays and the second for min delays (``read_liberty`` and
``read_liberty -min`` in OpenSTA), or your hold checks at the block's outputs will be optimistic by the
difference between each output's latest and earliest path.

The models hold nominal arcs, because the model writer applies no derate, so the block's 5% early and late
derates are not in them. Apply your own derates to the block. A derate scales the model's delay arcs but not its
setup and hold arcs, so at its inputs the model is optimistic against the block's own sign-off by about 5% of the
path and clock latency inside the block. The setup and hold arcs are single values, taken at an ideal input
transition. With the specification's ``sg13g2_buf_2`` driver the flat design can therefore need a little more
setup at the timestamp inputs than the model gives. The model check of run Z does not measure either effect,
because it times the model and the flat design without derates and with the same ideal input transition.

A model carries only the ports that are timed against a clock port. In func and mbist those are the timestamp,
result and BIST ports against core_clk and result_clk. In scan_shift and scan_capture they are scan_en and
scan_phase against scan_clk. scan_in, scan_out and the functional ports in the scan modes are timed against the
shift clocks, which start inside the block, so the models leave them out. Time the scan modes from the netlist,
the SPEF and the mode's SDC.

Each model holds the block's leakage at its corner and a switching energy on one clock pin (core_clk in func and
mbist, scan_clk in the scan modes), which gives the block's dynamic power at that clock's rate. In func the
energy comes from the bench workload's peak-window activity, which sign-off's power check writes to
``build/signoff/yaupon_pkt/activity/activity.tcl``. ``make views`` reads that file once a sign-off run has
written it (``VIEW_ACTIVITY``), and builds the models again when it changes. In the other modes, or before a
sign-off run, the energy comes from the timer's default activity and is an estimate. Each model's comment line
names its source. Run Z's models were all written from the timer's default activity, func and mbist included,
so their dynamic power is an estimate.

The SDC files are copies of the committed constraints. ``functional.tcl`` and ``scan.tcl`` source
``/opt/signoff/sdc.tcl`` for the reference pins of the port delays, which the sign-off installation provides.
Read them with the block as the current design.

Checks of the views
~~~~~~~~~~~~~~~~~~~

Each check was seen failing once on a broken input made from run M's views or database, and the last column of
the two tables below names that input.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Report in ``checks/``
     - What fails it
     - Seen failing on
   * - ``views_check.txt``
     - A port of either netlist without a pin in the abstract, a pin without a shape, a signal pin off the east
       and west edges, an obstruction on TopMetal2, an SDC that does not read, a connected driver without
       parasitics, a model without the block's ports or without leakage
     - Run M's abstract with the pin scan_en taken out: the port has no pin
   * - ``abstract_route.txt``
     - A test top with the abstract placed 40.32 um inside it and one top pin for each signal pin, routed by
       OpenROAD (global and detailed route on Metal2 to Metal5): a pin that no wire reaches, a wire that crosses
       or comes within the layer's spacing of a Metal3 obstruction, or any routing violation
     - The abstract before its cut-outs: all 163 wires cross the Metal3 obstruction
   * - ``model_timing.txt``
     - Each model (with its early copy for min delays) in a wrapper, timed by OpenSTA against the flat extracted
       netlist at the same corner, both with the constraints that the model was written from and without
       derates: a port figure more than 2% (at least 5 ps) from the flat one, or a port timed against a clock
       port in one and not in the other. The figures are the setup and hold times seen at each input and the
       latest and earliest arrival at each output. The reset pins are reported but not judged (see Resets)
     - A func model at the slow corner written from run M's placed database with placement parasitics: 225
       of 242 figures off, the worst a setup time of -2.205 ns at ts_pixel[21] against -0.513 ns flat

The abstract generator also checks, on the routed database, that no shape of another net lies in a pin's
cut-out.

The test and power reports of ``make handoff`` are checks as well.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Report
     - What fails it
     - Seen failing on
   * - ``test/scan_chains.rst``
     - A chain that breaks, forks, loops, inverts, leaves its group or misses its scan_out gate, a scan flop in no
       chain, or chain lengths more than 5% apart (``scripts/scan_chains.py``)
     - The copy of the scan netlist below: chain 4 breaks
   * - ``test/scan_sim.txt``
     - Any check of ``scripts/scan_sim.sh``: chain trace, shift through every chain in Icarus and Verilator, shift
       clock spacing, capture, macro enables
     - A copy of ``netlist/yaupon_pkt_scan.v`` with one scan flop's SCD tied to 0 (chain 4 breaks, both
       simulations fail)
   * - ``test/bist_sim.txt``
     - The bench's mbist test on the final netlist failing in sign-off's gatesim run
     - A copy of run M's database with one macro's A_BIST_DIN[5] tied to a tie-low net: bist_fail 1 from every
       start
   * - ``power/ir_func.txt``, ``power/ir_shift.txt``
     - A drop over 1.6% at the load or 2% at 1.25 times, a rail not fed from five pads, pad currents that do not
       add up to the load over the supply within 5%, a failed IR run, or a missing result
     - Copies of the IR results with one pad of a rail removed: four pads, 119.90 of 155.56 mA (func VDD) and
       46.34 of 55.51 mA (shift VSS)

Results on run Z
~~~~~~~~~~~~~~~~

Every check of the views and reports passed on run Z's final database.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Run Z
   * - ``views_check.txt``
     - PASS. The netlist links with 163 ports and 72,630 instances, and the power netlist with 165 ports, against
       the abstract's 163 signal pins (84 west, 79 east) and five TopMetal1 pads a rail. The Metal3 obstruction
       has 185 rectangles and TopMetal2 is open. Every SDC reads, no connected driver lacks parasitics at any of
       the three corners, and all 12 models hold the block's ports and leakage.
   * - ``abstract_route.txt``
     - PASS. All 163 pins are reached on Metal3 with 0 routing violations, and no wire crosses or touches an
       obstruction.
   * - ``model_timing.txt``
     - PASS in all 12 modes and corners. In func and mbist 242 figures agree within 0.07% (worst
       m_axis_tdata[25] at typ and m_axis_tdata[17] at fast), and in the scan modes 6 figures within 0.31%
       (worst scan_phase[0], slow). The 306 figures on the shift clocks are not modelled.
   * - ``test/scan_chains.rst``
     - PASS. 16 chains hold 5,707 scan flops, 354 to 359 in a chain.
   * - ``test/scan_sim.txt``
     - PASS. The 16 chains shift in Icarus and Verilator, which agree on all 17,121 captured bits. The shift
       clocks are 20.000 ns apart in a group and 5.000 ns between groups, and no macro enable rises. With
       unknown macro outputs 76 flops capture an unknown.
   * - ``test/bist_sim.txt``
     - PASS. final/test=mbist passes from three random starts and from all ones, as do the other 23 gate-level
       items of the synthesized and final netlists.
   * - ``power/ir_func.txt``
     - PASS. At 165.6 mW VDD drops 0.751% (0.939% at 1.25 times) and VSS 0.741% (0.926%). Both are worst on the
       west edge, VDD near (84, 820) um and VSS near (74, 945) um. The pads carry 153.3 mA a rail.
   * - ``power/ir_shift.txt``
     - PASS. At 63.18 mW (quarter 1) VDD drops 0.494% (0.618% at 1.25 times) and VSS 0.515% (0.644%). The
       worst VDD spot is a register of the stagger unit at (2,614, 1,040) um. The pads carry 58.5 mA a rail.

Known weaknesses
----------------

- The block is not signed off. In the sign-off run of run Z, func and mbist setup miss by 0.598 ns at the slow
  corner, and two clock pins reach a slew of 180 ps against 150 ps at the typical corner (``signoff/pending``).
  The views and reports here are those of run Z's database, not of the block that you will receive.
- The timing models are nominal, their setup and hold arcs miss the block's own derates and do not follow the
  input transition, and the earliest output arrivals are in separate early models (see Timing models).
- The scan modes' models leave out scan_in, scan_out and the functional ports, which are timed against the shift
  clocks inside the block.
- The SPEF files scale the nominal extraction's capacitance for each corner (1.12 slow, 0.88 fast); there is
  no separate maximum or minimum extraction, and resistance is nominal at every corner.
- The specification gives the block the whole 2% IR limit at 1.25 times its load. Its actual share must be
  reserved in the chip's budget (see IR budget).
- In test mode the flops behind the macro outputs capture unknown values, and the BIST strobes toggle in shift.
- The SDC files source ``/opt/signoff/sdc.tcl``.
