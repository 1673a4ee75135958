Release 1.3 sign-off from a fresh clone
=======================================

Run: a fresh clone of commit 015ed42 in the project's workspace, with ``build/`` linked to
an empty folder, and one ``make signoff THREADS=8``, unattended, on 2026-12-25 from
11:34:21 to 14:26:39 UTC (2 h 52 min 18 s, 25 GB of build), exit status 0. ``make``
rebuilt synthesis and the release 1.0 layout, ECO 1's layout on it and ECO 2's on that,
and the 1.0 GHz grade's layout from its own synthesis, with all four sets of hand-off
views (layouts and views by 12:19); compared the three released layouts with the
checksums of the release 1.2 run; and then ran release 1.0's sign-off and then ECO 2's,
beside ECO 1's and then the grade's, each followed by the project's own checks and bad
inputs. Two sign-off runs at a time peaked at 39.3 GB of the machine's 47 GB (13:44, ECO
2's beside the grade's).

Layouts
-------

The released layouts matched their checksums (``runs/released_layouts.sha256``), and
the changed-digit bad input failed as it should::

    build/flow/final/giglio_llc.def: OK
    build/flow/final/giglio_llc.v: OK
    build/eco1/flow/final/giglio_llc.def: OK
    build/eco1/flow/final/giglio_llc.v: OK
    build/eco2/flow/final/giglio_llc.def: OK
    build/eco2/flow/final/giglio_llc.v: OK
    ok    released_changed_digit: build/eco2/flow/final/giglio_llc.def: FAILED

The grade's final DEF and netlist (sha256 ``dcdb26ed...`` and ``51cab330...``) are byte
for byte those of its record run in the working build.

Sign-off
--------

All four configurations passed, with the figures of their record rows::

    figures: synth_cells=47791 cell_area_um2=11410 power_mw=81.948 period_ns=1.111 setup_slack_ns=0.061608 hold_slack_ns=0.008863
    SIGNOFF PASS giglio_llc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=47626 cell_area_um2=11609 power_mw=82.252 period_ns=1.111 setup_slack_ns=0.05505 hold_slack_ns=0.007288
    SIGNOFF PASS giglio_llc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: synth_cells=47540 cell_area_um2=11609 power_mw=82.254 period_ns=1.111 setup_slack_ns=0.0491 hold_slack_ns=0.007941
    SIGNOFF PASS giglio_llc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: synth_cells=47802 cell_area_um2=11706 power_mw=87.8 period_ns=1 setup_slack_ns=0.047464 hold_slack_ns=0.004851
    SIGNOFF PASS giglio_llc_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's frozen check against release 1.2's layout passed its three items (pins, pin
order and outline, with no exception), its equivalence checks against release 1.2's RTL
passed, and its record passed 17 of 17 items against the row committed before the run.
ECO 1's frozen check passed 6 of 6 and ECO 2's 14 of 14, as in release 1.2.

Own checks and bad inputs
-------------------------

The own checks passed on every layout: 16 of 16 on each released layout and 18 of 18 on
the grade's, the arrival check at both corners among them. Every bad input failed as it
should: release 1.0's 13, the grade's 14 (the arrival check's loaded clock root among
them), ECO 1's patch proof's, ECO 2's mapping proof's and its stage check's two, and the
released checksums' one, 32 in all. The mutant proofs came out as expected (104, 107 and all_heads
proved, never_cleared fails in frame 15).

Not run here
------------

The view agreement runs come after ``make signoff`` and were run in the working build on
the same grade layout (run record "The 1.0 GHz grade", Hand-off views). CI on a fresh
clone of 44a653d with an empty HOME gave 11 passed, 0 failed in 8 min 58 s.
