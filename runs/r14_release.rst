r14: release 1.1
================

Release 1.1 is commit ``8ccd9c8``, the layout of r13 (commit ``d6b5716``) with the record of its
figures. The release run built it from a clean clone of ``8ccd9c8`` and an empty build folder with
``make release``, which took 7,795 s (16.0 GB peak). Its routed DEF equals that of r13 byte for
byte. The RTL is that of release 1.0 (``ba335fd``).

The run shared the machine with a clean clone running ``make signoff`` and with a CI run. With
both sign-offs loaded the machine reached 42 of 47 GB, and ``make signoff`` was stopped after
64 minutes, 288 s into its sign-off, so the kit's extra DRC rules did not run on this layout.

Own checks
----------

- Flow: setup +0.131 ns (slow), hold +0.124 ns (fast); the floorplan check, the routed check and
  the equivalence proof passed, each bad case failing as it must.
- Scan shift of all eight chains and the reset-unknown check on RTL and final netlist: pass.
- Views check: pass at every corner, the model at most 11.1 ps better and 41.5 ps worse than flat
  timing, and the kept bad case fails on its two arcs.
- Idle ratio 3.1% (2.70 mW against 86.57 mW).
- Current density at 1.25 times 169.23 mW: pass, worst Metal1 39.90%, Metal5 33.88%, TopMetal1
  23.40%, TopVia2 17.66% (the landing arrays).
- Tap currents: 141.03 mA per rail, south taps 29.02 to 30.54 mA, north taps 25.75 to 28.29 mA.

Sign-off at the release bars
----------------------------

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  placement    3 of 3 items passed, 106 s
    PASS  bench        17 of 17 items passed, 107 s
    PASS  structure    6 of 6 items passed, 164 s
    PASS  grid         7 of 7 items passed, 274 s
    PASS  antenna      1 of 1 items passed, 368 s
    PASS  coverage     3 of 3 items passed, 697 s
    PASS  equiv        6 of 6 items passed, 781 s
    PASS  crossings    11 of 11 items passed, 852 s
    PASS  macros       11 of 11 items passed, 1186 s
    PASS  gatesim      24 of 24 items passed, 1515 s
    PASS  mutants      2 of 2 items passed, 1689 s
    PASS  parasitics   3 of 3 items passed, 1831 s
    PASS  electrical   28 of 28 items passed, 1832 s
    PASS  slack        57 of 57 items passed, 1853 s
    PASS  corners      15 of 15 items passed, 1860 s
    PASS  power        5 of 5 items passed, 2271 s
    PASS  rtl          6 of 6 items passed, 2403 s
    PASS  exceptions   3 of 3 items passed, 2624 s
    PASS  constrained  26 of 26 items passed, 2626 s
    PASS  clocks       33 of 33 items passed, 2627 s
    PASS  sdc          31 of 31 items passed, 2628 s
    PASS  ir           2 of 2 items passed, 2738 s
    PASS  routing      6 of 6 items passed, 2779 s
    PASS  lvs          11 of 11 items passed, 3571 s
    PASS  drc          3 of 3 items passed, 4002 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS elko_mic: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check found no ``../shared/lock`` beside the clone. Run again in the same clone with the
lock in place (``signoff run --only lock``), it passed 2 of 2, and ``signoff lock`` found no locked
file missing or changed.

======================  ==============  ==============
figure                  r11 (1.0)       r14 (1.1)
======================  ==============  ==============
setup, sign-off         +0.385 ns       +0.076 ns
hold, sign-off          +0.092 ns       +0.122 ns
drop, cost pass         1.56% / 1.53%   0.87% / 0.82%
drop, rebuild           1.56% / 1.51%   0.87% / 0.85%
current density         74.5% (fails)   39.9%
full mutant draw        28 of 30        27 of 30
control mutant draw     18 of 20        18 of 20
cell area               2,635,245 um2   2,654,014 um2
wire length             9,196,922 um    9,237,545 um
======================  ==============  ==============

Mutant 12 (``u_engine.u_column[1].u_unit.first_inside_q`` never reset) survived in this run beside
6 and 20. r11 caught it, and in r10's CI run, on a loaded machine, its proof went undecided. The RTL
did not change between r11 and r14. The cause of the difference was not traced; the load on the
machine is suspected, not shown.

Not run
-------

- ``make signoff`` to its end, and with it the kit's extra DRC rules (above).
- The extra benches, which do not run at a release.
- Metal fill and the density rules.
