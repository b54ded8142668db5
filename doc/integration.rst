Elko-MIC integration notes
==========================

Elko-MIC is handed to the chip as one hard block, ``elko_mic``, placed as a
macro in IHP SG13G2. It runs on a 1.2 V supply, with three asynchronous
clocks, three resets, memory BIST through its own TAP and eight scan chains.
These notes give what the chip team needs to place, feed, clock, test and time
it. Their figures come from run r10, the layout of commit ``d86d43c`` and its
whole sign-off (runs/r10_closure_signoff.rst), unless a figure names another
run. The release run will take them again from the layout that is handed
over.

.. image:: figures/layout_units.png
   :width: 100%

The picture is the routed layout of run r10 (``make pictures``),
with signal and supply wiring hidden. Cells of the engine are drawn in yellow,
those of the input, window and selector units in cyan, and those of the
sequencer, BIST, ring and TAP in magenta.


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
       macros as black boxes, in the whole sign-off of r10.
   * - ``elko_mic.lef``
     - ``make views``
     - The routed DEF, whose die area and 385 pins it repeats on the same
       layers and rectangles. This comparison was made once, on the layout of
       commit ``ddeb3da``, and is not a project check.
   * - ``elko_mic_slow.lib``, ``elko_mic_typ.lib``, ``elko_mic_fast.lib``
     - ``make views``
     - Flat timing of the routed netlist with its SPEF, port by port, at each
       corner (``make views-check``, see Timing model).
   * - ``elko_mic.v``
     - ``make views``
     - The RTL, by the equivalence proof of the final netlist (``make
       equiv``), and the testbench in gate simulation in the sign-off of r10.
       The scan chains are checked by a shift simulation (``make
       scan-check``).
   * - ``elko_mic.spef``
     - ``make views``
     - Nothing beyond the router's own extraction with the kit's nominal
       rules. Sign-off extracts its own parasitics at maximum and minimum RC.
   * - ``elko_mic_func.sdc``, ``elko_mic_bist.sdc``, ``elko_mic_shift.sdc``
     - ``make views``
     - Sign-off's constraint checks (sdc, constrained, exceptions) on the
       constraints they are written from, in r10.

Each corner's Liberty is written in a session of its own, from function-mode
constraints that set no driving cell and no load. The written SDC files name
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
     - 3,067.68 x 2,044.98 um (6.27 mm2)
   * - core
     - 3,027.36 x 1,999.62 um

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
     - y 911.6 to 1,131.7
     - ``pix_valid``, ``pix_ready``, ``pix_data``, ``pix_first``,
       ``pix_last``
   * - east
     - Metal3
     - 206
     - y 849.5 to 1,193.9
     - ``cost_*``
   * - south
     - Metal2
     - 45
     - x 896.9 to 1,087.0
     - ``clk``, ``rst_n``, ring, TAP and scan ports

Edge pins are 0.6 um deep and 0.3 um wide on the routing tracks (pitch 4.32 um
on the south edge). The abstract carries antenna areas for every pin.

Signals are routed on Metal1 to Metal5. The supply grid uses Metal5 straps over
the macros, TopMetal1 and TopMetal2 across the whole block, and a TopMetal1 and
TopMetal2 ring. The abstract therefore obstructs every layer from Metal1 to
TopMetal2 over the full outline, and the chip may route nothing over the
block. Chip wiring reaches the pins and the supply taps from outside the
outline.


Supply
------

VDD and VSS are fed at five taps per rail, three on the north edge and two on
the south edge. Each tap is a VDD and a VSS landing side by side, 8 um wide and
9.18 um deep on TopMetal2, at the die edge. The landings are the block's power
pins, and the TopMetal2 trunks of the chip must land on all ten of them. Each
landing sits on an 8 um TopMetal1 strap that runs the full height of the
block.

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
     - W/6 = 511.28
     - 501.28 to 509.28
     - 513.28 to 521.28
     - 2,035.80 to 2,044.98
   * - S1
     - south
     - W/3 = 1,022.56
     - 1,012.56 to 1,020.56
     - 1,024.56 to 1,032.56
     - 0 to 9.18
   * - N2
     - north
     - W/2 = 1,533.84
     - 1,523.84 to 1,531.84
     - 1,535.84 to 1,543.84
     - 2,035.80 to 2,044.98
   * - S2
     - south
     - 2W/3 = 2,045.12
     - 2,035.12 to 2,043.12
     - 2,047.12 to 2,055.12
     - 0 to 9.18
   * - N3
     - north
     - 5W/6 = 2,556.40
     - 2,546.40 to 2,554.40
     - 2,558.40 to 2,566.40
     - 2,035.80 to 2,044.98

The current at each tap during a sustained rebuild, the larger of the two
workloads, is as follows (run r10, tap current report).

.. list-table::
   :header-rows: 1

   * - tap
     - VDD (mA)
     - VSS (mA)
   * - N1
     - 28.01
     - 27.72
   * - N2
     - 27.52
     - 27.64
   * - N3
     - 26.67
     - 26.81
   * - S1
     - 29.48
     - 29.57
   * - S2
     - 29.43
     - 29.38
   * - sum
     - 141.11
     - 141.12

The block's own static drop, from the landings inward, is the figure the chip
must add to the drop of its trunks up to the landings. The specification
allows the block 1.6% (19.2 mV) per rail at a workload's own power.

.. list-table::
   :header-rows: 1

   * - workload
     - power
     - drop VDD
     - drop VSS
     - run
   * - sustained cost pass
     - 147.7 mW
     - 1.56%
     - 1.53%
     - r10, whole sign-off
   * - sustained rebuild
     - 169.3 mW
     - 1.57%
     - 1.51%
     - r10, rebuild power run
   * - idle, ``clk`` and ``ring_clk`` running
     - 2.88 mW
     - not run
     - not run
     - r10, idle power run

Power is that of the final netlist with its parasitics, from testbench
activity. At 1.25 times the rebuild power, current density stays within the
specification's 70% of the DC limit, with the worst at 66.9% on a Metal1
follow-pin rail and 49.9% in the TopVia2 cuts of a landing (r10).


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
mean at each corner, with an ``sg13g2_buf_4`` driving ``clk`` (run r10).

.. list-table::
   :header-rows: 1

   * - corner
     - early arrival (ns)
     - late arrival (ns)
   * - slow
     - 1.733
     - 1.915
   * - typical
     - 1.142
     - 1.262
   * - fast
     - 0.706
     - 0.780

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
     - 3,836
   * - 1
     - ``clk``
     - ``scan_in[1]``, ``scan_out[1]``
     - 3,841
   * - 2, 3 and 5
     - ``clk``
     - ``scan_in[2,3,5]``, ``scan_out[2,3,5]``
     - 3,836 each
   * - 4
     - ``clk``
     - ``scan_in[4]``, ``scan_out[4]``
     - 3,837
   * - 6
     - ``ring_clk``
     - ``scan_in[6]``, ``scan_out[6]``
     - 151
   * - 7
     - ``jtag_tck``
     - ``scan_in[7]``, ``scan_out[7]``
     - 75

The lengths are those of the layout of run r10 (``make``,
``scan_chains.txt`` in the build folder), 23,248 flops in all. To shift,
``scan_mode`` and ``scan_en`` are held at 1 and the three resets at 1
(inactive), and all three clocks run at up to 10 MHz. ``scan_mode`` at 1
passes each reset pin around its synchronizer, and every clock gate is opened
by ``scan_en``.
Chain 7 begins with the TAP's falling-edge flops, so ``scan_in[7]`` is taken on
the falling edge of ``jtag_tck``. In function ``scan_mode`` and ``scan_en``
must be 0. No test patterns come with the block. The chains were shifted with
alternating and random patterns in simulation of the final netlist (r10,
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
   pass Update-DR. The request is held until the core takes it.
2. The core starts BIST once any pass, drain or rebuild in progress has ended.
   The run takes about 5,400 ``clk`` cycles (42 us at 130 MHz) including its
   setup and the 256-cycle clear that follows.
3. Load instruction 1001 (MBIST_STATUS) and capture and shift out its 22 bits
   until DONE is 1. The register captures zeros while DONE is 0.
4. PASS is 1 when no macro failed. Each set FAIL bit names a failing macro.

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
the views check (run r10) this leaves the chip's own reset path 6.55 ns of
the 7.692 ns for ``rst_n`` at the slow corner, 49.58 ns for ``ring_rst_n``
and 98.33 ns for ``jtag_trst_n``.


Timing model
------------

``make views-check`` times the block twice with OpenSTA at each corner, with
the function-mode constraints of the block. Flat timing reads the routed
netlist with its SPEF. The model timing reads a wrapper that holds the block
as one instance of its Liberty cell, with its ports wired straight through,
and the same constraints, with each budget's reference arrival added to the
delay.
The check compares the setup and hold slack of every port. It fails where the
model reads more than 20 ps better than flat timing, which would hide a miss
at the chip, or more than 50 ps worse. A kept bad case, two arcs of the model
moved by 30 ps, makes it fail on exactly those two.

On the layout of run r10 the check passes. The table gives, for
each corner and check, the largest difference in each direction, model slack
minus flat slack.

.. list-table::
   :header-rows: 1

   * - corner
     - setup, better (ps)
     - setup, worse (ps)
     - hold, better (ps)
     - hold, worse (ps)
   * - slow
     - +5.4 (``jtag_tms``)
     - -12.3 (``pix_last``)
     - +5.4 (``scan_out[7]``)
     - -33.9 (``jtag_tms``)
   * - typical
     - +4.9 (``jtag_tdi``)
     - -11.2 (``pix_last``)
     - +8.2 (``pix_last``)
     - -22.7 (``jtag_tms``)
   * - fast
     - +4.4 (``jtag_tdi``)
     - -11.1 (``pix_last``)
     - +8.4 (``pix_last``)
     - -18.0 (``jtag_tms``)

The hold of single-bit inputs such as ``jtag_tms``, ``pix_valid`` and
``ring_in_valid`` reads worse through the model, because the model comes from
the router's timer, which gives an ``sg13g2_a22oi_1`` behind a 0.2 ns input
slew about 30 ps less delay than OpenSTA.

The model cannot hold the reset bounds, which ignore clock latency while the
model's arcs count from the clock pin. Through the model the reset pins read
better than flat timing by about their clock's insertion delay, 1.79 ns for
``rst_n``, 0.66 ns for ``ring_rst_n`` and 0.51 ns for ``jtag_trst_n`` at the
slow corner. The chip should time its reset paths to the pins against the
allowances under Port timing instead.

The views are written with one SPEF from the kit's nominal extraction rules
at every corner, while sign-off times the slow corner at maximum RC and the
fast one at minimum RC. With nominal RC the pixel inputs' hold at the fast
corner reads +0.077 ns flat (``pix_data[122]``). Sign-off's worst slacks on the r10 layout were setup +0.095 ns (slow,
``cost_ready`` to the FIFO output register) and hold +0.081 ns (fast).


Interconnect corners
--------------------

The views and the flow's own timing take one SPEF from the nominal rules that
the flow extracts with. To see how far the kit's interconnect corners move the
block, we timed the routed layout of run r10 again with the router's timer,
in every mode, on that SPEF scaled to maximum and minimum RC (``make
rc-spread``). The factors are the ratio of the kit's maximum and minimum rule
sets to its nominal set over the whole layout: capacitance 1.114 and
resistance 1.110 at maximum, 0.881 and 0.890 at minimum. Function and BIST
modes read the same slack, and shift mode differs only in its setup slack,
which stays above 42 ns.

.. list-table::
   :header-rows: 1

   * - corner
     - RC
     - setup (ns)
     - change (ps)
     - hold (ns)
     - change (ps)
   * - slow
     - nominal
     - +0.260
     -
     - +0.382
     -
   * - slow
     - maximum
     - +0.159
     - -102
     - +0.383
     - +2
   * - slow
     - minimum
     - +0.365
     - +105
     - +0.350
     - -31
   * - fast
     - nominal
     - +2.272
     -
     - +0.055
     -
   * - fast
     - minimum
     - +2.324
     - +52
     - +0.064
     - +8
   * - fast
     - maximum
     - +2.215
     - -58
     - +0.045
     - -10

Maximum RC takes about 0.1 ns of setup slack at the slow corner, still on the
path from ``cost_ready`` to ``u_cost_out.out_q[70]``. Minimum RC gives the fast
corner 8 ps more hold slack, and the worst hold path, from ``cost_ready`` to
``u_cost_out.credit_q``, keeps at least +0.045 ns at either RC corner. The
chip therefore has no margin to take from the block at either end of the
interconnect spread, and must meet the port budgets as stated, with sign-off's
lower setup figure (+0.095 ns) as the one that binds.

The kit's nominal magic rules do not agree with the flow's nominal rules. On
this layout they give 2.7 times the net capacitance (4,120 pF against 1,522
pF, about 0.45 against 0.17 fF per um of routed signal wire) at a resistance
within 1%, and with them the slow corner misses setup by 5.6 ns, so their
sets serve here only for their spread about their own nominal.


Not included and open
---------------------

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
  single-bit inputs too pessimistically, as described under Timing model, and
  is written from nominal parasitics.
