r16: first layout of the engine that keeps C1 in the histogram macros
======================================================================

r16 is the layout of the RTL of commit ``2613d41``, where the gather writes C1 back into the
histogram macros and the joint pass reads it with two lanes (``doc/spec.rst``, Schedule and
rebuild time). The flow was that of release 1.1: nominal parasitics and a setup margin of
0.05 ns, the engine unfenced. The layout was built in the working build folder and is gone; its
figures are those of the logs and of the sign-off runs named below.

Size
----

=====================================  ==============  ==============
                                       r14 (1.1)       r16
=====================================  ==============  ==============
cells after synthesis                  114,241         107,262
cells without buffers and ties         104,170         99,455
flops                                  23,248          21,329
rows used after the scan swap          61.9%           57.6%
placed wire (HPWL)                     not recorded    8,034,721 um
REBUILD_CYCLES, gap at the pins        893, 909        936, 952
=====================================  ==============  ==============

The outline is frozen, so the rows of the smaller netlist are 57.6% full, 4.4 points under the
target. The floorplan check now holds the outline instead and lists the utilization in
``signoff/pending`` (``floorplan_utilization``).

Engine placement
----------------

The gather's traffic to the histogram macros is 256 bits of read data, 96 bits of C1 and 36 address
bits, all through the two channels of the west zone. Placement put the gather at the west end of the
centre zone between those channels without a fence. A fence for the gather's registers in the centre
zone above and below the control zone, tried at placement in a build of its own, gave

::

    original HPWL         8111883.5 u
    legalized HPWL        8228931.0 u

against 8,034,721 um unfenced (2.4% more), so the engine stays unfenced.

Routed timing
-------------

The routed check failed at the slow corner in function and BIST mode:

::

    FAIL func slow setup slack -0.417 ns
    u_engine.u_column[2].u_unit.u_first.third_q[22]$_DFF_PN0_/D  9.219  9.636  -0.417 (VIOLATED)

The path is the 23-bit pair add of the marginal step's first filter, whose logic did not change
since release 1.1, where the same end read +0.939 ns. The ECO session read +0.246 ns worst and
+0.622 ns on this end, and so repaired nothing. The difference is the router's own delay
calculation: by default it times inputs of a gate that carry one signal as switching together, and
adds up to 0.03 ns to each such gate (``report_dcalc``: "Inputs that switch together: delay
0.0285"). In the layout sessions ``scan_en`` is left free, and there the same gates read without that
term. Sign-off times each input on its own, and ``signoff run --only slack`` on this layout read

::

    PASS  slack        57 of 57 items passed, 812 s
    figures: period_ns=7.692 setup_slack_ns=0.17147 hold_slack_ns=0.12389

with the worst setup on ``cost_ready`` into ``u_cost_out.out_q[7]``. Every layout session now
sets ``set_joint_inputs 0`` through the layout hook (``tools/layout_hook.tcl``), and then the
routed timing and the ECO session agree on this end (+0.622 ns).

Mutants and coverage
--------------------

``signoff run --only coverage,mutants`` on ``2613d41``:

::

    PASS  coverage     3 of 3 items passed, 132 s
    PASS  mutants      2 of 2 items passed, 684 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

Lines 99.9% and branches 98.6%. The full draw caught 27 of 30 (bar 26), the control draw 18 of 20
(bar 14). The testbench is locked for this release, so no survivor got a new test. Each was traced
as follows, and none is caught by a run or covered by a proof:

- 6 (full draw), ``u_cost[6].u_lane.write_q`` stuck at 0 in the macro's read enable, keeps the
  enable high during table writes. The macro's datasheet (RM_IHPSG13_1P_512x32_c2_bm_bist,
  Operation Tables) makes a write with the read enable high a write-through, and the lane never
  uses read data of a write cycle. Equivalent by that reading only, as in release 1.1.
- 12 (full draw), ``u_engine.u_column[1].u_unit.first_inside_q`` never reset. The bench does not
  catch it by simulation: every run passes with it on from a random start state
  (the mutant check's log of its last run, ``+verilator+rand+reset+1``). The register is loaded every cycle from
  the registered base, and its value reaches only the first filter's pipeline, whose results are
  stored only in the marginal step, hundreds of cycles after any reset. In r11 a proof replaced
  it; in r14 and here the proof stayed undecided within its minute.
- 97 (control), ``~waiting_q`` stuck at 1 in ``u_pass.drained``. As for mutant 99 of r08: the
  sequencer reads ``drained`` only in S_DRAIN, and no beat is taken there, so ``waiting_q`` is
  never the deciding term.
- 110 (control), the upper bound of ``smooth_active_q`` stuck true, as mutant 113 of r08 and r10:
  the last marginal group's smoothed log is rewritten every cycle with the value it holds. Applied
  by hand to a copy of the RTL, it passes ``+test=hist``, ``+test=rebuild_loop`` and
  ``+test=workload`` at three, six and seven columns.

Not run
-------

Power, drop, DRC, LVS and the rest of sign-off were not run on r16; r17 carries them.
