Sign-off with a failing own script (S5)
=======================================

``make signoff`` used to run our own scripts behind make's ignore prefix, so it ended with the sign-off command's
status even when the trunk report, the scan shift or another own script failed. From commit 9795af7 every own script
runs, its PASS or FAIL goes into ``build/checks/own_checks.txt``, and ``make signoff`` fails naming each failed
script or the sign-off command.

S5 shows it failing. We ran ``make signoff SIGNOFF_JOBS=6 SCAN_CHAINS=build/layout/no_such_chains.tsv`` on a clean
clone of commit 9795af7 with an empty build folder, so that the scan shift simulation had no chain file. The run took
49 minutes on a machine shared with other runs.

::

    no scan chain file 'build/layout/no_such_chains.tsv'
    make[2]: *** [Makefile:172: scan-sim] Error 1
    ...
    FAIL scan-sim
    ...
    SIGNOFF PASS harwich_dss: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff FAILED: own-checks (scan-sim )
    make: *** [Makefile:235: signoff] Error 1

The other six own scripts passed, and the sign-off command passed on its own with the same figures as S4, since the
layout was unchanged (the fixed outline gave a final DEF equal to S4's byte for byte). The new ``die_area_um2`` goal
read 25,828.0 um2 against 25,850. ``make signoff`` still exited with status 2 and named ``scan-sim``. The full verdict
lines and the own scripts' results are in ``runs/signoff_s5/verdicts.txt``.

Not run: the hand-off views and the read-back, which came later (commit 2efb195).
