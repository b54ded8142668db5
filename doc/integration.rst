Elko-MIC integration notes
==========================

Elko-MIC is handed to the chip as one hard block, ``elko_mic``, placed as a
macro in IHP SG13G2. It runs on a 1.2 V supply, with three asynchronous
clocks, three resets, memory BIST through its own TAP and eight scan chains.
These notes give what the chip team needs to place, feed, clock, test and time
it. Release 1.3 has its own outline, smaller than that of release 1.2. The
outline, pins and taps below are those of release 1.3 (run r20, commit
``3ff36ba``). The other figures still come from run r18, the release run of
release 1.2 (runs/r18_release.rst), unless a figure names another run, until
the release run of release 1.3 writes them again. Run r18 built its layout
from a clean clone of commit ``09e7f5a``; its routed DEF and netlist equal
those of run r17 (commit ``4cba6fe``) byte for byte.

.. image:: figures/layout_units.png
   :width: 100%

The picture is the routed layout of run r20 (``make pictures``), with signal
and supply wiring hidden, and a ruler above the die spans each zone. Cells of the engine are
drawn in yellow, those of the input, window and selector units in cyan, and
those of the sequencer, BIST, ring and TAP in magenta. The engine's gather is
drawn in red, with a ruler from it to the channel of each histogram pair.


Views
-----

``make`` builds the GDS and every view into ``build/elko_mic/views/``.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - file
     - target
     - checked against
   * - ``elko_mic.gds``
     - ``make gds``
     - The kit's DRC deck (density rules aside) and LVS, with the SRAM
       macros as black boxes, in the sign-off of r18 at the release bars,
       and the kit's extra DRC rules as well in the whole sign-off of r17.
   * - ``elko_mic.lef``
     - ``make views``
     - The routed DEF, whose die area and 385 pins it repeats on the same
       layers and rectangles. This comparison was made once, on the layout of
       commit ``ddeb3da``, and is not a project check.
   * - ``elko_mic_slow.lib``, ``elko_mic_typ.lib``, ``elko_mic_fast.lib``
     - ``make views``
     - Flat timing of the routed netlist with the same corner's SPEF, port
       by port, at each corner (``make views-check``, see Timing model).
   * - ``elko_mic.v``
     - ``make views``
     - The RTL, by the equivalence proof of the final netlist (``make
       equiv``), and the testbench in gate simulation in the sign-off of r18.
       The scan chains are checked by a shift simulation (``make
       scan-check``).
   * - ``elko_mic.spef``, ``elko_mic_slow.spef``, ``elko_mic_typ.spef``,
       ``elko_mic_fast.spef``
     - ``make views``
     - Nothing beyond the router's extraction with the kit's nominal rules
       and the technology LEF's via resistances (see Interconnect corners).
       The corner files scale it by the kit's RC spread through their units.
       Sign-off extracts its own parasitics.
   * - ``elko_mic_func.sdc``, ``elko_mic_bist.sdc``, ``elko_mic_shift.sdc``
     - ``make views``
     - Sign-off's constraint checks (sdc, constrained, exceptions) on the
       constraints they are written from, in r18.

Each corner's Liberty is written in a session of its own, from function-mode
constraints that set no driving cell and no load, and from that corner's
SPEF. The written SDC files name
inner reference pins and, in ``bist``, the BIST select registers, so they
serve flat timing with ``elko_mic.v`` only. With the Liberty model the chip
uses its own constraints and the budgets under Port timing.

Liberty corners are those of the kit: slow 1.08 V and 125 C, typical 1.2 V and
25 C, fast 1.32 V and -40 C (the SRAM macros' fast view is at -55 C).


Outline, pins and layers
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die (the LEF's SIZE)
     - 2,999.52 x 1,999.62 um (6.00 mm2; release 1.2 had 3,067.68 x
       2,044.98 um)
   * - core
     - 2,959.20 x 1,954.26 um

The pins sit on three edges, and the north edge has none.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 30 40

   * - edge
     - layer
     - pins
     - span (um from the south-west corner)
     - ports
   * - west
     - Metal3
     - 132
     - y 888.9 to 1,109.0
     - ``pix_valid``, ``pix_ready``, ``pix_data``, ``pix_first``,
       ``pix_last``
   * - east
     - Metal3
     - 206
     - y 826.8 to 1,171.2
     - ``cost_*``
   * - south
     - Metal2
     - 45
     - x 862.8 to 1,052.9
     - ``clk``, ``rst_n``, ring, TAP and scan ports

Edge pins are 0.6 um deep and 0.3 um wide on the routing tracks (pitch 4.32 um
on the south edge). Spans give the centres of the first and last pin. The
abstract carries antenna areas for every pin.

Signals are routed on Metal1 to Metal5. The supply grid uses Metal5 straps over
the macros, TopMetal1 and TopMetal2 across the whole block, and a TopMetal1 and
TopMetal2 ring. The abstract therefore obstructs every layer from Metal1 to
TopMetal2 over the full outline, and the chip may route nothing over the
block. Chip wiring reaches the pins and the supply taps from outside the
outline.


Supply
------

VDD and VSS are fed at five taps per rail, three on the north edge and two on
the south edge. Each tap is a VDD and a VSS landing side by side, 12 um wide and
9.18 um deep on TopMetal2, at the die edge. The landings are the block's power
pins, and the TopMetal2 trunks of the chip must land on all ten of them. Each
landing sits on a 12 um TopMetal1 strap that runs the full height of the
block, joined to it by 24 TopVia2 cuts. The taps sit at multiples of W/6 of
the die width, so they moved with the outline of release 1.3: the chip's
trunks must land at the positions below, not at those of release 1.2 (W/6 =
511.28 um there).

.. list-table::
   :header-rows: 1

   * - tap
     - edge
     - centre x (W = die width)
     - VSS landing x (um)
     - VDD landing x (um)
     - y (um)
   * - N1
     - north
     - W/6 = 499.92
     - 485.92 to 497.92
     - 501.92 to 513.92
     - 1,990.44 to 1,999.62
   * - S1
     - south
     - W/3 = 999.84
     - 985.84 to 997.84
     - 1,001.84 to 1,013.84
     - 0 to 9.18
   * - N2
     - north
     - W/2 = 1,499.76
     - 1,485.76 to 1,497.76
     - 1,501.76 to 1,513.76
     - 1,990.44 to 1,999.62
   * - S2
     - south
     - 2W/3 = 1,999.68
     - 1,985.68 to 1,997.68
     - 2,001.68 to 2,013.68
     - 0 to 9.18
   * - N3
     - north
     - 5W/6 = 2,499.60
     - 2,485.60 to 2,497.60
     - 2,501.60 to 2,513.60
     - 1,990.44 to 1,999.62

The current at each tap during a sustained rebuild, the larger of the two
workloads, was as follows on release 1.2 (run r18, tap current report, taps at
that outline's positions).

.. list-table::
   :header-rows: 1

   * - tap
     - VDD (mA)
     - VSS (mA)
   * - N1
     - 26.49
     - 26.62
   * - N2
     - 25.08
     - 24.69
   * - N3
     - 23.44
     - 23.15
   * - S1
     - 26.82
     - 27.62
   * - S2
     - 27.66
     - 27.41
   * - sum
     - 129.50
     - 129.49

The block's own static drop, from the landings inward, is the figure the chip
must add to the drop of its trunks up to the landings. The requirements share
one limit of 1.6% (19.2 mV) per rail at a workload's own power between the
levels. The block keeps 1.0% for itself and leaves at least 0.6% (7.2 mV) to
the chip up to the landings.

.. list-table::
   :header-rows: 1

   * - workload
     - power
     - drop VDD
     - drop VSS
     - run
   * - sustained cost pass
     - 148.3 mW
     - 0.88%
     - 0.82%
     - r18, sign-off at the release bars
   * - sustained rebuild
     - 155.4 mW
     - 0.81%
     - 0.77%
     - r18, rebuild power run
   * - idle, ``clk`` and ``ring_clk`` running
     - 2.64 mW
     - not run
     - not run
     - r18, idle power run

Power is that of the final netlist with its parasitics, from testbench
activity. At 1.25 times the rebuild power, current density reads at most
42.4% of the DC limit, on a cell's Metal1 supply pin, against the
specification's 70%; the follow-pin rails read at most 39.2%. TopMetal2 reads
10.0% on the ring beside a south landing, and TopVia2 16.2% in a landing's
cut array (r18). In release 1.1 the rebuild
drew 169.2 mW; it now writes C1 into the histogram macros and has no line
buffer of S, and draws 155.4 mW.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``clk``
     - 130 MHz (7.692 ns)
     - datapath, engine, macros, BIST, pass sequencer
   * - ``ring_clk``
     - 20 MHz (50 ns)
     - register ring node and registers
   * - ``jtag_tck``
     - 10 MHz (100 ns)
     - TAP and its data registers

The three clocks are asynchronous to each other, and every crossing is
synchronized inside the block. The chip never stops ``clk``, ``ring_clk`` keeps
running in idle, and ``jtag_tck`` is normally stopped. Setup uncertainty is
3% of each period and hold uncertainty 50 ps.

The port budgets of ``clk`` count from the mean clock arrival at the block's
registers, so the chip's registers that talk to these ports should be clocked
at that arrival. The views check times the budgets from one register near the
mean at each corner, with an ``sg13g2_buf_4`` driving ``clk`` (run r18).
In release 1.0 these arrivals were read before the parasitics were loaded,
which put the fast corner's reference on an SRAM clock pin (see Timing
model).

.. list-table::
   :header-rows: 1

   * - corner
     - early arrival (ns)
     - late arrival (ns)
   * - slow
     - 2.237
     - 2.472
   * - typical
     - 1.428
     - 1.578
   * - fast
     - 0.953
     - 1.054

The Liberty views also carry the minimum and maximum clock tree paths of each
clock pin. A chip register clocked earlier than the mean arrival takes from
the hold slack of the pixel inputs, which is short at the fast corner (see
Timing model).

Each domain has its own active-low reset, asserted asynchronously. ``rst_n``
and ``ring_rst_n`` are released through two-stage synchronizers on their own
clocks, and ``jtag_trst_n`` acts directly on the TAP.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - reset
     - minimum length
     - note
   * - ``rst_n``
     - 4 ``clk`` periods, ``clk`` running
     - After the release the core clears its histograms for 256 cycles, and
       ``pix_ready`` and ``cost_valid`` are 0 until then.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods, ``ring_clk`` running
     - Bytes at the first two ``ring_clk`` edges after the release are lost,
       so the ring master sends from the third edge on.
   * - ``jtag_trst_n``
     - 100 ns, ``jtag_tck`` may be stopped
     - TMS must be held at 1 while TRST rises.

No flop has a power-on value, so all three resets must be asserted after
power-up. They may be asserted and released in any order, because each reset
clears only its own domain and every crossing survives a reset on either side
(Elko-MIC specification, Crossings).


Test
----

Scan
~~~~

Every flop is a scan flop (``sg13g2_sdfrbp_1``) on one of eight chains, none
of which mixes clocks.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - in, out
     - flops
   * - 0
     - ``clk``
     - ``scan_in[0]``, ``scan_out[0]``
     - 3,518
   * - 1
     - ``clk``
     - ``scan_in[1]``, ``scan_out[1]``
     - 3,519
   * - 2 and 4
     - ``clk``
     - ``scan_in[2,4]``, ``scan_out[2,4]``
     - 3,517 each
   * - 3 and 5
     - ``clk``
     - ``scan_in[3,5]``, ``scan_out[3,5]``
     - 3,516 each
   * - 6
     - ``ring_clk``
     - ``scan_in[6]``, ``scan_out[6]``
     - 151
   * - 7
     - ``jtag_tck``
     - ``scan_in[7]``, ``scan_out[7]``
     - 75

The lengths are those of the layout of run r17 (``make``,
``scan_chains.txt`` in the build folder), 21,329 flops in all. Each core
chain starts and ends beside its pins on the south edge. To shift,
``scan_mode`` and ``scan_en`` are held at 1 and the three resets at 1
(inactive), and all three clocks run at up to 10 MHz. ``scan_mode`` at 1
passes each reset pin around its synchronizer, and every clock gate is opened
by ``scan_en``.
Chain 7 begins with the TAP's falling-edge flops, so ``scan_in[7]`` is taken on
the falling edge of ``jtag_tck``. In function ``scan_mode`` and ``scan_en``
must be 0. No test patterns come with the block. The chains were shifted with
alternating and random patterns in simulation of the final netlist (r18,
``make scan-check``).

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register (Capture-IR
loads 0101) and data registers shifted LSB first. ``jtag_tdo`` changes on the
falling edge of TCK and is 0 outside Shift-IR and Shift-DR. There is no
boundary-scan register, so the chip's TAP owns the boundary and selects the
TDO of this block.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - code
     - instruction
     - DR bits
     - function
   * - 0001
     - IDCODE
     - 32
     - captures 0x1E1C0001, selected after Test-Logic-Reset
   * - 1111
     - BYPASS
     - 1
     - captures 0, as does every unlisted code
   * - 1000
     - MBIST_CTRL
     - 1
     - Update-DR with 1 raises a BIST request
   * - 1001
     - MBIST_STATUS
     - 22
     - [0] DONE, [1] PASS, [5:2] FAIL of ``u_hist[0..3]``, [21:6] FAIL of
       ``u_cost[0..15]``

.. list-table::
   :header-rows: 1

   * - IDCODE bits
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
     - 0, to be assigned at chip integration
   * - 0
     - fixed
     - 1

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all 20 macros at once and needs ``clk`` running. To run
it and read the result:

1. Load instruction 1000 (MBIST_CTRL), shift a 1 into its data register and
   pass Update-DR. The request is held until the core takes it. TCK must run
   for one Run-Test/Idle cycle after Update-DR, because the request leaves
   the TAP at the rising edge of that cycle.
2. The core starts BIST once any pass, drain or rebuild in progress has ended.
   The run takes 5,390 ``clk`` cycles from the core's acceptance of the
   request to the end of the 256-cycle clear that follows it (41.5 us at
   130 MHz).
3. Capture MBIST_CTRL, shifting a 0 in, until it reads 0, which shows that the
   core has taken the request. Until then MBIST_STATUS still shows the
   previous run. A 1 shifted in here can raise a second request at
   Update-DR.
4. Load instruction 1001 (MBIST_STATUS) and capture and shift out its 22 bits
   until DONE is 1. The register captures zeros while DONE is 0. If DONE is
   still 0 5,390 ``clk`` cycles after MBIST_CTRL captured 0, a core reset has
   lost the run, and the request must be made again.
5. PASS is 1 when no macro failed. Each set FAIL bit names a failing macro.

A core reset clears DONE and sets every FAIL bit, so a result captured in the
two TCK periods after it reads a failure, never a false pass. BIST leaves the
cost table invalid, and a histogram pass and its rebuild must follow before a
matching pass.


Port timing
-----------

These budgets are those of the constraints the block was signed off with, and
the views assume them. Every input is driven by an ``sg13g2_buf_4``. Outputs
carry 10 fF, and the ``cost_*`` outputs 50 fF. On-chip variation is 5%, early
and late.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 32

   * - ports
     - clock
     - external delay max, min (ns)
     - counted from
   * - ``pix_valid``, ``pix_data``, ``pix_first``, ``pix_last`` (in),
       ``pix_ready`` (out)
     - ``clk``
     - 3.1, 0
     - mean arrival at the registers
   * - ``cost_ready`` (in), ``cost_*`` (out)
     - ``clk``
     - 3.5, 0
     - mean arrival at the registers
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - ``ring_clk``
     - 25, 0
     - clock edge at the pin
   * - ``jtag_tms``, ``jtag_tdi`` (in)
     - ``jtag_tck`` rising
     - 50, 0
     - clock edge at the pin
   * - ``jtag_tdo`` (out)
     - ``jtag_tck`` falling
     - 50, 0
     - clock edge at the pin
   * - ``scan_mode``, ``scan_en``, ``scan_in[0..5]`` (in),
       ``scan_out[0..5]`` (out)
     - ``clk``
     - half a period, 0
     - clock edge at the pin
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``ring_clk``
     - half a period, 0
     - clock edge at the pin
   * - ``scan_in[7]`` (in), ``scan_out[7]`` (out)
     - ``jtag_tck`` falling (in), rising (out)
     - half a period, 0
     - clock edge at the pin

Each reset must reach the flops it resets within one period of its own clock,
counted without clock latency, and has no hold check. In the flat timing of
the views check (run r18) this leaves the chip's own reset path 6.50 ns of
the 7.692 ns for ``rst_n`` at the slow corner, 49.54 ns for ``ring_rst_n``
and 96.11 ns for ``jtag_trst_n``.


Timing model
------------

``make views-check`` times the block twice with OpenSTA at each corner, with
the function-mode constraints of the block and the corner's SPEF. Flat timing
reads the routed netlist. The model timing reads a wrapper that holds the
block as one instance of its Liberty cell, with its ports wired straight
through, and the same constraints, with each budget's reference arrival added
to the delay.
The check compares the setup and hold slack of every port. It fails where the
model reads more than 20 ps better than flat timing, which would hide a miss
at the chip, or more than 50 ps worse. A kept bad case, two arcs of the model
moved by 30 ps, makes it fail on those two beside any miss of the layout
itself.

On the release layout (run r18) the check passes, and the kept bad case
fails on its two arcs. The table gives, for each corner and check, the largest
difference in each direction, model slack minus flat slack.

.. list-table::
   :header-rows: 1

   * - corner
     - setup, better (ps)
     - setup, worse (ps)
     - hold, better (ps)
     - hold, worse (ps)
   * - slow
     - +7.1 (``pix_valid``)
     - -12.9 (``cost_data[138]``)
     - +7.5 (``cost_data[186]``)
     - -7.5 (``scan_in[3]``)
   * - typical
     - +6.5 (``pix_data[117]``)
     - -9.6 (``cost_data[56]``)
     - +6.2 (``scan_out[5]``)
     - -7.2 (``pix_data[119]``)
   * - fast
     - +5.6 (``pix_data[0]``)
     - -7.1 (``cost_data[173]``)
     - +5.2 (``scan_out[4]``)
     - -6.1 (``pix_data[0]``)

Both timings read the SPEF before the constraints. Each port budget counts
from the register nearest the mean clock arrival (see Port timing), and that
register is picked from the arrivals the timer holds when the constraints are
read. In release 1.0 the check read the constraints first, so the pick was
made without wires. At the fast corner it fell on the clock pin of an SRAM
macro (``u_hist[3].u_lane.u_ram.u_macro/A_CLK``), which arrives 0.13 ns ahead
of the mean once the wires are in. Every input budget then counted from that
early point, and the flat hold of ``pix_data[10]`` read +0.012 ns where
sign-off reads +0.143 ns. The model counted from the same pin, so the
comparison itself was not affected. The views' mode SDC files, the flow's
routed timing and its ECO now read the parasitics first as well.

In release 1.1 the hold of single-bit inputs such as ``jtag_tms``,
``pix_valid`` and ``ring_in_valid`` read up to 41.5 ps worse through the
model, because the model comes from the router's timer, which then gave an
``sg13g2_a22oi_1`` behind a 0.2 ns input slew about 30 ps less delay than
OpenSTA. Since release 1.2 every session of the flow, the views' included,
has the router's timer take the inputs of a gate one by one, as OpenSTA does
(``tools/README.rst``), and on r18 every port reads within 13 ps. No view of
the release 1.2 layout was written without that setting, so its share of the
change is not measured.

A port net must stay short for the model to hold. In r10 timing repair had
moved the buffer of ``pix_last`` 610 um from its pin. With the kit's via
resistances the model then read that port 52.6 ps worse for setup and 40.6 ps
better for hold than flat timing at the slow corner, because it lumps the
whole port net into the pin's capacitance. Placement now fixes every port
buffer at its pin.

The model cannot hold the reset bounds, which ignore clock latency while the
model's arcs count from the clock pin. Through the model the reset pins read
better than flat timing by about their clock's insertion delay, 2.17 ns for
``rst_n``, 0.67 ns for ``ring_rst_n`` and 0.89 ns for ``jtag_trst_n`` at the
slow corner (r18). The chip should time its reset paths to the pins against
the allowances under Port timing instead.


Interconnect corners
--------------------

The platform's RC script gives Via1 to Via4 2 ohm a cut, while the kit's
technology LEF and sign-off give 20 ohm. Every stage of the flow sets the
LEF's figures after the platform's script, so its repairs, its routed timing
and its extraction take them.

The flow times each corner at sign-off's interconnect factors, which scale
the capacitance alone: 1.12 at the slow corner and 0.88 at the fast one.
Every stage sets the platform's layer and wire capacitance again for each
corner with its factor, so placement and global-route estimates carry it.
The ECO and the routed timing read the extraction through a copy whose
capacitance unit carries the factor, as sign-off's own files do. The
extraction itself, and with it the hand-off SPEF, keeps nominal capacitance.

The views scale that extraction by the kit's own interconnect spread. The
kit's minimum and maximum OpenRCX rule sets give 0.881 and 1.114 times the
capacitance of its nominal set over the whole layout, and 0.890 and 1.110
times the resistance (``make rc-spread`` on r10). The slow files therefore
carry 1.114 and 1.110 in their units, and the fast files 0.881 and 0.890.

Worst function-mode slack in ns:

.. list-table::
   :header-rows: 1

   * - layout
     - timing
     - parasitics
     - setup, slow
     - hold, fast
   * - r14 (release 1.1)
     - flow, after the ECO
     - nominal RC
     - +0.131
     - +0.124
   * - r14 (release 1.1)
     - flat timing of the views check
     - scaled as the views
     - +0.013
     - +0.117
   * - r14 (release 1.1)
     - sign-off
     - sign-off's own extraction
     - +0.076
     - +0.122
   * - r15
     - flow, after the ECO
     - sign-off's factors
     - -0.044
     - +0.086
   * - r15
     - sign-off
     - sign-off's own extraction
     - -0.030
     - +0.082
   * - r18 (release 1.2)
     - flow, after the ECO
     - sign-off's factors
     - +0.350
     - +0.061
   * - r18 (release 1.2)
     - flat timing of the views check
     - scaled as the views
     - +0.350
     - +0.058
   * - r18 (release 1.2)
     - sign-off
     - sign-off's own extraction
     - +0.349
     - +0.065

With nominal parasitics the flow read setup 55 ps better than sign-off, and
repair aimed at a margin of 0.05 ns to cover that. At sign-off's factors it
reads setup 5 to 14 ps below sign-off and hold within 15 ps of it, in every
mode (runs/r15_flow_rc_scaling.rst), so repair now aims at zero slack. The
rest of the difference comes from the two extractions: the router's holds
1.8% more capacitance than sign-off's over the whole layout, and up to 12%
more on short nets. The r15 layout missed setup at ``scan_out[5]`` by 30 ps
at sign-off and was not handed off; in release 1.2 every core scan chain
starts and ends beside its pins, and the flow reads within 12 ps of sign-off
in every mode and corner (runs/r17_scratch_signoff.rst).

The views' slow files scale the resistance as well, and on r14 read setup
63 ps below sign-off on ``cost_ready``. On r18 the worst setup of flat timing
with the views' slow files reads +0.350 ns, 1 ps above sign-off's worst; the
slack of ``cost_ready`` itself was not compared with sign-off's. At the fast corner the views' flat
hold was 5 ps below sign-off's, of which 7 ps come from the fast files'
resistance scaling and 3 ps the other way from the two extractions (measured
on the release 1.0 layout). The chip has no margin to take from the block at
either end of the spread, and must meet the port budgets as stated.

The kit's nominal rule set does not agree with the flow's nominal rules. On
r10 it gives 2.7 times the net capacitance (4,120 pF against 1,522 pF, about
0.45 against 0.17 fF per um of routed signal wire) at a resistance within 1%,
and with it the slow corner misses setup by 5.6 ns, so the kit's sets serve
here only for their spread about their own nominal.


Not included and open
---------------------

- A release run leaves out the kit's extra DRC rules. On the layout of
  release 1.2 they ran in the whole sign-off of runs r17 and r19 and
  passed.
- The block has no metal fill. The chip's fill covers the block, and the
  kit's density rules must be run at the chip, because sign-off of the block
  did not run them.
- The manufacturer field of IDCODE is 0 in the RTL. A chip code needs an RTL
  change.
- There is no boundary-scan register, and EXTEST and SAMPLE/PRELOAD are not
  provided.
- No test patterns are delivered with the scan chains.
- The crossing of ``jtag_trst_n`` is listed in sign-off with its reason and
  not verified there. The testbench releases TRST at thirteen phases of a
  running TCK with TMS at 1 and reads IDCODE after each (``+test=reset``).
- That every macro's BIST comparator flags a fault is shown only by a
  testbench run with a stuck cell in every macro, which runs on the RTL and
  not on the final netlist.
- The timing model reads the reset bounds too well and the hold of
  single-bit inputs too pessimistically, as described under Timing model.
- The views' parasitics scale one extraction by the kit's RC spread over the
  whole layout, not per layer or per net (Interconnect corners).
