Release 1.0 sign-off from a fresh clone
=======================================

Run: a fresh clone of commit e74c83e in the project's workspace, with ``build/`` linked to
an empty folder, and one ``make signoff THREADS=8``, unattended, on 2026-12-24 from
06:30:26 to 07:46:05 UTC (1 h 15 min 39 s, peak memory 13.6 GB). Exit status 0. Commit
e74c83e holds every file that ``make`` reads in release 1.0; the release commit adds only
the README and run records. ``make`` rebuilt synthesis (06:30:34), the layout to GDS
(06:34:30) and the hand-off views with the resolved SDCs (06:43:50), then ran the sign-off
command (to 07:21:59), the project's own checks (to 07:39:19), their bad inputs and the
mutant proofs. A CI run of the same commit on a fresh clone, with a bare environment and
an empty HOME, passed 8 of 8 steps in 10 min 6 s while this run was going.

Verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 285 s
    PASS  coverage     3 of 3 items passed, 320 s
    PASS  slack        36 of 36 items passed, 414 s
    PASS  ir           2 of 2 items passed, 1188 s
    PASS  gatesim      24 of 24 items passed, 1222 s
    PASS  mutants      2 of 2 items passed, 1819 s
    PASS  drc          3 of 3 items passed, 1942 s
    figures: bench_bank_latency_clk=8 bench_lookups_per_clk=0.75 synth_cells=47791
             die_area_um2=1.0183e+05 core_area_um2=99035 cell_area_um2=11410
             power_mw=81.948 period_ns=1.111 setup_slack_ns=0.061608 hold_slack_ns=0.008863
    SIGNOFF PASS giglio_llc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks, all 16 passed (the four clock-level reports are new), all 13 bad inputs
failed as they should, and the mutant proofs came out as expected::

    pass  clock_levels_clk_slow
    pass  clock_levels_bus_clk_fast
    ok    floorplan_moved_die: FAIL die_fixed: die 0.000 0.000 390.420 260.820 um, setting 0 0 390.42 261.36
    ok    breakdown_truncated: FAIL cell_breakdown: no module in build/own_checks/selftest/breakdown_truncated.v
    own checks: every bad input failed as it should
    104: proved, expected proved: Property proved.  Time =    61.47 sec
    107: proved, expected proved: Property proved.  Time =    58.34 sec
    all_heads: proved, expected proved: Property proved.  Time =    15.30 sec
    never_cleared: fails, expected fails: Output 1 of miter "build/mutants/shadow/never_cleared" was asserted in frame 15.

The lock check ran this time, since the clone stands in the workspace, so 29 checks
passed against 28 in the run of record.

What moved
----------

The final DEF is identical, byte for byte, to the layout of the run of record (run
record "Sign-off of record from a fresh clone"), so every layout figure stands. The
recorded figures lie within 2% of ``runs/signoff.csv`` (the ``record`` check passed), so
no row was added. The test figures moved:

==================================  =====================  =====================
Figure                              Run of record          This run
==================================  =====================  =====================
branches covered                    99.4%                  99.7%
control mutants caught              17 of 20               18 of 20
all bench runs in the simulator     3.1 s                  5.6 s
own checks, bad inputs              12, 11                 16, 13
==================================  =====================  =====================

The hand-off views of this run were checked against its sign-off with
``make handoff-agreement`` (run record "Hand-off views agree with the final layout").
