r20: the outline of release 1.3
===============================

Release 1.2 keeps C1 in the histogram macros, and its netlist no longer fills the outline that was
frozen for release 1.0: the rows were 57.6% full after the scan swap. r20 solves the outline again
from the release 1.2 netlist, lays it out, and traces the global-route overflow of the new layout.
The RTL and the testbench are those of release 1.2.

Outline
-------

The floorplan solved the outline with no frozen core, at 62% after the scan swap and 3:2, from the
synthesized netlist of release 1.2 (the same netlist as r18)::

    cells 106956, logic cells without buffers and ties 99385, flops 21329
    standard-cell area 1840629 um2, 2266227 um2 with every flop as sg13g2_sdfrbp_1
    rows needed 3655205 um2 = 2266227 / 0.62
    core 2959.20 x 1954.26 um, macros and halos 2122358 um2, rows 3660688 um2, utilization 61.9%
    die 2999.52 x 1999.62 um (6.00 mm2), aspect 1.50
    zones: centre 451.0 um wide (min 150), engine band 928.9 um (min 150), window zone 775.2 um (min 200)
    rows after cutting 3661091 um2, utilization 61.9% after the scan swap

That core is now the frozen outline in ``flow/settings.tcl``. The die is 0.27 mm2 (4.4%) smaller
than 6.27 mm2. The width comes out of the centre zone alone (519.2 to 451.0 um), the height out of
the window zone (820.5 to 775.2 um) and the engine band (974.3 to 928.9 um). Taps move to
multiples of W/6 = 499.92 um, and the TopMetal1 straps to 12 steps of 41.66 um.

First layout
------------

The first layout of the new outline with the grid of release 1.2 reached GDS with no router
violation, flow setup +0.223 ns and fast hold +0.053 ns, against -0.655 ns at placement (r18:
-1.971). Global routing left 11 gcell edges one track over their adjusted capacity, and 14 after
repair at global route (r18: 3 and 7), all with free tracks::

    [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (777.6, 1584.0) (806.4, 1612.8) um: 111% of what detailed routing can fill

Every edge lay at the east mouth of a histogram channel, beside the corner of H1 (y 1598 to 1648)
or of H2 (y 367 to 396), where the read buses and C1 writes of a pair leave the channel and turn
towards the gather. r18 had its edges at the same corners.

Cause
-----

The TopMetal1 VDD strap at x 727.05 to 731.05 lands on the mouth and dropped a stack on every
rail across each channel, a fence 4 um wide on Metal2 to Metal5 at every 7.56 um. Stacks of the
strap's full width (ten cuts of each of Via1 to Via4, 3.98 um) also took eight vertical tracks of
Metal2 and Metal4 at every rail under every strap, while a rail's current needs a fraction of one
cut. Placement density at the corners was 69% against 65% over the die, and lowering it only moved
the cells and the overflow next door.

Attempts
--------

Each was laid out to global route from the same netlist. Overflow is the count of gcell edges
over the adjusted capacity at the first global route and after repair at global route.

=====  ====================================================================  ===========  ========
run    change against the first layout                                        placement    overflow
=====  ====================================================================  ===========  ========
base   none                                                                   -0.655       11 / 14
B      routability-driven global placement                                    -0.905       7 / 10
A50    cell density at most 50% over each channel's east end                  -0.619       11 / 26
A30    the same at 30%                                                        -0.677       27 / 36
C1     density at most 50% in the centre zone beside each corner             -0.962       4 / 8
C2     the same at 40%, reaching 150 um, with routability-driven placement   -1.178       11 / 12
D1     no stacks within 10 um of a channel mouth                              -0.655       3 / 3
D2     the same within 45 um                                                  -0.655       6 / 4
D3     D1 with C1                                                             -0.962       4 / 10
E1     D1 with a 10 um strip without cells beside each corner                 -0.772       5 / 8
E2     D1 with histogram channels of 170 um                                   -0.736       2 / 15
E3     D1 with stacks of four cuts across the strap (1.52 um)                 -0.655       1 / 2
E4     E3 with histogram channels of 170 um                                   -0.736       1 / 5
F1     E3 with the histogram macros 0.96 um further east                     -0.615       3 / 5
F2     E3 with the histogram macros 6.24 um further west                     -0.173       2 / 3
G1     E3 with lower adjustments in the macros' halos                         -0.655       10 / 10
H1     E3 with C1                                                             -0.962       1 / 5
H2     E3 with E1's strip                                                     -0.772       6 / 6
I1     E3 with a centre zone of at least 500 um (aspect 1.55)                 -1.821       1 / 1
J1     I1 with the histogram macros 6.24 um further west                     -0.381       2 / 3
K1     J1 with C1 at 60%                                                      -2.594       4 / 9
K2     I1 with C1 at 60%                                                      -0.830       6 / 11
L1     E3 solved at 60% utilization (59.7%)                                   -0.743       1 / 1
L2     I1 solved at 60% utilization (59.9%)                                   -0.323       1 / 2
M1     E3 with the histogram macros 1.44 um further east                     -0.954       2 / 3
=====  ====================================================================  ===========  ========

Only the two changes to the grid helped beyond the noise of a new placement: D1 took the first
global route from 11 edges to 3, and E3 to 1. The edge that E3 leaves is the vertical edge of the
gcell (720.0, 1598.4) to (727.2, 1605.6) beside the corner of H1, which holds only the 1.4 um
between the macro's edge and the gcell's, with a capacity of 2 against a demand of 3. Moving the
macros to take that sliver away (F1, F2, J1, M1) moved the overflow to the neighbouring gcells of
the same corner. A wider centre (I1, the fix that review case O2 proposed) and a lower
utilization (L1, L2) each left one edge at a corner, so neither the centre's width nor the
utilization bounds the overflow. The halo adjustment of G1 lowered the capacity there instead of
raising it, and was dropped. The cell density limits and routability-driven placement moved the
cells and the overflow to the neighbouring gcells.

The layout of this commit therefore keeps the solved outline at 3:2, with stacks of four cuts and
no stacks within 10 um of a channel mouth (``mouth_clear``). Its global route leaves one edge over
the adjusted capacity, and two after repair, beside the corner of H1, with free tracks there. The
zero-overflow gate before detailed routing is not met and stands in ``signoff/pending``
(``global_route_overflow``). Detailed routing ends with no violation.

Ring
----

The router wired ``net12427`` (an inverter in the window zone driving six AND-OR cells) into a
Metal1 ring, and the ECO's new seeds kept it. The ECO now gives the driver of a ringed net the
next drive strength, whose output pin lies elsewhere in the cell (``sg13g2_inv_1`` to
``sg13g2_inv_2``), and the ring went. The routed check failed on the ring before that.

Layout of this commit
---------------------

=============================================  ===============  ===============
figure                                         r18 (release)    r20
=============================================  ===============  ===============
die (um)                                       3,067.68 x       2,999.52 x
                                               2,044.98         1,999.62
core (um)                                      3,027.36 x       2,959.20 x
                                               1,999.62         1,954.26
rows after the scan swap                       57.6%            61.9%
cells after synthesis                          106,956          106,956
placement setup, slow (ns)                     -1.971           -0.655
overflow edges, first / after repair           3 / 7            1 / 2
routed wire (um)                               9,174,872        8,670,791
flow setup, slow (ns)                          +0.350           +0.298
flow hold, fast (ns)                           +0.061           +0.086
router violations                              0                0
=============================================  ===============  ===============

The worst setup path of the flow runs from ``cost_ready`` to ``u_cost_out.out_q[29]`` (+0.298
ns). Every mode reads the same: func and bist slow setup +0.298 ns, fast hold +0.086 ns; shift
slow setup +43.703 ns. The floorplan check passes at 61.9%, and fails, as it must, while
``signoff/pending`` still lists ``floorplan_utilization``; that row is gone. The routed check and
the equivalence proof of the final netlist pass.

Not run in r20: sign-off, the power runs and the grid's currents (run r21).
