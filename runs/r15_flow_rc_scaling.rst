r15: flow timing at sign-off's interconnect corners
===================================================

Up to release 1.1 the flow timed and repaired the slow corner with nominal parasitics, while
sign-off scales the extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast one.
On the release layout the flow read slow setup 55 ps better than sign-off, and repair aimed at a
fixed setup margin of 0.05 ns to cover it. r15 is the layout of commit ``655a7f6`` with the RTL of
release 1.0 (``ba335fd``), built from synthesis in an empty build folder.

Cause and fix
-------------

Every stage now sets the platform's layer and wire capacitance again for each corner of its
session, times 1.12 at the slow corner and 0.88 at the fast one, after the platform's RC script
and the kit's via resistances (``flow/rc.tcl``). The ECO and the routed timing read the nominal
extraction through a copy whose ``*C_UNIT`` carries the corner's factor, which is how sign-off's
own files are scaled. The extraction and the hand-off SPEF keep nominal capacitance, and the
views keep their own scaling. The timer reads such a copy as intended: net ``_001386_`` of the
release layout carries 14.37 fF of wire nominally, 16.10 fF at the slow corner and 12.65 fF at the
fast one, and placement estimates move by the same factors.

Timed this way, the release layout read slow setup +0.010 ns where sign-off reads +0.076 ns, so
the flow was now 66 ps pessimistic on ``cost_ready`` into ``u_cost_out.out_q[153]``. The path is
the same in both, and its clocks agree within 5 ps. The data path is 62 ps slower in the flow,
because the router's extraction holds 2 to 12% more capacitance than sign-off's on the short nets
of that path (1.8% more over the whole layout). The router's older extraction versions come closer
(``tools/README.rst``), but the flow keeps its default, because the hand-off SPEF and the views
check are built on it. We did not change it here.

On its own layout the flow now reads within 15 ps of sign-off in every mode and at both corners.
Setup reads 5 to 14 ps below sign-off and slow hold 15 ps below it. Fast hold reads 4 ps above it,
on another path: the flow's worst is ``u_engine.u_column[5].u_unit.u_log.log_q[10]`` into
``u_cost_select.route[0].way2_q[12]`` (+0.086 ns), sign-off's ``bist_hist_q[35]`` into
``u_cost_select.route[0].way1_q[22]`` (+0.082 ns).

Before and after
----------------

Release 1.1 (r14), worst slack in ns, flow after the ECO against sign-off:

=====  ======  ===========  ===========  ==========  ==========
mode   corner  flow setup   sign-off     flow hold   sign-off
=====  ======  ===========  ===========  ==========  ==========
func   slow    +0.131       +0.076       +0.349      +0.354
func   fast    +2.172       +2.231       +0.124      +0.122
bist   slow    +0.131       +0.076       +0.349      +0.354
bist   fast    +2.172       +2.231       +0.124      +0.122
shift  slow    +43.907      +43.814      +0.349      +0.354
shift  fast    +45.557      +45.616      +0.124      +0.122
=====  ======  ===========  ===========  ==========  ==========

r15, worst slack in ns, flow after routing (``STAGE=route``), flow after the ECO, and sign-off:

=====  ======  ========  ========  ========  ========  ========  ========
               setup                         hold
-------------  ----------------------------  ----------------------------
mode   corner  routed    ECO       sign-off  routed    ECO       sign-off
=====  ======  ========  ========  ========  ========  ========  ========
func   slow    -0.084    -0.044    -0.030    +0.213    +0.281    +0.296
func   fast    +1.950    +1.912    +1.917    +0.078    +0.086    +0.082
bist   slow    -0.084    -0.044    -0.030    +0.213    +0.281    +0.296
bist   fast    +1.950    +1.912    +1.917    +0.078    +0.086    +0.082
shift  slow    +43.301   +43.341   +43.355   +0.213    +0.281    +0.296
shift  fast    +45.335   +45.297   +45.302   +0.078    +0.086    +0.082
=====  ======  ========  ========  ========  ========  ========  ========

The first layout of these parasitics, with the ECO hold margin still at 0.08 ns, read after the ECO
-0.036 (slow setup), +1.919 (fast setup), +0.371 (slow hold) and +0.127 ns (fast hold) in function
mode, where sign-off read -0.022, +1.924, +0.371 and +0.128 ns. Its ECO touched 2,080 nets, the
ECO of r15 touched 96. Both layouts share the routed database, since no stage before the ECO
reads that margin.

Margins
-------

- ``setup_margin`` is 0. The flow reads setup 5 to 14 ps below sign-off, so it needs no guard band.
- ``eco_hold_margin`` is 0. It was 0.08 ns because the ECO session, with both corners loaded, read
  fast hold 43 ps above the fast corner alone. With each corner's own parasitics it now reads 15 to
  56 ps below it (+0.022 against +0.078 ns on the routed database).
- ``hold_margin`` stays at 0.02 ns for the tree and route stages, because routed hold read 23 ps below
  the global-route estimate.
- ``macro_hold_uncertainty`` (0.15 ns into the SRAMs) was not measured here and stays.

Report lines
------------

.. code-block:: text

   r14 at the slow corner, cost_ready to u_cost_out.out_q[153]$_DFFE_PN0P_/D:
   flow, capacitance x1.12:  input reference 2.198, data arrival 9.006, required 9.016, slack 0.010
   sign-off:                 input reference 2.193, data arrival 8.940, required 9.016, slack 0.076

   flow, ECO stage:
   before the ECO: setup -0.084 ns, hold 0.022 ns
   96 nets touched
   after the ECO: setup -0.044 ns, hold 0.037 ns

   flow, func slow after the ECO:
   scan_out[5] (output)                    3.615    3.659   -0.044 (VIOLATED)

   sign-off, slack:
   fail output_setup/func/slow_1p08V_125C: -0.030481 ns (at least 0), u_cost_out.entry_q[8][104]$_DFFE_PN0P_/Q to scan_out[5]; 1 of 224 endpoints miss, by 0.03048 ns in all
   fail output_setup/bist/slow_1p08V_125C: -0.030481 ns (at least 0), u_cost_out.entry_q[8][104]$_DFFE_PN0P_/Q to scan_out[5]; 1 of 224 endpoints miss, by 0.03048 ns in all
   figures: period_ns=7.692 setup_slack_ns=-0.030481 hold_slack_ns=0.082444

What failed and what was not checked
------------------------------------

- Sign-off's slack check fails in function and BIST mode at the slow corner, on one endpoint:
  ``scan_out[5]``, driven from ``u_cost_out.entry_q[8][104]``, the tail of chain 5 near the
  south-east corner of the core (x 2,959 um, y 53 um), to its pin on the south edge about 1.9 mm
  west (-0.030 ns, and -0.044 ns in the flow). The scan outputs count from the ideal clock, so they
  carry the whole latency of the tree. The tree of r15 reaches the registers later than that of
  r14 (sign-off's mean arrival 2.383 against 2.089 ns, and 2.483 against 2.132 ns at this register
  in the flow), and the same output had +0.429 ns in r14. We did not find why the tree grew, beyond
  its being built on the scaled estimates.
- ``make -k ci-flow`` in the same build folder passed the floorplan check (its bad case failing as
  it must) and the equivalence proof, and failed the routed check on this endpoint (``FAIL func
  slow setup slack -0.044 ns``, and the same for bist).
- No repair closed that endpoint. The tree stage set it apart as far behind the others (-1.882 ns
  on placement estimates, -0.755 ns after repair), the route stage left it at -0.504 ns on global
  routes, and the ECO took it from -0.084 to -0.044 ns. An ECO at a setup margin of 0.05 ns ended at
  the same slack, and a ``sg13g2_buf_4`` for the port's ``sg13g2_buf_1`` changed its delay by 1 ps,
  so neither was kept.
- The global-route estimates of the route stage read this path 0.4 ns worse than the extraction. With
  the corners apart they also read about 8% more wire capacitance than the extraction over the whole
  layout (``tools/README.rst``).
- Only sign-off's slack group ran. The views, the views check, the GDS, the kit's DRC, power and the
  rest of sign-off were not run on r15, and ``runs/signoff.csv`` was not recorded again.
- The hold margin of the tree and route stages (0.02 ns) and the SRAM hold uncertainty were not
  varied.
