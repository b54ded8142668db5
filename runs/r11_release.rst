r11: release 1.0
================

Release 1.0 is commit ``7c920d4``, whose layout is that of commit ``01cc6f9`` (RTL ``ba335fd``, outline as
frozen). Its sign-off figures were
first written into ``runs/signoff.csv`` by a sign-off of its own with ``--record`` (commit
``7c920d4``), because a release run compares its figures with the record and cannot write it.
The release run then built the block from a clean clone of commit ``7c920d4`` and an empty build
folder with ``make release``, which took 3,775 s (16.6 GB peak). Its routed DEF equals that of the record run byte for byte.

The layout differs from r10 in one flow change. Setup repair in the tree stage had moved port
buffers towards their loads, ``pix_last``'s by 610 um and ``cost_ready``'s by 163 um, and placement
now fixes every port's buffer at its pin. The views are written from a second extraction with the
technology LEF's via resistances, scaled to each corner by the kit's RC spread.

Two release runs of the r10 layout
----------------------------------

Two runs of ``make release`` on the r10 layout came first, and neither was released:

- Commit ``20e3866`` gave ``SIGNOFF PASS`` at the release bars, and every own check passed. A probe
  afterwards (``make rc-spread``, and models written from an extraction with the LEF's via
  resistances) showed that its models, written from the flow's SPEF with the platform's 2 ohm
  vias, read up to 268.7 ps better for setup at the slow corner (``cost_data[159]``) and 61.7 ps
  better for hold at the fast corner (``scan_in[1]``) than flat timing with 20 ohm vias.
- Commit ``1b6c603`` wrote the views from the LEF's via resistances. Sign-off passed again at the
  release bars, and the views check missed on ``pix_last`` at the slow corner alone: the model read
  52.6 ps worse for setup and 40.6 ps better for hold than flat timing, because the port's 610 um
  net went into the model as pin capacitance. That led to the placement change.

Flow
----

=====  ======  ==============  ==============  =============  =============
mode   corner  setup r10 (ns)  setup r11 (ns)  hold r10 (ns)  hold r11 (ns)
=====  ======  ==============  ==============  =============  =============
func   slow    +0.260          +0.440          +0.382         +0.303
func   fast    +2.272          +2.290          +0.055         +0.034
shift  slow    +43.952         +44.035         +0.382         +0.303
shift  fast    +45.657         +45.675         +0.055         +0.034
=====  ======  ==============  ==============  =============  =============

BIST mode reads as function mode. The tree stage ended at setup +0.031 ns and hold +0.030 ns, the
ECO read setup +0.440 ns and hold +0.028 ns in its two-corner session before and +0.110 ns after,
touching 1,918 nets, and ``check_wiring`` found no fault. Global routing ended with five gcell
edges five tracks over their adjusted capacity, all with free tracks, and detailed routing with no
DRC marker and no antenna fault. The routed check, the floorplan check and the equivalence proof
passed, and the longest port net now runs 35 um from a pin to its buffer (``scan_out[2]``), beside
the clock and reset ports that have trees.

Sign-off at the release bars
----------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  bench        17 of 17 items passed, 69 s
    PASS  placement    3 of 3 items passed, 70 s
    PASS  structure    6 of 6 items passed, 107 s
    PASS  antenna      1 of 1 items passed, 199 s
    PASS  grid         7 of 7 items passed, 199 s
    PASS  equiv        6 of 6 items passed, 366 s
    PASS  crossings    11 of 11 items passed, 403 s
    PASS  macros       11 of 11 items passed, 451 s
    PASS  coverage     3 of 3 items passed, 596 s
    PASS  gatesim      24 of 24 items passed, 615 s
    PASS  parasitics   3 of 3 items passed, 685 s
    PASS  electrical   28 of 28 items passed, 687 s
    PASS  corners      15 of 15 items passed, 707 s
    PASS  slack        57 of 57 items passed, 708 s
    PASS  mutants      2 of 2 items passed, 784 s
    PASS  power        5 of 5 items passed, 972 s
    PASS  rtl          6 of 6 items passed, 997 s
    PASS  exceptions   3 of 3 items passed, 1046 s
    PASS  constrained  26 of 26 items passed, 1047 s
    PASS  clocks       33 of 33 items passed, 1048 s
    PASS  sdc          31 of 31 items passed, 1049 s
    PASS  routing      6 of 6 items passed, 1177 s
    PASS  ir           2 of 2 items passed, 1201 s
    PASS  lvs          11 of 11 items passed, 1674 s
    PASS  drc          3 of 3 items passed, 1747 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS elko_mic: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off setup is +0.385 ns on ``cost_ready`` into the FIFO output register, and hold +0.092 ns at the fast corner between two marginal registers of the engine. The cost pass draws 147.8 mW with a drop of VDD 1.56%, VSS 1.53%.

Own checks
----------

::

    floorplan check: passed
    routed check: passed
    scan trace: PASS, 23248 flops on 8 chains
    scan shift: PASS, 8 chains, alternating and random patterns (seed 1)
    scan trace: FAIL, 23208 flops on 8 chains
    reset X check: PASS, 3926 clk, 598 ring_clk and 300 jtag_tck cycles
    reset X check: PASS, 3926 clk, 598 ring_clk and 300 jtag_tck cycles
    idle 14.000 mW, cost pass 100.000 mW, ratio 14.0% (limit 15%): PASS
    idle 16.000 mW, cost pass 100.000 mW, ratio 16.0% (limit 15%): FAIL
    views check passed: 0 port checks beyond the tolerance
    idle 2.878 mW, cost pass 86.540 mW, ratio 3.3% (limit 15%): PASS
    FAIL: current density over 70% of the DC limit

The equivalence proof passed, and each own check failed on its kept bad case as it must.

Against r10
-----------

==========================  ==================  ==================
figure                      r10                 r11
==========================  ==================  ==================
sign-off setup (ns)         +0.095              +0.385
sign-off hold (ns)          +0.081              +0.092
flow setup, slow (ns)       +0.260              +0.440
flow hold, fast (ns)        +0.055              +0.034
cell area (um2)             2,652,685           2,635,245
wire length (um)            9,151,456           9,196,922
power, cost pass (mW)       147.7               147.8
power, rebuild (mW)         169.3               169.4
views check, worst (ps)     +8.4 / -33.9        +8.8 / -31.7
==========================  ==================  ==================

The views check of r10 read the flow's SPEF, that of r11 the views' own parasitics with the LEF's
via resistances.

What failed or went unchecked
-----------------------------

- Current density fails: 74.5% of the DC limit on a Metal1 follow-pin rail (24 segments over
  70%, worst at (2443.70, 555.66) um in the count lines of the engine) at the cost pass scaled to
  1.25 times the rebuild power. r10 read 66.9% at the same rail. ``make release`` stopped there,
  and the tap currents were run by hand on the same reports. The cause is not traced, and the
  item is listed in ``signoff/pending``.
- The extra benches (the BIST run with a stuck cell in every macro, and the runs at three and
  six columns) do not run at a release; the full draw caught 28 of 30 there.
- The kit's metal density rules and its extra DRC rules were not run: the layout has no fill,
  and sign-off leaves the extra rules out of a release of over 10,000 cells.
- The record run was a sign-off with ``--only`` on the checks that give the recorded figures, after
  a whole one had been stopped in DRC for time.
- Two earlier release runs above are not kept as releases.
