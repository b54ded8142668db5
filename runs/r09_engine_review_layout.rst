r09: first layout after the engine review
=========================================

The engine review's cases changed the RTL after the freeze (E3: the log filters repeat the edge
value; E4: BIST writes and reads both ports of the histogram macros), and the top takes COLUMNS
from a define. A trial layout of that RTL showed the ECO stage reading -1.843 ns of hold on the
scan enable of one engine flop. ``buffer_ports`` skips inputs held by case analysis, so that flop,
placed near the ``scan_en`` pin, hung on the port's own net, which the flow leaves untouched after
placement, and the flow's hold repair (which times ``scan_en`` free) could not delay it. Sign-off
holds ``scan_en`` constant in every mode and never saw the path. Placement now gives ``scan_en``
and ``scan_mode`` their buffers by ``insert_buffer`` (commit ``5f6313d``).

The layout of commit ``5f6313d`` (RTL ``ba335fd``) was built from an empty build folder by
``make signoff SIGNOFF_FLAGS=--record``. The ECO stage read setup +0.260 ns and hold +0.020 ns
and changed nothing. Sign-off then passed every check that had finished (slack with setup
+0.096 ns and hold +0.068 ns, electrical, power, ir, lvs, gatesim, mutants and the rest), and the
run was stopped during DRC, because a test from a clean clone showed that the project's routed
check fails on this layout:

::

    FAIL 1 wiring faults (opens, dead ends or rings)
    FAIL func fast hold slack -0.023 ns
    FAIL bist fast hold slack -0.023 ns
    FAIL shift fast hold slack -0.023 ns

- The ECO judges hold with both corners in one session, where the fast corner takes the slow
  clock latency on part of the tree. That read the pixel inputs' hold 43 ps better than the fast
  corner alone, where 71 input registers missed by up to 23 ps with nominal parasitics. Sign-off,
  which times the fast corner at minimum RC, passed them.
- The router wired net ``_025905_`` into a Metal1 loop beside the B1 pin of an ``a21oi_1``. It is
  no open and LVS passed, but the routed check counts rings.

The ECO now repairs hold to 0.08 ns in its two-corner session, reroutes the nets that
``check_wiring`` names, and gives their cells a site of room for the legalisation, since rerouting
alone with seeds 2 to 4 gave the same loop (commit ``d86d43c``, run r10). No figure of this run is
recorded in ``runs/signoff.csv``.
