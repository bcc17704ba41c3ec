Integration
===========

Yaupon-PKT is handed to the chip as one hardened block, ``yaupon_pkt``, with its timestamp port on the west
edge, its result and test ports on the east edge and its supply pads on the north and south edges. This page
tells you what you receive, how to connect the supplies, clocks and resets, how to run scan and memory BIST, and
which timing the block expects at its ports. The behaviour at the ports is specified in :doc:`interface`, and
the design behind it in :doc:`spec`.

Views
-----

``make views`` writes the block's views from ``build/flow/final.odb`` into ``build/flow/views/``, and ``make gds``
streams the layout to ``build/flow/final.gds``. The views are rebuilt whenever the content of the database, the
constraints, the PDK views that are read or ``flow/views.tcl`` changes. ``make signoff`` builds all of them from a
clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``final.gds``
     - Layout with the standard cells' and macros' own layouts merged
   * - ``yaupon_pkt.lef``
     - Abstract with the outline, the signal pins on Metal3 at the west and east edges, and the five TopMetal1
       pads of each rail as the only VDD and VSS pins
   * - ``yaupon_pkt_slow.lib``
     - Timing model at sg13g2_stdcell_slow_1p08V_125C with the macros' slow view (1.08 V, 125 C)
   * - ``yaupon_pkt_fast.lib``
     - Timing model at sg13g2_stdcell_fast_1p32V_m40C with the macros' fast view, which the PDK characterizes
       at -55 C
   * - ``yaupon_pkt.v``
     - Final netlist without fill cells
   * - ``yaupon_pkt_power.v``
     - The same netlist with VDD and VSS connected to every cell
   * - ``yaupon_pkt_slow.spef``, ``yaupon_pkt_fast.spef``
     - Parasitics extracted by OpenRCX from the routed database
   * - ``sdc/``
     - The constraints of each mode (``func.sdc``, ``mbist.sdc``, ``scan_shift.sdc``, ``scan_capture.sdc``)
       with the ``functional.tcl`` and ``scan.tcl`` files that they source
   * - ``scan_chains.tsv``, ``scan_chains.rst``
     - For every chain its group, shift phase, scan_in and scan_out bit, length and the flops in order from
       scan_in to scan_out (``make scan-chains``)

The abstract obstructs Metal1 to TopMetal1 over the whole block, so you can cross the block on TopMetal2 only.
Connect the supplies from TopMetal2 to the pads as described under Supplies.

Each timing model is written in an OpenROAD session that loads its own corner alone, so the fast model carries
the fast clock-to-output. The models are written from a copy of ``func.sdc`` that gives the clock ports no
driving cell, because a driving cell there would be added to every arc. They contain the arcs of functional
mode, which are setup and hold of the timestamp and result inputs, setup of core_rst_n and result_rst_n, and
clock-to-output of the timestamp, result and BIST outputs. bist_mode, test_mode, scan_en, scan_in, scan_out
and scan_phase have no arc, so you must time scan and BIST at the chip from the netlist, the SPEF and the
mode's SDC. Note that the models contain neither the clock uncertainty nor the 5% derates of the block's
constraints, so your own constraints must apply them to the block.

Every clock port has a min_clock_tree_path and a max_clock_tree_path arc, which give the insertion delay
inside the block. Your clock tree must balance your registers against that latency, because the port budgets
count from the mean arrival at the block's registers. VDD and VSS appear in the models as input pins without
arcs. They are supply pins in the abstract and in the netlist with supplies.

The PDK provides one nominal extraction model, so both SPEF files hold the same nominal parasitics and not a
maximum or minimum RC corner. The SDC files are copies of the committed constraints. ``functional.tcl`` and
``scan.tcl`` source ``/opt/signoff/sdc.tcl`` for the reference pins of the port delays, so that file must be
present wherever you read them.

The last step of ``make views`` reads every view back in a new session and writes
``build/flow/reports/views_check.txt``. The target fails if a port of either netlist has no pin in the
abstract, a pin has no shape, TopMetal2 is obstructed, the functional SDC does not read, a connected driver
has no parasitics in a SPEF, or a signal port outside the list above has no arc in a model.

Supplies
--------

The block has two rails, VDD and VSS, at 1.2 V nominal. Its only supply pins are five TopMetal1 landing pads per
rail, three on the north edge at 1/6, 1/2 and 5/6 of the block's width and two on the south edge at 1/3 and 2/3.
Place a TopMetal2 tap of the chip's grid over every pad and connect it by vias to the pad. TopMetal2 belongs to
the chip, and the block uses nothing above TopMetal1. Each pad and its vias are sized for 47 mA at 1.25 times the
block's load. That figure is an estimate until the power runs exist.

The block holds its own static drop to 2% of the supply per rail at 1.25 times its load, counted from the
TopMetal1 pads to its cells. Your grid's drop from the package to the TopMetal2 taps adds to that, so you must
budget your share so that the sum meets the chip's limit. The block's IR reports give its drop in functional mode
and in shift, with the load of each.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 12 18 55

   * - Clock
     - Edge
     - Frequency
     - Source
   * - core_clk
     - West
     - 133 MHz
     - The clock of the TDC arbiter that drives the timestamp port
   * - result_clk
     - East
     - 100 MHz
     - The clock of the AXI4-Stream sink, asynchronous to core_clk
   * - scan_clk
     - East
     - 200 MHz
     - The tester, used only while test_mode is high

The block divides scan_clk into four 20 ns shift clocks with rising edges 5 ns apart, one for each scan group,
so that only a quarter of the block shifts at any edge. In functional mode every register runs on core_clk or
result_clk, and scan_clk is not used.

Resets
------

core_rst_n and result_rst_n are active low. Each asserts asynchronously and releases through a two-stage
synchronizer in its own domain, and each may be asserted alone. A reset pulse must last at least three cycles of
both clocks, which is 30 ns, so that the other domain sees it. After core reset is released, ts_stall stays high
for at most 270 core cycles while the candidates are cleared. While test_mode is high the synchronizers are
bypassed, and the resets act straight from the pins.

Test protocol
-------------

test_mode is static during a test and selects every register's shift clock. Scan runs as follows.

1. Set test_mode high and keep scan_clk running. scan_phase then counts 0 to 3 and gives the phase of the next
   scan_clk rising edge.
2. Raise scan_en. The block retimes it on scan_clk and, after every change of the retimed scan_en, stops all
   shift clocks for one whole 20 ns frame before it restarts them at phase 0.
3. Shift. Group g shifts on the scan_clk rising edge of phase g, once per frame. Chain c = 4g + i is chain i of
   group g, so drive scan_in[c] and strobe scan_out[c] against group g's edge. The chain description gives each
   chain's length, about 360 registers.
4. Lower scan_en. After the guard frame every group captures on one common edge at phase 0.
5. Raise scan_en again. After the guard frame you unload the result and load the next pattern.

scan_out is low in functional mode. The macros are held idle while test_mode is high, so scan reaches no memory.
Test them with the BIST. Their read data is unknown in test mode, so the flops behind the macro outputs (the read
words with their parity folds, and the BIST compare flags) capture an unknown value. Treat the macro outputs as
unknown in pattern generation and mask those flops at unload. The gate-level scan simulation of run K's placed
database (``runs/placed_timing_1e23f2e.rst``) found 540 such flops. The count depends on the loaded pattern,
which decides how far the unknown spreads.

Memory BIST
-----------

1. Set bist_mode high and release core_rst_n.
2. The block runs March C- on all sixteen macros through both ports. ts_stall stays high.
3. bist_done rises within 5,120 core cycles plus at most 16 cycles of latency. bist_fail is then valid, and high
   if any compare failed. Both hold until the next core reset.
4. Assert core_rst_n and release it with bist_mode low to start normal operation. The clearing sweep then
   empties every candidate set.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers. The outside delay is what your logic
may use, and the rest of the period, less the 0.225 ns setup uncertainty, is the block's. Minimum delays are
0 ns. Each port is timed with an ``sg13g2_buf_2`` driver and a 20 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 15 20

   * - Ports
     - Clock
     - Modes
     - Outside delay
     - Left inside
   * - ts_valid, ts_pixel, ts_bin, ts_ctrl (in), ts_stall (out)
     - core_clk
     - func, mbist
     - 4.9 ns
     - 2.375 ns
   * - m_axis_* (in and out)
     - result_clk
     - func, mbist
     - 4.5 ns
     - 5.275 ns
   * - bist_done, bist_fail (out)
     - core_clk
     - func, mbist
     - 3 ns (40%)
     - 4.275 ns
   * - scan_in, scan_out
     - shift_clk of the chain's group
     - scan_shift, scan_capture
     - 8 ns (40%)
     - 11.775 ns
   * - scan_phase (out), scan_en (in)
     - scan_clk
     - scan_shift, scan_capture
     - 2 ns (40%)
     - 2.775 ns

test_mode and bist_mode are static and are held by case analysis in each mode, so they carry no budget.
