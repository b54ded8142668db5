r08: sign-off of the frozen outline
===================================

The layout of commit ``83fc845`` (RTL ``0e6d89f``, outline frozen at a core of 3,027.36 x
1,999.62 um) was built from a clean build folder by ``make signoff``. The flow gave the same
timing as the layout before the outline was frozen:

=====  ======  ============  ===========
mode   corner  setup (ns)    hold (ns)
=====  ======  ============  ===========
func   slow    +0.444        +0.206
func   fast    +2.200        +0.048
bist   slow    +0.444        +0.206
bist   fast    +2.200        +0.048
shift  slow    +43.759       +0.206
shift  fast    +45.585       +0.048
=====  ======  ============  ===========

Global routing ended with no overflow and the router with no DRC marker and no antenna fault. The
ECO stage touched 111 nets to take hold at the fast corner from -0.015 ns to +0.042 ns in its own
estimate. The routed check and the equivalence proof of the final netlist passed.

Whole sign-off
--------------

``signoff run signoff/elko_mic.toml`` on that layout, with the pre-change bench (twelve runs, no
extra bench):

=============  ======  =====================================================================
check          result  note
=============  ======  =====================================================================
lock, design   PASS
size           PASS    103,372 of 210,000 cells
placement      PASS
bench          PASS    17 items
structure      PASS
antenna        PASS
grid           PASS
equiv          PASS    scan_en and scan_mode held at 0, scan outputs not compared
crossings      PASS    11 of 11; ``jtag_trst_n`` listed with its reason, not verified
coverage       PASS
macros         PASS
parasitics     PASS
electrical     PASS    28 items, port buffers among them
gatesim        PASS    24 items, synthesized and final netlists
corners        PASS    nominal RC rules only, max and min at 1.12 and 0.88 of nominal
slack          PASS    57 items
mutants        PASS    28 of 30 in the full draw, 18 of 20 in control logic
power          PASS    147.6 mW at the sustained cost pass
exceptions     PASS
rtl            PASS
clocks         PASS
constrained    PASS
sdc            PASS
ir             PASS    VDD 1.56%, VSS 1.49% at the cost pass's own power (limit 1.6%)
routing        PASS
lvs            PASS    the kit's macros are black boxes
drc            PASS    3 items, 5,996 s
levels         N/A     no hardened block below the top
faults         N/A     no planted fault is listed
record         ERROR   ``runs/signoff.csv has no row for elko_mic``
=============  ======  =====================================================================

The verdict was ``SIGNOFF FAIL ... 29 passed; failed: record``. Every check of the design passed.
The record check compares a run's main figures with the row that an earlier run wrote into
``runs/signoff.csv``, and there was none. The sign-off figures of this run:

::

    synth_cells=1.1316e+05 die_area_um2=6.2733e+06 core_area_um2=6.0536e+06 cell_area_um2=2.6097e+06
    wire_length_um=9.1554e+06 power_mw=147.6 period_ns=7.692 setup_slack_ns=0.34105
    hold_slack_ns=0.063413 timed_endpoints=1.8927e+05 rebuild_budget_ratio=1.027

Sign-off's worst setup slack is +0.341 ns (func and bist, slow corner) and its worst hold slack
+0.063 ns (fast corner), against the flow's +0.444 ns and +0.048 ns.

The same layout was then judged again by the whole sign-off with ``--record``
(``make signoff-record``), on commit ``77cdb16``, which adds the BIST run with a stuck cell in
every macro as an extra bench. Every check passed again, DRC in 6,113 s, and the run wrote its 24
figures into ``runs/signoff.csv``:

::

    PASS  drc          3 of 3 items passed, 6113 s
            note: density was not checked
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS elko_mic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at the slow corner runs from ``u_cost_out.entry_q[11][162]`` to
``scan_out[5]`` (+0.341 ns in func); the worst internal one ends at a histogram read register
(+0.454 ns). The worst hold path at the fast corner, +0.063 ns, runs from ``pix_data[25]`` to
the input register. Shift-mode setup is +43.651 ns at the slow corner. The kit's metal density rules
were not run: sign-off runs them only when its configuration asks, after metal fill, and the
layout has no metal fill yet.

Power runs and own checks
-------------------------

The same configuration ran the idle and the sustained-rebuild workloads (``--only power`` and
``--only power,ir``):

=========================  =========  ================  =============
workload                   power      drop VDD / VSS    run
=========================  =========  ================  =============
sustained cost pass        147.6 mW   1.56% / 1.49%     whole sign-off
sustained rebuild          168.8 mW   1.56% / 1.50%     rebuild run
idle                       2.65 mW    not run           idle run
=========================  =========  ================  =============

The rebuild is the larger workload (design review R10), so current density is judged at 1.25
times its power:

::

    run                       power_mw   scale
    build/signoff/elko_mic     147.604   1.430
    build/signoff-rebuild      168.824   1.250
    PASS: current density within 70% of the DC limit

=========  ===================  ===================
layer      cost pass, scaled    rebuild
=========  ===================  ===================
Metal1     68.7%                66.4%
Metal5     31.4%                37.7%
TopVia2    49.7%                46.0%
=========  ===================  ===================

The worst Metal1 segments are cell supply pins on the VDD rails. The figures are for VDD; VSS
stays lower on every layer.

The idle ratio is 3.1% (2.641 mW of idle standard-cell power against 86.340 mW at the cost pass;
limit 15%). The ten tap currents add up to the rail current at the rebuild, 140.69 mA on each
rail, with the south taps carrying the most (S1 29.44 mA on VDD and 29.52 mA on VSS).

Mutants
-------

Two mutants of the full draw survived. Mutant 20 ties the BIST comparator of ``u_cost[12]`` to no
mismatch, and the only faulty BIST run put its stuck cell into ``u_cost[9]``. The macro models
now take a stuck cell in every macro at once, and the run ``+test=bist +sram_fault=all``, listed
as an extra bench because the bench holds its twelve runs already, catches it (29 of 30 with
``--only bench,mutants`` on commit ``77cdb16``). That run is checked on RTL only, because gate
simulation does not run extra benches. Mutant 6 holds the read enable of ``u_cost[6]``'s macro
high during writes. The kit's behavioural model reads the written word through in that case, and
the lane never uses read data of a write cycle, so we take it as equivalent by reasoning, without
a proof.

The control draw's survivors were traced in simulation with each mutant applied to a copy of the
RTL. All thirteen runs pass against both, and every change at every output port matched the
unchanged RTL in all thirteen runs.

- Mutant 99 drops ``~waiting_q`` from ``drained``. The sequencer reads ``drained`` only in
  S_DRAIN, which it enters on the edge that takes the last beat. That edge loads the drain count
  with 9, and ``waiting_q`` falls one cycle later as the group loads, with ``group_q`` high in
  the meantime. No beat is taken in S_DRAIN, so there ``waiting_q`` is never the term that
  decides. The early ``drained`` that the mutant makes occurs only in S_MATCH (1 to 20 times a
  run), where nothing reads it.
- Mutant 113 keeps ``smooth_active_q`` high after the smoothing window, so the last group
  rewrites ``hm_q[63]`` every cycle until the rebuild ends. At COLUMNS 7 that group holds only
  column 0, whose second filter reads registers that stop shifting at the last log step, so
  every later write stores the value already held (22,570 rewrites in 37 rebuilds, none
  different). This holds only at COLUMNS 7: at another width the last group's higher columns
  read taps that keep changing.

RTL freeze
----------

No check of this run asked for an RTL change, so the RTL is frozen at ``0e6d89f``, with the
outline above.
