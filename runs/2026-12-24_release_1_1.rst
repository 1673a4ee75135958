Release 1.1 sign-off from a fresh clone
=======================================

Run: a fresh clone of commit 5eda22f in the project's workspace, with ``build/`` linked to
an empty folder, and one ``make signoff THREADS=8``, unattended, on 2026-12-24 from
17:41:54 to 19:48:25 UTC (2 h 6 min 31 s). Exit status 2: the ECO's sign-off failed its
``record`` check, as described below, and ``make`` stopped there.

``make`` rebuilt synthesis, the release 1.0 layout to GDS and its hand-off views, ran the
sign-off command on ``signoff/giglio_llc.toml`` (2,216 s), the project's own checks, their
bad inputs and the mutant proofs, then ECO 1: the patched copy, its synthesis, the patch
(proved in round 3), the ECO stage on the release's routed database, the ECO's GDS and
views, and the sign-off command on ``signoff/giglio_llc_eco1.toml`` (19:05 to 19:48).

Release 1.0
-----------

The final DEF is identical, byte for byte, to that of the release 1.0 run of record, and
every figure repeats it::

    figures: bench_bank_latency_clk=8 bench_lookups_per_clk=0.75 synth_cells=47791
             die_area_um2=1.0183e+05 core_area_um2=99035 cell_area_um2=11410
             power_mw=81.948 period_ns=1.111 setup_slack_ns=0.061608 hold_slack_ns=0.008863
    SIGNOFF PASS giglio_llc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks, all 16 passed; all 13 bad inputs failed as they should; the mutant proofs came
out as expected (104, 107 and all_heads proved, never_cleared fails in frame 15).

ECO 1
-----

The patch and the stage gave what the ECO record's run 10 gave (run record "ECO 1 on the
release 1.0 layout: first layouts"), and the ECO's final DEF is identical, byte for byte,
to run 10's::

    PASS eco_patch: 82 changed sinks, 52 new registers, 273 cells added, 80 removed, proved in round 3
    cells added (logic, registers, spares) 1760
    cells removed 80
    cells resized 0
    cells moved 0
    new flops 52
    nets rerouted 1178
    Spare cells: 82 clusters at a 40 um pitch, 1312 cells, 1.74% of 75237 placed cells
    Spare flop pairs: 82 (54 on clk, 28 on bus_clk) on 48 leaves, at most 12.5 um from the
        leaf's buffer; 45 within 40 um of their cluster, the farthest 284.8 um

The sign-off command passed 29 checks on the ECO configuration and failed one::

    PASS  frozen       6 of 6 items passed, 356 s
            note: placement: frozen.except allows 80 changes
            note: clock_tree: frozen.except allows 216 changes
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  rtl          7 of 7 items passed, 610 s
    PASS  gatesim      24 of 24 items passed, 1215 s
    PASS  mutants      2 of 2 items passed, 1958 s
    PASS  drc          3 of 3 items passed, 2062 s
    PASS  clocks       16 of 16 items passed, 2562 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for giglio_llc_eco1: run once with --record, and commit it
    figures: bench_bank_latency_clk=8 bench_lookups_per_clk=0.75 synth_cells=47626
             die_area_um2=1.0183e+05 core_area_um2=99035 cell_area_um2=11609
             wire_length_um=1.0242e+06 power_mw=82.252 period_ns=1.111 setup_slack_ns=0.05505
             hold_slack_ns=0.007288 timed_endpoints=77559 exceptions=5 excepted_endpoints=4
    SIGNOFF FAIL giglio_llc_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The ``record`` check compares a run's main figures with the project's row for the
configuration in ``runs/signoff.csv``, and the ECO configuration had none: no earlier run
of it had been a full one with ``--record``. The make rule stopped there, so the ECO's own
checks and the patch proof's bad input did not run inside this ``make signoff``.

Recording the ECO configuration
-------------------------------

In the same clone and build, ``signoff run signoff/giglio_llc_eco1.toml -j 8 --record``
(19:52 to 20:37) ran every check again on the same files and wrote the configuration's
row into ``runs/signoff.csv``; the row is committed in ``c3462e1``::

    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed, 2200 s
    figures: bench_bank_latency_clk=8 bench_lookups_per_clk=0.75 synth_cells=47626
             die_area_um2=1.0183e+05 core_area_um2=99035 cell_area_um2=11609
             wire_length_um=1.0242e+06 power_mw=82.252 period_ns=1.111 setup_slack_ns=0.05505
             hold_slack_ns=0.007288 timed_endpoints=77559 exceptions=5 excepted_endpoints=4
    SIGNOFF PASS giglio_llc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Beside it, on the same build, ``make eco-own-checks`` passed all 16 own checks on the
ECO's layout, and ``make eco-patch-selftest`` saw the proof reject its bad input (the
patch without the reconnection of ``u_config.result_data[0]``). The figures of that run:

==========================================  ==========================  ==========================
Figure                                      Release 1.0, this run       ECO 1
==========================================  ==========================  ==========================
setup slack (func, SS)                      +61.6 ps                    +55.1 ps
hold slack (FF)                             +8.9 ps                     +7.3 ps, spare flop's scan hop
power at TT, workload run                   81.9 mW                     82.3 mW
standard-cell area                          11,410 um2                  11,609 um2
placed cells                                73,732                      75,412
registers                                   14,339                      14,555 (14,391 by synthesis)
clock skew (own check, SS / FF)             32.2 / 17.9 ps              31.7 / 17.6 ps
clk insertion (own check, SS / FF)          324.8 / 193.3 ps            324.7 / 193.4 ps
clock-tree slew (SS / FF)                   47.2 / 33.9 ps              47.2 / 33.9 ps
scan chains, clk and bus_clk                941-942, 576                942-962, 602 and 606
static IR drop                              0.84% (5.9 mV)              0.84% (5.9 mV)
DRC markers judged, router markers          0, 0                        0, 0
lines, branches covered                     99.8%, 99.7%                99.8%, 99.7%
mutants, control mutants caught             30 of 30, 18 of 20          30 of 30, 18 of 20
all bench runs in the simulator             5.1 s                       8.1 s
==========================================  ==========================  ==========================

The frozen check held the release 1.0 layout's pins, pin order, outline, placement and
clock tree, with the 80 removed cells and the ECO's own cells as its listed exceptions
("placement: frozen.except allows 80 changes", "clock_tree: frozen.except allows 216
changes": the 52 flops of the log and the 164 spare flops). The ECO stage's own report
counts 1,760 cells added (273 of the patch, 1,312 spare, 175 repair buffers), 80 removed,
none resized or moved, 1,178 nets rerouted and no router marker; filler is counted
apart, laid again in the gaps.

The ECO's make rule, again
--------------------------

Once the row was committed, the same clone was brought to ``c3462e1`` and ran ``make
eco-signoff THREADS=8`` (20:37 to 21:48, exit status 0). Between ``5eda22f`` and ``c3462e1`` only a
comment in ``flow/spare_cells.tcl`` changed among the files that the ECO's build reads;
the stage's content stamp counts it, so the ECO stage ran again, and its final DEF is
identical, byte for byte, to the first one. The sign-off command::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_bank_latency_clk=8 bench_lookups_per_clk=0.75 synth_cells=47626
             die_area_um2=1.0183e+05 core_area_um2=99035 cell_area_um2=11609
             wire_length_um=1.0242e+06 power_mw=82.252 period_ns=1.111 setup_slack_ns=0.05505
             hold_slack_ns=0.007288 timed_endpoints=77559 exceptions=5 excepted_endpoints=4
    SIGNOFF PASS giglio_llc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks on the ECO's layout passed all 16, and the patch proof's bad input
failed as it should::

    pass  scan_chains
    pass  scan_shift
    pass  clock_levels_clk_slow
    ok    eco_patch_break_sink: FAIL eco_patch: the patch without u_config.result_data[0]$_DFFE_PP_ D differs from the new netlist (counterexample)

So both configurations passed every check on builds made in one fresh clone from
committed files, but not in one unattended ``make signoff``: the first one stopped at the
ECO's record check, and the last step ran on the updated clone. The single run follows in
the next section.

One unattended make signoff of 29cf7f4
--------------------------------------

Run: a fresh clone of commit ``29cf7f4`` (release 1.1 with the new bench case of run
record "Error log: a lookup right behind a clear", and a table fix in the integration
notes), ``build/`` linked to an empty folder, and one ``make signoff THREADS=8``,
unattended, from 2026-12-24 22:23:00 to 2026-12-25 01:05:59 UTC (2 h 42 min 58 s, 14.3 GB
peak memory). Exit status 0.

``make`` rebuilt synthesis, the release 1.0 layout to GDS and its views, signed off
``signoff/giglio_llc.toml``, ran the own checks, their bad inputs and the mutant proofs,
then built ECO 1 (patched copy, synthesis, patch, ECO stage, GDS, views), signed off
``signoff/giglio_llc_eco1.toml`` (23:55 to 00:42) and ran the ECO's own checks and the
patch proof's bad input. Release 1.0::

    figures: bench_bank_latency_clk=8 bench_lookups_per_clk=0.75 synth_cells=47791
             die_area_um2=1.0183e+05 core_area_um2=99035 cell_area_um2=11410
             wire_length_um=1.0136e+06 power_mw=81.948 period_ns=1.111
             setup_slack_ns=0.061608 hold_slack_ns=0.008863 timed_endpoints=76807
             exceptions=5 excepted_endpoints=4 max_delays_ns=8
    SIGNOFF PASS giglio_llc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All 16 own checks passed, all 13 bad inputs failed as they should, and the mutant proofs
came out as expected (104, 107 and all_heads proved, never_cleared fails in frame 15).
ECO 1::

    PASS eco_patch: 82 changed sinks, 52 new registers, 273 cells added, 80 removed, proved in round 3
    PASS  frozen       6 of 6 items passed, 332 s
            note: placement: frozen.except allows 80 changes
            note: clock_tree: frozen.except allows 216 changes
    PASS  bench        16 of 16 items passed, 837 s
    PASS  mutants      2 of 2 items passed, 2425 s
    PASS  clocks       16 of 16 items passed, 2776 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_bank_latency_clk=8 bench_lookups_per_clk=0.75 synth_cells=47626
             die_area_um2=1.0183e+05 core_area_um2=99035 cell_area_um2=11609
             wire_length_um=1.0242e+06 power_mw=82.252 period_ns=1.111
             setup_slack_ns=0.05505 hold_slack_ns=0.007288 timed_endpoints=77559
             exceptions=5 excepted_endpoints=4 max_delays_ns=8
    SIGNOFF PASS giglio_llc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS clock_skew: clk at corner slow, skew 31.7 ps, insertion 324.7 ps
    PASS clock_skew: clk at corner fast, skew 17.6 ps, insertion 193.4 ps
    PASS scan_chains: 16 chains, 14555 flops, 602 to 962 long
    ok    eco_patch_break_sink: FAIL eco_patch: the patch without u_config.result_data[0]$_DFFE_PP_ D differs from the new netlist (counterexample)

All 16 own checks on the ECO's layout passed. Both final DEFs are identical, byte for
byte, to those of the 17:41 run, and so is the ECO stage's change report (1,760 cells
added, 80 removed, none resized or moved, 1,178 nets rerouted, no router marker). The
hand-off views of both configurations are identical to that run's too, apart from the
date in the SPEF headers and the date fields of the GDS library and structure records
(compared record by record), so the agreement runs above stand for them. The mutant
draw on the patched copy again put one of its 30 mutants into the error log, and the
bench's simulator time for all twelve runs of the patched copy was 9.6 s in this run
(8.1 s in the table above, a load-dependent time); every other figure in that table
repeats here.

Agreement of the hand-off views
-------------------------------

After the sign-off runs, in the same clone, ``make handoff-agreement`` (release 1.0's views,
against its sign-off of 17:41) and ``make eco-handoff-agreement`` (the ECO's views, against
the sign-off of 20:37) each gave 5 passed and 4 failed. The flat netlist, SPEF and SDC
gave the sign-off's worst slacks in both modes at both corners, and the LEF abstract
matched the layout and the pin order. The four timing-model checks failed, as in
release 1.0, on hold at the mesh request inputs, where the model is pessimistic:

==============================  =====================  =====================
Model against flat, hold        Release 1.0            ECO 1
==============================  =====================  =====================
``req_flit``, slow corner       47.0 / 55.0 ps         48.2 / 56.3 ps
``req_valid``, slow corner      76.9 / 82.3 ps         77.3 / 82.7 ps
``req_flit``, fast corner       17.0 / 23.3 ps         17.5 / 22.9 ps
==============================  =====================  =====================

They stay listed misses (README, Closed and open). ``make handoff-agreement-selftest`` and
``make eco-handoff-agreement-selftest`` each saw all three bad inputs fail as they should.

CI
--

A fresh clone of ``ec34477`` (the content of ``5eda22f`` with the two later make targets
and the ECO picture's script) ran ``.ci/run`` with a bare environment and an empty HOME
while the sign-off run was going: 9 passed, 0 failed, in 519 s (8 min 39 s).

A fresh clone of ``55cffe4`` (this record's commit before this paragraph) ran ``.ci/run``
the same way on 2026-12-25 at 01:13 UTC, with the machine otherwise idle: 9 passed, 0
failed, in 717 s (11 min 57 s), the ECO configuration's lock, design and bench checks
among them.
