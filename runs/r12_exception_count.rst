Release 1.1: the exception count against sign-off's
====================================================

Our exception table (``make exceptions``) gave 110,424 excepted endpoints on the release 1.1 layout, while the
figure taken from sign-off in runs S8 and S9 was 110,420. We ran sign-off's exceptions check alone on the same layout
and our table with the 1.1 constraints, and compared them exception by exception.

::

    signoff run eco/harwich_dss.toml --only exceptions --out build/signoff/exc -j 3
    python3 scripts/exception_table.py --def build/eco/layout/results/asap7/harwich_dss/base/6_final.def \
        --mode func=build/eco/src/constraints/func.sdc --mode shift=build/eco/src/constraints/shift.sdc \
        --out build/eco/checks/exceptions --threads 1

The second command is ``make exceptions`` with the 1.1 variables of ``eco/eco.mk``, with one thread a mode. The final
DEF was release 1.1's (sha256 1942e96a...). Sign-off's check passed in 1,350 s; our table took 58 s.

Cause
-----

No endpoint differs. Sign-off's ``report.json`` holds 110,424, and its verdict listing prints the figures to five
significant digits::

    PASS  exceptions   3 of 3 items passed, 1350 s
    figures: exceptions=37 excepted_endpoints=1.1042e+05 max_delays_ns=23.31

The 110,420 of the release 1.1 record was that line read as a count. The sign-off record, ``runs/signoff.csv``,
already held ``harwich_dss-1.1,excepted_endpoints,110424``. Both counts are the sum, over the 35 path exceptions of
both modes, of the endpoints that each exception's own filter selects. The two case analysis values on
``test_mode`` count among the 37 exceptions but are in neither sum (our table lists 8,501 endpoints in the fan-out
of ``test_mode`` in each mode). Sign-off's per-exception counts (its
``covers`` rows in ``timing/func/SS/audit.tsv`` and ``timing/shift/SS/audit.tsv``) equal ours line by line:

.. list-table::
   :header-rows: 1

   * - Mode
     - Exceptions (lines)
     - Sign-off
     - Ours
   * - func
     - reset ports (108 to 126), crossings (131 to 144), Gray buses (149 to 151)
     - 3,524
     - 3,524
   * - shift
     - ``scan_en`` budgets (74 to 79), crossings (84 to 93), reset ports (99, 100)
     - 106,900
     - 106,900
   * - both
     - 
     - 110,424
     - 110,424

The timed endpoints agree too (64,414).

Fix
---

The counts were right, but ``--figures`` read the verdict line's numbers as exact and failed on S9's listing with
``FAIL excepted_endpoints: 110424 here, 110420 in runs/signoff_s9/verdicts.txt``. A figure from a ``figures:`` line
now agrees when our count rounds to the digits printed there, and a figure from ``report.json`` must be equal.

.. list-table::
   :header-rows: 1

   * - ``--figures``
     - Before
     - After
   * - ``runs/signoff_s9/verdicts.txt``
     - FAIL on 110,424 against 110,420, exit 1
     - ``excepted_endpoints agrees ... to the 5 significant digits given there``, exit 0
   * - a copy of this run's ``report.json`` with 110,420 and the timed endpoints added
     - 
     - ``FAIL excepted_endpoints: 110424 here, 110420 in ...``, exit 1
   * - a copy of S9's listing with ``1.1043e+05``
     - 
     - ``FAIL excepted_endpoints: 110424 here, 110430 in ... to the 5 significant digits given there``, exit 1

Not checked
-----------

A figure read from a verdict line is only as exact as its five digits: a count off by less than 5 in the sixth digit
passes there. ``make exceptions`` itself compares with no sign-off figure, since it runs ahead of the sign-off
command in ``make signoff``. This run's ``report.json`` has no ``timed_endpoints``, which comes from the slack check.
