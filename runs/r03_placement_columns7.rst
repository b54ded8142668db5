r03: placement at seven columns
===============================

After the engine pipeline change and COLUMNS 7 (a4317ae) the design has 113,352 cells,
103,464 logic cells without buffers and ties and 23,246 flops. The outline moved with the cell
area to a core of 3027.36 x 1999.62 um and a die of 3067.68 x 2044.98 um (6.27 mm2), still
61.9% after the scan swap.

The engine paths of r01 were gone, but func and bist now missed by 0.643 ns at seven endpoints,
all output registers of the cost FIFO::

    u_cost_out.out_q[86]$_DFFE_PN0P_/D (sg13g2_sdfrbp_1)    7.062    7.705   -0.643 (VIOLATED)
    u_cost_out.out_q[87]$_DFFE_PN0P_/D (sg13g2_sdfrbp_1)    7.079    7.424   -0.345 (VIOLATED)

The FIFO read had been rewritten as a for loop of if statements to avoid an out-of-range index,
which maps to a 15-deep priority mux. Writing it as a one-hot AND-OR of the 15 entries (r04)
gives:

=====  ================  ================
mode   WNS r03 (ns)      WNS r04 (ns)
=====  ================  ================
func   -0.643            +0.220
bist   -0.643            +0.220
shift  +44.475           +43.713
=====  ================  ================

Hold before the clock tree (-0.357 ns into the macros' data pins) is left to the repair after
the tree, as planned.
