Whole sign-off run on the 8-entry layout
========================================

Run: ``signoff run signoff/giglio_llc.toml -j 8 --record --out build/signoff/full2``,
2026-12-24 02:38 to 03:20, on the layout that ``make`` built from the content of commit
d4c9407 (8-entry RTL, synthesis with 80 ps of margin, the bus and clock-tree flow, the
supplies of the placed repeaters joined). The project's own scripts ran on the same
final views (``make own-checks`` and ``make check-own-selftest``).

Verdict::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: setup_slack_ns=0.061608 hold_slack_ns=0.008863 power_mw=81.948
             cell_area_um2=11410 die_area_um2=1.0183e+05
    SIGNOFF PASS giglio_llc: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The three checks that failed in the first run passed: ``rtl`` because the layout now
follows the current RTL, ``exceptions`` with the reasons as ``-comment``, and ``record``
is written by this run (``runs/signoff.csv``).

============================  =============  =============
Figure                        First run      This run
============================  =============  =============
setup slack, SS               +79.1 ps       +61.6 ps
hold slack, FF                +7.6 ps        +8.9 ps
standard-cell area            11,795 um2     11,410 um2
placed cells                  76,275         73,732
static IR drop                --             0.84% (5.9 mV)
power (workload)              81.9 mW        81.9 mW
verdict                       FAIL (3)       PASS
============================  =============  =============

Own checks on the same views: clock-tree slew 47.2 ps at SS (limit 60), skew 32.2 ps
and insertion 324.8 ps at SS (limits 80 and 350), trunks 99.3% on M6 and M7, SLVT 2.2%,
starting utilization 53.7%, 16 scan chains shifted, no unknown control output in 4,000
cycles after reset; every bad input failed as it should.

Not run: a single ``make signoff`` from a fresh clone. The layout was built by ``make``
in the working checkout with an empty flow folder, and the command and the scripts were
run on it one after the other.
