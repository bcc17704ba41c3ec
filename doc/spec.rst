Yaupon-PKT specification
========================

Yaupon-PKT is the depth engine on the logic die under the SPAD array of an automotive lidar receiver. It takes
up to four TDC timestamps in every core cycle on its west edge, keeps a ranked list of candidate peaks for each of
the zone's 1,024 pixels in sixteen two-port SRAMs, and at zone end sends one 32-bit result word per pixel on an
AXI4-Stream port on its east edge. It is built in IHP SG13G2 for a 133 MHz core clock and is implemented flat, as
one sign-off level named ``yaupon_pkt``.

What you see at the ports, the configuration registers and the candidate and result words are specified in
:doc:`interface`. That page binds wherever this one is silent or differs. This page tells you how the block is
built and why.

Method
------

The tracker follows the histogram-free method of "SSC: histogram-free Spatial and Statistical Correlation based
depth measurement" and its mert-dToF hardware. Instead of a histogram, every pixel keeps a few candidates, each
with a center, a count and a confidence, and every arrival updates them at once (section IV-C). An arrival that
lies within a window of a candidate counts toward it and pulls its center. One that matches nothing takes an
empty slot or replaces the weakest candidate. At each sub-frame mark a sweep scales every count by 1 - 2^-K,
which is the aging of the denoising stage (section IV-D), computed as in the paper's customized adder by
subtracting a right shift (section V-B). At zone end the candidates whose count is above half the peak are
averaged over a power-of-two number of them, as in the final result generation (section IV-E) and the average
unit (section V-B).

The block differs from the paper in three ways. It has no spatial preprocessing, so an arrival acts on its own
pixel only. Candidates stay sorted by count after every update, which turns the paper's sorting array into one
4:1 mux per slot. The sweep also merges candidates whose centers have converged and steps the confidence
counters that the result word reports.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Lanes
     - 4, each owning 256 pixels and taking one timestamp per cycle
   * - Candidates per pixel (``CANDIDATES``)
     - 4, accepted from 3 to 4
   * - Macros
     - 16 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``, one per candidate slot and lane (12 with 3 candidates)
   * - Candidate word, candidate set
     - 32 bits, 128 bits per pixel
   * - Registers
     - about 5,000, of which about 1,000 in each lane
   * - Cells
     - about 31,000 at first synthesis (the limits set ``cells`` = 62,000, so synthesis may hold up to 93,000)
   * - Scan chains
     - 16, four per scan group, about 360 registers each

The number of candidates moves the size most. Every slot is one macro in each lane, so 3 candidates remove slot
3's macro from every lane. The lanes still need both macro columns, so the width would then stay as it is and the
floorplan would be redone from the columns rather than from the area formula alone. The averaging then uses one or
two candidates, and the lane's control registers are moved so that the scan groups still match.

No synthesis run exists yet, so the cell and register counts above are estimates. The first synthesis cell
count will be recorded in ``runs/`` and replaces them.

Units and their places
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - Unit
     - Function
     - Place
   * - ``yaupon_pkt``
     - Top
     -
   * - ``pkt_ingress``
     - Ingress and dispatch stages, control decode, stall
     - West strip
   * - ``pkt_control``
     - Mark and zone sequencing, clearing sweep, sweep and readout address counters
     - West strip
   * - ``pkt_lane`` (x4)
     - Lane entry, bypass, update loop, write-back, sweep datapath, parity, readout chain stage, and the lane's own
       copy of the configuration registers
     - Lane channel, with the readout chain stage in the mid channel east of the lane
   * - ``pkt_slot`` (x4 per lane)
     - One slot's window compare, count and center datapath
     - Lane channel
   * - ``pkt_readout``
     - Averaging, result word, FIFO write
     - East strip
   * - ``pkt_result_fifo``
     - Asynchronous FIFO, Gray pointers, 16 entries
     - East strip
   * - ``pkt_mbist``
     - March C- controller for all macros on both BIST ports, one compare block per lane
     - West strip (controller) and lanes (compare blocks)
   * - ``pkt_scan_stagger``
     - Phase counter, four shift-clock ICGs, retimed scan_en, scan_phase
     - East strip
   * - Wrappers
     - ``pkt_sram``, ``pkt_clock_mux``, ``pkt_clock_gate``, ``pkt_sync``, ``pkt_reset_sync``
     - Beside their users

The lane's update loop is the hardest unit, so it is written, tested and placed first.

Pipeline
--------

Edges are counted from E, the edge at which a lane's entry register samples an operation. The ingress register
samples the beat at E-2 and the dispatch stage at E-1, so a timestamp's write is sampled on the seventh edge
from the pins. Port A of every macro only reads and port B only writes, so each lane does at most one read and
one write per cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 45 30 15

   * - Edge
     - Timestamp, readout and clear
     - Sweep
     - Place
   * - E-2
     - Ingress register
     -
     - West strip
   * - E-1
     - Dispatch (two-entry skid buffer, control decode, stall)
     -
     - West strip
   * - E
     - Lane entry register, drives A_ADDR, A_MEN and A_REN of a read
     - Same
     - Lane centre
   * - E+1
     - Macros sample the read address
     - Same
     - Macros
   * - E+2
     - Read-data register (DOUT, or the bypassed set)
     - Same
     - Lane centre
   * - E+3
     - Update register, drives B_ADDR, B_DIN and B_WEN
     - Stage 1 (merge, confidence, aging)
     - Lane centre
   * - E+4
     - Macros sample the write
     - Stage 2 (order) into the update register
     - Macros
   * - E+5
     -
     - Macros sample the write
     - Macros

A clear writes without reading, and a configuration operation neither reads nor writes. Lane 3's channel sits
about 2.1 mm from the ingress pins, which is why the lane entry register is a stage of its own.

Same-pixel loop
~~~~~~~~~~~~~~~

An arrival must see its pixel's update while that update is still in flight. The loop runs from the read-data
register through four window compares, the match-or-evict select, the increment and recenter, the rank fix and
the bypass mux back into the read-data register, in one cycle. Its budget is 6.5 ns at placement. The bypass
select is decoded one stage earlier from pixel tags, so only the mux itself sits in the loop.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Order
     - Bypass source
     - Serves a read that entered
   * - 1
     - The set being computed for the update register (for a sweep, its stage-2 output)
     - One slot after the update
   * - 2
     - The update register
     - Two slots after
   * - 3
     - The write-history register, which holds the set written on the edge where this read's address is sampled
     - Three slots after
   * - 4
     - The macro
     - Four or more slots after

The third source is needed because the macro does not resolve a read and a write of one address sampled on the
same edge.

The equal-count and empty-slot compares run beside the window compares, so keeping the set in order costs a 4:1
mux in each slot. Each destination slot has its own copy of the selects, one for the bypass and one for the
update register, so that no select drives more than one slot's 30 bits. The recenter shift is decoded one stage
earlier into a one-hot select, so the shift costs one AND-OR level in the loop. Every read checks both parity
bits of every slot. The parity of each half of the macro word is folded ahead of the read-data register, except
bit 30, which lies at the far end of the macro's pin edge and joins the loop through one XOR. A slot that fails is written back poisoned
(0x0000_0000) and sorted last, and the readout reports it. The ordering rules are those of :doc:`interface`.

Sub-frame sweep
~~~~~~~~~~~~~~~

A mark starts the sweep in the mark's own lane slot. If the mark's slot is M, the sweep's read of pixel p
enters every lane at M + p, so the lanes read pixels 0 to 255 in slots M to M + 255. The sweep has two stages
after the read data, and its second stage feeds the bypass as the newest source, exactly as the update logic
does for a timestamp. The sweep's own reads take the bypass like timestamps, so a timestamp of pixel 0 taken
right before the mark is aged with the rest.

The slot after the 256th read (M + 256) stays empty. The table counts what each port does on each edge at the
end of a sweep, where timestamps a, b and c follow it in slots M + 257 onwards.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Edge
     - Lane entry samples
     - Port A samples read of
     - Port B samples write of
   * - M + 255
     - Sweep pixel 255
     - Sweep pixel 254
     - Sweep pixel 250
   * - M + 256
     - Nothing (empty slot)
     - Sweep pixel 255
     - Sweep pixel 251
   * - M + 257
     - Timestamp a
     - Nothing
     - Sweep pixel 252
   * - M + 258
     - Timestamp b
     - Timestamp a
     - Sweep pixel 253
   * - M + 259
     - Timestamp c
     - Timestamp b
     - Sweep pixel 254
   * - M + 260
     -
     - Timestamp c
     - Sweep pixel 255
   * - M + 261
     -
     -
     - Timestamp a

Every edge carries at most one read and one write. A timestamp in slot M + 256 would write at M + 260, the same
edge as the sweep's last write, and its read data would be loaded at M + 258, while pixel 255 is still in sweep
stage 1 and no finished set exists to bypass. Timestamp a loads its read data at M + 259, where its bypass
sources are pixel 255 from sweep stage 2, pixel 254 in the update register and pixel 253 in the write history.
Pixel 252 and lower are already in the macros.

At the start of the sweep, a timestamp in slot M - 1 writes at M + 3, edge M + 4 carries no write, and the
sweep writes pixel 0 at M + 5. The intake gap per mark is therefore the mark's own beat and 256 cycles, which
the workload run reports as ``FIGURE mark_gap_cycles`` (at most 257). Note that every stage added to the sweep
delays its last write and its last finished set by one edge, so it costs one more empty slot. The sweep must
therefore finish its merge, scale and sort in two stages.

Configuration
~~~~~~~~~~~~~

A configuration write takes one lane slot and no other. The value travels with the operations, and each lane
keeps its own copy of the registers, changed as the configuration operation passes the stage where a register is
used. The window and recenter shift are used at the update stage, the merge, confidence and aging values at
sweep stage 1, and parity_inject at the write. Every operation ahead of the write therefore uses the old value and
every one behind it the new one, without draining the lanes. The workload run reports ``FIGURE
config_gap_cycles`` (at most 1).

Readout
~~~~~~~

A zone end starts the readout. It issues one readout operation per pixel, lane by lane, pixels 0 to 255. Each
readout operation reads the set, passes it with its poisoned flags along a 128-bit readout chain to
``pkt_readout`` in the east strip, and writes the empty set back at E + 4. The chain register of a lane loads its
own set at E + 3 and otherwise the set of the lane west of it, so lane L's set needs 3 - L more edges to leave
lane 3. ``pkt_control`` therefore issues lane L's operation L cycles after lane 0's. If lane 0 samples it at
edge T, lane L samples it at T + L, and every set leaves lane 3's chain register at T + 6, whatever its lane.
Words never meet at a lane change, and a zone is exactly 1,024 words in lane-major order.

``pkt_readout`` finds the peak, averages the candidates above half of it and writes the result word into the
16-entry FIFO. It issues a pixel only when a FIFO entry is free for it, counting the words still in the chain.
The loop from a word leaving the FIFO to the issue of the pixel that replaces it is estimated at about a dozen
core cycles, shorter than the 21 core cycles in which 16 entries drain, so the port sends a word in every result
cycle while m_axis_tready is high. The FIFO's read rate sets the pace. At 100 MHz the 1,024 words take 10.24 us,
which is about 1,370 core cycles per zone with the pipeline's latency. The throughput goal counts 1,400 cycles
per zone.

Throughput
~~~~~~~~~~

The workload run prints ``FIGURE stream_efficiency_pct X``, with X = 100 (N/4 + 256 S + 1400 Z) / C, where N is
the timestamps taken, S the marks, Z the zone ends and C the core cycles from the first beat offered to the last
result word accepted. The goal is at least 98. No workload run exists yet.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 38

   * - Clock
     - Source
     - Period
     - Clocks
   * - core_clk
     - West pin
     - 7.5 ns
     - Ingress, lanes, macros, control, readout, FIFO write side, BIST
   * - result_clk
     - East pin
     - 10 ns, asynchronous
     - FIFO read side, AXI4-Stream register
   * - scan_clk
     - East pin
     - 5 ns
     - Stagger unit only
   * - shift_clk0 to shift_clk3
     - Stagger unit
     - 20 ns, rising edges 5 ns apart
     - Scan group 0 to 3 while test_mode is high

Every register belongs to one of four scan groups, and its clock arrives through a ``pkt_clock_mux`` that passes
its functional clock while test_mode is low and its group's shift clock while test_mode is high. Candidate slot j
of every lane is in group j. The lane's control registers and the shared units are spread over the groups so
that each group holds a quarter of all registers within 2%. Each lane has four group muxes for its registers and a
fifth for its four macros, all at the lane centre. The subtrees stay inside the lane except for the readout
chain stage, whose registers sit in the mid channel up to about 400 um east of the group muxes. The macros take
shift_clk0 in test mode. The shared units have their own group muxes in their strips. Because every group spans
all four lanes, the shift current of any quarter period is spread over the whole die.

Stagger unit
~~~~~~~~~~~~

``pkt_scan_stagger`` runs a 2-bit phase counter on scan_clk, cleared while test_mode is low. In shift, group g's
clock is scan_clk gated by an ICG to phase g, so each group shifts once in 20 ns and the groups' rising edges are
5 ns apart. The constraints model this as ``-edges {1 2 9}`` of scan_clk shifted by 2g. The stagger ICGs have
their test enable tied low, because a test enable on scan_en would open all four at once in shift. The stagger
unit's own registers are in no chain, and the counter leaves on scan_phase[1:0] so that the tester can align each
chain with its group.

The stagger unit samples scan_en on scan_clk and drives the retimed scan_en to every scan flop and every
functional clock gate's test enable. While the pin differs from the retimed value, all four stagger ICGs are held
closed, so the edge that retimes a change clocks no group. Only this compare lies between the pin and the ICG
latches, because scan_en arrives 2 ns into the 5 ns cycle. After that edge the unit keeps all four shift clocks
stopped for one whole 20 ns frame and restarts them on phase 0, 25 ns after the change. While the retimed scan_en
is low every group is clocked on phase 0, so a capture is one common edge. This gives you three guarantees:

- The capture edge is at least 30 ns after the last shift of any group. scan_capture times it at 20 ns.
- The first shift after a capture is at least 30 ns after it.
- The scan enable net, which reaches about 5,000 registers, changes on an edge that clocks no group and has a
  whole frame to settle before the next one.

The last guarantee is a timing exception in both scan modes. From the retimed scan_en register to the scan flops'
enable pins and the functional clock gates' test enables, setup is timed over four scan_clk periods and hold
against the scan_clk edge before the change. The assertions ``gates_closed_on_change`` and
``shift_quiet_after_change`` in ``pkt_scan_stagger`` check both conditions whenever the testbench changes scan_en.

Resets
~~~~~~

core_rst_n and result_rst_n assert asynchronously and release through a two-stage ``pkt_reset_sync`` in their
own domain. While test_mode is high the synchronizers are bypassed, so resets come straight from the pins in
scan. ts_stall resets high and stays high through the 256-cycle clearing sweep after a core reset, and
m_axis_tvalid resets low. No chain ends on a synchronizer's first stage.

The two sides of the FIFO are reset apart, so they agree through a flush handshake. The core side holds a flush
request, which is high during and after a core reset and which the core side also sets when it sees a result
reset. The result side raises an acknowledge once it has emptied the FIFO, and lowers it when the request is seen
low. Both cross in ``pkt_sync`` instances. The readout writes nothing to the FIFO while the request or the
acknowledge is high, so a late flush can never remove a word of the next zone.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Core reset alone
     - Result reset alone
   * - 1
     - The core side stops, ts_stall rises and the flush request rises.
     - m_axis_tvalid drops and the read side is cleared.
   * - 2
     - The result side sees the request and from then on reads nothing from the FIFO. It holds the word it
       presents until that word is accepted.
     - The core side sees the result reset and sets the flush request. The readout discards the rest of the zone
       it is reading, but still reads and clears every pixel.
   * - 3
     - If a zone was being sent, the result side then presents the closing word (data zero, tlast and tuser[1])
       until it is accepted.
     - After the release, the result side sees the request.
   * - 4
     - The result side empties the FIFO and raises the acknowledge.
     - Same.
   * - 5
     - The core side clears its request. The readout writes again once the acknowledge has fallen, starting with
       the first word of the next zone.
     - Same. The next zone is sent whole.

The result side empties the FIFO by setting its read pointer to the synchronized write pointer. Note that a core
reset can move the write pointer by several Gray bits at once, so the result side takes that pointer only after
it has held one value for two result_clk cycles. A reset pulse must last at least three cycles of the slower
clock (30 ns), so that the other side's synchronizer sees it.

Memories
--------

Each macro is a ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind ``pkt_sram``. The wrapper ties BM and BIST_BM high,
A_DIN low and A_DLY and B_DLY high. While test_mode is high it forces A_MEN, B_MEN, A_BIST_EN, B_BIST_EN,
A_BIST_MEN and B_BIST_MEN low, because the BIST controller's registers are in the chains and a random shift must
never reach a macro.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Macro figure
     - Value
   * - Size
     - 702.83 x 136.97 um (96,266.6 um2)
   * - Signal pins
     - All on one long edge, on Metal2
   * - Supply pins
     - VDD!, VDDARRAY! and VSS! on Metal4
   * - Clock to DOUT, slow corner
     - 5.32 ns
   * - DIN hold
     - 1.04 ns slow, 0.40 ns fast
   * - ADDR hold, slow corner
     - 0.97 ns
   * - Input setup
     - Negative (about -0.7 ns), WEN and MEN +0.33 ns
   * - DOUT load
     - At most 64 fF, so every DOUT is captured or buffered near its pin

The kit's only fast view of the macro is characterized at 1.32 V and -55 C, so the macro's figures at the fast
corner come from that view.

Macro clock advance
~~~~~~~~~~~~~~~~~~~

The macros are clocked early, so their long input hold is met by clock skew and the read path gains the same
amount. The macro branch of each lane must arrive ahead of the lane's registers by at least

   advance >= DIN hold + hold uncertainty - clock-to-Q of the launching register.

At the slow corner this is 1.04 + 0.05 - 0.37 = 0.72 ns. The two branches together have an estimated 2 ns of
clock path that they do not share, and 5% early and late derates on it and on the clock-to-Q take about
0.12 ns, so the advance is set to 0.85 to 0.9 ns at the slow corner. At the fast corner the same formula gives
0.40 + 0.05 - 0.15 = 0.30 ns, or at least 0.35 ns with derates. A clock path's delay at the fast corner is about
0.44 times its slow-corner delay (a ``sg13g2_dlygate4sd3_1`` takes about 0.66 ns slow and 0.29 ns fast), so an
advance of 0.85 to 0.9 ns becomes about 0.37 to 0.40 ns, which meets the fast floor. A smaller advance would
miss it, and a larger one only deepens the register tree, which adds derate and clock power. The address and
write paths lose the advance but keep about 6 ns for WEN and MEN.

The advance is built by the tree's structure. Each lane's macro clock mux takes its functional clock from a tree
net upstream of the register branches, so no delay sits on the registers' clock. A tap one level higher moves
the advance by 0.2 to 0.4 ns, and with taps the ratio of the fast to the slow advance is 0.38 to 0.48 rather
than 0.44. The fast floor of 0.35 ns binds, so the slow advance comes out at 0.93 to 1.20 ns in the runs of
``runs/clock_tree_0593dc1.rst``. The clock-tree stage stops if any lane falls under 0.85 ns slow or 0.35 ns fast.

Where the advance falls short, one ``sg13g2_dlygate4sd3_1`` (16.3 um2) is placed on each DIN and ADDR pin. For
B_DIN and B_ADDR alone that is 640 cells and about 10,500 um2 (1.7% of 0.6 mm2), and with A_ADDR it is 768 cells
and about 12,500 um2 (2.1%). Both lie within the hold-buffer budget of 10% of cell area.

Floorplan
---------

The outline follows from the cell area. The core holds the cells and macros at 53% utilization, and the die,
which is the core with margins of 10 um east and west and 60.5 um north and south for the edge bars, is
3 : 2 with the long edges north and south:

   core width x core height = (cell area + macro area) / 0.53

   (core width + 2 x 10.08) : (core height + 2 x 60.48) = 3 : 2

The margins are whole sites and rows. The cell area is the synthesized netlist's, before scan replacement,
because the floorplan is made from it. With run K's synthesis (RTL of 1e23f2e, 0.722 mm2 of cells) and
16 x 96,266.6 um2 = 1.540 mm2 of macros, the core is 2,613.60 x 1,632.96 um and the die 2,633.76 x 1,753.92 um
(4.62 mm2, 1.502 : 1), within the outline's limit of 4.75 mm2. Scan replacement then raises the cell area to
0.805 mm2 (55% of the core). To redo them, put the synthesized cell area into the two equations. A synthesized
cell area above about 0.786 mm2 would break the area limit.

::

                  north edge: 3 taps per rail
   +------+------------+------------+------------+------------+--------+
   | west | M0> L0 <M1 | M0> L1 <M1 | M0> L2 <M1 | M0> L3 <M1 |  east  |
   | strip|    lane    |    lane    |    lane    |    lane    |  strip |
   |ingress=== C0 =========== C1 =========== C2 ======= mid channel ===|
   | pins | M2> L0 <M3 | M2> L1 <M3 | M2> L2 <M3 | M2> L3 <M3 | result |
   |      |            |            |            |            | + test |
   +------+------------+------------+------------+------------+--------+
                  south edge: 2 taps per rail

Each lane is a column. Its macros are turned a quarter turn, so they stand 137 um wide and 703 um tall. Slots 0
and 2 stand on the west side with their pins facing east, slots 1 and 3 on the east side with their pins facing
west, and the north and south macros are mirrored so that the center field's pins lie toward the mid channel.
The lane's logic fills the channel between its macros, with the update loop at the mid channel. Macros of
neighbouring lanes stand back to back about 20 um apart under a placement blockage.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Column or row
     - Size (um)
     - Holds
   * - West strip
     - 110
     - Ingress and dispatch stages, configuration, BIST controller, core reset synchronizer
   * - Lane (x4)
     - 137 + 280 + 137
     - Two macro columns and the lane channel
   * - Gap between lanes (x3)
     - 20
     - Placement blockage
   * - East strip
     - 228
     - Lane 3's readout chain stage, readout, FIFO, AXI4-Stream register, stagger unit, result reset synchronizer
   * - Core width
     - 2,613.6
     - 110 + 4 x (137 + 280 + 137) + 3 x 20 + 228
   * - Macro rows and mid channel
     - 2 x 703 + 151.5 = 1,557
     - Mid channel with the ingress bus, readout chain, BIST and configuration broadcasts, clock trunks
   * - Edge rows
     - 37.8 and 38.1
     - Rows below and above the macro columns
   * - Margins north and south
     - 2 x 60.5
     - Two edge bars of the power grid on each side, outside the core

The lane channel and the east strip share what the macro columns, the west strip and the gaps leave of the
core width in the ratio 245 : 245 : 245 : 245 : 200.

Module regions
~~~~~~~~~~~~~~

Every cell of the synthesized netlist belongs to one module region, and global placement keeps it there. The
netlist is flat, so registers carry their instance path but combinational cells do not. The flow gives each
unnamed cell the module of its nearest named neighbours over nets of up to 16 pins, counting the cells that it
drives twice, and records the result. A chain region takes only its registers and the cells that drive them.
The 16 tie cells of the scan outputs stay unfenced.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Region
     - Holds
     - Area
   * - Lane L core (x4)
     - The lane's logic, except the cells below
     - The lane channel, 5 um off the macros, from 520 um south to 520 um north of the mid channel
   * - Lane L edges (x4)
     - The lane's cells on nets whose macro pins lie, on average, more than 520 um from the mid channel (the
       read and write data bits at the far ends of the macros' pin edges)
     - The lane channel north and south of the lane core, to the core's edges
   * - Chain hop C0 to C3
     - The readout chain stage of the lane (125 registers, as synthesis removes the parity bits) and the muxes
       that feed it
     - The mid channel from the lane's east macro column to the west macro column of the next lane, and for
       lane 3 to 60 um into the east strip
   * - West
     - ``u_ingress``, ``u_control``, ``u_mbist``, the core reset synchronizer
     - The open part of the west strip
   * - East
     - ``u_readout``, ``u_result_fifo``, ``u_scan_stagger``, the result reset synchronizer, and the unnamed cells
       between lane 3's chain stage registers and the readout
     - The open part of the east strip beyond lane 3's chain hop

A macro's data pins run along the whole 703 um of its pin edge, bit 0 toward the mid channel, while its
address and control pins lie at the middle of that edge. With one region over the whole channel, placement
spread a lane's logic evenly over its 1.6 mm (run R), and the lane's worst path ran 2.4 mm up and down the
channel, with 2.05 ns of its placed delay in wires. The lane core keeps the logic within reach of the macros'
address and control pins, and only the cells wired to far data pins sit in the edge boxes beside them. At a
reach of 520 um the lane cores' cells take 49.4 to 49.5% of their area (run T).

Each hop of the readout chain therefore runs from one chain region to the next through the mid channel and
crosses no macro, and lane 3's chain stage feeds the readout beside it. Each side strip is open to placement
from 250 um south of its first pin to 250 um north of its last pin and blocked beyond, which leaves
100,600 um2 for the west region and 149,100 um2 for the east region. The cells of each region take at most 55% of
its area (``REGION_MAX_UTILIZATION``); the east region, which holds the cone into the readout, takes 50.7% and
the lane cores up to 49.5% (``flow/regions.py``, run T). The regions are fences during global placement only. Repair buffers, tie cells and clock buffers are
placed next to the cells they serve, and detailed placement moves no cell far.

The floorplan check reads the recorded regions on the final database: every netlist cell lies within 20 um of
its module's region (for a lane, of its core or its edge boxes), and every net whose netlist cells all belong to one lane has its pins, buffers included, in
that lane's channel or in the mid channel.

Timing-driven global placement stops with RSZ-2008 and then crashes once any fence exists, unless the nets
between modules are held from the resizer. With them held it runs, but it spreads the lanes until global
routing overflows (run Q), so global placement places the fences for wire length and the placement repair meets
timing.

Pins by edge
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Placement
   * - West
     - core_clk, core_rst_n, ts_valid, ts_pixel, ts_bin, ts_ctrl, ts_stall
     - Within 300 um of the mid channel, lane 0 to lane 3 from south to north, core_clk and core_rst_n in the
       middle
   * - East
     - result_clk, result_rst_n, m_axis_*
     - At the mid channel
   * - East
     - scan_clk, test_mode, scan_en, scan_in, scan_out, scan_phase, bist_mode, bist_done, bist_fail
     - North and south of the result port, each chain's pins on the side nearer its registers
   * - North, south
     - Supply landing pads only
     - See Power

The ingress registers sit within about 150 um of their pins. Scripts find macros, pins and cells by query.

Power
-----

The block grid uses Metal1 followpins, TopMetal1 straps running north-south and Metal5 straps running east-west.
Over the turned macros the Metal4 supply pins run east-west, so they are joined from the TopMetal1 straps by
stacked vias. TopMetal2 belongs to the chip.

Every stacked via leaves a Metal5 pad on its pin row, and over a turned macro Metal5 is the only signal layer
that is not blocked. A row with a pad therefore closes its Metal5 tracks to any net that crosses the macro. Each
band of pin rows (VDD!, VDDARRAY! and VSS!) is joined to the straps at every third row only, which leaves two
thirds of the rows, and their Metal5 tracks, free. A macro draws about 6 mA at the functional load. The LEF
gives every row as a port of its own, but the macro joins the rows of each supply inside, through Metal1 to
Metal3, as a connectivity trace of its GDS shows. That lateral path of up to 17.7 um inside the macro is in no
IR model. The router is kept off Metal5 only along the rows that carry vias.

Each Metal1 rail joins the TopMetal1 straps of its net through stacked vias four cuts wide. A stack closes
about four Metal2 and four Metal4 tracks along its whole column, and the lane channels are short of vertical
tracks, so a rail keeps its stack under every fourth strap of its net only, 120 um apart, with at least one
stack on every rail segment between macros. A rail carries little current (about 1.3 uA/um at three times the
mean density of the functional load), so its own drop stays below 1 mV and each stack carries about 0.16 mA.
The early IR estimate (an estimate, not the sign-off figure) of run U's tree with these stacks reads 1.10% (VDD)
and 1.12% (VSS) against 0.82% and 1.00% with a stack under every strap, and of run V's placement 0.92% and
0.82% (``runs/run_v_8bb8e7d.rst``).

The block's only supply pins are five TopMetal1 landing pads per rail, under the chip's TopMetal2 taps. Three lie
on the north edge at 1/6, 1/2 and 5/6 of the width and two on the south edge at 1/3 and 2/3. For a width of
2,633.76 um that is x = 439, 1,317 and 2,195 um north and x = 878 and 1,756 um south. Because the taps are
points, edge bars 20 um wide on TopMetal1 along the north and south take each tap's current sideways before the
straps carry it inward. A 20 um pad carries 300 mA in TopMetal1 and 1,000 mA in its 100 TopVia2 cuts, against
47 mA a tap. They lie outside the core, and the other rail's straps pass under them on
Metal5.

The limit is 2% at 1.25 times the load. A static drop is linear in current, so this is 1.6% at the load itself,
or 17.3 mV of 1.08 V, which the limits hold as ``ir_drop_pct`` = 1.6. The load is the larger of the functional
peak and the worst quarter of the shift period. Every figure in the next table is an estimate until the power
and IR runs exist.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Estimate (slow corner)
     - Value
   * - Macros, all 16 reading and writing every cycle
     - 107 mW (21.95 pJ read and 28.0 pJ write per macro per cycle)
   * - Logic
     - about 40 mW
   * - Functional load
     - about 150 mW, about 139 mA per rail
   * - Worst shift quarter (macros idle)
     - 30 to 40 mW
   * - Current per tap at 1.25 times the load
     - up to 47 mA (an even share would be 35 mA)
   * - Drop in the edge bars
     - about 6 mV of 17.3 mV with 20 um bars, scaled from about 3.7 mV in the south VDD bar of run M (30 um
       bars), whose sign-off IR check measured 4.59 mV worst on VDD

Each tap's pad and vias are sized for 47 mA. The functional load is expected to bind. The functional drop is
measured by sign-off's IR check on the workload run's peak window (all lanes at full rate with same-pixel
bursts). The shift drop comes from a gate-level shift simulation with random fill, taken as the power of the
worst 5 ns quarter of the 20 ns shift period and run through the same grid analysis by the project's own script,
which holds it to the same 1.6%.

Scan and BIST
-------------

There are sixteen chains, four per group. Chain c = 4g + i is chain i of group g. Each group's registers are cut
into four chains by location, of equal length within 5%, about 360 registers each. Scan flops are
``sg13g2_sdfrbpq_1``. Functional clock gates are ``sg13g2_slgcp_1`` behind ``pkt_clock_gate``, with the test
enable on the retimed scan_en, and the stagger ICGs have the test enable tied low. In shift every register of a
group runs on one clock and every chain stays inside one group, so no lockup latch is needed.

In scan_shift the scan flops still carry setup checks on their D pins, and functional paths between two groups
see 5 ns windows. The scan_shift constraints give the paths between different shift clocks a window one frame
later (a two-cycle multicycle path), because scan_en selects the scan input and no chain leaves its group. A
false path would serve the same purpose, but sign-off's crossing check would then treat the four shift clocks as
unrelated. The chain script (``scripts/scan_chains.py``) checks that no chain leaves its group. The gate-level
scan simulation (``scripts/scan_sim.sh``) shifts random patterns through every chain of the netlist with the
stagger unit's own clocks and compares every unloaded bit, which shows that the scan input is selected at every
shift edge. The chains hold about 360 registers each, because scan replaces every flop of the synthesized
design (5,711 to 5,771 flops, depending on the RTL version).

With bist_mode high at the release of core reset, ``pkt_mbist`` runs March C- on all sixteen macros through
their BIST ports at core_clk speed. The first pass writes through port B and reads through port A, and the second
writes through port A and reads through port B. Each lane compares its four macros' DOUT in its own compare
block and keeps a sticky fail. ts_stall stays high, and bist_done rises after both passes, with bist_fail high if
any compare failed. The run takes 5,120 core cycles and at most 16 more.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Path
     - Budget
   * - Ingress input to ingress register
     - 7.5 - 4.9 - 0.225 = 2.375 ns, so the ingress registers sit within about 150 um of their pins
   * - ts_stall
     - Registered beside its pin, 2.375 ns
   * - West strip to lane 3 entry
     - One full cycle for about 2.1 mm
   * - Macro read to read-data register
     - 5.32 - advance + up to 700 um of wire + bypass mux + setup, about 6.0 ns of 7.275 ns
   * - Same-pixel loop
     - At most 6.5 ns at placement, slow corner, with scan flops and OCV
   * - Result port
     - 10 - 4.5 - 0.225 = 5.275 ns
   * - Test pins, outside delay
     - 40% of the shift period, 8 ns of 20 ns, and scan_phase 40% of 5 ns
   * - BIST status outputs, outside delay
     - 40% of the core period, 3 ns
   * - Hold buffers
     - Under 10% of cell area over all modes

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and uncertainty, must be within 5% of the
period (WNS no worse than -0.375 ns) before routing starts.

Timestamp input window
~~~~~~~~~~~~~~~~~~~~~~

The timestamp inputs are budgeted from the reference arrival R of core_clk that the constraints take for the
port registers (``at_mean_arrival``), and each is captured by an ingress register clocked at L. With the 5%
derates, setup at the slow corner compares the register's early arrival with the reference's late one, and hold
at the fast corner the register's late arrival with the reference's early one. Let d be the path from the pin to
the register's D pin as the timer derates it. The register meets both checks when

.. math::

   L_{early} - R_{late} \ge 4.9 + d_{max} + t_{setup} + 0.225 - 7.5 \quad \text{(slow corner)}

   L_{late} - R_{early} \le d_{min} - t_{hold} - 0.05 \quad \text{(fast corner)}

The second term of each line is what the register's own clock branch must meet. On run T's tree, with placement
parasitics (estimates), the path through the input buffer and two gates takes 0.97 ns at the slow corner and
0.08 ns at the fast corner, the setup time is 0.37 ns and the hold time -0.09 ns, so the branch must satisfy
L - R of at least -1.03 ns at the slow corner and at most +0.12 ns at the fast corner. Run T's ingress registers
measure -0.44 ns at the slow corner (3.07 ns against 3.51 ns) and +0.28 ns at the fast corner (1.69 ns against
1.41 ns), so without a hold buffer the fast-corner hold misses by 0.16 ns while setup keeps 0.59 ns.

A hold buffer costs about 2.3 times at the slow corner what it adds at the fast corner. A cell adding the
missing 0.16 ns would leave about 0.22 ns of setup, but the hold repair takes ``dlygate4sd3_1`` (0.26 ns fast,
0.61 ns slow), and run T's worst timestamp input then misses setup by 0.018 ns. Taking the register-branch
balance cells off the ingress branches moved the worst registers about 0.15 ns earlier at the slow corner and
0.10 ns at the fast corner (a scratch run that also changed the lane regions), which still misses the fast limit, and the repair then put two such cells
on ts_ctrl (setup -0.537 ns), so the balance cells stay. The window is therefore open in run T, and a fix needs
either hold cells sized to the fast-corner need or an ingress branch that arrives about 0.2 ns earlier at the
fast corner than at the slow one relative to the reference.

Sign-off
--------

The block is one flat sign-off level, so its sign-off timing is already flat and needs no separate flat run. It
is signed off by the installed ``signoff`` command, run from the project's root as
``signoff run signoff/yaupon_pkt.toml``. That configuration includes the locked limits in
``signoff/yaupon_pkt.limits.toml``. CI runs ``signoff run signoff/yaupon_pkt.toml --only lock,design,bench`` and
the early check (``--early``) on the placed database.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - Modes
     - func, scan_shift, scan_capture, mbist
   * - Corners
     - slow_1p08V_125C (setup, hold, power and IR), fast_1p32V_m40C (hold), typ_1p20V_25C
   * - Clocks
     - core_clk 7.5 ns and result_clk 10 ns in func and mbist, scan_clk 5 ns and shift_clk* 20 ns in the scan
       modes, uncertainty 0.05 ns hold and 0.225 ns setup
   * - Goals
     - bench_stream_efficiency_pct at least 98, bench_mark_gap_cycles at most 257, bench_config_gap_cycles at
       most 1

The project's own scripts cover what sign-off does not measure: a scan shift simulation through every chain on
the final netlist, a four-state Icarus simulation in which no control output is unknown after reset, chain
lengths, hold-buffer area, starting utilization and outline, pin sides, macro orientation, routing layers and the
shift-mode IR drop. The outline joins the limits as a goal on die_area_um2 once the RTL is frozen.

No sign-off or flow run exists yet. Until one does, every figure on this page that is not a limit or a macro
datasheet value is a planned estimate or is derived from one.
