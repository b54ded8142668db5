Elko-MIC specification
======================

Elko-MIC is the mutual-information matching cost unit of the stereo processor
in an aerial survey camera. It takes quantized left and right pixels with a
prior disparity for each left pixel. It counts a joint histogram of left bins
against disparity-warped right bins, and between passes it rebuilds a
1,024-entry cost table from that histogram. In a matching pass it looks up 64
candidate costs for every left pixel. The block is one flat level, ``elko_mic``,
in IHP SG13G2 at 130 MHz. It has about 99,500 standard cells, not counting
buffers and ties, and 20 SRAM macros.

What is seen at the ports and registers (packing, handshakes, register map,
TAP instructions and the outcome of colliding requests) is specified in
``interface.rst``. This document covers the design behind it.


Operation
---------

The core is driven by the pass sequencer ``pass_ctrl``. A pass is requested
through the register ring and ends on the input beat that carries
``pix_last``. The core does the following.

Histogram pass
   The core takes one input beat (four pixel pairs) every cycle. Each of the
   four histogram lanes adds one pair to its own copy of the 32 x 32 joint
   histogram.

Matching pass
   The core takes one beat every 16 cycles in steady state. For each of its four left pixels
   the sixteen cost lanes return sixteen consecutive candidates a cycle, so a
   pixel leaves as four 192-bit cost beats. When CONTROL.ACCUM is set, the
   beat's pairs are also added to the histograms for the next table.

Clear
   After every core reset and after every BIST run, all four histogram copies
   are written to zero, port A covering words 0 to 255 and port B words 256
   to 511, in 256 cycles. The table is then invalid until the next rebuild.

Rebuild
   After a pass that accumulated (every histogram pass, and a matching pass
   with ACCUM), the sequencer waits until the last lookup has read its table
   macro and the last histogram write has landed. The entropy engine then
   builds the new table, writes it into all sixteen table macros and leaves
   the histograms at zero. A histogram therefore holds only the counts of the
   last accumulating pass.

Idle
   No pass, rebuild, clear or BIST is running. ``clk`` and ``ring_clk`` keep
   running (the chip never stops the core clock), and ``jtag_tck`` is
   normally stopped. Every unit clock gate is closed, except that
   ``cost_out`` stays clocked while it still holds cost beats. After a
   rebuild the histogram, table and engine gates close six cycles after the
   engine's done pulse. ``pass_ctrl`` is not gated, and the ring and TAP
   domains have no gates.

The sequencer states are as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - state
     - activity
     - next
   * - RESET-CLEAR
     - clear after a core reset
     - IDLE after 256 cycles
   * - IDLE
     - waits for a request, BIST first
     - BIST, HIST_PASS or MATCH_PASS
   * - HIST_PASS
     - one beat a cycle into the histograms
     - DRAIN on the ``pix_last`` beat
   * - MATCH_PASS
     - one beat per 16 slots, lookups, optional accumulation
     - DRAIN on the ``pix_last`` beat
   * - DRAIN
     - last lookups and histogram writes complete
     - REBUILD if the pass accumulated, else IDLE
   * - REBUILD
     - entropy engine
     - IDLE, table valid
   * - BIST
     - March test of all 20 macros
     - BIST-CLEAR
   * - BIST-CLEAR
     - clear after BIST
     - IDLE after 256 cycles, table invalid

A request is accepted only in IDLE, so a request made during a pass, a
rebuild, a clear or a BIST run waits. The core copies the pass configuration
(mode, accumulate, offset, shift) into its own registers when it accepts the
request, and the running pass uses only that copy. A matching pass requested
while the table is invalid is acknowledged and refused, and nothing runs.
The table is judged when the request is accepted, so a matching pass that
waits through a rebuild runs on the new table. At the start of every pass the window's valid bits are cleared.


Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 7.692 ns (130 MHz)
     - datapath, engine, macros, BIST, pass sequencer
   * - ``ring_clk``
     - 50 ns (20 MHz)
     - ring node, configuration and status registers
   * - ``jtag_tck``
     - 100 ns (10 MHz)
     - TAP controller and its data registers

The three clocks are asynchronous to each other. SDC clock names equal the
port names. Setup uncertainty is 3% of each period and hold uncertainty is
50 ps, with 5% early and late OCV.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``jtag_tck``
     - held constant
   * - ``func``
     - 7.692 ns
     - 50 ns
     - 100 ns
     - ``scan_mode`` = 0, ``scan_en`` = 0
   * - ``bist``
     - 7.692 ns
     - 50 ns
     - 100 ns
     - as ``func``, and every macro wrapper's ``bist_sel`` = 1
   * - ``shift``
     - 100 ns
     - 100 ns
     - 100 ns
     - ``scan_mode`` = 1, ``scan_en`` = 1, the three reset pins inactive

Resets
~~~~~~

Each domain has its own active-low reset pin, asserted asynchronously.
``rst_n`` and ``ring_rst_n`` are released through a two-stage ``reset_sync``
on their own clock. ``jtag_trst_n`` resets the TAP domain directly, without a
release synchronizer, because IEEE 1149.1 requires the TAP to leave
Test-Logic-Reset on the first rising edge of TCK that sees TMS at 0 after
TRST rises. The host keeps TMS at 1 while TRST rises.

A reset clears only its own domain. Because assertion is asynchronous, every
flop of the domain clears at once, and the minimum length only has to cover
the release and the handshakes that the reset must clear. The testbench
applies exactly these lengths.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - reset
     - minimum length
     - effect of this reset alone
   * - ``rst_n``
     - 4 ``clk`` periods, ``clk`` running
     - The pass, rebuild or BIST in progress is lost, and so are the cost beats
       in ``cost_out``. ``pix_ready`` and ``cost_valid`` are 0 from the
       assertion until the clear that follows the release has ended. The
       macros keep their contents, the clear zeroes the histograms and the
       table becomes invalid. STATUS (PASS_COUNT included), REBUILD_CYCLES and
       the BIST result restart from zero. Ring and TAP registers keep their
       values.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods, ``ring_clk`` running
     - CONTROL, OFFSET and SHIFT return to 0, which withdraws a pending pass
       request. The packet byte counter restarts, bytes in flight are dropped
       and ``ring_out_valid`` is 0. STATUS and REBUILD_CYCLES read 0 until the
       first snapshot after the release. A pass that the core has already
       accepted runs to its end with its own copy of the configuration.
   * - ``jtag_trst_n``
     - 100 ns, ``jtag_tck`` may be stopped
     - The TAP enters Test-Logic-Reset with IDCODE selected and ``jtag_tdo``
       at 0. A BIST request not yet accepted is withdrawn. A BIST run that
       the core has accepted continues, and its result is kept.

The lengths are set by the handshakes. A withdrawn request must be seen low
by the core, and the core must drop its acknowledge, before the requesting
side samples the acknowledge again. That takes about three ``clk`` periods
(23 ns), well inside the 200 ns of a ring reset and the 100 ns of a TRST
pulse. The acknowledge synchronizer on the requesting side is itself held at
0 during that time. Four ``clk`` periods let the core's reset synchronizer
see the asserted level on at least two edges.

Crossings
~~~~~~~~~

Every crossing synchronizes one control bit with ``sync_bit`` (flops
``stage1_q`` and ``stage2_q``). Multi-bit data crosses only while it is held
stable behind a synchronized qualifier. Requests are four-phase level
handshakes and never toggles, because a toggle flop reset on one side alone
reads as a new request on the other.

After its own reset, the core judges a request only once the reset and
request synchronizers have refilled, which is at the fourth rising ``clk``
edge after ``rst_n`` rises. A request already high at that point is taken as
made before the reset. The core acknowledges it without running it, drops the
acknowledge when the request falls, and takes later requests only after it
has seen the request low. This keeps a core reset from deadlocking a request
that the requesting side still holds.

A request raised just after the release is judged the same way. A pass or
BIST request that reaches the core less than three ``clk`` periods (23 ns)
after ``rst_n`` rises is acknowledged without running, and a pass request
then sets STATUS.ABORTED. A request that arrives five periods (38.5 ns) or
more after the release runs. In between, the outcome depends on the phase of
the release against ``clk`` and on how the synchronizers resolve. Without
metastability, as in simulation, requests up to three periods after the
release are aborted and those after four periods run. A pass request reaches
the core one ``ring_clk`` edge after the edge that takes the last byte of the
CONTROL write, and a BIST request at the first rising ``jtag_tck`` edge after
the one that leaves Update-DR.

On every accepted request the core copies the configuration, and it accepts
only if the synchronized request is still high four ``clk`` cycles later. Else
the copy is discarded. A ring reset clears the request and the configuration
at once while the synchronizer still shows the request for up to two more
edges, and the four-cycle check discards a copy taken in that window.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - crossing
     - mechanism
     - requesting or sending side reset mid-transfer
     - receiving side reset mid-transfer
   * - pass request, ring to core
     - CONTROL.REQ and ACK, four-phase
     - Ring reset withdraws the request. Before acceptance, nothing runs. After
       acceptance, the pass runs with its copy, and the core drops ACK when it
       sees REQ low.
     - A REQ that is high when the core judges it after a core reset, including
       one raised less than three ``clk`` periods after the release, is
       acknowledged without running, and STATUS.ABORTED is set. The ring then
       clears REQ.
   * - BIST request, TAP to core
     - ``bist_req`` and ``bist_ack``, four-phase
     - TRST withdraws the request. A run already accepted continues.
     - A request that is high when the core judges it after a core reset is
       acknowledged without running, as for the pass request. The TAP drops
       it, and MBIST_STATUS stays at zero.
   * - configuration, ring to core
     - held stable while REQ is 1, copied on acceptance
     - covered by the four-cycle check above
     - a core reset loses the copy, and the next accepted request copies again
   * - status snapshot, core to ring
     - SNAP_REQ and SNAP_ACK loop, hold register in the core
     - Ring reset clears STATUS and REBUILD_CYCLES and restarts the loop.
     - Core reset clears the hold register and SNAP_ACK, and the loop resumes.
       The ring copies the hold register on consecutive ``ring_clk`` edges
       while its synchronized SNAP_ACK is high and accepts a copy only when
       two in a row agree, so a reset during the copy never leaves a mix.
   * - BIST result, core to TAP
     - DONE and FAIL held by the core, captured behind synchronized DONE
     - TRST leaves the result in the core untouched.
     - Core reset clears DONE and sets every FAIL bit. A capture within two
       ``jtag_tck`` periods after the reset, while synchronized DONE can
       still be 1, therefore reads a failure and never a false pass.

Wrappers
~~~~~~~~

Synchronizers, reset synchronizers and clock gates stand behind wrapper
modules. ``sync_bit`` has ports ``clk``, ``rst_n``, ``d`` and ``q``.
``reset_sync`` has ``clk``, ``rst_n_in``, ``scan_mode`` and ``rst_n_out``, and
passes the pin straight through while ``scan_mode`` is 1. ``clock_gate`` has
``clk_in``, ``enable``, ``test_enable`` and ``clk_out`` and contains one
``sg13g2_slgcp_1``.


Units and pipeline
------------------

One module per file. Instance names are the ones that the floorplan scripts
query.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - module
     - instance
     - function
   * - ``pix_in``
     - ``u_pix_in``
     - input register and quantizer of the eight pixels of a beat
   * - ``bin_window``
     - ``u_window``
     - 260 right bins with valid bits, shifted four per accepted beat
   * - ``hist_select``
     - ``u_hist_select``
     - one warped right bin and its valid bit per histogram lane
   * - ``hist_lane``
     - ``u_hist[0..3]``
     - read-modify-write of one histogram copy
   * - ``cost_select``
     - ``u_cost_select``
     - sixteen candidates per lookup slot, carried to the channel mouths
   * - ``cost_lane``
     - ``u_cost[0..15]``
     - one lookup a cycle in its own table copy
   * - ``cost_out``
     - ``u_cost_out``
     - mouth registers and the credit-based output FIFO
   * - ``mi_engine``, ``mi_column``
     - ``u_engine``, ``u_engine.u_column[c]``
     - rebuild of the cost table
   * - ``pass_ctrl``
     - ``u_pass``
     - sequencer, crossings on the core side, clear, lookup slots, clock enables
   * - ``ring_node``, ``ring_regs``
     - ``u_ring``, ``u_ring.u_regs``
     - ring packet node, configuration and status registers
   * - ``jtag_tap``
     - ``u_tap``
     - TAP controller, IDCODE, BYPASS, MBIST_CTRL, MBIST_STATUS
   * - ``mbist_ctrl``
     - ``u_mbist``
     - March C- sequencer for all 20 macros
   * - ``sram_2p_512x32``, ``sram_1p_512x32``
     - ``u_hist[i].u_ram``, ``u_cost[j].u_ram``
     - macro wrappers with the BIST input mux and comparator

Every macro wrapper registers read data straight off the macro pins, with no
logic in between. An address presented in cycle t is latched by the macro at
the end of t, and its data is in the read-data register during t + 2. A write
in cycle t lands at the end of t. A read and a write of the same word at the
same edge return undefined data in both halves.

Input and window
~~~~~~~~~~~~~~~~

``pix_in`` registers the beat with only the accept gate between the pins and
its flops, then quantizes the eight pixels. The window holds 260 entries of
{valid, bin}. Entry 0 is the newest right pixel, and each accepted beat shifts
it by four. The window needs 260 entries because pixel 0 of a beat sits three
entries behind the newest right pixel and must still see 256 right bins. A
candidate index never passes entry 258.

The selectors sit beside the window, and only narrow buses leave them: four
6-bit {valid, bin} values to the histogram lanes, and sixteen 6-bit values
with the 5-bit left bin to the cost lanes. This keeps the 256-entry fan-out
out of the middle of the die.

``hist_select`` picks one entry per lane in a pipelined 260:1 selection.
Its result must equal a selection from the window as the beat left it, even
though in a histogram pass the next beat shifts the window at the following
edge. ``cost_select`` keeps each pixel's 64-entry slice and feeds sixteen
entries a slot through a coarse and a fine shift, then carries them in
register stages to the west mouth of each table channel (lanes 0 to 7 north,
8 to 15 south).

Histogram lane
~~~~~~~~~~~~~~

Each lane owns one two-port macro. Port A reads and port B writes. A pair's
word is {L, R[4:1]} and its half is R[0].

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - pair p
   * - c0
     - pair in the lane input register, ``A_ADDR`` = word, ``A_REN`` = valid.
       The macro latches at the end of c0.
   * - c1
     - read data appears and is registered at the pins into ``rd_q``
   * - c2
     - word = the newest matching one of the three unseen writes, else
       ``rd_q``. The half is incremented with saturation at 65,535 and the
       whole word is registered into ``wr_q``.
   * - c3
     - ``wr_q`` drives ``B_DIN`` directly, ``B_ADDR`` = word, ``B_WEN`` =
       valid. The macro writes at the end of c3.

A read does not see a write at its own edge or later, so pair p misses the
writes of pairs p-1, p-2 and p-3, and the oldest of them leaves its read data
undefined. Forwarding is by word, because such a read returns undefined data
in both halves. The word-address compares and the choice between p-2 and p-3
are made a cycle early into one register (``older_q``), so the one-cycle loop
holds only a 3:1 word mux (``wr_q``, ``older_q``, ``rd_q``) and a 16-bit
saturating incrementer. This holds only while ``wr_q`` drives ``B_DIN`` with
nothing in between. Another register on the write path adds a fourth unseen
write. An invalid pair writes nothing and sets no match.

While the engine owns a lane, both ports' controls come from the engine and
both ports' read-data registers go back to it. While ``bist_sel`` is 1 the
wrapper's inputs come from the BIST bus.

Cost lane and output
~~~~~~~~~~~~~~~~~~~~

Each cost lane owns one single-port macro holding a full table copy. Entry
(l, r) is word {l, r[4:1]}, half r[0], with the 12-bit cost in [11:0] or
[27:16] and the other bits written 0. The address register, the macro, the
read-data register at the pins and the 12-bit cost register follow each other
on consecutive edges. An invalid candidate reads nothing and loads 4095 into
the cost register.

Costs leave each channel at its east mouth into a register bank of
``cost_out``, then enter the FIFO at the middle of the east strip. The cost
pins are driven only by output registers on the FIFO side. A lookup slot
starts only with a credit from ``cost_out``, and the credits equal the FIFO
capacity, so ``cost_ready`` low stops the lookups and never stalls a macro
read in flight.

Pass sequencer
~~~~~~~~~~~~~~

In a matching pass ``pass_ctrl`` starts sixteen lookup slots per beat in the
order pixel 0 beats 0 to 3, pixel 1 beats 0 to 3, and so on. It takes the
next beat while the last slots of the current one are still starting, so that
with ``cost_ready`` held high one cost beat leaves every cycle. DRAIN ends a
fixed count of cycles after the last started slot or the ``pix_last`` beat,
a count that covers the lookup pipeline and the histogram pipeline.
The unit clock enables are registered from the next state, so each is high
in every cycle whose closing edge its unit needs. The table, histogram and
engine gates stay open for six cycles after the engine's done pulse. The
done pulse already follows the landing of the last table write, so these
cycles are margin only.


Entropy engine
--------------

The engine reads the four histogram copies, smooths, takes logs and writes
the 1,024-entry table. Its arithmetic is exact, and the reference model
follows it bit for bit.

Arithmetic
~~~~~~~~~~

S(l, r) is the sum of the four copies. The filter weights are
w = [1, 6, 15, 20, 15, 6, 1] (sum 64). The filters of counts (FM, C1, F2)
pad out-of-range neighbours with 0. The filters of logs (in HM, C3 and HJ)
repeat the edge value, which is written [x] below for a position x clamped
to 0 to 31 within ML, within MR, within the rows l or within the columns r.

1. Gather. ML(l) is the sum of S(l, r) over r, MR(r) the sum over l, and N
   the sum of all S.
2. Marginal step, for M in {ML, MR}:

   - FM(x) = sum over k of w_k M(x + k - 3)
   - LM(x) = LOG(FM(x))
   - HM(x) = (sum over k of w_k LM([x + k - 3]) + 32) >> 6, giving HL from ML
     and HR from MR
   - LN = LOG(N)

3. Joint pass:

   - C1(l, r) = sum over k of w_k S(l + k - 3, r)
   - F2(l, r) = sum over k of w_k C1(l, r + k - 3)
   - LJ(l, r) = LOG(F2(l, r))
   - C3(l, r) = sum over k of w_k LJ([l + k - 3], r)
   - HJ(l, r) = (sum over k of w_k C3(l, [r + k - 3]) + 2048) >> 12
   - cost(l, r) = clamp(2048 + HL(l) + HR(r) - HJ(l, r) - LN, 0, 4095)

LOG(x) treats 0 as 1. With e the index of the leading one and f the five
bits below it (zero-filled on the right when e < 5), LOG(x) = 64 e + LUT[f],
where LUT[i] = round(64 log2(1 + i/32)), rounding halves up. The table is:

   0, 3, 6, 8, 11, 13, 16, 18, 21, 23, 25, 27, 29, 31, 34, 35,
   37, 39, 41, 43, 45, 47, 48, 50, 52, 53, 55, 56, 58, 60, 61, 63

So one LSB of a log is 1/64 bit, and the cost is 2048 plus 64 log2 of
p(l) p(r) / p(l, r) after smoothing. The filter scales cancel, because the
joint result carries 64 x 64 and each marginal 64.

Every LOG value also carries 64 log2 N, which cancels against LN only where
the weights applied to logs add up to 64. With zero padding they add up to
42 at an edge, and edge costs would follow the pixel count (cost(0,0) of a
uniform histogram would fall from 1,976 at N = 4,096 to 1,854 at
saturation). With the edge value repeated, a uniform histogram gives costs
of 2,046 to 2,049 at N = 4,096, 10,240,000 and 268,431,360. Counts keep
zero padding, because no count lies outside the 32 bins.

The widths follow from the largest count of 65,535 per copy:

.. list-table::
   :header-rows: 1
   :widths: 20 40 26 14

   * - value
     - bound
     - largest
     - bits
   * - copy count
     - 65,535
     - saturating
     - 16
   * - S
     - 4 x 65,535
     - 262,140
     - 18
   * - ML, MR
     - 32 x 262,140
     - 8,388,480
     - 23
   * - N
     - 1,024 x 262,140
     - 268,431,360
     - 28
   * - FM
     - 64 x 8,388,480
     - 536,862,720
     - 29
   * - C1
     - 64 x 262,140
     - 16,776,960
     - 24
   * - F2
     - 64 x 16,776,960
     - 1,073,725,440
     - 30
   * - LN, LM, LJ
     - LOG of 28, 29 and 30 bits
     - 1,791, 1,855, 1,919
     - 11
   * - HL, HR
     - (64 x 1,855 + 32) >> 6
     - 1,855
     - 11
   * - C3
     - 64 x 1,919
     - 122,816
     - 17
   * - HJ sum
     - 64 x 122,816 + 2,048
     - 7,862,272
     - 23
   * - HJ
     - sum >> 12
     - 1,919
     - 11
   * - cost before clamp
     - 2,048 - 1,919 - 1,791 to 2,048 + 2 x 1,855
     - -1,662 to 5,758
     - 14, signed

A seven-tap sum of 24-bit words does not fit one 7.692 ns stage, so every
filter adds the symmetric pairs first (w0 = w6, w1 = w5, w2 = w4), forms the
weights by shifts and adds, and is split over at least two register stages.
COLUMNS is the number of marginal bins a cycle in the marginal step, one
``mi_column`` filter and log unit each. The engine accepts 3 to 7, and ring
register COLUMNS reads the value that the block was built with.

The block is built with COLUMNS = 7, the largest count accepted and the
nearest to the planned 105,000 cells. With C1 kept in the histogram macros,
synthesis gives 99,385 cells without buffers and ties and 21,329 flops
(104,170 and 23,248 with the line buffers of the earlier schedule), so the
planned size is corrected to about 99,500 cells (runs r18 and r19; a first
count of 99,455 was not reproduced). The schedule below does not
depend on COLUMNS, so the count changes only the size of the marginal step.
The testbench also runs the histogram, rebuild and workload cases at three
and six columns.

Schedule and rebuild time
~~~~~~~~~~~~~~~~~~~~~~~~~

The engine keeps C1 in the histogram macros between its two sweeps. The
gather reads the copies one column of four bins at a time, filters them along
l on the way, and writes C1 back into words that it has already read. The
joint pass then reads C1 row by row, so the column filter of counts needs no
line buffer, and the only line buffer left holds six rows of LJ. The eight
histogram ports bound both sweeps, and the single ports of the table macros
bound the table write.

Below, word a(l, p) = 16 l + p of each copy H0 to H3 holds bin (l, 2p) in
its low half and bin (l, 2p + 1) in its high half. Cycles are counted from
the engine's start pulse as cycle 0, and an address or write shown in cycle t
is on the macro pins during t.

Gather
^^^^^^

The gather walks the quads q = 0 to 7 (bins 4q to 4q + 3) and, within a quad,
the rows l = 0 to 31. Step s = 32 q + l needs all four copies of words
a(l, 2q) (low word) and a(l, 2q + 1) (high word), which give S of four bins.
Periods m = 0 to 131 take three cycles each:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - cycle
     - port A of H0 to H3
     - port B of H0 to H3
   * - 3m + 1
     - read the low word of step 2m (m <= 127)
     - read the high word of step 2m (m <= 127)
   * - 3m + 2
     - read the low word of step 2m + 1 (m <= 127)
     - write C1 of step 2m - 8 (m >= 4)
   * - 3m + 3
     - read the high word of step 2m + 1 (m <= 127)
     - write C1 of step 2m - 7 (m >= 4)

Port A never writes. C1 of step (q, l) is four 24-bit values. Bins 4q and
4q + 1 go to H0 and H1 at a(l, 2q), bins 4q + 2 and 4q + 3 to H2 and H3 at
a(l, 2q + 1), each pair as 48 bits in the low 32 bits of the first word and
the low 16 bits of the second. The high 16 bits of the second word are
written as zero. A port B write and a port A read in the same cycle are
eight steps apart, so they never meet on one word.

The copies are summed in two register stages into S of 18 bits a bin, and a
step has all four bins four cycles after its last read: an even step from
both ports at once, an odd step from port A's low word of the cycle before
and its high word. S of the current quad passes through a shift register of
seven rows (six stored, 4 x 18 bits a row, 432 flops), and C1 of row l
leaves the filter when row l + 3 enters it. Taps at rows below 0 or above 31
are taken as zero, so the shift register runs on from one quad into the next
without a gap, and three steps with zero counts follow step 255. C1 of step
2k is in the filter's output register in cycle 3k + 13 and that of step
2k + 1 in cycle 3k + 14, one cycle before its write. A holding register for
even and one for odd steps keeps it until then. The lag of eight steps is
the smallest that fits.

Periods 128 to 131 read nothing and write steps 248 to 255 on port B in
cycles 386, 387, 389, 390, 392, 393, 395 and 396. Port A is free for the
joint pass from cycle 385.

ML, MR and N are summed from the same S. MR(4q + i) adds over the 32 steps
of quad q, ML(l) adds over the eight quads at row l, and N adds every step.
All three are complete in cycle 391.

Joint pass
^^^^^^^^^^

The joint pass reads C1 on port A with two lanes, each with its own F2 row
filter and log units. Output row 0 needs LJ of rows 0 to 3, so lane 1 reads
rows 2 and 3 while lane 0 reads rows 0 and 1, and lane 0 then goes on alone
with rows 4 to 31.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - cycles
     - lane 0
     - lane 1
   * - J0 + t, t = 0 to 31
     - word t (rows 0 and 1)
     - word t + 31 for t = 1 to 32 (rows 2 and 3)
   * - J0 + t, t = 32 to 479
     - word t + 32 (rows 4 to 31)
     - idle from t = 33
   * - J0 + t, t = 480 to 527
     - no reads (rows 32 to 34)
     - idle

J0 = 385. Pair p is read from H0 and H1 for even p and from H2 and H3 for
odd p. Lane 1 runs one pair behind lane 0, so in every cycle the two lanes
read different copies. Every word w has had its last read by cycle J0 + w.
Port B of all four copies writes zero to word w in cycle J0 + w + 16 (cycles
401 to 912), after the gather's last write in cycle 396.

F2 of pair p is formed when pair p + 2 is in the read-data register. Lane
0's LJ waits one cycle, so that both lanes write word p of their rows
together, from cycle J0 + 10. LJ goes into a six-row line buffer (register
file with write enables, 16 words of 22 bits a row, 2,112 flops). Rows 0 to 3
go to slots 0 to 3 and later rows of lane 0 to slot (l mod 6). The C3 filter
of output row l reads rows l - 3 to l + 3 of word p while lane 0 writes row
l + 3 of word p and takes that row from the write (l >= 1). For output row 0
it takes rows 1 and 3 from the two lanes' writes. Lane 0's stream runs on for
three rows with no reads after row 31 to push rows 29 to 31 through. The C3
filter takes row 0 or row 31 in place of rows outside 0 to 31, so neither
these rows nor what the line buffer holds from an earlier rebuild reaches a
kept sum. LN comes from a log unit of its own.

Table write
^^^^^^^^^^^

Word w of the table leaves the engine's output register in cycle
TABLE_FIRST + w = J0 + 36 + w, and reaches all sixteen table macros by one
broadcast TBL_STAGES cycles later (cycles 423 to 934). The table macros are
not read during a rebuild. The 36 cycles are 2 of read latency, 2 pairs of
look-ahead for F2, 3 for the F2 filter, 2 for the log, 1 to align the
lanes, 16 for lane 0's row 1, 1 for the line buffer's tap register, 3 for
the C3 filter, 2 pairs of look-ahead and 3 cycles for the HJ filter, and 1
for the combine and clamp.

The marginal step starts in cycle 391 and writes HL and HR for group g (bins
g x COLUMNS to g x COLUMNS + COLUMNS - 1 of the 64, ML first) in cycle
401 + g. HL(l) is read in cycle PICK + 16 l = 418 + 16 l and HR(2p) and
HR(2p + 1) in cycle COMBINE + p = 419 + p. At three columns the closest entry is
HR(1), written in cycle 412 and read in cycle 419.

The engine's length from its start pulse to its done pulse is
J0 + 36 + 512 + TBL_STAGES = 935 cycles at the top's TBL_STAGES of 2, and
REBUILD_CYCLES reads 936 for every COLUMNS. The limit applies to the gap at
the pins, which is REBUILD_CYCLES + 16. The testbench counts it from the
rising edge that takes the pix_last beat of a histogram pass to the edge
that takes the first beat of the next pass, which was requested during the
rebuild and has pix_valid held high. The 16 cycles are the 10 cycles of
drain before the rebuild, one idle cycle, the four-cycle acceptance of the
waiting request and the cycle in which pix_ready rises. A request that
arrives after the rebuild adds its crossing time. REBUILD_CYCLES reports the
length of the last rebuild (the cycles the sequencer spends in REBUILD).

.. list-table::
   :header-rows: 1

   * - COLUMNS
     - 3
     - 4
     - 5
     - 6
     - 7
   * - limit, 1.10 x (4,096 / COLUMNS + 300)
     - 1,831.9
     - 1,456.4
     - 1,231.1
     - 1,080.9
     - 973.7
   * - REBUILD_CYCLES
     - 936
     - 936
     - 936
     - 936
     - 936
   * - gap at the pins
     - 952
     - 952
     - 952
     - 952
     - 952

Where each value lives:

.. list-table::
   :header-rows: 1

   * - value
     - bits
     - held in
   * - S, one step of four bins
     - 4 x 18
     - copy-sum registers, then the seven-row shift register of the quad
   * - C1
     - 24
     - histogram macros, 48 bits a pair in two words, from its write in the
       gather to its read in the joint pass
   * - ML, MR, N
     - 23, 23, 28
     - flops
   * - FM, LM
     - 29, 11
     - ``mi_column`` pipelines
   * - HL, HR, LN
     - 11
     - flops
   * - F2, C3, HJ
     - 30, 17, 11
     - filter pipelines
   * - LJ
     - 11
     - six-row line buffer
   * - cost
     - 12
     - output register, then the table macros

Each histogram word sees, in order: its gather reads (cycles 1 to 384), for
words that hold C1 its C1 write (eight steps, 13 or more cycles, later), its
joint read (only the two copies that hold C1 of that pair), and its clear
(J0 + w + 16). No port reads a word in the cycle in which the other port
writes it, and every C1 write comes before the joint read of the same word:
the last quad's row 0 is written in cycle 350 and read in cycle 399, and its
row 31 is written in cycle 396 and read in cycle 863.

Candidate schedules
^^^^^^^^^^^^^^^^^^^

We counted the schedules below, which use the histogram macros as scratch.
Their bounds follow from the port operations a bin needs on the eight
histogram ports (half a word of each of four copies to read, and 24 or 17
bits a bin to write and read back) and from the table write, which takes 512
cycles on the single ports whatever feeds it. Lengths are REBUILD_CYCLES, and
the gap at the pins is 16 more. P is about 35 cycles of pipeline.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - schedule
     - bound
     - length against the limit
   * - column gather, C1 in two words a pair, one joint lane
     - gather: 4 reads and 2 writes a pair, 384 cycles on eight ports. The
       joint pass starts when the gather has left port A, and the first
       table word waits for three rows of LJ (48 cycles).
     - 967 (983 at the pins) at every COLUMNS. Misses seven columns by 9.3
       cycles at the pins, meets 3 to 6.
   * - as above with a second joint lane for rows 2 and 3 (adopted)
     - the same gather. Two lanes fill rows 0 to 3 of LJ in 32 cycles, and
       the first table word waits for one row.
     - 936 (952 at the pins) at every COLUMNS. Meets 3 to 7, with 21.7
       cycles to spare at seven.
   * - column gather, C1 packed in three words for four bins
     - 4 reads and 1.5 writes a pair, 352 cycles. A step's three words do
       not fill whole write cycles, so about 12 steps of C1 (some 1,150
       flops) would wait for a slot.
     - about 935 with one joint lane. Not adopted, because it gives back
       most of the flops that the scratch recovers.
   * - full scratch: V1 in the gather, then a row sweep with the F2 row
       filter, LOG and the row filter of logs, then a column sweep with
       the column filter of logs, combine and table write
     - row sweep: 2 reads and 2 writes a pair (17 bits a bin written), 4
       bins a cycle, 256 cycles. Each sweep needs the previous one almost
       complete, so 384 + 256 + 512 + P.
     - about 1,185 at every COLUMNS. Meets 3 to 5, misses six by about 120
       and seven by about 227 at the pins.
   * - full scratch with COLUMNS bins a cycle in the row sweep
     - as above, with 1,024 / COLUMNS cycles for the row sweep up to the
       port bound of four bins a cycle
     - about 1,270 at three and 1,185 from four. Falls with COLUMNS to
       four, meets 3 to 5, misses six and seven as above.

The two log filters and the two count filters are each linear with their own
padding, and the rounding comes only after HJ, so the row and column filter
of each pair can run in either order with the same result. The full-scratch
schedules use that freedom. None of the schedules that meets the limit at
six and seven columns gets faster with COLUMNS, because the ports and the
table write bound them. COLUMNS sets only the width and length of the
marginal step, which ends before the table write needs it at every count.



Memory BIST
-----------

``mbist_ctrl`` runs March C- on all 20 macros in parallel:

   {up or down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
   up or down (r0)}

Here 0 is the word 0x00000000 and 1 is 0xFFFFFFFF, with byte masks all ones.
A run is 10 operations per word over 512 words, 5,120 cycles, plus a short
setup and the drain of the last compares. A clear of 256 cycles follows, and
the table is invalid afterwards.

The single-port macros use their one port. On the two-port macros each
operation is given its port:

   {up (w0 B); up (r0 A, w1 A); up (r1 A and B, w0 B); down (r0 A, w1 B);
   down (r1 A, w0 A); up (r0 A and B)}

Each port writes both values, once in ascending and once in descending order,
and no word is written on both ports in one cycle. Port A writes as the clear
does, so a macro whose port A cannot write fails BIST rather than leaving old
counts behind a clear. Where both ports read, they read the same word in the
same cycle, so port B also reads both values.

The sequencer drives one broadcast bus, registered on its way to the 20
wrappers (``BUS_STAGES``, default 1). Each wrapper muxes the bus onto the
macro's functional pins, so BIST covers the same pins and paths as the
function. Each macro's read-data register feeds a comparator beside it, and a
mismatch sets that macro's sticky fail bit. The macros' own BIST ports are
tied off (``*_BIST_EN`` = 0), and ``A_DLY`` and ``B_DLY`` are tied to 1 as the
macro datasheet requires. ``busy`` from the sequencer opens every clock gate
that BIST needs, so a run works from idle. A run is started and read through
the TAP (see *Elko-MIC interface*, Test port), following the scheme in
*基于JTAG的MBIST设计实现* (MBIST design based on JTAG), section 2.


Scan
----

The design is full scan, as described in *可测性设计* (Design for
testability), section 三 (scan design of sequential circuits). Flops are
swapped to ``sg13g2_sdfrbp_1`` after the floorplan and stitched by location
after the first global placement. The core flops are cut into six wedges of
equal count about the core scan pins on the south edge, and each chain runs
out along one half of its wedge and back along the other, so that it starts
and ends beside its pins. With vertical stripes the east chain's last flop
sat 1.9 mm from its output pin, which missed the port budget in function
mode.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
   * - 0 to 5
     - ``clk``
     - core flops, balanced by count
   * - 6
     - ``ring_clk``
     - ring node and registers
   * - 7
     - ``jtag_tck``
     - TAP, falling-edge flops first

No chain mixes clocks, so none needs a lockup latch. The falling-edge flops
(the TDO flop among them) sit at the head of chain 7, because a
rising-to-falling junction passes a bit through in half a cycle and shortens
the chain, while falling-to-rising is safe. The input delay of ``scan_in[7]``
is referred to the falling edge.

Each ``reset_sync`` passes its pin straight through while ``scan_mode`` is 1,
and the shift mode holds the three reset pins inactive. Otherwise a 0 shifted
into a synchronizer's second stage would reset its whole domain in mid-shift.
The two stages of every ``sync_bit`` stay adjacent in their chain, and no
chain ends on a first stage. Clock gates are ``sg13g2_slgcp_1`` with their
test enable on ``scan_en``. A scan shift simulation passes alternating and
random patterns through every chain of the final netlist.


Floorplan
---------

Data flows west to east: pixels enter on the west edge, costs leave on the
east edge, and ring, TAP, scan, ``clk`` and ``rst_n`` are on the south edge.

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - item
     - derivation
     - area
   * - 4 ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 4 x 685.49 x 219.77 um
     - 0.603 mm2
   * - 16 ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 16 x 416.64 x 191.34 um
     - 1.276 mm2
   * - macros
     -
     - 1.878 mm2
   * - halos of 10 um and the strip west of the histogram macros
     - rows that the macros cut
     - 0.244 mm2
   * - standard cells at the floorplan, unscanned
     - 106,956 cells of the release 1.2 netlist
     - 1.841 mm2
   * - scan growth
     - 21,329 flops x 19.95 um2
     - 0.426 mm2
   * - rows at 62% utilization
     - (1.841 + 0.426) / 0.62
     - 3.655 mm2
   * - core
     - 3.655 + 1.878 + 0.244
     - 5.778 mm2

Every flop is counted as its scan version, because ``sg13g2_sdfrbp_1`` is
larger than the flops that synthesis maps (19.95 um2 more on average, most
of them ``sg13g2_dfrbpq_1``), which is about 0.55 points of utilization per
1,000 flops. The floorplan solves the outline from the synthesized cell
area and flop count, at 3:2 and with the die 20.16 um wider and 22.68 um
taller than the core on each side for the core ring, and the flow then
fixes it. CI measures the utilization of the placed design after the scan
swap against 62%.

Release 1.0 froze a core of 3,027.36 x 1,999.62 um (6.27 mm2 of die). Release
1.2 keeps C1 in the histogram macros and has 1,919 flops and 4,715 logic
cells fewer, so its rows in that outline were only 57.6% full. Release 1.3
solves the outline again from the release 1.2 netlist and fixes a core of
2,959.20 x 1,954.26 um in a die of 2,999.52 x 1,999.62 um (6.00 mm2), with
3,661,091 um2 of rows at 61.9% after the scan swap (run r20). The width
comes out of the centre zone alone, since the macro columns are fixed, and
the height out of the window zone and the engine band.

Zones
~~~~~

Macros are placed by script from the unit instance names, in R0 and MX only,
on the manufacturing grid. Their pins are on the bottom edge in Metal2 and
their supply on Metal4, and a macro row blocks Metal1 to Metal4.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - zone
     - x (um)
     - contents
   * - west
     - 0 to 726
     - H0 (R0, flush north) above H1 (MX) and H2 (R0) above H3 (MX, flush
       south). Each pair faces a 150 um channel that holds its two lanes.
       The 775 um between the pairs holds ``pix_in``, the window and both
       selectors beside the pixel pins.
   * - centre
     - 726 to 1,176
     - the engine's gather (copy sums, the C1 filter and its holding
       registers, the second register stage of the histogram read data and
       the joint lanes' C1 registers), ``pass_ctrl``, ``mbist_ctrl``, ring
       node and TAP, with the south pins along this stretch
   * - table block
     - 1,176 to 2,879
     - four macro columns 12 um apart (1,702.56 um). Two pair-rows, one flush
       north and one flush south, each an R0 row over an MX row facing a
       130 um channel that holds eight cost lanes. The engine's marginal
       columns, F2 and log units, LJ line buffer and combine fill the band
       of 929 um between the pair-rows.
   * - east strip
     - 2,879 to 2,979
     - ``cost_out``, a register bank at each channel's east mouth and the FIFO
       in the middle beside the cost pins

Every read data bit of a macro, histogram or table, enters a flop at its
pin in the lane (``rd_a_q`` and ``rd_b_q`` of a histogram lane, ``rd_q`` of
a cost lane), because the read takes all but about 0.6 ns of the cycle.
The gather's copies of the histogram ports are a second stage.

Nothing crosses a pair-row, because only about 120 vertical tracks fit the
gaps against about 210 nets per channel. The select bus and the engine's
table writes enter each channel at its west mouth, and costs leave at its
east mouth. The 383 pins fit easily: 132 on the west edge, 206 on the east
edge and 45 on the south edge.

The gather reads all eight histogram ports (256 bits) and writes C1 back on
port B (96 bits and 36 address bits). All of it enters the histogram
macros through the two channels of the west zone, so the gather sits at the
west end of the centre zone between them. Placement puts it there unfenced.
A fence for the gather's registers in the centre zone, above and below the
control zone, lengthened the placed wire by 2.4% (8.23 against 8.03 m), so
the engine has no region. The layout picture marks the gather and its
scratch paths to each histogram pair.

The buses of both macros of a pair leave their channel at its east mouth and
turn round the macros' corners towards the gather, so the global routes are
densest at the four corners. Two rules of the grid keep tracks free there
(run r20). A stack joins each rail to its strap through four cuts of each of
Via1 to Via4 (1.52 um), where the strap's full width of ten cuts had fenced
off eight vertical tracks of Metal2 and Metal4 at every rail. And no stack
stands within 10 um of a channel's mouth, where a TopMetal1 strap would
otherwise drop one on every rail across the channel. With both, the global
router leaves one gcell edge one track over its adjusted capacity beside
the corner of H1, where the gcell column holds only the 1.4 um between the
macro's edge and the gcell's, against eleven edges without them. The
overflow follows the corners and not the utilization: the same outline
solved at 60% left one edge at a corner as well.


Power
-----

Supply is 1.2 V on VDD and VSS. The chip's trunks land on five TopMetal2 taps
per rail, each tap a VDD and a VSS landing side by side. These landings are
the block's power pins and the sources for the drop analysis. They sit at
multiples of W/6 = 499.92 um of the die width (12 strap steps of 41.66 um),
so every landing meets the strap pattern at the same point. Release 1.2 had
them at multiples of 511.28 um (13 steps of 39.33 um).

.. list-table::
   :header-rows: 1

   * - edge
     - taps at x (W = die width)
     - at W = 2,999.52 um
   * - north
     - W/6, W/2, 5W/6
     - 499.9, 1,499.8, 2,499.6 um
   * - south
     - W/3, 2W/3
     - 999.8, 1,999.7 um

Signals stay on Metal1 to Metal5. The grid is built as follows.

.. list-table::
   :header-rows: 1

   * - element
     - layer
     - width
     - pitch per net
     - joins
   * - follow-pin rails
     - Metal1
     - 0.44 um
     - 7.56 um (every row edge)
     - cell supply pins
   * - straps
     - TopMetal1
     - 4 um
     - 83.32 um (VDD and VSS 41.66 um apart)
     - a stack to every rail they cross (4 cuts on each of Via1 to Via4,
       4 TopVia1 cuts), none within 10 um of a histogram channel's mouth
   * - tap straps
     - TopMetal1
     - 12 um
     - one VDD and one VSS strap under each landing, the full die height
     - the landing, the ring (2 x 6 TopVia2 cuts), every TopMetal2 strap
       (4 x 6 cuts) and the macros' Metal5 straps, no rail
   * - straps
     - TopMetal2
     - 8 um
     - 75.6 um
     - TopMetal1 straps (4 x 2 cuts) and tap straps
   * - core ring
     - TopMetal1 and TopMetal2
     - 4 um
     - one ring
     - straps of both layers
   * - macro straps
     - Metal5
     - 2 um
     - 20 um, over the macros only
     - the macros' Metal4 pins and TopMetal1
   * - landings
     - TopMetal2
     - 12 x 9.18 um
     - five per net
     - the tap strap, through 4 x 6 TopVia2 cuts

The drop solver finds every shape of both nets connected, so every rail
piece between macros holds a stack of its net.

Static drop must stay within 2% of 1.2 V per rail, and current density within
70% of the DC limit, at 1.25 times the peak power. Both scale linearly with
current, so at a workload's own power the limits are 1.6% (19.2 mV) and 56%.
The cost pass reads sixteen table macros a cycle, while a rebuild writes all
sixteen every cycle and reads and clears the histograms with the engine
running. The requirements take the cost pass as the peak, but the rebuild
draws more (169.2 against 147.8 mW, 141 against 123 mA per rail, run r12). We
measure both from sustained testbench runs (``+test=workload`` and
``+test=rebuild_loop``). Drop is held to 1.6% at each run's own power.
Current density is checked at 1.25 times the larger of the two powers against
70%, and the smaller run's currents are scaled up to that power as well. Via
limits are taken per cut. The block keeps its own drop at 1.0% of 1.2 V at
its own power, so that at least 0.6% is left for the chip's drop up to the
landings. The current at each tap is reported for the chip owner.

Power grid
~~~~~~~~~~

The grid is sized by the static drop, not by the rails. We derive it from
the drop solver's segment currents of the cost pass and the rebuild, scaled
to 1.25 times the rebuild power (``make grid-currents``, runs r12 and r13).
Figures below are those of r13 unless they name r12.

Rails and stacks. The standard cells draw at most 0.49 uA per um of row at
that power, taken over windows of one strap pitch by four rows. The zone
means are 0.04 uA/um in the engine during the cost pass and 0.11 during a
rebuild, 0.06 and 0.10 in the centre, 0.09 in the window and 0.15 in the
cost channels, where the cost pass is the larger. A rail feeds the rows on
both sides of it, and a stack every 78.66 um feeds 78.66 um of rail, so a
stack carries about
2 x 0.49 x 78.66 = 77 uA and the rail beside it half of that, 9% of the
rail's DC limit of 0.44 mA. If the load of a window sat on the two rows of
one rail and on one side of a stack, the rail beside the stack would carry
4 x 0.49 x 78.66 = 154 uA, 35% of its limit. The solver's stacks read up to
78 uA in the engine and 139 uA at the edges of the table bands, where rails
end at a macro and a stack feeds one side alone. Metal5 is left to signals
outside the macros. A finer TopMetal1 pitch is not needed for the rails, and
a coarser one would raise the drop first (the TopMetal1 mesh is about a third
of it).

Solver loops. The solver also reports rail pieces a few microns long under
a flop that carry 0.2 to 0.33 mA while the rail on either side carries a few
microamps. At their nodes the listed currents do not balance: the current
enters and leaves through the links from the cell's terminal node to the
rail, which the solver's file does not list. No source lies in such a loop,
so a real network carries no current around it. The 74.5% of release 1.0
was such a loop. The 94% that once led to removing stacks near the landings
was not traced this way, and may have been one too. Our current density check still judges every reported piece, loops
included. Their size follows the grid (at most 39.9% on r13) but no rule of
ours bounds it.

Pin segments. The worst Metal1 figure of release 1.2, 42.36% during the
rebuild (run r18), is not a cell's own current. The cell is ``_124312_``, an
``sg13g2_a21o_1`` at (958.08, 75.60) that draws 0.14 nA. The solver's graph
has no rail piece across x 960.50 to 960.76 of that row. It takes the row's
current there, 54.2 uA (67.8 uA at the density check's scale), through the
cell's VSS pin leg of 0.16 um, 2.9 um west of the stack at 963.58 that carries
it up. Our current density check moves a pin segment onto the rail only when
one of its ends lies on the rail, and here neither does, so it judged the
current against the leg's 0.16 mA. On the 0.44 um rail the same current is
15.4% of the limit. The 39.9% of r13 was a rail piece of the cost pass, so the
two figures measure different shapes, and the rise does not mean that more
current flows. The check still judges such segments on their own width.

Tap feed. The south taps each serve a quarter of the die and carry 26.2 to
28.3 mA during a rebuild of release 1.3 (run r21), the north ones 22.6 to
26.9 mA (29.0 to 30.5 and 25.8 to 28.3 mA in release 1.1, r13). With eight
TopVia2 cuts of 2.2 ohm the landing alone dropped 7 mV. The landing is now
filled with a 4 x 6 TopVia2 array (0.092 ohm, 2.6 mV at 28.3 mA), and the same array joins
the tap strap to every TopMetal2 strap it crosses. The TopMetal2 straps are
centred in the core, so that the end straps keep 5 um from the ring (rule
TM2.bR, which r21 failed by 0.44 um). The nearest TopMetal2 strap of each net
lies 36 or 74 um from the die edge, with the ring between.
The tap straps are 12 um wide, which leaves 4.83 um to the straps beside them
and matches the landing's six columns of cuts. TopMetal2 straps of 8 um halve
the east-west resistance of the mesh (0.14 ohm per square against 0.27).
The tap straps drop no stacks, so they block no Metal2 to Metal5 tracks.

The macros draw 50 to 61 mA of each rail. Each is crossed by nine or ten of
its Metal5 straps and five or six TopMetal1 straps. The densest macro strap
carries 34% of its limit, where the straps of a south table macro meet a tap
strap through 13 TopVia1 cuts.

A first-order estimate of the budget, for the worst point in the middle band
of the die at the rebuild's own current:

.. list-table::
   :header-rows: 1

   * - part
     - drop (mV)
   * - landing array
     - 2.8
   * - tap strap and its arrays into the TopMetal2 straps
     - 3 to 4
   * - TopMetal1 mesh, north to south
     - about 5
   * - spreading along the ring and the TopMetal2 straps
     - about 1.5
   * - stack and rail
     - about 1

The solver gives 10.5 mV (0.87%) for the whole, since the TopMetal2 straps
share the north-south current with the TopMetal1 mesh.

.. list-table::
   :header-rows: 1

   * - grid (runs r12 and r13)
     - drop, cost pass
     - drop, rebuild
     - worst Metal1 piece
     - worst TopVia2
   * - release 1.0
     - 1.56%
     - 1.56%
     - 74.5% (loop)
     - 49.8%
   * - landing array only
     - 1.26%
     - not run
     - not judged
     - not judged
   * - this grid (r13)
     - 0.87%
     - 0.87%
     - 39.9%
     - 17.7%

Idle standard-cell power, with ``clk`` and ``ring_clk`` running, must be at
most 15% of the cost pass's standard-cell power, measured from testbench
activity (``+test=idle``). To meet this the unit clock gates sit near the
root of the tree, and the idle tree stops at them.


Clock tree
----------

The ``clk`` pin is at the south edge in the middle of the centre zone. A trunk
runs to the middle of the die, and the unit clock gates sit at their units'
centroids. The 20 macro clock pins are balanced 0.3 ns ahead of their
read-data flops, which gives the read path its margin and also
eases hold at the macro inputs. ``ring_clk`` and ``jtag_tck`` have small
trees of their own beside the south pins.


Timing budgets
--------------

These are the paths that bind at the slow corner (1.08 V, 125 C).

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - path
     - derivation
     - budget
   * - pixel pin to first flop, and ``pix_ready`` flop to pin
     - 7.692 - 3.1 ns external - 0.231 ns uncertainty
     - 4.36 ns
   * - cost output flop to pin, and ``cost_ready`` pin to flop
     - 7.692 - 3.5 ns external - 0.231 ns uncertainty, 50 fF load
     - 3.96 ns
   * - ring ports
     - half of 50 ns external, 1.5 ns uncertainty
     - 23.5 ns
   * - TAP and scan ports
     - half of 100 ns external, 3 ns uncertainty. ``jtag_tdo`` and
       ``scan_in[7]`` are referred to the falling edge.
     - 47 ns
   * - macro read data to flop
     - 7.692 - 0.231 - about 6.9 ns read delay with 5% derate - about 0.2 ns
       setup
     - about 0.36 ns, so the macro clock is early
   * - macro inputs, hold
     - up to 1.4 ns of macro hold (address pins) at the slow corner
     - a delay cell on each input
   * - histogram lane loop
     - 3:1 word mux and 16-bit saturating increment
     - one cycle
   * - window to cost lanes
     - 2.6 to 3.1 mm
     - register stages on the way and at each west mouth
   * - lane cost register to ``cost_out``
     - 0.7 to 2.2 mm along a channel
     - one register stage at the east mouth
   * - engine to table macros
     - broadcast to 16 macros
     - engine output register and TBL_STAGES (2), the last per pair-row

The macro read delay is 6.3 to 6.7 ns from the clock at the slow corner,
depending on clock slew and load, so read data must enter a flop placed at
the macro pins. Address and data setup of the macros is negative. Every
input drive is ``sg13g2_buf_4``, and every output other than the costs
carries 10 fF. Each timing exception carries its reason in the constraints.
