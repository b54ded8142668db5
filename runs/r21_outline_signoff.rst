r21: whole sign-off of the r20 layout
=====================================

r21 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``3ff36ba`` and an
empty build folder, with the locked files beside the clone. It built the layout of r20 (its
routed DEF equals that of the working build folder byte for byte), ran the scan and reset checks,
the idle and rebuild power runs and the whole sign-off with the kit's extra DRC rules. It started
at 12:31, the whole sign-off at 12:57, and it ended at 16:14 with ``SIGNOFF FAIL``: 28 passed,
DRC failed on one item. CI tests and the builds of the older tags ran beside it, so it was not
alone on the machine. The record it wrote is not committed, and release 1.3 needs a new record.

::

    scan trace: PASS, 21329 flops on 8 chains
    scan shift: PASS, 8 chains, alternating and random patterns (seed 1)
    reset X check: PASS, 3926 clk, 598 ring_clk and 300 jtag_tck cycles
    PASS  slack        57 of 57 items passed, 1072 s
    PASS  mutants      2 of 2 items passed, 1258 s
    PASS  power        5 of 5 items passed, 1534 s
    PASS  ir           2 of 2 items passed, 1950 s
    PASS  lvs          11 of 11 items passed, 2891 s
    FAIL  drc          3 of 4 items passed, 11332 s
            fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one
            line is wider than 2.5 µm and the parallel run is more than 50.0 µm is 5.0 um' at
            (1499.76, 1975.66) in elko_mic
    SIGNOFF FAIL elko_mic (not signed off): 28 passed; failed: drc; not applicable: frozen,
    rebuilt, levels, faults, record

Cause and fix
-------------

The TopMetal2 straps (8 um, 37.8 um apart, VDD and VSS alternating) started 18.9 um above the
core's lower edge at every outline. In the core of 1,954.26 um the last one, 1,965.38 to 1,973.38
um, stood 4.56 um below the TopMetal2 side of the ring (1,977.94 um) for the whole width of the
die. In release 1.2's core the pattern happened to end further from the ring. The straps are now
centred in the core, with each end strap at least 5 um from the ring by rule TM2.bR (``flow/pdn.tcl``,
commit ``014e92d``); both end straps then stand 10.23 um from it. That changes the layout, so r21's
figures below describe the r20 layout, and the layout of ``014e92d`` needs its own whole sign-off.
Our flow's checks did not see the rule: the router checks signal wires, and this is a supply
spacing across the full width.

Flow against sign-off
---------------------

=====  ======  =======================  =======================  ==================
mode   corner  setup, flow / sign-off   hold, flow / sign-off    r18 sign-off
=====  ======  =======================  =======================  ==================
func   slow    +0.298 / +0.326          +0.257 / +0.263          +0.349 / +0.222
func   typ     not timed / +1.501       not timed / +0.157       +1.633 / +0.130
func   fast    +2.166 / +2.167          +0.086 / +0.085          +2.269 / +0.065
bist   slow    +0.298 / +0.326          +0.257 / +0.263          +0.349 / +0.222
bist   fast    +2.166 / +2.167          +0.086 / +0.085          +2.269 / +0.065
shift  slow    +43.703 / +43.712        +0.257 / +0.263          +43.916 / +0.222
shift  fast    +45.551 / +45.552        +0.086 / +0.085          +45.654 / +0.065
=====  ======  =======================  =======================  ==================

The flow reads within 28 ps of sign-off, lower in every case but fast hold, where it reads 1 ps
higher. The flow's worst setup path is ``cost_ready`` into ``u_cost_out.out_q[29]``; r18's was the
read data of ``u_hist[2]``'s macro into its read register.

Before and after
----------------

==========================================  =====================  =====================
                                            r18 (release 1.2)      r21 (r20 layout)
==========================================  =====================  =====================
die                                         3,067.68 x 2,044.98    2,999.52 x 1,999.62
                                            um (6.27 mm2)          um (6.00 mm2)
core                                        3,027.36 x 1,999.62    2,959.20 x 1,954.26
rows used after the scan swap               57.6%                  61.9%
cells after synthesis                       106,956                106,956
cells after repair and the clock tree       129,187                127,979
placed cells at sign-off                    131,532                133,304
cell area (sign-off)                        2,463,699 um2          2,477,883 um2
wire length (routed)                        9,174,872 um           8,670,791 um
global-route overflow, first / after        3 / 7 gcell edges      1 / 2 gcell edges
repair                                      (free tracks)          (free tracks)
clock skew / insertion delay, slow          0.232 / 2.330 ns       0.208 / 2.294 ns
power, sustained cost pass                  148.28 mW              148.10 mW
power, sustained rebuild                    155.39 mW              154.84 mW
power, idle                                 2.64 mW                2.85 mW
idle ratio                                  3.0%                   3.3% (2.848 against
                                                                   86.837 mW)
drop, cost pass (VDD / VSS)                 0.88% / 0.82%          0.92% / 0.90%
drop, rebuild (VDD / VSS)                   0.81% / 0.77%          0.82% / 0.83%
tap currents, rebuild                       23.2 to 27.7 mA        22.6 to 28.3 mA
full and control mutant draws               27 of 30, 18 of 20     28 of 30, 18 of 20
flow to GDS                                 319 s                  333 s
whole sign-off                              12,758 s (r17)         11,332 s
==========================================  =====================  =====================

Tap currents of the rebuild run (``scripts/tap_currents.py``: PASS, 129.03 mA a rail)::

    VDD    N1 26.905  N2 25.347  N3 23.534  S1 26.243  S2 27.002
    VSS    N1 26.251  N2 23.819  N3 22.594  S1 28.295  S2 28.076

The idle ratio script passed (idle 2.848 mW, cost pass 86.837 mW, 3.3%). The drop is within the
block's own 1.0% and the limit of 1.6% at each workload's own power. Current density at 1.25 times
the rebuild power (154.836 mW, the larger workload), from ``scripts/current_density.py`` on the
run's outputs: PASS against 70% of the DC limits. The worst shares over both rails and both runs::

    Metal1     32.27%   a VDD pin leg of u_cost_out.entry_q[8][54], cost pass scaled by 1.307
    Metal5     32.08%   a macro grid strap of u_cost[13]
    TopMetal1  21.65%   a south tap's strap
    Metal4     21.58%   an SRAM's supply pin
    TopVia2    16.24%   a tap's landing array
    TopMetal2   9.74%   the ring
    Via1        6.78%   a rail stack of four cuts

The worst Metal1 figure of the rebuild run alone, at 1.25 times its power, is 26.74% on a VDD pin
leg of ``_098610_`` (``sg13g2_nand2_1``), which carries the row's rail current, 55.6 uA, and reads
15.8% on the 0.44 um rail. The same mechanism gave release 1.2's 42.36% (``doc/spec.rst``, Power
grid, Pin segments). Vias of the rail stacks, now four cuts (limit 1.6 mA), carry at most 4.85% of
their limit.

Not run or not clean
--------------------

- DRC failed on TM2.bR (above); the fix changes the layout, which has not been signed off.
- ``make release`` and the views check were not run on this layout.
- The run was not alone on the machine.
- The layout has no metal fill, and sign-off did not check density.
