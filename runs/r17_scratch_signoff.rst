r17: sign-off of the release 1.2 layout
=======================================

r17 is the layout of commit ``4cba6fe``: the engine that keeps C1 in the histogram macros (RTL
``2613d41``), the flow at sign-off's interconnect factors (r15), the router timing each input of a
gate on its own (r16), and the core scan chains cut into wedges about their pins. It was built by
``make signoff SIGNOFF_FLAGS=--record`` from a clean clone and an empty build folder, which ran the
scan and reset checks, the idle and rebuild power runs, the whole sign-off with the kit's extra
DRC rules, and the own power scripts, and wrote ``runs/signoff.csv``. The routed DEF is byte for
byte the one that the working build folder made from the same commit.

The run started at 00:22. The layout was built by 00:29 and the power runs ended at 00:57; the
whole sign-off then ran from 00:57 to 04:30 and ended ``SIGNOFF PASS elko_mic: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``. Its DRC with the kit's extra rules ended at
12,758 s of the sign-off (3 h 33 min), on one core; every other check had ended by 3,046 s. The
record check wrote 24 figures to ``runs/signoff.csv`` and compared none, as ``--record`` does.
From 03:29 a CI test from a clean clone of the same commit ran beside the DRC and passed in 21
minutes, so the run was not alone on the machine to its end.

The session that started the run stopped while ``scripts/current_density.py`` was reading the
sign-off's segment currents, so the own scripts after the sign-off did not end inside the run. They
were run afterwards, unchanged, on the run's own outputs in the same clone: current density, tap
currents and the grid currents report (below). The run's total time was not measured, since the
stop also ended its timer; from its start to the verdict it took 4 h 8 min.

::

    scan trace: PASS, 21329 flops on 8 chains
    scan shift: PASS, 8 chains, alternating and random patterns (seed 1)
    reset X check: PASS, 3926 clk, 598 ring_clk and 300 jtag_tck cycles
    PASS  power        5 of 5 items passed, 624 s       (idle run)
    figures: power_mw=2.6363
    PASS  ir           2 of 2 items passed, 1020 s      (rebuild run)
    figures: power_mw=155.39
    PASS  lock         3 of 3 items passed, 3 s
    PASS  bench        17 of 17 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 614 s
    PASS  gatesim      24 of 24 items passed, 1130 s
    PASS  electrical   28 of 28 items passed, 1145 s
    PASS  slack        57 of 57 items passed, 1162 s
    PASS  mutants      2 of 2 items passed, 1272 s
    PASS  power        5 of 5 items passed, 1696 s
    PASS  ir           2 of 2 items passed, 2143 s
    PASS  routing      6 of 6 items passed, 2236 s
    PASS  lvs          11 of 11 items passed, 3046 s
    PASS  drc          3 of 3 items passed, 12758 s
            note: density was not checked
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS elko_mic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Flow against sign-off
---------------------

Worst slack in ns, flow's routed timing against sign-off:

=====  ======  ===========  ===========  ==========  ==========
mode   corner  flow setup   sign-off     flow hold   sign-off
=====  ======  ===========  ===========  ==========  ==========
func   slow    +0.350       +0.349       +0.210      +0.222
func   fast    +2.266       +2.269       +0.061      +0.065
bist   slow    +0.350       +0.349       +0.210      +0.222
bist   fast    +2.266       +2.269       +0.061      +0.065
shift  slow    +43.904      +43.916      +0.210      +0.222
shift  fast    +45.651      +45.654      +0.061      +0.065
=====  ======  ===========  ===========  ==========  ==========

The flow is the lower reading everywhere, by at most 12 ps. Sign-off's worst setup is the read
data of ``u_hist[2]``'s macro into its read register (the macro's read delay, which the
specification's budget leaves about 0.36 ns), and its worst hold is ``bist_south_q[18]`` into
``u_cost[8].u_lane.u_ram.bist_fail_q``. The scan output that r15 missed by 30 ps now starts beside
its pin: every core chain begins and ends at the gather's filters next to the south pins.

Before and after
----------------

==========================================  =====================  =====================
                                            r14 (release 1.1)      r17
==========================================  =====================  =====================
flops                                       23,248                 21,329
cells without buffers and ties              104,170                99,385
cells after synthesis                       114,241                106,956
cell area (sign-off)                        2,654,014 um2          2,463,699 um2
rows used after the scan swap               61.9%                  57.6%
REBUILD_CYCLES at 3, 6 and 7 columns        893                    936
gap at the pins at 3, 6 and 7 columns       909                    952
power, sustained cost pass                  147.8 mW               148.3 mW
power, sustained rebuild                    169.2 mW               155.4 mW
power, idle                                 2.71 mW                2.64 mW
idle ratio                                  3.1%                   3.0% (2.63 mW against 87.01 mW)
drop, cost pass (VDD / VSS)                 0.87% / 0.82%          0.88% / 0.82%
drop, rebuild (VDD / VSS)                   0.87% / 0.85%          0.81% / 0.77%
current density at 1.25 times the larger    39.9% (Metal1)         42.4% (Metal1)
setup, flow / sign-off                      +0.131 / +0.076 ns     +0.350 / +0.349 ns
hold, flow / sign-off                       +0.124 / +0.122 ns     +0.061 / +0.065 ns
wire length (routed)                        9,237,545 um           9,174,872 um
global-route overflow                       1 track, 1 gcell edge  3 tracks, 3 gcell edges
                                                                   (free tracks)
full and control mutant draws               27 of 30, 18 of 20     27 of 30, 18 of 20
==========================================  =====================  =====================

COLUMNS is 7 in both. The cell counts are sign-off's size check (the first synthesis of r16
counted 99,455 and 107,262 from the same RTL; runs/r18_release.rst). The built design's rebuild is the same at every COLUMNS, so the row for 3
and 6 columns gives the figure of the extra benches at those counts.

The rebuild draws less than in release 1.1 although it now writes C1 into the histogram macros:
the sequential power of the six-row S line buffer and its 3,456 flops is gone, and the gather
writes on port B only in two of every three cycles. The cost pass figure is the power check's
(148.28 mW: 61.3 mW in the macros, 61.1 mW sequential, 19.9 mW in the clock tree).

Supply
------

Drop at each workload's own power, from the drop solver's logs: cost pass VDD 0.88% (10.6 mV),
VSS 0.82%; rebuild VDD 0.81%, VSS 0.77%, against 1.6%. Tap currents of the rebuild run: 23.2 to
27.7 mA, 129.50 mA a rail (``scripts/tap_currents.py``: PASS, the taps add up to the rail
current). Idle ratio 3.0% (``scripts/idle_ratio.py``: idle 2.632 mW, cost pass 87.012 mW).

Current density at 1.25 times the rebuild power (155.395 mW, the larger workload), from
``scripts/current_density.py`` on the run's outputs: PASS against 70% of the technology LEF's DC
limits. The worst shares, over both rails and both runs scaled to that power::

    Metal1     42.36%   a cell's VSS pin segment, rebuild run
    Metal5     30.98%   a macro grid strap
    TopMetal1  21.40%   a south tap's stripe
    Metal4     20.01%   an SRAM's supply pin
    TopVia2    16.15%   a tap's landing array
    TopMetal2  10.04%   the ring

In r14 the worst was Metal1 at 39.90%. The Metal1 figure is a single pin segment of a cell, on the
drop solver's segment currents; the rails themselves read at most 39.2% (``make grid-currents``).

Not run or not clean
--------------------

- ``make release`` and its views check are run r18.
- The own scripts after the sign-off ran after the run's stop, on its outputs (above), and the
  run's total time was not measured.
- The CI test ran beside the last 61 minutes of the DRC, so the run was not alone to its end.
- The layout has no metal fill, and sign-off did not check density.
