Release 1.4 sign-off from a fresh clone
=======================================

Run: a fresh clone of commit 479889d in the project's workspace, with ``build/`` linked to
an empty folder, and one ``make signoff THREADS=8``, unattended, from 2026-12-25 20:25:16
to 2026-12-26 00:08:07 UTC (3 h 42 min 51 s, 35 GB of build), exit status 0. ``make``
rebuilt synthesis and the release 1.0 layout, ECO 1's layout on it and ECO 2's on that,
the 1.0 GHz grade's layout from its own synthesis, and all four sets of hand-off views
(by about 21:04); compared the four released layouts with the checksums of their release
runs; ran release 1.0's sign-off and then ECO 2's, beside ECO 1's and then the grade's,
each followed by the project's own checks and bad inputs (21:04 to 22:53); and then,
alone, the derivative's patches, synthesis, layout, views, sign-off, own checks, bad
inputs and mutant proofs (22:53 to 00:08).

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
    build/1ghz/flow/final/giglio_llc.def: OK
    build/1ghz/flow/final/giglio_llc.v: OK
    ok    released_changed_digit: build/eco2/flow/final/giglio_llc.def: FAILED

The derivative's final DEF and netlist (sha256 ``910f5ac6...`` and ``af6aef7e...``,
written at 23:11:31) are byte for byte those of its record run in the working build and
of the fresh clone of 98d003b (run record "The 2 MB derivative").

Sign-off
--------

All five configurations passed, with the figures of their record rows::

    figures: synth_cells=47626 cell_area_um2=11609 power_mw=82.252 period_ns=1.111 setup_slack_ns=0.05505 hold_slack_ns=0.007288
    SIGNOFF PASS giglio_llc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: synth_cells=47791 cell_area_um2=11410 power_mw=81.948 period_ns=1.111 setup_slack_ns=0.061608 hold_slack_ns=0.008863
    SIGNOFF PASS giglio_llc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=47802 cell_area_um2=11706 power_mw=87.8 period_ns=1 setup_slack_ns=0.047464 hold_slack_ns=0.004851
    SIGNOFF PASS giglio_llc_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: synth_cells=47540 cell_area_um2=11609 power_mw=82.254 period_ns=1.111 setup_slack_ns=0.0491 hold_slack_ns=0.007941
    SIGNOFF PASS giglio_llc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: synth_cells=59323 cell_area_um2=14810 power_mw=107.4 period_ns=1.111 setup_slack_ns=0.12043 hold_slack_ns=0.00576
    SIGNOFF PASS giglio_llc_2m: 30 passed; not applicable: antenna, rebuilt, levels, faults

(the lines in the order that the runs ended; the figures lines shortened to these
fields). Every record passed 17 of 17 items against the row committed in
``runs/signoff.csv``. The frozen checks passed: ECO 1's 6 of 6 against release 1.0, ECO
2's 14 of 14 against release 1.1, the grade's 3 of 3 (pins, pin order, outline) and the
derivative's 1 of 1 (the pin order against release 1.2's layout), none with an
exception.

Own checks, bad inputs and proofs
---------------------------------

The own checks passed on every layout: 17 of 17 on each of the three released block
layouts, 19 of 19 on the grade's (the arrival check at both corners among them) and 17 of
17 on the derivative's, 87 in all. Every bad input failed as it should, 51 in all: the
released checksums' one, ECO 1's patch proof's one, release 1.0's 15, the grade's 16 (the
arrival check's loaded clock root among them), ECO 2's mapping proof's and its stage
check's three, and the derivative's 15 (the macro count and the moved bus pin among
them). The mutant proofs came out as expected for the block (104, 107 and all_heads
proved, never_cleared fails in frame 15) and for the derivative's copy with a 16-way fill
buffer (104 and 107 proved, all_heads proved, never_cleared fails in frame 15).

Memory by stream
----------------

``runs/memory_by_stream.sh`` sampled every 15 s the resident memory of each
configuration's processes, told by their command lines, and the machine's memory in use
(47 GB on this machine):

=======================  =================  ==========
Stream                   Peak (MiB)         At
=======================  =================  ==========
release 1.0              17,531             21:36:37
ECO 1                    21,938             21:13:50
ECO 2                    22,905             22:35:56
1.0 GHz grade            22,983             22:01:39
2 MB derivative, alone   24,004             23:26:00
machine, two released    36,438 in use      21:08:04
machine, derivative      25,197 in use      23:25:45
=======================  =================  ==========

The derivative peaked at 24,004 MiB here and at 26,297 MiB in the fresh clone of 98d003b.
Beside the largest released stream (the grade's 22,983 MiB) that makes about 47,000 to
49,300 MiB, over the 40 GB of design review row 31, so the derivative's sign-off stays
alone after the two released streams.

Not run here
------------

The view agreement runs come after ``make signoff`` and were run in the working build on
the same layouts (run records "The 1.0 GHz grade" and "The 2 MB derivative", Hand-off
views); two of the derivative's nine stay listed misses there.
