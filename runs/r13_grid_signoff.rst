r13: the layout of the new grid
===============================

r13 is the layout of commit ``d6b5716``: the grid of r12 (12 um tap straps as feeders, filled
landings, 8 um TopMetal2 straps), every flow stage at the technology LEF's via resistances,
parasitics read before the constraints, and timing repair to a setup margin of 0.05 ns. A rebuild
from the commit gave the same routed DEF byte for byte. Its figures were written into
``runs/signoff.csv`` by a sign-off of its own (``--record``, with the checks that hold the
record's figures), and the two power runs, the idle run, the own power checks, the views check and
the kit's DRC deck at the release rules ran on it beside that. The release run r14 then built it
again from a clean clone.

Timing, flow against sign-off
-----------------------------

With the platform's 2 ohm vias the flow read setup 55 ps better than sign-off (r11). The first
layout with the LEF's vias and the parasitics read first, repaired to zero margin, read +0.007 ns
in the flow and -0.063 ns in sign-off (``cost_ready`` to ``u_cost_out.out_q[70]``, 9 endpoints).
The rest of the difference is the slow corner's RC: the flow times nominal parasitics, and
sign-off scales the capacitance by 1.12. Repair to 0.05 ns gave:

=====================  ==============  ==============
timing                 setup (ns)      hold (ns)
=====================  ==============  ==============
flow, after routing    +0.131 (slow)   +0.124 (fast)
sign-off               +0.076 (slow)   +0.122 (fast)
views check, flat      +0.013 (slow)   +0.117 (fast)
=====================  ==============  ==============

Sign-off's worst setup path is ``cost_ready`` into ``u_cost_out.out_q[153]``, its worst hold
``u_engine.u_column[5].u_unit.u_log.value_q[26]`` into ``bist_hist_q[5]``. The flat timing of the
views check now reads fast hold within 5 ps of sign-off, against 80 ps before the constraints
were read after the parasitics. Its slow setup is lower than sign-off's because its slow SPEF
also scales the resistance by 1.11. The views check passes at every corner:

.. code-block:: text

     slow setup: model at most +10.6 ps (jtag_tms) and -13.7 ps (scan_out[7]) from flat
     slow hold: model at most +11.1 ps (jtag_tdo) and -41.5 ps (pix_valid) from flat
     fast hold: model at most +7.2 ps (jtag_tdo) and -21.3 ps (jtag_tms) from flat
   views check passed: 0 port checks beyond the tolerance

Supply, before and after
------------------------

Before is the release layout of 754fb2f rebuilt this session (the same DEF as r11), after is r13.
Currents are at 1.25 times the rebuild power.

==============================================  ==================  ==================
figure                                          release 1.0         r13
==============================================  ==================  ==================
power, cost pass / rebuild                      147.8 / 169.4 mW    147.8 / 169.2 mW
drop VDD / VSS, cost pass                       1.56% / 1.53%       0.87% / 0.82%
drop VDD / VSS, rebuild                         1.56% / 1.51%       0.87% / 0.85%
worst Metal1 piece                              74.48%              39.90%
worst TopVia2 (a landing)                       49.84%              17.66%
worst TopMetal1                                 33.23%              23.40%
worst Metal5 (a macro strap)                    not recorded        33.88%
engine stacks, max / 99th percentile            74.5 / 50.0 uA      77.9 / 52.7 uA
cost channel stacks, max / 99th percentile      150.3 / 121.4 uA    95.3 / 76.1 uA
band edge and other stacks, max                 301.1 uA            139.0 uA
idle ratio                                      3.3%                3.1%
==============================================  ==================  ==================

.. code-block:: text

   build/so-g4-cost VDD: 806816 segments
   Metal1  940011  0  39.90  0.1756  0.440  0.440 um  (2969.080, 298.620)-(2971.215, 298.620)  FOLLOWPIN
   Metal5    9436  0  33.72  1.3489  4.000  2.000 um  (2039.295, 37.680)-(2048.080, 37.680)  STRIPE
   TopVia2   1237  0  17.66 42.3839 240.000 24 cuts  (2053.120, 4.590)  tap_landing_4x6
   PASS: current density within 70% of the DC limit
   VDD: taps 141.034 mA, power 169.234 mW / 1.2 V = 141.028 mA ... PASS

The stacks now carry what the rows beside them draw: at most 0.49 uA per um of row in any
window, 0.04 uA/um in the engine on average during the cost pass and 0.11 during a rebuild. The
worst Metal1 piece is a 2.1 um rail piece beside a stack at the east end of the south cost
channel. The worst Metal5 strap is a south table macro's strap where it meets the S2 tap strap,
which now feeds the macro straps under it.

Layout
------

=======================================  ===============  ===============
figure                                   release 1.0      r13
=======================================  ===============  ===============
cell area (sign-off)                     2,635,245 um2    2,654,014 um2
wire length (sign-off)                   9,196,922 um     9,237,545 um
global route, gcell edges over capacity  5                1
router DRC after the ECO                 0                0
kit DRC at the release rules             pass             pass
=======================================  ===============  ===============

The setup margin added repair cells (18,769 um2 of cell area). Global routing ended with one
gcell edge one track over its adjusted capacity, with free tracks.

Not run
-------

- The kit's extra DRC rules ran only in the whole sign-off of ``make signoff`` (r14).
- The alternative grids of r12 were not taken to sign-off.
