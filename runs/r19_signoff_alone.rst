r19: make signoff alone on the machine, on release 1.2
======================================================

``make signoff`` ran from a clean clone of ``09e7f5a`` (release 1.2) and an empty build folder,
alone on the machine from 06:40 to 10:07, after the release run r18 had ended. It took 12,402 s
(3 h 27 min) and 15.4 GB at its peak. Its routed DEF equals that of r17 and r18 byte for byte.

- Layout built by 06:46, the scan and reset checks passed, and the idle and rebuild power runs
  ended at 07:10.
- The whole sign-off, with the kit's extra DRC rules, ran from 07:10 to 10:02 and ended
  ``SIGNOFF PASS elko_mic: 30 passed; not applicable: frozen, rebuilt, levels, faults``. The
  record check compared its 26 figures with r17's row in ``runs/signoff.csv`` and passed.
- DRC ended at 10,296 s of the sign-off. Its longest deck of extra rules took 8,872 s on one core
  (10,941 s in r17, with a CI test beside its last hour); every other check had ended by 2,385 s.
- The own scripts after it passed: idle ratio 3.0%, current density 42.36% (Metal1), and tap
  currents of 129.50 mA a rail.

::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 485 s
    PASS  gatesim      24 of 24 items passed, 858 s
    PASS  mutants      2 of 2 items passed, 1137 s
    PASS  ir           2 of 2 items passed, 1661 s
    PASS  lvs          11 of 11 items passed, 2385 s
    PASS  drc          3 of 3 items passed, 10296 s
            note: density was not checked
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS elko_mic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    idle 2.632 mW, cost pass 87.012 mW, ratio 3.0% (limit 15%): PASS
    PASS: current density within 70% of the DC limit
    PASS: tap currents add up to the rail current

Synthesis count
---------------

After this run, the synthesis of the RTL commit ``2613d41`` was run again from a clean clone. It
gave 106,976 cells, as the synthesis of r17, r18 and r19 does, so the first count of r16 (107,262
cells, 99,455 without buffers and ties) did not come from that commit's synthesis as committed.
Which build it came from was not traced.
