Release 1.2 sign-off from a fresh clone
=======================================

Run: a fresh clone of commit bd6a8fb in the project's workspace, with ``build/`` linked to
an empty folder, and one ``make signoff THREADS=8``, unattended, on 2026-12-25 from
05:29:58 to 08:06:06 UTC (2 h 36 min 8 s, 18 GB of build), exit status 0. ``make`` rebuilt synthesis and the release 1.0 layout, then ECO 1's layout
on it and ECO 2's on that, with all three sets of hand-off views, and then ran release
1.0's sign-off (``-j 4``) beside ECO 1's and, after it, ECO 2's (``-j 8``), each followed
by the project's own checks and bad inputs.

Layouts
-------

The three final DEFs were compared with earlier runs byte for byte:

=========================================  ==========================================
Layout                                     Identical to
=========================================  ==========================================
release 1.0 (``build/flow/final``)         the 29cf7f4 fresh-clone run and the working
                                           build
release 1.1 (``build/eco1/flow/final``)    the 29cf7f4 fresh-clone run and the working
                                           build
release 1.2 (``build/eco2/flow/final``)    the ECO 2 record run's layout (working build)
=========================================  ==========================================

ECO 2's edit file and its stage report are identical to the record run's too::

    PASS eco2_map: 22 spare cells, 60 connections, proved equal to the new netlist at every register, macro and output
    PASS eco2_check: 40 nets rerouted, 22 spare cells, +440.9 um of wire, masks changed M1 V1 M2 V2 M3 V3 M4 V4 M5

Sign-off
--------

Release 1.0 and ECO 1 passed as before, with the same figures::

    figures: synth_cells=47791 cell_area_um2=11410 power_mw=81.948 setup_slack_ns=0.061608 hold_slack_ns=0.008863
    SIGNOFF PASS giglio_llc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=47626 cell_area_um2=11609 power_mw=82.252 setup_slack_ns=0.05505 hold_slack_ns=0.007288
    SIGNOFF PASS giglio_llc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

ECO 1's 16 own checks passed on its layout, and the patch proof's bad input failed as it
should::

    ok    eco_patch_break_sink: FAIL eco_patch: the patch without u_config.result_data[0]$_DFFE_PP_ D differs from the new netlist (counterexample)

Release 1.0's 16 own checks passed, its 13 bad inputs failed as they should, and the
mutant proofs came out as expected (104, 107 and all_heads proved, never_cleared fails in
frame 15).

ECO 2, with the record row committed before the run, passed all 30 checks, the frozen
check against release 1.1 and the record among them, with the record run's figures::

    PASS  frozen       14 of 14 items passed, 324 s
    PASS  equiv        6 of 6 items passed, 399 s
    PASS  lvs          7 of 7 items passed, 484 s
    PASS  rtl          7 of 7 items passed, 712 s
    PASS  drc          3 of 3 items passed, 1977 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=47540 cell_area_um2=11609 power_mw=82.254 setup_slack_ns=0.0491 hold_slack_ns=0.007941
    SIGNOFF PASS giglio_llc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

ECO 2's 16 own checks passed on its layout, and the mapping proof's and the stage
check's bad inputs failed as they should::

    ok    eco2_map_break_edit: FAIL eco2_map: the mapping without u_config.result_data[28]$_DFFE_PP_ D differs from the new netlist (counterexample)
    ok    eco2_check_moved: FAIL eco2_check: net _000246_ is not touched by the edits and differs on M6
    ok    eco2_check_open: FAIL eco2_check: changed net _025168_ is open at rebuffer1487/A

Release 1.0's sign-off ran at ``-j 4`` beside the two ECOs' and was the longest step: its
DRC alone took 4,545 s, against 1,977 s for ECO 2's at ``-j 8``.

The ECO 2 record run on the same layout (working build, 2026-12-25 04:46 to 05:26, with
``--record``)::

    PASS  frozen       14 of 14 items passed, 332 s
    PASS  slack        36 of 36 items passed, 334 s
    PASS  lvs          7 of 7 items passed, 507 s
    PASS  bench        16 of 16 items passed, 606 s
    PASS  rtl          7 of 7 items passed, 693 s
    PASS  mutants      2 of 2 items passed, 2034 s
    PASS  clocks       16 of 16 items passed, 2354 s
    SIGNOFF PASS giglio_llc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.0491 hold_slack_ns=0.007941 power_mw=82.254 cell_area_um2=11609.4
             cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=40
             drc_violations=0 ir_drop_pct=0.84 synth_cells=47540

On that layout, in the working build: all 16 own checks passed (skew 31.8 ps SS and
17.6 ps FF, insertion 324.7 and 193.4 ps, 16 chains of 14,555 flops, the longest 962),
their 13 bad inputs failed as they should, and so did the mapping proof's bad input and
the stage check's two. The views' agreement runs gave 5 passed and 4 failed, the same
four listed misses as releases 1.0 and 1.1 (the timing model's hold at the mesh request
inputs: ``req_flit`` 8.1 ps apart at the slow corner and 5.5 ps at the fast one,
``req_valid`` 5.4 ps at the slow one), and their three bad inputs failed as they should.

CI on a fresh clone of bd6a8fb (``.ci/run`` with an empty ``HOME``), run beside the
sign-off run: 10 passed, 0 failed, in 622 s, ECO 2's bench among them.

The own checks' bad inputs and the views' agreement runs on the ECO 2 layout were made in
the working build (above), not in this run; ``make signoff`` runs the views' agreement
after it, as for the earlier releases.
