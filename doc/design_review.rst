Design review
=============

The architecture was checked against the requirements by working concrete
cases through it and recomputing its budgets. Each row below
is a fault shown by such a case, with the fix now in ``spec.rst`` and
``interface.rst`` and the run that covers it. Runs named ``+test=NAME`` are
testbench runs. Outcomes are those of the RTL and layout at the commit that
last changed this table; runs/ holds the layout figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - R1
     - After power-up or a core reset, the first histogram pass adds to
       whatever the macros hold (unknown data, the March background after
       BIST, or partial counts from an interrupted pass), so the first table
       and every cost are wrong.
     - serious
     - A 256-cycle clear on all eight histogram ports after every core reset
       and BIST run. TABLE_VALID, and a matching pass without a valid table
       is refused.
     - ``+test=reset`` (core reset in mid-pass, then a histogram pass and a
       rebuild against the model), ``+test=bist`` (a pass right after BIST),
       netlist runs from a random start state
     - pass on RTL
   * - R2
     - On the first beat of a line with D0 = 40, lane 0 selects entry 43,
       which is not part of the line. With 5-bit buses the pair is counted
       and the pixel gets real costs instead of 4095.
     - serious
     - 6-bit {valid, bin} buses to both lane sets. An invalid pair writes
       nothing and sets no forwarding match, and an invalid candidate gives
       4095.
     - ``+test=linestart`` (priors 0 to 255 on the first beats of short and
       long lines)
     - pass on RTL
   * - R3
     - A toggle pass request left at 1 is cleared by ``ring_rst_n`` or
       ``rst_n`` alone, and the edge detector starts a pass with reset
       configuration. A toggle during a rebuild is lost. The BIST toggle
       fails the same way after TRST.
     - serious
     - Four-phase request and acknowledge for pass and BIST. A reset of the
       requester only withdraws. Configuration is copied on acceptance, and a
       request waits through a rebuild or clear.
     - ``+test=handshake_pass`` and ``+test=handshake_bist`` (each reset alone in each cycle of both
       handshakes, a request during a rebuild)
     - pass on RTL
   * - R4
     - The ``pix_last`` beat is taken at cycle t and its pixel 3 reads the
       tables until about t + 19, while the rebuild starts writing them near
       t + 10. With ``cost_ready`` low every waiting lookup reads new data.
     - serious
     - The rebuild starts only after the last lookup has read its macro and
       the last histogram write has landed.
     - ``+test=stall`` (one-beat matching pass with ACCUM and
       ``cost_ready`` low across ``pix_last``)
     - pass on RTL
   * - R5
     - Clears placed behind the gather need 4,032 histogram port operations,
       504 cycles instead of 256, and the rebuild takes about 1,044 cycles
       against 973.7 allowed at COLUMNS = 7.
     - serious
     - The gather writes nothing but C1, eight steps behind its reads. The
       histograms are zeroed on port B behind the joint pass.
     - ``+test=hist`` (the gap at the pins against the limit)
     - pass, 952 of 973.7 cycles
   * - R6
     - In shift mode a falling-edge flop at the end of chain 7 launches
       ``scan_out[7]`` at 50 ns, arriving at about 51.2 ns against 47 ns
       required. A rising-to-falling junction also passes a bit in half a
       cycle, so the chain reads one bit short.
     - serious
     - Falling-edge flops at the head of chain 7, and the input delay of
       ``scan_in[7]`` referred to the falling edge.
     - scan shift simulation of chain 7 on the final netlist, shift-mode
       sign-off
     - pass, shift check of chain 7 on the final netlist and shift-mode
       sign-off slack met at both corners (r10)
   * - R7
     - Shifting 0101 into chain 0 puts a 0 on the second stage of the
       ``rst_n`` synchronizer, which clears every core flop in mid-shift.
       Chains 6 and 7 fail the same way.
     - serious
     - ``reset_sync`` passes its pin through while ``scan_mode`` is 1, and
       the shift mode holds the reset pins inactive.
     - scan shift simulation of every chain, alternating and random
       patterns
     - pass, shift check of all eight chains on the final netlist (r10)
   * - R8
     - BIST started from idle finds the macro and comparator clock gates
       closed, so all 20 macros fail.
     - serious
     - The BIST busy signal opens every clock gate that BIST needs.
     - ``+test=bist`` from idle through the TAP, on RTL and the final
       netlist, with no macro and with two made to fail
       (``+sram_fault=u_cost[9]``, and a port A write fault on
       ``u_hist[1]``), and on RTL with every macro made to fail
       (``+sram_fault=all``)
     - pass on RTL in all three runs, and on the final netlist in
       sign-off's gate simulation of the first two (r10)
   * - R9
     - Four 416.64 um macros and their gaps fill the table zone, so the
       channels do not open east. The north channel lies at least 694 um
       from a mid-edge FIFO behind a macro row, and about 120 tracks cross
       the gaps against about 210 nets a channel.
     - serious
     - A 100 um east strip with a register bank at each channel's east
       mouth, the FIFO and cost pins in its middle, and all select and
       table-write traffic entering at the west mouths.
     - placed and globally routed layout without overflow, congestion map
       in runs/, cost-port timing at the slow corner
     - routed with no router DRC and one gcell edge one track over its
       adjusted capacity with free tracks. Sign-off's worst setup, +0.095
       ns at the slow corner, is the ``cost_ready`` input (r10)
   * - R10
     - A cost pass reads 16 macros a cycle (about 576 pJ), while a rebuild
       writes all 16 a cycle and works the histograms (about 755 pJ), so
       drop checked at the cost pass alone could miss the peak.
     - serious
     - A sustained-rebuild workload as well, with drop checked at each
       workload's own power and density at 1.25 times the larger.
     - ``+test=rebuild_loop`` power and drop run beside the
       ``+test=workload`` one
     - rebuild 169.3 mW against 147.7 mW for the cost pass, so the
       rebuild is the peak; drop and density pass at it (r10)
   * - R11
     - Each flop grows by 16.33 um2 in the scan swap, 0.53 points per 1,000
       flops, so 16,000 to 26,000 flops start at 70 to 76% instead of 62%.
     - serious
     - The outline is solved with every flop as its scan version, and
       utilization is measured after the swap.
     - floorplan check in CI
     - pass, 61.9% in the CI floorplan check
   * - R12
     - The macro-input hold was thought to grow with an early macro clock,
       which in fact eases it. Up to 1.4 ns of macro hold remains at the
       slow corner.
     - minor
     - A delay cell on each macro input, with the macro clock early.
     - hold sign-off at both corners
     - hold met at both corners in the flow and in sign-off (r02)
   * - R13
     - The 3:1 forwarding mux is enough only while the incrementer's
       register drives ``B_DIN``. Another register on the write path adds a
       fourth unseen write.
     - minor
     - ``wr_q`` drives ``B_DIN`` directly, stated as a rule of the lane.
     - ``+test=repeat``
     - pass on RTL
   * - R14
     - The port budgets left out the 3% uncertainty.
     - minor
     - 4.36 ns in and 3.96 ns out.
     - port budgets in sign-off at the slow corner
     - pass, sdc and constrained checks of the early sign-off
   * - R15
     - The window-to-lane routes are 2.6 to 3.1 mm, not 1.8 mm, and do not
       fit one cycle.
     - minor
     - Register stages on the way and at each channel's west mouth.
     - slow-corner timing after routing
     - placed and routed with the stages (r04)
   * - S1
     - Pairs 0 and 3 hit word X, and pairs 1 and 2 other words. Pair 3 reads
       at the edge where pair 0 writes, so its data is undefined, and a lane
       that forwards only two writes corrupts both counts of X. Constant and
       alternating images still pass.
     - serious
     - Forwarding from all three unseen writes, with the choice between the
       older two made a cycle early into ``older_q`` so that the loop keeps
       its 3:1 mux.
     - ``+test=repeat`` (repeats at distances 1, 2 and 3 against the model,
       with unknown data returned on a same-edge read)
     - pass on RTL
   * - S2
     - A pass request waits during a rebuild and ``rst_n`` is pulsed alone.
       The core waits to see the request low and the ring holds it high, so
       no pass can start again. A request raised during the reset, or a
       reset before the ring samples the acknowledge, hangs the same way,
       and so does the BIST request.
     - serious
     - After the synchronizers refill, a request already high is
       acknowledged without running (ABORTED for a pass), and the
       acknowledge drops when the request falls.
     - ``+test=reset`` and ``+test=handshake_pass`` and ``+test=handshake_bist`` (core reset with each
       request up, in each of the three cases)
     - pass on RTL
   * - S3
     - ``ring_rst_n`` falls as a matching request reaches the core's
       synchronizer. Request and configuration clear at once, but the
       synchronizer shows the request for two more edges, and the core copies
       zero or changing configuration and runs the wrong pass.
     - serious
     - The configuration is copied first, and the request is accepted only
       if still high four cycles later. Else the copy is discarded.
     - ``+test=handshake_pass`` and ``+test=handshake_bist`` (ring reset in each cycle of the request
       crossing)
     - pass on RTL
   * - S4
     - With TCK stopped, a TRST pulse is followed by TMS = 0, 1, 0, 0 to reach
       Shift-DR. A release synchronizer keeps the TAP in reset through two
       edges, so it stops in Run-Test/Idle while the other TAPs on the same
       TMS are in Shift-DR.
     - serious
     - TRST resets the TAP directly, and TMS is at 1 while TRST rises.
     - ``+test=reset`` (TRST with TCK stopped, then IDCODE read with no
       TMS-high preamble)
     - pass on RTL
   * - S5
     - The gather's row filter writes 72 bits a cycle into table-macro
       scratch over a 32-bit broadcast, 576 cycles. With the column filter
       and a table write that cannot share the single ports, the rebuild
       takes at least 1,259 cycles against 1,081 at six columns, and the
       108 bits a cycle back cannot cross a pair-row.
     - serious
     - No scratch in the table macros. The engine reads the histogram
       copies twice, keeps its line buffers in flops, writes the table
       during the joint pass and zeroes the histograms behind it, in 864
       plus its pipeline cycles for every COLUMNS.
     - ``+test=hist`` (REBUILD_CYCLES against the limit),
       ``+test=rebuild_loop``
     - replaced in release 1.2, where C1 is kept in the histogram macros
       (T1)
   * - E1
     - The zero rows that flush the column filters after row 31 pass through
       C1 and the LOG, so LJ of rows 32 to 34 would not be the padding value
       (cost(31,31) 1,793 instead of 2,069 when only S(31,31) = 4,000), and
       rows before row 0 could read what an earlier rebuild left in the line
       buffers.
     - serious
     - None needed. The engine already zeroed log rows outside 0 to 31 and
       masked S rows not yet written in the rebuild. Under the padding rule
       of E3 the C3 filter takes row 0 or row 31 in their place.
     - ``+test=rebuild_loop`` (counts only in rows 29 to 31, then only in
       rows 0 to 2, then S(31,31) alone, each table read in full against the
       model)
     - already handled: the test passed on the RTL before E3, and passes now
   * - E2
     - The interface gave six columns as the default while the top sets
       seven, and only seven was simulated although 3 to 7 are accepted.
     - minor
     - The documents give seven columns and the reason. The testbench builds
       the design at three and six columns as well.
     - extra benches at ``ELKO_COLUMNS`` 3 and 6 (``+test=hist``,
       ``+test=rebuild_loop``, ``+test=workload``)
     - fixed, the runs pass with REBUILD_CYCLES 936 (893 before release 1.2) against 1,831.9 and
       1,080.9
   * - E3
     - Zero padding of log values leaves the weights at an edge summing to
       42 of 64, so the 64 log2 N in each log does not cancel. A uniform
       histogram gives cost(0,0) 1,976 at N = 4,096 and 1,854 at saturation,
       and clipped pixels make such edge bins common.
     - serious
     - The log filters (HM, C3 and HJ) repeat the edge value, and the count
       filters keep zero padding. Model, specification and engine changed
       together.
     - ``+test=hist`` (uniform histogram at s = 4 and 40, diagonal one at
       s = 40 and 400, tables read in full), the model's edge check
     - fixed, uniform costs 2,046 to 2,049 at every N and diagonal
       cost(0,0) 1,839 to 1,842 for s = 8 to 60,000
   * - E4
     - The clear writes the histogram macros through port A, but March C-
       wrote only through port B. A macro whose port A cannot write passed
       BIST and then kept old counts through the clear.
     - serious
     - Two March elements write the two-port macros through port A, so each
       port writes both values in both orders.
     - ``+test=bist +sram_fault=u_cost[9] +sram_fault_port_a_write=u_hist[1]``
     - fixed, the run failed before the change (only ``u_cost[9]`` flagged)
       and passes now
   * - E5
     - A pass request raised a few ns after ``rst_n`` rises is high when the
       core first judges requests, so it is acknowledged unrun and reported
       ABORTED, though the outcome table gave that only for a request high
       during the reset. The rebuild gap was also read as 913 cycles.
     - minor
     - The window is stated in the specification and the interface: a
       request reaching the core less than three ``clk`` periods after the
       release is aborted, and one five periods or more after it runs. The
       gap breakdown is given as the testbench counts it.
     - ``+test=handshake_pass`` (requests every half period from 0.37 to
       42.7 ns after the release), ``+test=handshake_bist``, ``+test=hist``
       (gap)
     - the window is documented and held by the test. The gap is 952 cycles
       (909 before release 1.2) with the four-cycle acceptance in it, so the reading of 913 counted
       the acceptance twice.
   * - G1
     - The derivation gave no drop budget, and most of the drop lies north to
       south in the TopMetal1 mesh (0.41 ohm per square against 0.14 for the
       8 um TopMetal2 straps). A first-order mesh put the middle band of the
       die at 13 to 16 mV at 145 mA, which holds 1.6% only to first order.
     - minor
     - The specification gives the budget by part. The grid is kept: the
       solver reads 0.87% during a rebuild (r13), and TopMetal1 straps wider than
       4 um would widen every rail stack beneath them.
     - run r13 (drop of both power runs)
     - budget stated, drop measured
   * - G2
     - The tap strap's length and ties were not stated, the arrays where it
       meets the TopMetal2 straps were left out of the budget, and the south
       taps carry 31 mA against 27 to 28 mA in the north, not a fifth each.
     - minor
     - The specification states the full-height tap strap, its 4 x 6 arrays
       into the ring and every TopMetal2 strap, and sizes the landing for the
       south taps' measured 30.5 mA.
     - ``make`` tap currents on run r13
     - stated, tap currents measured
   * - G3
     - The rail figure of 77 uA a stack was called a bound, while the solver
       reads 150 uA stacks at the table band edges. With the load of a window
       on one rail and one side of a stack, the rail carries 154 uA (35%), and
       the strap pitch can grow about twice for current density, not several
       times.
     - minor
     - The specification gives the 154 uA case and the reason for the
       150 uA stacks, and drops the claim about the pitch.
     - ``make grid-currents`` on run r13
     - stated
   * - G4
     - Solver loops are no currents, yet the current density check judges
       them, and no grid rule bounds them. They read 74.5% in release 1.0.
     - serious
     - The check still judges them, so that no real rail current is missed.
       With the new grid the worst Metal1 piece reads 39.9% (r13). The
       weakness is listed in the README.
     - own current density check on run r13
     - open as a weakness, passes on r13
   * - G5
     - The macros' current and supply path were not derived, and a row piece
       shorter than 39.33 um between halos could miss every stack of one
       net.
     - minor
     - The specification gives the macros' current and the densest macro
       strap. The drop solver finds every shape of both nets connected, so
       no rail piece lacks a stack.
     - sign-off ``ir`` (all shapes connected), run r13
     - stated
   * - G6
     - The stack's cut counts were not stated.
     - minor
     - The specification gives 10 cuts on each of Via1 to Via4 and four
       TopVia1 cuts.
     - own current density check (Via1 to TopVia1)
     - stated
   * - G7
     - The tap table used the plan's die width of 2,980 um, 14 to 73 um off
       the frozen positions, and the zones table the plan's core width.
     - minor
     - Both tables give the frozen outline's figures.
     - tap currents (x ranges of the landings)
     - fixed
   * - G8
     - The requirements call the cost pass the peak, while the grid is
       sized on the rebuild, and the table gave no rebuild drop or current.
     - minor
     - The specification gives both powers and currents, and the drop of
       both runs.
     - run r13
     - stated
   * - G9
     - The specification let the chip's drop add to the block's 2%, while the
       requirements share one limit between the levels.
     - minor
     - The block keeps its own drop at 1.0% at its own power and leaves at
       least 0.6% to the chip.
     - sign-off ``ir``, run r13
     - stated
   * - G10
     - The grid alone covers 10% of TopMetal1 and 21% of TopMetal2 against
       the kit's minimum density of 25%.
     - minor
     - None yet: the layout has no metal fill, and the density rules are not
       run (README, open items).
     - not covered
     - open
   * - T1
     - The rebuild takes 967 cycles and the gap at the pins 983, against a
       limit of 973.7 at seven columns (ratio 1.111 of the plain budget
       against 1.10). The first table word waits for three rows of LJ
       behind a gather that holds every port until cycle 384.
     - serious
     - A second joint lane with its own F2 filters and log units reads rows
       2 and 3 while lane 0 reads rows 0 and 1, so the first table word
       waits for one row. 936 cycles, 952 at the pins (ratio 1.076).
     - ``+test=hist`` (the gap at the pins against the limit, tables read
       in full) at seven, six and three columns
     - fixed, 952 of 973.7 cycles
   * - T2
     - Only the marginal step uses COLUMNS, and it ends before the table
       write needs it at every count, so columns beyond three do not
       shorten the rebuild. At seven the margin against the limit is the
       smallest of all counts.
     - serious
     - None. The requirements make the column count the size parameter
       (planned 6, accepted 3 to 7), and seven is the nearest count to the
       planned size. Each column computes one marginal bin a cycle, so no
       cell is added to reach a size. The planned size is corrected to
       about 99,500 cells.
     - extra benches at ``ELKO_COLUMNS`` 3 and 6
     - stated
   * - T3
     - The sequencer keeps the table and histogram gates open for a few
       cycles after a rebuild for table writes in flight, but the engine's
       done pulse already follows the last write, and the idle state is
       said to have every unit gate closed.
     - minor
     - The specification states the six cycles after the done pulse in the
       idle state and gives them as margin only.
     - ``+test=idle`` (idle power window after the rebuild)
     - stated
   * - T4
     - A matching pass requested during the first rebuild after a core reset
       or BIST could be judged against the invalid table of the request time
       or the valid table of the acceptance.
     - minor
     - The table is judged at acceptance in IDLE, so the request runs on the
       new table.
     - ``+test=hist`` (matching pass requested during the rebuild after the
       first histogram pass)
     - pass on RTL
   * - O1
     - The zone table put "the histogram port registers" in the gather in the
       centre zone. Read that way, the first flop of a far read bit of H0 or
       H3 sits 850 um or more from its pin, with about 0.6 ns left after a
       6.7 ns read at the slow corner.
     - serious
     - The zones section states that every read bit of every macro enters a
       flop at its pin in the lane (``rd_a_q``, ``rd_b_q`` and ``rd_q``), and
       that the gather's copies are a second stage. The RTL and layout were
       already built so.
     - slow-corner setup of the macro read paths, runs r20 and r21
     - text fixed. Every read path has more than the flow's worst setup
       slack of r20, +0.298 ns
   * - O2
     - The width cut of the new outline comes out of the centre zone alone
       (519 to 451 um, 15% of its rows), while the gather, the control region
       and the turns of both histogram channels' buses stay there. The
       centre's minimum of 150 um could never fail.
     - serious
     - The centre's minimum is derived from what it holds: its placed cells
       of r20 at the engine band's density of 72%, 430 um, which the solved
       451 um meets. The overflow at the mouths was traced to the macros'
       corners and to the grid's stacks, which now take four cuts across a
       strap and keep 10 um from a channel mouth.
     - global-route overflow of r20's attempts, among them a centre of
       500 um (aspect 1.55) and the outline solved at 60%
     - 3:2 kept. One gcell edge stays one track over at a corner in every
       attempt, wide centre and 60% included (``signoff/pending``)
   * - O3
     - The first placement of the new outline failed by 0.655 ns at six
       ``u_cost_out`` registers, which the cost lanes' budgets do not explain.
     - serious
     - The path starts at ``cost_ready``, whose FIFO enable reaches all 192
       output register bits before placement's repair buffers it. Table read
       data enter ``rd_q`` at the macro pins (O1), and the ``cost_ready``
       budget of 3.96 ns stands in the timing budgets.
     - slow-corner setup of ``cost_ready`` into ``u_cost_out`` after the tree
     - +0.298 ns in r20, the flow's worst setup path
   * - O4
     - The outline's figures gave 309 east pins and 44 south pins, against
       206 and 45 in the specification.
     - minor
     - The figures were miscounted. The netlist has 383 signal ports, 132
       west, 206 east and 45 south, and the floorplan places each by name. The
       east span is 346 um at a pitch of 1.68 um.
     - pin sides of the floorplan check, port count of the routed DEF
     - stated
   * - O5
     - The floorplan figures of the specification (channels of 100 and 90 um,
       a window zone of 860 um, halos of 0.275 mm2, a scan growth of 16.33 um2
       a flop) no longer held.
     - minor
     - Sizes and zones rewritten from the floorplan report of the new outline.
     - floorplan report of r20
     - fixed
   * - O6
     - The power section still gave the old tap positions, strap pitch and
       powers, and the block's own drop share of 1.0% was not judged.
     - minor
     - Power and power grid rederived for the new outline from the solver's
       currents, with the drop against both 1.0% and 1.6%.
     - ``make grid-currents``, the drop of both workloads, run r21
     - drop 0.92% at most (cost pass), within 1.0% and 1.6% on r21. Taps,
       pitches and tap currents in the text follow r21; the rail and stack
       figures are still those of r13
   * - O7
     - The macro clock lead was given only as a few hundred picoseconds.
     - minor
     - The clock tree section gives 0.3 ns, the lead that the tree builds.
     - clock arrivals at the macros in the sign-off report
     - fixed
   * - O8
     - The outline is a locked target, so a new one would need the lock
       changed.
     - minor
     - None needed. The locked limits bound the die area at 6,274,000 um2 at
       most and fix no outline, and the new die is smaller.
     - the die area goal at sign-off
     - no change

The engine schedule adopted for S5 was checked afterwards in the same way, by
working cases through the specification and the interface. E1 to E5 are the
cases found, and their runs stand in the testbench.

The power grid of release 1.1 was checked in the same way, from the
requirements, the specification's power section and the kit's technology LEF
alone. G1 to G10 are the cases found.

The rebuild schedule of release 1.2, which keeps C1 in the histogram
macros, was checked in the same way from the requirements and the
specification alone. The review found one serious fault (T1, raised as minor
there because the specification then held only REBUILD_CYCLES to the
limit) and the three cases T2 to T4. It found no port conflict, no read
meeting a write of the same word, no histogram word left non-zero and no
width too narrow at saturated counts. T1 is judged against the locked
goal, which takes the gap at the pins.

The outline of release 1.3 was checked in the same way, from the
requirements and the specification's floorplan, zones, power and power grid
sections with the new outline's figures, and stopped after eight cases.
The sections given left out the timing budgets, which already answer O1 and
O3 in part. O1 to O8 are the cases found.
