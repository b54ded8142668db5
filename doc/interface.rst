Elko-MIC interface
==================

Elko-MIC takes a pixel stream from the adjacent line buffer and sends matching
costs to the aggregation block. A daisy-chained register ring configures and
starts its passes, and a test port starts memory BIST and reads the result.
All outputs come straight from flops, and no output depends combinationally
on an input. Clocks, reset lengths and port timing are given in
``spec.rst``.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 14 8 47

   * - port
     - dir
     - width
     - clock
     - side
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 130 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - south
     - core reset, active low, asynchronous
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - west
     - input beat valid
   * - ``pix_ready``
     - out
     - 1
     - ``clk``
     - west
     - input beat taken when both are 1
   * - ``pix_data``
     - in
     - 128
     - ``clk``
     - west
     - four left pixels, four right pixels, four prior disparities
   * - ``pix_first``
     - in
     - 1
     - ``clk``
     - west
     - beat is the first of a line
   * - ``pix_last``
     - in
     - 1
     - ``clk``
     - west
     - beat is the last of the pass
   * - ``cost_valid``
     - out
     - 1
     - ``clk``
     - east
     - cost beat valid
   * - ``cost_ready``
     - in
     - 1
     - ``clk``
     - east
     - cost beat taken when both are 1
   * - ``cost_data``
     - out
     - 192
     - ``clk``
     - east
     - sixteen 12-bit costs
   * - ``cost_start``
     - out
     - 8
     - ``clk``
     - east
     - search start of the pixel
   * - ``cost_beat``
     - out
     - 2
     - ``clk``
     - east
     - beat k of the pixel, 0 to 3
   * - ``cost_first``
     - out
     - 1
     - ``clk``
     - east
     - first cost beat of a line
   * - ``cost_last``
     - out
     - 1
     - ``clk``
     - east
     - last cost beat of the pass
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - register ring clock, 20 MHz
   * - ``ring_rst_n``
     - in
     - 1
     -
     - south
     - ring reset, active low, asynchronous
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - incoming byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - south
     - incoming byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - forwarded byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - south
     - forwarded byte
   * - ``jtag_tck``
     - in
     - 1
     -
     - south
     - test clock, 10 MHz
   * - ``jtag_trst_n``
     - in
     - 1
     -
     - south
     - TAP reset, active low, asynchronous
   * - ``jtag_tms``
     - in
     - 1
     - ``jtag_tck``
     - south
     - test mode select
   * - ``jtag_tdi``
     - in
     - 1
     - ``jtag_tck``
     - south
     - test data in
   * - ``jtag_tdo``
     - out
     - 1
     - ``jtag_tck`` falling
     - south
     - test data out, changes on the falling edge
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - 0 in function
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 0 in function
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - chain inputs, connected when the chains are stitched
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - chain outputs, 0 in the RTL


Pixel input
-----------

.. list-table::
   :header-rows: 1

   * - field
     - bits of ``pix_data``
   * - left pixel L_i, i = 0 to 3
     - [12i+11 : 12i]
   * - right pixel R_i
     - [48+12i+11 : 48+12i]
   * - prior disparity D_i
     - [96+8i+7 : 96+8i]

Pixel 0 is the oldest (leftmost) of the beat. A beat is taken at a rising edge
of ``clk`` where ``pix_valid`` and ``pix_ready`` are both 1. ``pix_ready`` is a
flop output and does not depend on ``pix_valid`` in the same cycle. The
upstream may raise and drop ``pix_valid`` freely, and ``pix_data``,
``pix_first`` and ``pix_last`` matter only on a transfer. One beat may carry
both ``pix_first`` and ``pix_last``. A pass ends only on the beat that carries
``pix_last``.

Each pixel is quantized to a 5-bit bin with the pass's OFFSET and SHIFT:
bin = clamp((pixel - OFFSET) >> SHIFT, 0, 31). The difference is signed, a
negative difference gives 0, and a shift of 12 or more gives 0.

The right bins form a window of 260 entries. A taken beat puts R3, R2, R1 and
R0 in entries 0 to 3, and every older entry e moves to e + 4. A beat with
``pix_first`` marks every older entry invalid before the shift, and the start
of a pass marks every entry invalid. The four new entries are always valid.

- Histogram pair i of a beat is (bin of L_i, window entry D_i + 3 - i). An
  invalid entry adds nothing. Pair i adds one to the count of lane i (copy
  ``u_hist[i]``), even when the same bin repeats on consecutive pixels, and a
  count saturates at 65,535 in each of the four copies.
- In a matching pass, pixel i has search start s = clamp(D_i - 32, 0, 192).
  Cost j of its beat k is for disparity d = s + 16k + j, with right bin at
  window entry d + 3 - i. It is the table's cost(bin of L_i, that bin), or
  4095 when the entry is invalid. The table arithmetic is given in
  ``spec.rst`` (Entropy engine).

``pix_ready`` depends on the state of the pass sequencer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - state
     - ``pix_ready``
   * - histogram pass
     - 1 in every cycle until the ``pix_last`` beat is taken, 0 from the next
       cycle. One beat a cycle.
   * - matching pass
     - 1 when the sequencer can take the next beat, and it stays 1 until a
       beat arrives. With ``pix_valid`` and ``cost_ready`` held at 1, exactly
       one beat is taken every 16 cycles, which is 4 cycles per pixel, and one
       cost beat leaves every cycle. It is 0 from the cycle after the
       ``pix_last`` beat.
   * - core reset, clear, idle, drain, rebuild, BIST
     - 0
   * - refused matching pass
     - stays 0


Cost output
-----------

Cost j of a beat is in ``cost_data[12j+11:12j]``, for disparity
``cost_start`` + 16 ``cost_beat`` + j. Each taken input beat gives sixteen cost
beats, in the order pixel 0 beats 0 to 3, pixel 1 beats 0 to 3, and so on.
Beats leave in the order their input beats were taken.

- ``cost_start`` is the search start s of the pixel, and ``cost_beat`` is k.
- ``cost_first`` is 1 on beat 0 of pixel 0 of an input beat that carried
  ``pix_first``.
- ``cost_last`` is 1 on beat 3 of pixel 3 of the input beat that carried
  ``pix_last``.

A cost beat is taken at a rising edge where ``cost_valid`` and ``cost_ready``
are both 1. Once ``cost_valid`` is 1, it and every ``cost_*`` output hold
until the beat is taken. ``cost_ready`` may stay low for any number of
cycles. No beat is lost, and the core stops its lookups and then stops
taking pixels until room returns. Beats still in the FIFO after the pass
leave whether or not a rebuild is running. A histogram pass sends no cost
beats. A core reset discards the beats in the FIFO, and ``cost_valid`` is 0
from the reset until the next matching pass sends a beat.


Register ring
-------------

A packet is four valid bytes. Cycles with ``ring_in_valid`` low may come
between bytes and between packets.

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - B0
     - {op[1:0], hop[5:0]}
   * - B1
     - address[7:0]
   * - B2
     - data[15:8]
   * - B3
     - data[7:0]

The op field is 00 empty, 01 write, 10 read and 11 response. The node forwards
every byte one ``ring_clk`` cycle later, with ``ring_out_valid`` equal to
``ring_in_valid`` delayed by one cycle. A byte counter, modulo 4 over valid
bytes, finds B0.

- A write or read with hop 0 is executed here and forwarded with op 11. A
  write updates the register at the edge where B3 arrives, and B2 and B3 are
  forwarded unchanged. A read replaces B2 and B3 with the register value,
  both taken from one sample at the edge where B2 arrives.
- A write or read with hop other than 0 is forwarded with hop - 1.
- Ops 00 and 11 pass unchanged.

During a ring reset ``ring_out_valid`` is 0 and the node takes no bytes. The
release goes through a two-stage synchronizer, so bytes offered at the first
two rising edges of ``ring_clk`` after ``ring_rst_n`` rises are lost. The ring
master sends the first byte of the first packet at the third edge or later.

Registers are 16 bits wide. Unmapped addresses (0x07 to 0xFF) read 0, and
writes to them and to read-only registers are ignored. The response is sent
in every case.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 58

   * - addr
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ID
     - RO
     - 0xE1C0
     - block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0
     - [0] REQ, [1] MODE (0 histogram, 1 matching), [2] ACCUM (a matching
       pass also accumulates)
   * - 0x02
     - OFFSET
     - RW
     - 0
     - [11:0] quantizer offset
   * - 0x03
     - SHIFT
     - RW
     - 0
     - [3:0] quantizer shift
   * - 0x04
     - STATUS
     - RO
     - 0
     - snapshot of the core status, bits below
   * - 0x05
     - COLUMNS
     - RO
     - COLUMNS
     - engine columns, 7 in this block
   * - 0x06
     - REBUILD_CYCLES
     - RO
     - 0
     - snapshot, length of the last rebuild in ``clk`` cycles

Bits outside the listed fields read 0, and writes to them are ignored.

Writing CONTROL with REQ = 1 requests a pass with the MODE and ACCUM written
in the same write and the OFFSET and SHIFT already held. REQ reads 1 until
the core acknowledges the request, and then returns to 0 by itself. While
REQ is 1, writes to CONTROL, OFFSET and SHIFT are ignored, so software
cannot withdraw a request. Only a ring reset does. A request written while the
acknowledge of the previous one is still high waits in REQ until that
acknowledge falls.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - bit
     - name
     - meaning
   * - 0
     - PASS_BUSY
     - a pass, its drain or its rebuild is running
   * - 1
     - REBUILD
     - a rebuild is running
   * - 2
     - CLEAR
     - a clear is running, after a core reset or after BIST
   * - 3
     - TABLE_VALID
     - the table holds a completed rebuild. It is 0 after a core reset, from
       the second cycle of a rebuild and from the start of a BIST run.
   * - 4
     - REFUSED
     - the last pass request that the core acknowledged was a matching pass
       refused for want of a valid table
   * - 5
     - ABORTED
     - the last pass request that the core acknowledged was acknowledged
       without running because it was already high after a core reset
   * - 6
     - BIST_BUSY
     - a BIST run or the clear after it is running
   * - 7
     - REQ
     - CONTROL.REQ, read live on the ring side
   * - 15:8
     - PASS_COUNT
     - completed passes modulo 256. A pass completes at the end of its
       rebuild, or at the end of its drain if it did not accumulate.

REFUSED and ABORTED are updated only when the core acknowledges a pass
request, and both are cleared by a core reset. Refused and aborted requests
do not count in PASS_COUNT. STATUS (apart from REQ) and REBUILD_CYCLES are
copied from the core in a continuous snapshot loop. Every read returns the
last complete snapshot, and the two data bytes of a read always belong to the
same snapshot. A snapshot completes every eight ``ring_clk`` periods and
holds status that the core sampled in the first of the five periods before
it, two to four ``clk`` periods after the loop's request (the fourth if the
first stage of the core's synchronizer resolves late). Both edges of the
core's acknowledge reach the ring side at least 15 ns before the
``ring_clk`` edge that samples them, so no late resolution lengthens the
loop. A read takes its value at the edge where B2 arrives, when that status
is at most 13 ``ring_clk`` periods old, and at most 14 at the edge where the
next node takes B2 from ``ring_out_data``. After a core reset, reads return
status from before the reset until the first snapshot after the release,
which completes within eight ``ring_clk`` periods of it.


Test port
---------

The TAP follows the IEEE 1149.1 state machine, as described in
*基于FPGA的边界扫描控制器的实现* (Implementation of a boundary-scan controller
on FPGA), chapter 2, sections 2.2.1 to 2.2.3. The TAP enters
Test-Logic-Reset when ``jtag_trst_n`` is low or after five TCK edges with TMS
at 1, as in *可测性设计* (Design for testability), section 4.2.2, and then
selects IDCODE. The instruction register is 4 bits and Capture-IR loads
0101. Data registers shift LSB first. ``jtag_tdo`` changes on the falling
edge of TCK and is 0 outside Shift-IR and Shift-DR. The block is embedded,
so the chip's TAP owns the boundary register and selects this block's TDO.
There is no boundary-scan register, and EXTEST and SAMPLE/PRELOAD are not
provided.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - code
     - instruction
     - DR length
     - data register
   * - 0001
     - IDCODE
     - 32
     - captures 0x1E1C0001. This is the default after Test-Logic-Reset.
   * - 1111
     - BYPASS
     - 1
     - captures 0
   * - 1000
     - MBIST_CTRL
     - 1
     - Capture-DR loads the BIST request level. Update-DR with 1 raises a
       request, and Update-DR with 0 has no effect.
   * - 1001
     - MBIST_STATUS
     - 22
     - Capture-DR loads [0] DONE, [1] PASS, [21:2] FAIL[19:0]. Update-DR has
       no effect.
   * - any other
     - BYPASS
     - 1
     - as BYPASS

IDCODE fields follow *基于JTAG的板级互连测试技术的研究* (Research of
board-level interconnect test technique based on JTAG), section 2.3.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0xE1C0
   * - 11:1
     - manufacturer
     - 0, assigned at chip integration
   * - 0
     - fixed
     - 1

A BIST request raised through MBIST_CTRL is held until the core acknowledges
it and then falls by itself. A request raised while the previous acknowledge
is still high waits until that acknowledge falls.

BIST results
~~~~~~~~~~~~

MBIST_STATUS captures zeros unless the synchronized DONE is 1. DONE falls when
the next run starts and is cleared by a core reset. FAIL holds from the end
of a run until the end of the next one, or until a core reset.

.. list-table::
   :header-rows: 1

   * - bit of MBIST_STATUS
     - meaning
   * - 0
     - DONE, a run has ended
   * - 1
     - PASS, DONE and no FAIL bit set
   * - 2 + m, m = 0 to 3
     - FAIL of histogram macro ``u_hist[m].u_ram``
   * - 6 + j, j = 0 to 15
     - FAIL of table macro ``u_cost[j].u_ram``


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ring write to CONTROL, OFFSET or SHIFT during a pass, with REQ at 0
     - The register is written and applies to the next pass. The running pass
       uses the copy taken at its acceptance.
   * - ring write to CONTROL, OFFSET or SHIFT while REQ is 1
     - Ignored. A read shows the old value.
   * - pass request during a rebuild or a clear
     - Waits, and is accepted in IDLE when the rebuild or clear ends.
   * - BIST request during a pass
     - Waits through the pass, its drain and its rebuild, then runs.
   * - BIST and pass requests pending together in IDLE
     - BIST runs first, then its clear, then the pass. Because BIST leaves the
       table invalid, a waiting matching pass is then refused. A request that
       arrives while the other is in its four-cycle acceptance check waits.
   * - read of STATUS or REBUILD_CYCLES while the core updates it
     - Returns the last complete snapshot, never a mix of two.
   * - read of an unmapped address
     - Returns 0 with op 11.
   * - matching pass requested while TABLE_VALID is 0
     - Acknowledged and refused. REFUSED is set, no pass or rebuild runs,
       ``pix_ready`` stays 0 and PASS_COUNT does not change.
   * - core reset while a pass or BIST request is high, or a request that
       reaches the core less than three ``clk`` periods after ``rst_n`` rises
     - After the reset the request is acknowledged without running. For a
       pass request ABORTED is set, and for a BIST request MBIST_STATUS stays
       at zero. The requester must request again. A request that reaches the
       core five ``clk`` periods or more after the release runs.
   * - ring reset while a pass request is high
     - The request is withdrawn. If the core had not yet accepted it, nothing
       runs. If it had, the pass runs with its copied configuration.
   * - TRST during a BIST run
     - The run continues to its end, and the result is read after TRST by
       selecting MBIST_STATUS. A request that the core had not yet accepted is
       withdrawn.
   * - ``cost_ready`` low across the ``pix_last`` beat
     - Lookups stop at the last credit and the rebuild waits until the last
       lookup has read its table macro, so every cost comes from the old
       table. ``cost_last`` leaves once ``cost_ready`` returns.
