Runs
====

One line per layout run that decided something. Figures are the flow's own unless the
record says sign-off. Slack is at the slow corner in func (setup) and at the fast corner
(hold) after the clock tree; before the tree, hold is not judged. Overflow is global-route
overflow in tracks. Area is standard-cell area without fill.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

``signoff.csv`` holds the main figures of the release layout (r17, compared in r18), written by
the sign-off command itself with ``--record``. The record check of every later sign-off compares its figures
with that row.

Records
-------

- ``r01_first_placement.rst``: first synthesis and placement, cell counts and COLUMNS.
- ``r02_first_route.rst``: first route to GDS and the first sign-off of timing and layout.
- ``r03_placement_columns7.rst``: placement at COLUMNS 7, the FIFO read path and its fix (r04).
- ``r05_route_columns7.rst``: the first route of the committed RTL.
- ``r06_first_signoff.rst``: the first whole sign-off, the idle ratio and what was not run.
- ``r07_port_buffers.rst``: a buffer on every port, and the hold miss on a scan input.
- ``r08_frozen_signoff.rst``: the whole sign-off of the frozen outline, the power runs and the own
  power checks, and the RTL freeze.
- ``r09_engine_review_layout.rst``: the first layout after the engine review, the scan enable's
  port buffer, and the routed check's hold and ring failures that stopped its sign-off.
- ``r10_closure_signoff.rst``: the whole sign-off after the engine review, the views check and the
  COLUMNS runs of mutant 113.
- ``r11_release.rst``: release 1.0, the port buffers fixed at their pins, the views from the LEF's via
  resistances, and the two release runs of the r10 layout before it.
- ``r12_grid.rst``: where the rail currents and the drop of release 1.0 came from, and the grids
  tried.
- ``r13_grid_signoff.rst``: the layout of the new grid, its recorded sign-off figures, flow against
  sign-off timing, and the supply before and after.
- ``r14_release.rst``: release 1.1, the release run and the whole sign-off of ``make signoff``.
- ``r15_flow_rc_scaling.rst``: the flow's parasitics at sign-off's interconnect corners, flow against
  sign-off by mode and corner, the margins, and the scan output that the new layout misses.
- ``r16_scratch_first_layout.rst``: the first layout of the engine that keeps C1 in the histogram
  macros, the engine fence that was not kept, the router's joint inputs, and the traced mutants.
- ``r17_scratch_signoff.rst``: ``make signoff`` with ``--record`` from a clean clone on the layout
  of release 1.2, with the before-and-after table against r14.
- ``r18_release.rst``: release 1.2, the release run with its lock and record compared, the
  before-and-after table against r14, and the earlier releases built again from their tags.
- ``r19_signoff_alone.rst``: ``make signoff`` alone on the machine to its end on release 1.2, its
  time, and the synthesis count of the RTL commit.
- ``r20_outline.rst``: the outline of release 1.3 solved at 62% and 3:2, the global-route overflow
  at the histogram channel mouths and the 25 attempts on it, and the layout of that commit.
- ``r21_outline_signoff.rst``: the whole sign-off of the r20 layout, its one DRC failure (TopMetal2
  spacing to the ring) and the fix, flow against sign-off, and the before-and-after table against r18.
