r12: power grid study
=====================

Release 1.0 (r11) failed the own current density check at 74.5% of the DC limit on a Metal1
follow-pin rail, and its static drop of 1.56% left no margin against 1.6%. We rebuilt the
release layout from a clean checkout of 754fb2f (the same flow figures as r11, setup
+0.440 ns and hold +0.034 ns) and ran both power runs on it, then three grids, each through
the whole flow and the cost-pass power run. Every candidate also carries the kit's via
resistances in the flow (r13).

Where the rail current comes from
---------------------------------

``make grid-currents`` (``scripts/grid_currents.py``) reads the solver's segment currents,
finds the rail stacks from their Via1 cuts, and sums the cells' current over the zones. On
the release layout, at 1.25 times the rebuild power:

.. code-block:: text

   VDD: worst Metal1 rail segments (share of the DC limit at the scaled power)
      share_%      x_um     y_um to_stack_um stack_pitch_um  zone
         74.5   2463.27   555.66       33.68          78.34  engine
         73.8   2339.91   555.66        0.11          78.71  engine
   VDD: current of each rail stack (its Via1 cuts), by zone, scaled (uA; max, 99th percentile)
     engine         2991 stacks     74.5     50.0
   cells: cell current per um of row, scaled (uA/um), zone mean and peak over 80 x 15.12 um windows
     engine                     1245,535 2947,1509    19.41   0.044   0.324

The hot pieces read the same next to a stack as 34 um from it, so they are not the load of
the row between two stacks. The whole stack that feeds the rail there carries at most
75 uA, and the rail beside it half of that. The hot pieces are short and stand alone on the
rail, for example under the flop ``u_engine.u_count_lines.g_slot[3].row_q[264]``:

.. code-block:: text

   Metal1,2302.2900,555.6600,Metal1,2303.0600,555.6600,8.872e-07
   Metal1,2303.0600,555.6600,Metal1,2303.3200,555.6600,2.268e-04
   Metal1,2303.3200,555.6600,Metal1,2303.5350,555.6600,2.268e-04
   Metal1,2303.5350,555.6600,Metal1,2303.7950,555.6600,1.624e-06

No via or other listed segment meets the nodes at 2303.06 and 2303.535 um, so the 0.227 mA
enters and leaves through the links from the flop's terminal node to the rail, which the
file does not list. No load or source drives such a loop. We did not change the check,
which still judges every piece, but the grid was chosen on drop and on the real rail and
stack currents.

The drop, by contrast, sat mostly in the feed. Cells next to a north landing already read
11.5 mV of drop. Each landing carried its tap's 26 mA through a single TopVia2 array of
eight cuts (0.275 ohm, 7.2 mV), the one array of the grid that fitted the landing.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - grid
     - drop VDD / VSS, cost pass
     - GR edges over adjusted capacity (placement, route)
     - flow setup / hold (ns)
   * - release 1.0 (8 um tap straps, 8 landing cuts, 4 um TopMetal2)
     - 1.56% / 1.53%
     - 1 / 4
     - +0.440 / +0.034
   * - landing array of 4 x 4 cuts
     - 1.26% / 1.21%
     - 4 / 4
     - +0.155 / +0.098
   * - 12 um tap straps without stacks, 4 x 6 landing cuts, 8 um TopMetal2 straps
     - 0.91% / 0.83%
     - 2 / 6
     - +0.089 / +0.102
   * - the same with stacks along the tap straps
     - 0.88% / 0.82%
     - 15 / 29
     - +0.097 / +0.125

The predicted gain of the 16-cut landing was 26 mA x (0.275 - 0.138) ohm = 3.6 mV, and the
drop fell by 3.6 mV. Stacks along the wide tap straps bought 0.03 points of drop for five
times the gcell edges over capacity, so the tap straps stay feeders. The flow's setup
figures differ by up to 66 ps between grids that change nothing in the logic, which is the
spread of placement, and all of them take the kit's via resistances (0.207 ns with the
release grid).

The third grid, with the rebuild run as well, passed the own current density check at
1.25 times 169.2 mW:

.. code-block:: text

   Metal1       943709      0    36.56      0.1609     0.440    0.440 um  ... (through u_cost_out.entry_q\[0\]\[142\]$_DFFE_PN0P_/VDD)
   TopMetal1      8651      0    23.01     41.4157   180.000   12.000 um  ...
   TopVia2        1310      0    17.26     41.4214   240.000     24 cuts  (2037.120, 4.590)  tap_landing_4x6
   PASS: current density within 70% of the DC limit

Its worst Metal1 piece is again a loop. The layout of r13 is this grid with the macros' Metal5
straps still tied to the tap straps above them.

Not run
-------

- The second and fourth grids had no rebuild run and no current density check.
- No candidate was routed with a finer TopMetal1 pitch or Metal5 over the standard cells:
  the stacks carry a tenth of the rail's limit, so neither was called for.
