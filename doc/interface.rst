Yaupon-PKT interface
====================

This page specifies what you see at the ports of ``yaupon_pkt``: the timestamp stream and its control packets,
the configuration registers, the candidate and result words, the reset and test behaviour, and the outcome
wherever two requests meet on one pixel or one resource. The testbench and the reference model
(``model/yaupon_model.py``) are written from this page. Cycle counts are core_clk cycles unless a result_clk
cycle is named.

The method is the histogram-free candidate update described in "SSC: histogram-free Spatial and Statistical
Correlation based depth measurement" (the mert-dToF paper), sections IV-C to IV-E and V-B. The block keeps the
depth measurement and final result generation stages of that method for one pixel at a time. It has no spatial
preprocessing.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - Core clock, 133 MHz (7.5 ns).
   * - core_rst_n
     - in
     - 1
     -
     - Core reset, active low. Asserts asynchronously, releases through a two-stage synchronizer.
   * - ts_valid
     - in
     - 4
     - core_clk
     - Bit k marks a timestamp for lane k in this beat.
   * - ts_pixel
     - in
     - 32
     - core_clk
     - Lane k pixel in bits 8k+7 to 8k. Control opcode and register address in a control beat.
   * - ts_bin
     - in
     - 44
     - core_clk
     - Lane k TDC bin in bits 11k+10 to 11k. Configuration data in a control beat.
   * - ts_ctrl
     - in
     - 1
     - core_clk
     - The beat is a control packet in lane 0's fields.
   * - ts_stall
     - out
     - 1
     - core_clk
     - Registered not-ready. A beat presented while it is high is not taken and must be held.
   * - result_clk
     - in
     - 1
     -
     - Result clock, 100 MHz, asynchronous to core_clk.
   * - result_rst_n
     - in
     - 1
     -
     - Result reset, active low. Asserts asynchronously, releases through a two-stage synchronizer.
   * - m_axis_tvalid
     - out
     - 1
     - result_clk
     - AXI4-Stream valid.
   * - m_axis_tready
     - in
     - 1
     - result_clk
     - AXI4-Stream ready.
   * - m_axis_tdata
     - out
     - 32
     - result_clk
     - Result word, one for each pixel, in lane-major order.
   * - m_axis_tlast
     - out
     - 1
     - result_clk
     - Last word of a zone (lane 3, pixel 255), or the closing word of a cut zone.
   * - m_axis_tuser
     - out
     - 2
     - result_clk
     - Bit 0 marks the first word of a zone (lane 0, pixel 0). Bit 1 marks an error (see below).
   * - scan_clk
     - in
     - 1
     -
     - Scan clock, 200 MHz, used only while test_mode is high.
   * - test_mode
     - in
     - 1
     - static
     - Selects the shift clocks for every register and bypasses the reset synchronizers.
   * - scan_en
     - in
     - 1
     - scan_clk
     - Shift enable. Retimed on scan_clk inside the block. Ignored while test_mode is low.
   * - scan_in
     - in
     - 16
     - shift_clk g
     - Chain c = 4g + i is chain i of scan group g. Ignored while test_mode is low.
   * - scan_out
     - out
     - 16
     - shift_clk g
     - Chain outputs, same numbering. Low in functional mode.
   * - scan_phase
     - out
     - 2
     - scan_clk
     - Phase of the shift-clock stagger. Zero while test_mode is low.
   * - bist_mode
     - in
     - 1
     - static
     - Runs the memory BIST after the core reset is released.
   * - bist_done
     - out
     - 1
     - core_clk
     - BIST finished. Held until the next core reset.
   * - bist_fail
     - out
     - 1
     - core_clk
     - A BIST compare failed. Valid while bist_done is high, held until the next core reset.

Timestamp stream
----------------

A beat is presented in a core_clk cycle in which ts_ctrl or any bit of ts_valid is high. It is taken when
ts_stall is low in that cycle. While ts_stall is high the source must hold the beat unchanged. A cycle with
ts_ctrl low and ts_valid all low is idle and is never taken.

In a timestamp beat (ts_ctrl low), every lane k whose ts_valid bit is high delivers one arrival to pixel
ts_pixel[8k+7:8k] of lane k with TDC bin ts_bin[11k+10:11k]. Lanes are independent, and the four lanes together
hold the zone's 1,024 pixels. Lane k's pixel p is zone pixel 256k + p.

Every operation acts in stream order. An arrival sees the result of every arrival, sweep, readout and
configuration write taken before it, whatever the spacing in cycles, and of none taken after it. The block has
no other ordering rule, so you can predict every candidate set from the stream alone.

ts_stall is a registered output. It is high:

- while core_rst_n is asserted and until the clearing sweep after its release has issued its 256 writes
  (ts_stall falls at most 270 cycles after core_rst_n rises),
- from the release of core reset until the next core reset when bist_mode was high at the release,
- in each cycle after one in which the clearing sweep, a sub-frame sweep or a zone readout holds the lanes.

Beats taken before ts_stall rose wait in the two-entry skid buffer and act in stream order. When a sweep or
readout waits there behind another, ts_stall is low between the two for one cycle, or for two when a beat
waits between them, and the beats taken then wait behind them.

With a beat offered in every cycle, a sub-frame mark costs exactly 257 cycles of intake (its own beat and 256
cycles with ts_stall high), and a configuration write costs its own beat only.

Control packets
---------------

A beat with ts_ctrl high is a control packet. It uses lane 0's fields only. ts_valid and the fields of lanes 1
to 3 are ignored, and the beat delivers no arrival.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ts_pixel[7:4]
     - Packet
     - Fields
   * - 0
     - no operation
     - The beat is taken and does nothing.
   * - 1
     - sub-frame mark
     - Starts the aging sweep.
   * - 2
     - zone end
     - Starts the readout of the zone.
   * - 3
     - configuration write
     - ts_pixel[3:0] is the register address and ts_bin[10:0] the value.
   * - 4 to 15
     - reserved
     - Taken as no operation.

Configuration registers
-----------------------

A configuration write takes effect for every operation after it in the stream and for none before it. Unused
high bits of ts_bin are ignored, and a write to an unlisted address does nothing. The registers have no read
path. Distances are in half-bins, the unit of the candidate center.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 10 54

   * - Address
     - Register
     - Bits
     - Reset
     - Function
   * - 0
     - window
     - [5:0]
     - 8
     - An arrival matches a candidate when the distance from its position to the center is at most this.
   * - 1
     - recenter
     - [2:0]
     - 2
     - Shift R of the recenter step.
   * - 2
     - aging
     - [2:0]
     - 4
     - Shift K of the aging scale 1 - 2^-K. Zero turns aging off.
   * - 3
     - merge
     - [5:0]
     - 4
     - Two candidates merge in a sweep when their centers are at most this far apart.
   * - 4
     - confidence
     - [10:0]
     - 16
     - A candidate's confidence steps up in a sweep when its count is at least this, and down otherwise.
   * - 5
     - parity_inject
     - [4:0]
     - 0
     - Bit 4 arms the injection, bits 3:2 select the lane, bits 1:0 the slot.

Parity injection makes the next macro write of the selected lane, after the configuration write in stream
order, store the selected slot's word with both parity bits inverted. The injection then disarms. Only the
stored word is affected: the value that the bypass hands to a later arrival of the same pixel is the correct
one, so the error is seen only by an operation that reads the pixel from the macro, which is four or more
cycles after that write and with no write of the same pixel between.

Candidate word
--------------

Each lane keeps four candidate slots for each of its 256 pixels, slot j in macro j of the lane.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - center
     - Candidate position in half-bins (TDC bin times two).
   * - [25:12]
     - count
     - Arrivals counted for the candidate. Saturates at 16,383. Zero marks an empty slot.
   * - [29:26]
     - confidence
     - Sweep counter. Saturates at 15 and 0.
   * - [30]
     - parity 0
     - Makes bits [14:0] and bit 30 an odd number of ones.
   * - [31]
     - parity 1
     - Makes bits [29:15] and bit 31 an odd number of ones.

A slot is **poisoned** when either parity check fails, **empty** when both checks pass and the count is zero,
and **valid** otherwise. An all-zero word and an all-one word both fail. The block writes an empty slot as
0xC000_0000 and a poisoned slot as 0x0000_0000.

A pixel's set is in order when its valid slots come first, then its empty slots, then its poisoned slots, and
the valid slots are in descending order of count. The block keeps every set in order, so the first valid slot
holds the peak count.

Arrival update
--------------

An arrival at bin b has the position a = 2b. The update reads the pixel's set and writes it back as follows.

1. If the set read is not in order (a slot has just failed parity), the set is put in order by moving its
   slots, a poisoned slot written as the poisoned word and every other slot unchanged (valid slots keep their
   relative order, then empty, then poisoned). The arrival is dropped, and the ordered set is written back.
2. Otherwise a valid slot j matches when the distance between a and its center is at most ``window``. If any slot matches, the lowest such slot j
   is updated: count becomes count + 1 (saturating), center becomes
   center + ((a - center) >>> R), with an arithmetic shift that rounds toward minus infinity, and confidence is
   unchanged. Then the updated candidate moves up to the lowest slot i whose count equals its old count, and
   slots i to j - 1 move down by one. When no slot above j has the same count, it stays.
3. If no slot matches and the set has an empty slot, the first empty slot gets center a, count 1 and
   confidence 0.
4. If no slot matches and no slot is empty, the last valid slot is replaced by center a, count 1 and
   confidence 0. With no valid slot either (all four poisoned), the arrival is dropped.

A poisoned slot is written back poisoned and is never refilled by an arrival. Only a readout or a clearing sweep
empties it, with one exception: a parity injection into a poisoned slot inverts both parity bits of 0x0000_0000
and so stores the empty word.

Sub-frame mark
--------------

A sub-frame mark starts the aging sweep, which reads, ages and writes back every pixel of every lane. The sweep
reads pixel p in the p-th cycle after the mark's own slot, pixel 0 in the mark's slot, so the lanes are busy for
256 cycles and the slot after them stays empty. For each pixel, in this order:

1. Merge. For j = 1, 2, 3, a valid slot j merges into the lowest valid slot i < j that has not itself merged
   into an earlier slot (a slot can absorb several) and whose center is at most ``merge`` from center_j. Slot
   i's count becomes the saturating sum of both counts, its confidence the larger of both, and its center
   stays. Slot j becomes empty. Later slots see the merged counts.
2. Confidence. Every valid slot's confidence steps up by one when its count is at least ``confidence``, and
   down by one otherwise, saturating at 15 and 0.
3. Order. The set is put in order by the merged counts: valid slots by descending count (ties in slot order),
   then empty slots written as the empty word, then poisoned slots written as the poisoned word.
4. Aging. When K = ``aging`` is not zero, every valid count becomes count - (count >> K). A count never ages to
   zero. Aging never reverses two counts, so the set stays in order.

Zone end and the result word
----------------------------

A zone end starts the readout. The readout reads lane 0 pixels 0 to 255, then lanes 1, 2 and 3, sends one
result word for each pixel, and writes every set back empty. The pace is set by the result stream, and the
readout holds the lanes until the last pixel has been read. It reads lane 0 pixel p in slot Z + 2 + p at the
earliest, where Z is the zone end's own slot.

For a pixel with valid slots, let peak be the count of the first valid slot, n the number of valid slots whose
count is more than half of the peak (2 x count > peak), and m the largest power of two that is at most n
(1, 2 or 4). The depth is the sum of the centers of the first m valid slots shifted right by log2 m, as the
reference method's final result generation does.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - depth
     - Averaged center in half-bins. Zero when the pixel has no valid slot.
   * - [25:12]
     - peak count
     - Count of the first valid slot, zero when there is none.
   * - [29:26]
     - peak confidence
     - Confidence of the first valid slot, zero when there is none.
   * - [31:30]
     - averaged
     - log2 m (0, 1 or 2). Zero when there is no valid slot.

tuser[1] is set on a pixel's word when any slot of its set was poisoned at the readout. The word is then
formed from the valid slots alone.

Result stream
-------------

The result port follows AXI4-Stream. A zone is 1,024 words in lane-major order (word 256k + p is lane k,
pixel p). tuser[0] is set on word 0 and tlast on word 1,023. The result FIFO holds 16 words. When it is full
the readout waits, and no word is lost.

Resets
------

core_rst_n and result_rst_n are independent. Each asserts asynchronously and releases through a two-stage
synchronizer of its own clock. A reset pulse must last at least three cycles of both clocks.

A **core reset** alone:

- raises ts_stall at once and keeps it high through the clearing sweep, which writes every set empty in the 256
  cycles after the release (bist_mode low),
- aborts any sweep or readout and discards the configuration (reset values return),
- leaves the result port's handshake intact. The result side sees the core reset through a synchronizer, so up
  to three more words of the zone can leave the FIFO before it acts. From then on, a word being presented is held
  until it is accepted. A zone is
  open from the transfer of its first word (tuser[0]) until the transfer of a word with tlast. If a zone is open
  once no word is left presented, one closing word follows with data zero, tlast and tuser[1] set. The FIFO's
  remaining words are then dropped,
- makes the readout of the next zone wait until the result side has sent that closing word and emptied the
  FIFO, so that the next zone is sent whole with its first word marked by tuser[0].

A **result reset** alone:

- drops m_axis_tvalid at once and empties the FIFO,
- makes the readout discard the rest of the zone it is reading. The zone cut is the one whose readout has
  started when result_rst_n falls. A readout starts in the cycle after its zone end is taken, or when the
  sweep or readout ahead of it ends. The readout still reads and clears every pixel of that zone, so the
  candidates are empty for the next zone, which is sent whole,
- makes a zone end taken while the result side is in reset, or still clearing its FIFO after the release,
  wait with ts_stall high until that clear has ended across both clocks. That zone is then sent whole,
- leaves the candidates otherwise untouched.

After a result reset is released, m_axis_tvalid stays low until the next zone's first word. No port takes a
transfer while the logic behind it is in reset. A beat offered in the first cycle after core reset is released
is held by ts_stall until the clearing sweep ends. A word accepted in the first result_clk cycle after result
reset is released cannot exist, because tvalid is low.

Memory BIST
-----------

bist_mode is static. The block samples it on the first core_clk edge after the synchronized release of core
reset, so hold it from before core_rst_n rises until at least four core_clk cycles after. With bist_mode high,
no clearing sweep runs. The BIST controller runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0) on all 16 macros at once with all-zero and all-one words, first writing through port B and reading
through port A, then writing through port A and reading through port B. Each read is compared in the lane's
compare block. bist_done rises when both passes have ended, with bist_fail high when any compare failed. Both
are held, and ts_stall stays high, until the next core reset. The macros then hold zeros, so you release core
reset with bist_mode low to start normal operation. After a release with bist_mode low, bist_done and bist_fail
are both low. A BIST run takes 5,120 core cycles plus at most 16 cycles of latency.

Test mode
---------

While test_mode is high every register takes the shift clock of its scan group, the reset synchronizers are
bypassed (resets come straight from the pins), and the SRAM wrappers hold every macro enable low, so shifting
never reaches a macro. scan_en is retimed on scan_clk by the stagger unit. The stagger unit divides scan_clk by
four into shift_clk0 to shift_clk3, whose rising edges are 5 ns apart, each once in 20 ns. The scan_clk edge
that takes a new scan_en value, rise or fall, clocks no group. The stagger unit then keeps all four shift clocks
stopped for one whole 20 ns frame and restarts them at phase 0, so the first shift or capture comes 25 ns after
that edge. A capture after the last shift is therefore one common edge for all groups, at least 30 ns after the
last shift of any group, and the first shift after a capture is at least 30 ns after it. Note that the edge
that takes the new scan_en gives no shift, so you change scan_en only after the last shift edge that you need.
While scan_en is steady, scan_phase gives the stagger phase of the next scan_clk edge so that the tester can align
each chain with its group. In the idle frame scan_phase counts 0 to 3 from the edge that takes the change, but
no group is clocked, and it reads 0 again for the first shift or capture edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Same pixel in beats 1, 2, 3 or 4 cycles apart
     - Each arrival sees every earlier one. One to three cycles apart the set comes through the bypass, four or
       more from the macro. The result is the same.
   * - Same pixel right before and right after a mark
     - The arrival before the mark is counted, then aged by the sweep. The arrival after it is counted into
       the aged set.
   * - Same pixel right before a zone end
     - The arrival is counted and appears in that zone's word. The set is then empty for the next zone.
   * - Control beat presented during a sweep or readout
     - Not taken while ts_stall is high. A beat taken before ts_stall rose waits in the skid buffer and acts in
       stream order after the sweep or readout.
   * - Back-to-back control beats
     - Each takes one beat and acts in order. A configuration write right before a mark applies to that sweep.
       A mark right before a zone end ages the zone before it is read.
   * - Configuration write between two beats of one pixel
     - The first arrival uses the old value, the second the new one.
   * - Parity injection then a read of the pixel within three cycles
     - The bypass gives the correct set. The later write of that pixel overwrites the bad word.
   * - FIFO full
     - The readout waits. ts_stall stays high until the last pixel has been read.
   * - Core reset in mid-traffic
     - As under Resets. Beats held on the port are not taken until ts_stall falls.
   * - Result reset in mid-traffic
     - As under Resets. The words of the cut zone that follow are never sent.
   * - First access after core reset ends
     - ts_stall is still high, so the beat is held, and taken once the clearing sweep is done.
   * - First access after result reset ends
     - tvalid is low, so nothing is transferred until the next zone.
   * - BIST requested at core reset release
     - The BIST runs in place of the clearing sweep. No beat is taken until the next core reset.
