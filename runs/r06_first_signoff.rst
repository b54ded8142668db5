r06: first whole sign-off of a routed GDS
=========================================

``signoff run`` with function, logic, timing, layout and decks ran on the layout of r05 (committed
RTL 976e7a1's flow, GDS by ``make gds``), with -j 8. Results as the run printed them:

=============  ======  =====================================================================
check          result  note
=============  ======  =====================================================================
design         PASS
size           PASS    103,276 of 210,000 cells
bench          PASS    17 items, twelve runs
structure      PASS
antenna        PASS
mutants        OPEN    the workload run fails with no mutant on (signoff/pending)
placement      PASS
crossings      FAIL    176 crossings without an entry; after listing them, 11 of 11 pass
coverage       PASS
equiv          PASS
grid, macros   PASS
parasitics     PASS
electrical     FAIL    ``port_buffers: 231 ports meet logic with no buffer or pad between``
corners        PASS
slack          FAIL    hold -0.0025 ns at the fast corner, ``scan_in[5]`` to a scan data pin
gatesim        PASS    24 items, RTL netlist and final netlist from random starts
power          PASS    147.7 mW at the cost pass (instances), 86.4 mW of it in standard cells
exceptions     PASS
clocks         PASS
constrained    PASS
sdc            PASS
ir             PASS    VDD 1.52%, VSS 1.46% at the workload's own power (limit 1.6%)
rtl            PASS
routing        PASS
lvs            PASS    11 items; the kit's macros are black boxes
=============  ======  =====================================================================

DRC had not given a verdict when this record was written.

The idle run (``-D power_run=test=idle``, power only) gave 2.5 mW; ``scripts/idle_ratio.py``
reads the two instance tables and gives 2.541 mW of idle standard-cell power against 86.433 mW
at the cost pass, 2.9% against the 15% limit. It was seen to fail on a table with a 500 mW cell.

Not run: the drop at 1.25 times the rebuild workload (design review R10), current density against
70% of the DC limit, and the tap currents.
