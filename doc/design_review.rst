Design review
=============

The plan was reviewed before design work by working concrete cases through it and recomputing its budgets. Each
row below gives a case that failed, its severity, the fix now in :doc:`spec` and :doc:`interface` (or the reason
for none), and the test or run that covers it. Rows R1 to R11 come from that review. Rows R12 to R15 come from a
second reading of the plan, and rows R16 and R17 from the gate-level scan simulation. Later work that changes the architecture is reviewed the same way and adds rows
here.

Bench runs are named by their test (for example ``workload``). The model self-check is ``model/test_model.py``,
flow and sign-off runs are recorded in ``runs/``, and the project's own checks are scripts under ``scripts/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With scan_clk free-running, group 3 shifted last at 15 ns and every group captured at 20 ns, so group 3's
       paths (the slot-3 half of the same-pixel loop, about 6.5 ns) had 5 ns while the constraints timed 20 ns.
     - High
     - After scan_en falls, the stagger unit stops all shift clocks for one 20 ns frame and captures on the next
       phase 0, at least 25 ns after group 3's last shift.
     - Gate-level scan simulation script on the final netlist, scan_capture timing at both corners.
   * - R2
     - From an empty set, bins 400, 1200 and 400 evicted each other in slot 3 while slots 0 to 2 stayed empty,
       and the order broke.
     - High
     - A miss fills the first empty slot and evicts the last only when none is empty. A match moves up past
       every slot of its old count.
     - Bench run ``ranking``, model self-check that slots stay sorted.
   * - R3
     - Lane 0 pixel 255 and lane 1 pixel 0, issued a cycle apart, reached lane 1's chain register on one edge, so
       a zone sent 1,023 words.
     - Medium
     - Every lane's set reaches the readout with the same latency, because lane L issues L cycles later.
     - Bench runs ``readout`` and ``backpressure`` (FIFO near full and near empty).
   * - R4
     - A mark cost 262 to 268 intake cycles and a configuration write about 4, against a 256-cycle sweep.
     - Medium
     - The sweep starts in the mark's slot through the bypass, and configuration values travel with the
       operations.
     - Bench run ``workload`` (``FIGURE mark_gap_cycles`` at most 257, ``FIGURE config_gap_cycles`` at most 1),
       bench run ``hazard``.
   * - R5
     - A parity error was rewritten clean by the next update or sweep, so tuser[1] missed it and a corrupted
       count could become the peak.
     - Medium
     - A failing slot is written back poisoned (all zero), odd parity makes an all-zero or all-one word fail,
       and a configuration field injects inverted parity.
     - Bench run ``parity``.
   * - R6
     - A core reset alone dropped m_axis_tvalid while tready was low, breaking AXI4-Stream, and left the zone
       without tlast.
     - Medium
     - The result side's output register is reset only by result_rst_n. It holds the word until accepted, closes
       the zone with tlast and tuser[1], then empties the FIFO.
     - Bench runs ``reset_core`` and ``reset_result``, each with an access in the first cycle after the reset
       ends.
   * - R7
     - In shift, random fill of the BIST registers could make all 16 macros read and write on one edge (about
       160 mW in a 5 ns quarter).
     - Medium
     - The SRAM wrapper forces every macro enable and BIST enable low while test_mode is high.
     - Gate-level scan simulation script (no macro enable rises), shift IR script (zero macro power).
   * - R8
     - Scan flops keep their D-pin setup checks in shift, so paths between groups met 5 ns windows and failed by
       1.2 to 1.7 ns.
     - Medium
     - scan_shift times paths between different shift clocks one frame later (a two-cycle multicycle path),
       with the reason that scan_en selects the scan input and no chain leaves its group. A false path would make
       the shift clocks unrelated for the crossing check.
     - Chain script (every chain in one group), scan_shift timing at both corners.
   * - R9
     - A 0.5 ns macro clock advance left DIN and ADDR hold about 0.3 ns short at the slow corner.
     - Low
     - An advance of 0.85 to 0.9 ns slow and at least 0.35 ns fast, with one delay cell per pin as the fallback.
     - Routed hold at both corners in func and mbist, hold-buffer area script.
   * - R10
     - Every clock gate's test enable on scan_en would open the four stagger ICGs together in shift.
     - Low
     - The stagger ICGs' test enable is tied low. Only functional clock gates take scan_en.
     - Gate-level scan simulation script (each group pulses once per 20 ns, 5 ns apart).
   * - R11
     - The planned size of 62,000 cells was called the sign-off bound, but synthesis may hold 1.5 times it.
     - Low
     - ``cells`` = 62,000 is twice the estimate and allows up to 93,000.
     - First synthesis cell count, ``runs/first_synthesis.rst`` (48,294 cells without buffers and ties at commit
       842fd90, ``runs/placed_timing_842fd90.rst``).
   * - R12
     - After a core reset the result side emptied the FIFO late, after the readout had already written the
       next zone's first words, and deleted them.
     - High
     - A flush handshake. The readout writes nothing until the result side acknowledges that the closing word
       was accepted and the FIFO is empty. A result reset uses the same handshake.
     - Bench run ``reset_core`` with tready low through the new zone's first words.
   * - R13
     - Nothing kept time from a capture back to the first shift, so group 1 could shift 5 ns after the capture
       edge while the scan enable, which reaches about 5,000 registers, was still settling.
     - High
     - The stagger unit retimes scan_en, clocks no group on the edge that takes a new value, and stops all
       shift clocks for a whole frame after every change. The scan constraints time the retimed enable over
       that frame.
     - Assertions ``gates_closed_on_change`` and ``shift_quiet_after_change`` in the stagger unit, exercised by
       bench run ``scan`` (ten scan_en changes on every phase), and ``scripts/scan_sim.sh`` on the final
       netlist of run M (shift, capture with the stagger unit's own timing, and unload, in Icarus and
       Verilator).
   * - R14
     - A sweep deeper than two stages wrote its last pixel on the same edge as the first timestamp after it,
       and had no finished set ready for that timestamp's bypass.
     - Medium
     - Sweep reads start in the mark's slot, the slot after the 256th read stays empty, and merge, scale and
       sort finish in two stages, the second feeding the bypass.
     - Bench run ``hazard`` (same pixel right after a mark), bench run ``workload`` (``FIGURE
       mark_gap_cycles``).
   * - R15
     - A miss that read a set with a freshly failed slot hid the error and broke the slot order.
     - Medium
     - A set read out of order is put in order with poisoned slots last and the arrival is dropped. Poisoned
       slots are never refilled before readout.
     - Bench run ``parity``, model self-check.
   * - R16
     - In scan capture the macros are held idle, so their read data is whatever they held at power-up. The
       flops behind the macro outputs captured unknown values in the gate-level scan simulation: 192 and 440
       flops with two load patterns on the placement of commit 842fd90, and 540 on run K's placement (commit
       1e23f2e) and on run M's final netlist.
     - Medium
     - None in the RTL, because a test-mode gate on the macro read data would sit in the read path that
       limits the lane. :doc:`integration` asks for the macro outputs to be treated as unknown in pattern
       generation and for those flops to be masked at unload.
     - ``scripts/scan_sim.sh`` capture with unknown macro outputs (Icarus, four-state).
   * - R17
     - The BIST write and read strobes of the macros pass through the SRAM wrapper ungated, so they toggle
       with the chain data in shift (4,654 toggles in the placed simulation). No access happens, because the
       BIST and macro enables stay low.
     - Low
     - None. The strobes' pin power is part of the shift load.
     - ``scripts/scan_sim.sh`` (no macro or BIST enable rises), ``scripts/shift_ir.py`` (power per quarter from
       the same simulation).

The review also checked the following cases, which held: the same-pixel bypass one to four cycles behind an
update, macro port use in every stage, the skid buffer behind a registered stall, the outline (the macro columns
need about 2,446 um of width and 1,556 um of height), the ingress budget (about 0.7 ns used of 2.375 ns), the
lane 3 transport (about 2.4 ns of 7.275 ns), and the IR estimate with 30 um TopMetal1 edge bars (about 6 mV of
17.3 mV at the load). These figures are estimates until the runs that measure them exist.
