r18: release 1.2
================

Release 1.2 is commit ``09e7f5a``: the layout of r17 (commit ``4cba6fe``) with the record of r17's
whole sign-off in ``runs/signoff.csv``. The release run built it with ``make release`` from a clean
clone of ``09e7f5a`` and an empty build folder, with the locked files beside the clone, from 05:03
to 06:40. It took 5,779 s (1 h 36 min) and 15.3 GB at its peak, and ended ``release: every step
passed``. Its routed DEF and final netlist equal those of r17 byte for byte, so every figure of the
layout is r17's. From 05:04 a CI test from a clean clone of the same commit ran beside it and
passed in 1,132 s.

Own checks
----------

- Flow: setup +0.350 ns (slow), hold +0.061 ns (fast), every endpoint constrained in every mode.
  The floorplan check passed, with the rows at 57.6% after the scan swap listed as open, and its
  bad case failed on the outline. The routed check and the equivalence proof of the final netlist
  passed.
- Scan trace and shift of all eight chains, 21,329 flops, alternating and random patterns: pass;
  the cut chain of the bad case failed as it must.
- Reset-unknown check of RTL and final netlist: pass (3,926 ``clk``, 598 ``ring_clk`` and 300
  ``jtag_tck`` cycles); its bad case failed on one output.
- Own power scripts on their good and bad cases: pass and fail as they must.
- Views check: pass at every corner, the model at most 7.5 ps better and 12.9 ps worse than flat
  timing, and the kept bad case failed on its two arcs (+36.5 ps and +23.9 ps).
- Idle ratio 3.0% (idle 2.632 mW against 87.012 mW of the cost pass's standard cells).
- Current density at 1.25 times 155.395 mW, the rebuild's power: pass, worst Metal1 42.36% (a
  cell's VSS pin segment), Metal5 30.98%, TopMetal1 21.40%, Metal4 20.01%, TopVia2 16.15%.
- Tap currents: 129.50 mA per rail, north taps 23.15 to 26.62 mA, south taps 26.82 to 27.66 mA,
  within the rounding of the rail current on both rails.

Sign-off at the release bars
----------------------------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  placement    3 of 3 items passed, 101 s
    PASS  bench        17 of 17 items passed, 112 s
    PASS  structure    6 of 6 items passed, 151 s
    PASS  grid         7 of 7 items passed, 311 s
    PASS  antenna      1 of 1 items passed, 322 s
    PASS  equiv        6 of 6 items passed, 569 s
    PASS  crossings    11 of 11 items passed, 603 s
    PASS  coverage     3 of 3 items passed, 682 s
    PASS  macros       11 of 11 items passed, 716 s
    PASS  mutants      2 of 2 items passed, 852 s
    PASS  gatesim      24 of 24 items passed, 865 s
    PASS  parasitics   3 of 3 items passed, 1054 s
    PASS  electrical   28 of 28 items passed, 1058 s
    PASS  slack        57 of 57 items passed, 1078 s
    PASS  corners      15 of 15 items passed, 1081 s
    PASS  power        5 of 5 items passed, 1487 s
    PASS  rtl          6 of 6 items passed, 1587 s
    PASS  exceptions   3 of 3 items passed, 1654 s
    PASS  clocks       33 of 33 items passed, 1655 s
    PASS  constrained  26 of 26 items passed, 1655 s
    PASS  sdc          31 of 31 items passed, 1657 s
    PASS  ir           2 of 2 items passed, 1890 s
    PASS  routing      6 of 6 items passed, 1908 s
    PASS  lvs          11 of 11 items passed, 2634 s
    PASS  drc          3 of 3 items passed, 2879 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS elko_mic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check compared the project with the locked files beside the clone and passed, where in
r14 it read N/A. The record check compared the run's figures with r17's row in
``runs/signoff.csv`` and found all 26 within 2%.

At the release bars the mutant check counts the design's own bench alone, without the extra
benches: 27 of 30 in the full draw (survivors 6, 12 and 20) and 18 of 20 in the control draw
(survivors 97 and 110). Mutant 20, the BIST comparator of ``u_cost[12]`` tied to no mismatch, is
caught by the extra bench with a stuck cell in every macro, which r17 ran; 6, 12, 97 and 110 are
caught by no run and are traced in runs/r16_scratch_first_layout.rst.

Before and after
----------------

===========================================  =====================  =====================
                                             r14 (release 1.1)      r18 (release 1.2)
===========================================  =====================  =====================
flops                                        23,248                 21,329
cells without buffers and ties (sign-off)    104,170                99,385
cells after synthesis (sign-off)             114,241                106,956
cell area (sign-off)                         2,654,014 um2          2,463,699 um2
rows used after the scan swap                61.9%                  57.6%
REBUILD_CYCLES at 3, 6 and 7 columns         893                    936
gap at the pins at 3, 6 and 7 columns        909                    952
gap at the pins at the built COLUMNS (7)     909                    952
power, sustained cost pass                   147.8 mW               148.3 mW
power, sustained rebuild                     169.2 mW               155.4 mW
power, idle                                  2.71 mW                2.64 mW
idle ratio                                   3.1%                   3.0%
drop, cost pass (VDD / VSS)                  0.87% / 0.82%          0.88% / 0.82%
drop, rebuild (VDD / VSS)                    0.87% / 0.85%          0.81% / 0.77%
current density at 1.25 times the larger     39.9% (Metal1)         42.4% (Metal1)
setup, flow / sign-off                       +0.131 / +0.076 ns     +0.350 / +0.349 ns
hold, flow / sign-off                        +0.124 / +0.122 ns     +0.061 / +0.065 ns
wire length (routed)                         9,237,545 um           9,174,872 um
global-route overflow                        1 track, 1 gcell edge  3 tracks, 3 gcell edges
                                                                    (free tracks)
full and control mutant draws, own bench     27 of 30, 18 of 20     27 of 30, 18 of 20
views check, better / worse than flat        11.1 / 41.5 ps         7.5 / 12.9 ps
===========================================  =====================  =====================

COLUMNS is 7 in both. The rebuild takes the same number of cycles at every COLUMNS, so the rows for
3, 6 and 7 columns are the figures of the extra benches at three and six columns and of the
design's own bench at seven. The first synthesis of the RTL commit ``2613d41`` in r16 counted
107,262 cells and 99,455 without buffers and ties; r17 and r18 count 106,956 and 99,385 from the
same RTL and synthesis script, in the flow's own count and in sign-off's size check alike. A
synthesis of ``2613d41`` from a clean clone gives the release's count (runs/r19_signoff_alone.rst),
so the r16 figure came from another build, which was not traced.

The current density rises from 39.9% to 42.4% although the rebuild draws 14 mW less. The worst
segment is the Metal1 VSS pin of one cell (``_124312_``, at x 960.7, y 75.1 um, south of the
centre zone) in the rebuild run; why that cell draws more than any in r14 was not traced. The
follow-pin rails read at most 39.2% (``make grid-currents``).

From the reports::

    release: every step passed
    views check passed: 0 port checks beyond the tolerance
    idle 2.632 mW, cost pass 87.012 mW, ratio 3.0% (limit 15%): PASS
    PASS: current density within 70% of the DC limit
    VDD: taps 129.495 mA, power 155.395 mW / 1.2 V = 129.496 mA, difference -0.0008 mA,
      tolerance 0.0195 mA (rounding of the file): PASS
    VSS: taps 129.491 mA, power 155.395 mW / 1.2 V = 129.496 mA, difference -0.0048 mA,
      tolerance 0.0240 mA (rounding of the file): PASS

Releases 1.0 and 1.1 from their tags
------------------------------------

Beside the release run, ``make gds`` built each earlier release from a clean clone at its tag.
``v1.1`` (``8ccd9c8``) gave a routed DEF equal byte for byte to that of r14, in 620 s. ``v1.0``
(``7c920d4``) built to GDS, and its ECO read setup +0.440 ns and hold +0.028 ns before and
+0.110 ns after, as in r11. Neither was signed off again.

Not run
-------

- The kit's extra DRC rules, which a release run leaves out. They passed on this layout in r17.
- The extra benches, which do not run at a release. They passed in r17.
- Metal fill and the density rules.
