r02: first route and first sign-off of timing and layout
========================================================

The flow took the RTL of the working tree at 09:09 (engine before the pipeline change of
a4317ae, so this is not a committed design) through the clock tree, routing, an ECO pass and the
GDS merge. The router reported no violation and no antenna fault, and global routing had no
overflow.

The flow's final timing:

=====  ======  ============  ===========
mode   corner  setup (ns)    hold (ns)
=====  ======  ============  ===========
func   slow    +0.365        +0.224
func   fast    +2.240        +0.085
shift  slow    +43.965       +0.224
=====  ======  ============  ===========

``signoff run --only timing,layout`` on this layout (without GDS) gave:

- PASS: placement, grid, antenna, macros, parasitics, corners, slack (57 items, setup
  +0.303 ns and hold +0.043 ns), routing, exceptions, constrained, clocks, sdc.
- FAIL electrical: ``port_buffers: 285 ports meet logic with no buffer or pad between``
  (the cost outputs and others). The flow needs a buffer on every switching port.
- ERROR power and ir: the workload failed on the final netlist because the bench required
  ``scan_out`` at zero, which the stitched chains drive. The bench no longer checks it.

Not run on this layout: DRC, LVS, gate simulation, equivalence, crossings, structure.
