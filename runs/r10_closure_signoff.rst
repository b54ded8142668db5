r10: sign-off after the engine review
=====================================

The layout of commit ``d86d43c`` (RTL ``ba335fd``, outline as frozen) differs from r09 only in the
ECO stage, which now repairs hold to 0.08 ns in its two-corner session and moves the cells of the
net that the router had wired into a ring. It was built from an empty build folder by ``make
signoff SIGNOFF_FLAGS=--record``. The flow's own timing of the final database, each mode and
corner in its own session with nominal parasitics:

=====  ======  ============  ===========
mode   corner  setup (ns)    hold (ns)
=====  ======  ============  ===========
func   slow    +0.260        +0.382
func   fast    +2.272        +0.055
bist   slow    +0.260        +0.382
bist   fast    +2.272        +0.055
shift  slow    +43.952       +0.382
shift  fast    +45.657       +0.055
=====  ======  ============  ===========

The ECO read setup +0.260 ns and hold +0.020 ns in its two-corner session, found the ring on
``_025905_``, and touched 1,842 nets; afterwards that session read hold +0.104 ns and
``check_wiring`` found no fault. Global routing had ended with one gcell edge one track over its
adjusted capacity, with free tracks on it, and detailed routing with no DRC marker and no antenna
fault. The routed check and the equivalence proof passed.

Whole sign-off
--------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  bench        17 of 17 items passed, 91 s
    PASS  structure    6 of 6 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 381 s
    PASS  crossings    11 of 11 items passed, 408 s
    PASS  placement    3 of 3 items passed, 482 s
    PASS  coverage     3 of 3 items passed, 494 s
    PASS  grid         7 of 7 items passed, 542 s
    PASS  antenna      1 of 1 items passed, 571 s
    PASS  macros       11 of 11 items passed, 578 s
    PASS  gatesim      24 of 24 items passed, 666 s
    PASS  parasitics   3 of 3 items passed, 668 s
    PASS  electrical   28 of 28 items passed, 669 s
    PASS  corners      15 of 15 items passed, 676 s
    PASS  slack        57 of 57 items passed, 678 s
    PASS  power        5 of 5 items passed, 919 s
    PASS  rtl          6 of 6 items passed, 982 s
    PASS  exceptions   3 of 3 items passed, 1026 s
    PASS  clocks       33 of 33 items passed, 1028 s
    PASS  constrained  26 of 26 items passed, 1028 s
    PASS  sdc          31 of 31 items passed, 1028 s
    PASS  mutants      2 of 2 items passed, 1055 s
    PASS  routing      6 of 6 items passed, 1150 s
    PASS  ir           2 of 2 items passed, 1212 s
    PASS  lvs          11 of 11 items passed, 1622 s
    PASS  drc          3 of 3 items passed, 6754 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS elko_mic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at the slow corner runs from ``cost_ready`` to
``u_cost_out.out_q[70]`` (+0.095 ns, func and bist). The worst hold path at the fast corner,
+0.081 ns, runs from ``u_engine.g_ml[20].ml_q[6]`` to the scan input of
``u_engine.g_ml[23].ml_q[6]``. Output setup is +0.402 ns (``scan_out[4]``), and shift-mode setup
+43.787 ns. The kit's density rules were not run: there is no metal fill.

Power runs and own checks
-------------------------

=========================  =========  ================  =============
workload                   power      drop VDD / VSS    run
=========================  =========  ================  =============
sustained cost pass        147.7 mW   1.56% / 1.53%     whole sign-off
sustained rebuild          169.3 mW   1.57% / 1.51%     rebuild run
idle                       2.88 mW    not run           idle run
=========================  =========  ================  =============

Current density at 1.25 times the rebuild power fails (``scripts/current_density.py``, first
columns of its report):

::

    run                                        power_mw   scale
    build/signoff/elko_mic                      147.725   1.433
    build/signoff-rebuild                       169.338   1.250
    build/signoff/elko_mic VDD: 838094 segments, layout build/signoff/elko_mic/layout/final.def
    Metal1       729421      2    74.34      0.1933     0.260    0.260 um  (2065.455, 230.580)-(2065.575, 230.190)  u_cost\[
    Metal5        11670      0    31.48      1.2592     4.000    2.000 um  (518.960, 1937.220)-(521.535, 1936.500)  STRIPE 4
    TopVia2        1237      0    49.85     39.8771    80.000      8 cuts  (2051.120, 4.590)  via6_7_8000_4000_2_4_1960_1960
    build/signoff/elko_mic VSS: 808082 segments, layout build/signoff/elko_mic/layout/final.def
    Metal1       695436      1    82.66      0.2108     0.255    0.255 um  (2545.550, 558.945)-(2545.715, 559.440)  u_cost_o
    Metal5        12626      0    26.72      1.0689     4.000    2.000 um  (2041.640, 107.680)-(2044.915, 107.680)  STRIPE 1
    TopVia2        1310      0    49.74     39.7911    80.000      8 cuts  (2039.120, 4.590)  via6_7_8000_4000_2_4_1960_1960
    build/signoff-rebuild VDD: 838094 segments, layout build/signoff-rebuild/layout/final.def
    Metal1       729421      1    96.35      0.2505     0.260    0.260 um  (1016.220, 102.722)-(1016.440, 102.060)  u_engine
    Metal5        11670      0    37.81      1.5125     4.000    2.000 um  (518.960, 1937.220)-(521.535, 1936.500)  STRIPE 4
    TopVia2        1237      0    46.06     36.8500    80.000      8 cuts  (1028.560, 4.590)  via6_7_8000_4000_2_4_1960_1960
    build/signoff-rebuild VSS: 808082 segments, layout build/signoff-rebuild/layout/final.def
    Metal1       695436      0    47.47      0.2089     0.440    0.440 um  (996.645, 113.400)-(997.280, 113.400)  FOLLOWPIN 
    Metal5        12626      0    27.69      1.1078     4.000    2.000 um  (506.960, 1927.220)-(512.215, 1926.500)  STRIPE 5
    TopVia2        1310      0    46.20     36.9625    80.000      8 cuts  (1016.560, 4.590)  via6_7_8000_4000_2_4_1960_1960
    FAIL: current density over 70% of the DC limit

Four Metal1 segments lie over 70% of the DC limit, each the supply pin of a flop on a follow-pin
rail: 96.4% at ``u_engine.u_column[1].u_unit.u_first.centre_d_q[11]`` (VDD, rebuild), 8 um west
of the VDD strap of the S1 landing, and 82.7% and 74.3% at the cost pass scaled to the same
power. In r08 the worst such pin read 68.7%. The pins carry part of the rail current where they
overlap the rail. The cause was traced after the run (below), and the check was revised.

The idle ratio is 3.3% (2.878 mW of idle standard-cell power against 86.461 mW at the cost pass;
limit 15%). The ten tap currents add up to the rail current at the rebuild, 141.11 mA on VDD
and 141.12 mA on VSS, with the south taps carrying the most (S1 29.48 mA on VDD).

Current density, traced after the run
-------------------------------------

The drop solver writes a current for each resistor of its network, and its network holds the
cells' pin shapes as well as the grid. Around the worst segment of the rebuild run (unscaled
amperes from ``ir/VDD.current.csv``):

::

    Metal1,1015.9600,102.0600,Metal1,1016.1800,101.6100,4.948e-08
    Metal1,1016.2200,102.7220,Metal1,1016.4400,102.0600,2.004e-04
    Metal1,1016.4400,102.0600,Metal1,1017.0750,102.0600,2.004e-04
    Metal1,1017.0750,102.0600,Metal1,1017.3350,102.0600,2.057e-05

The first point of the second line lies in the finger of the flop's VDD pin (1016.18 to 1016.44
um wide, 0.66 um above the rail), and no listed resistor takes the 0.2 mA on from there. It
leaves through the solver's terminal node of the flop, which joins all the pin's shapes and does
not appear in the file. The flop's own current is 4.4 uA (5.28 uW in the power report), so 98%
of the current in that finger is rail current that the solver carries past the flop through its
terminal node. Across the rebuild run, 174,665 segments in cell pins on VDD carry more than their
cell's own current. In the layout the finger carries only the flop's current, and the rail
current runs in the rail and the pin's strip that lies over it, 0.44 um of Metal1.

The check now judges a segment in a standard cell's supply pin that carries more than the cell's
own current (its power at 1.2 V, scaled like the rest) twice: the own current against the pin's
shape, and the segment's whole current against the widest supply wiring at either of its ends.
Where no supply wiring holds an end, the segment is judged on the pin as before. Four new cases
in ``tests/power`` cover it: rail current within the rail passes, rail current over 70% of the
rail fails, a cell whose own current overloads its pin fails, and a missing power report is an
error. On the same r10 reports the revised check passes:

::

    build/signoff/elko_mic VDD: 838094 segments, layout build/signoff/elko_mic/layout/final.def
    Metal1  949510  0  66.89  0.2943  0.440  0.440 um  (2422.100, 555.660)-(2422.360, 555.660)  FOLLOWPIN 735.620 555.440 3047.740 555.880 (through u_engine.u_count_lines.g_slot\[2\].row_q\[292\]$_DFFE_PN0P_/VDD)
    build/signoff-rebuild VDD: 838094 segments, layout build/signoff-rebuild/layout/final.def
    Metal1  904086  0  57.31  0.1490  0.260  0.260 um  (1012.820, 162.875)-(1012.990, 161.877)  rebuffer27307/VDD 1012.730 162.320 1012.990 163.430
    PASS: current density within 70% of the DC limit

The worst Metal1 figure is now 66.9% on a follow-pin rail at the cost pass scaled to 1.25 times
the rebuild power, and TopVia2 stays at 49.9%. The rail figures remain the solver's: its
terminal nodes also join rail nodes a cell apart, and we made no separate extraction of the
rails alone.

Against r08
-----------

==========================  ==================  ==================
figure                      r08                 r10
==========================  ==================  ==================
sign-off setup (ns)         +0.341              +0.095
sign-off hold (ns)          +0.063              +0.081
cells (synthesis)           113,160             114,241
logic cells                 103,372             104,170
flops                       23,246              23,248
cost-pass power (mW)        147.6               147.7
rebuild power (mW)          168.8               169.3
rebuild drop VDD / VSS      1.56% / 1.50%       1.57% / 1.51%
idle ratio                  3.1%                3.3%
current density, worst      68.7%               96.4% (fails)
mutants, full / control     28 / 18             28 / 18 (29 with extra benches)
==========================  ==================  ==================

The worst setup path moved from the scan output to the ``cost_ready`` input. Its 3.5 ns budget
counts from the mean clock arrival (2.164 ns at the slow corner), and the path then crosses the
FIFO's read decode and a chain of eight inverters and buffers that timing repair built on the
enable of the 192 output registers. We did not trace why this run's repair chose that chain.

Views check
-----------

``make views-check`` on this layout passed. The model read at most 8.3 ps better than flat
timing (``pix_last`` hold, fast) and at most 33.9 ps worse (``jtag_tms`` hold, slow). Flat timing
with nominal parasitics reads the pixel inputs' hold at the fast corner at +0.077 ns
(``pix_data[122]``). The kept bad case failed on its two moved arcs only.

Mutants and COLUMNS
-------------------

The mutant check gave 29 of 30 in the full draw with the extra benches (28 by the bench alone)
and 18 of 20 in control logic. The survivors are 6 (full draw), 99 and 113 (control), as in r08.
In a test from a clean clone, run while this sign-off was running, mutant 12 (``first_inside_q``
of one engine column left without reset) survived instead of being proved equivalent, so the full
draw read 28 of 30 (27 by the bench alone, 90%). A proof still undecided after about a minute
counts as a survivor, and that run shared the machine. By reading the mutant is equivalent: the
register is loaded every cycle, and while it can still hold its start value the taps that it
masks are zero.

The extra benches at three and six columns pass in the coverage check, which builds them with
their define (REBUILD_CYCLES 893 against 1,831.9 and 1,080.9). The mutant check, however, builds
the mutated design once, flattened at the default of seven columns, and the extra benches then
simulate seven columns. So we applied mutant 113 by hand to a copy of the RTL (the upper bound of
``smooth_active_q`` held true) and ran ``+test=hist``, ``+test=rebuild_loop`` and
``+test=workload`` at three and at six columns: all passed. By reading, the last group's columns take the edge bin in place of any tap past bin 63, and
the registers that feed the second filter stop shifting after the last log step, so every rewrite
stores the value already held. r08 took this to hold only at seven columns, which was reasoned and
not run; the runs at three and six columns do not bear that out.
