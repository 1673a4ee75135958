ECO 4: clock-tree slew on the 1.0 GHz grade
============================================

The miss
--------

The grade's constraints hold every clock pin to 60 ps of slew
(``set_max_transition -clock_path 60``, from ``flow/grade.tcl``). On the grade's ECO 3
layout (release 1.5) one pin is over it at SS, in both modes: the items
``giglio_llc_1ghz_eco3:electrical:slew/func/SS`` and ``slew/shift/SS``, at
``clkbuf_leaf_159_clk/A``.

The layouts were rebuilt here from the committed files (``make grade-layout`` and
``grade-eco3-layout``, ``THREADS=8``; their sums match ``runs/released_layouts.sha256``),
and ``signoff run signoff/giglio_llc_1ghz_eco3.toml --only electrical`` (and
``giglio_llc_1ghz.toml`` for release 1.3) wrote their parasitics. The project's
``clock_slew.tcl`` on those parasitics, in the functional mode, reads the same pin:

==================================  ========  ========  ====================================
Layout                              SS        FF        Next pins at SS
==================================  ========  ========  ====================================
release 1.5, grade ECO 3            61.0 ps   51.0 ps   56.1 ps ``clkbuf_6_5__f_clk/A``,
                                                        56.0 ps ``clkbuf_6_3__f_clk/A``
release 1.3, the grade              61.0 ps   51.0 ps   56.1 ps ``clkbuf_6_5__f_clk/A``,
                                                        56.0 ps ``clkbuf_6_3__f_clk/A``
==================================  ========  ========  ====================================

The sign-off command's electrical check passed both layouts (13 of 13 items on release
1.5's grade), so it does not hold clock pins to the constraints' clock-path limit. The
project's slew check passed them too: release 1.3's record gives 55.6 ps at SS, from the
own extraction, which gives every via no resistance.

The net ``clknet_leaf_65_clk``: ``clkbuf_leaf_65_clk`` (``BUFx12f_ASAP7_75t_L``, at
202.1, 44.3 um) drives ``clkbuf_leaf_157_clk``, ``clkbuf_leaf_158_clk``,
``clkbuf_leaf_159_clk`` and ``sram_clock_buffer15973``. The far pin stands at 248.5,
81.3 um, 83 um away, behind 66 um of M7 and 35 um of M6 across the macros (the picture
in the README). Its routing is the same in releases 1.3 and 1.5. By the sign-off's
parasitics the net holds 21.2 fF of wire and 6.8 to 9.0 fF of pins, and the path to the
far pin has 1,213 ohm, of which the vias down to M1 at the pin give about 75.

The own checks' extraction with the kit's via resistances (``extract_spef_vias``, the
cut layers' resistance set from the kit's parasitics file before extracting, as the
sign-off command does) gives the net the same 0.0212146 pF and the pin 61.0 ps. The
place-and-route tool's extraction with the same rules and resistances gives 0.0206991 pF
and 56.4 ps (``tools/log_excerpts.rst``, "Extraction for the ECO 4 stage").

Choices
-------

Each candidate in place of ``clkbuf_leaf_65_clk``, by ``replace_cell`` in the open timer
with the sign-off's SS parasitics and the grade's functional SDC, before any layout
change (slew and arrival at the four loads):

=====================  ===============  ===============  =========  =====================
Cell                   leaf_159 slew    leaf_157 slew    Arrival    Footprint
=====================  ===============  ===============  =========  =====================
BUFx12f, LVT (as is)   61.0 ps          51.6 ps          303.6 ps   0.972 um
BUFx12f, SLVT          57.5 ps          47.7 ps          298.2 ps   the same cell outline
BUFx16f, LVT           56.6 ps          46.8 ps          303.9 ps   1.188 um
BUFx16f, SLVT          54.1 ps          43.9 ps          298.7 ps   1.188 um
BUFx24, LVT            54.3 ps          44.2 ps          306.8 ps   1.620 um
=====================  ===============  ===============  =========  =====================

The row has free sites only on the buffer's west side, so a wider cell would move it and
reroute both of its nets. The SLVT cell of the same size differs from the LVT one only in
its threshold implants (the two LEF macros differ in nothing else), so it needs no move
and no new wire. In the same session the worst setup and hold slack, in both modes at
SS and FF, did not change with either the SLVT cell or BUFx16f (that session does not
set up timing as the sign-off does, so its absolute slacks are not the sign-off's).

The stage
---------

``flow/eco4.tcl`` (``eco/eco4.mk``) picks the drivers itself: every clock-network pin is
timed at both corners in the functional mode, and the driver of each pin over 58 ps takes
its SLVT cell. Its first trial extracted in its own session, by the place-and-route
tool, read 56.5 ps at the pin and swapped nothing, so the stage now reads the start
layout's parasitics from the own checks' script run by the open extractor. The stage's
log on the ECO 3 database::

    ECO 4: 1 drivers swapped, 1 pins over 58 ps before, 0 after
    ECO 4: worst clock slew 57.5 ps at clkbuf_leaf_159_clk/A

and ``build/1ghz_eco4/stage/slew.rpt``::

    61.0 ps  clkbuf_leaf_159_clk/A
    swap clkbuf_leaf_65_clk BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
    cells swapped 1, moved 0, added 0, removed 0

The stage's bad input is a target of 57 ps: the same driver is swapped, the pin stays at
57.5 ps, and the stage fails with no database written::

    ok    grade-eco4_stage_target_57ps: ECO 4: 1 clock pins still over 57 ps, worst 57.5 ps at clkbuf_leaf_159_clk/A

The first bad input tried, a target of 20 ps, stopped the stage at
``sram_clock_buffer15965``, a dont_touch SRAM clock buffer, with the database's own
error (``ODB-0368``) and no database written, before the stage's own check; the stage
has no message of its own for a dont_touch driver.

Sign-off
--------

Record run in the working build on the files of ``1fa2ed8``, with ``SIGNOFF_FLAGS=--record``
(``make grade-eco4-signoff``, eight threads, beside the rebuild of the other layouts),
06:19:56 to 07:42:22::

    figures: bench_bank_latency_clk=8 bench_lookups_per_clk=0.75 synth_cells=47506 die_area_um2=1.0183e+05 core_area_um2=99035 cell_area_um2=11706 wire_length_um=1.0343e+06 power_mw=87.801 period_ns=1 setup_slack_ns=0.047465 hold_slack_ns=0.005125 timed_endpoints=77574 exceptions=5 excepted_endpoints=4 max_delays_ns=8
    SIGNOFF PASS giglio_llc_1ghz_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed 23 of 23 items against the ECO 3 layout: pins, pin order,
outline, placement, clock tree (the swapped buffer its one allowed change), and M1 to M9
with V1 to V8, each with 0 changes; figures ``cells_resized=1``, every other count 0. The
record check wrote the configuration's first rows of ``runs/signoff.csv``.

=========================  ==========  =========  ==========================  ==========
Layout                     Setup (SS)  Hold (FF)  Mean clk arrival, SS / FF   Power (TT)
=========================  ==========  =========  ==========================  ==========
grade, ECO 3 (1.5)         +47.5 ps    +4.9 ps    294.4 / 180.7 ps            87.8 mW
grade, ECO 4 (1.6)         +47.5 ps    +5.1 ps    294.4 / 180.7 ps            87.8 mW
=========================  ==========  =========  ==========================  ==========

The own checks on the ECO 4 layout passed 20 of 20, and their 17 bad inputs failed as
they should (``vias_missing`` among them). Clock slew 57.5 ps at SS and 50.2 ps at FF
with via resistances; skew 43.1 and 21.9 ps and insertion delay 329.3 and 198.4 ps on the
extraction without them (ECO 3: 43.1 and 23.2 ps, 329.3 and 199.8 ps); the arrival check
283.7 ps (SS) and 170.0 ps (FF) against release 1.2's 281.0 and 167.3 ps, as before.

The views' agreement runs (``make grade-eco4-handoff-agreement``) pass 7 of 9, with the
grade's two listed misses of releases 1.3 and 1.5: the slow timing model's ``req_valid``
setup and hold lie 5.9 ps from the flat views (hold 70.3 ps in the model, 76.3 ps flat),
over the 5 ps tolerance, in both modes; the model is the pessimistic side. Their three
bad inputs (late inputs, the wrong corner's model, an abstract open on M8 and M9) fail
as they should.

The own checks with the new extraction on the other release 1.5 layouts, rebuilt here
(all sixteen sums match):

=======================  ==========  =============  =============================================
Layout                   Own checks  Slew SS, FF    Worst pin at SS
=======================  ==========  =============  =============================================
release 1.2, ECO 3       18 of 18    52.5, 43.8 ps  ``sram_clock_buffer16006/A``
2 MB derivative, ECO 3   18 of 18    59.9, 53.2 ps  ``clkbuf_leaf_206_clk/A``, driven by an SLVT
                                                    buffer
grade, ECO 3             18 of 20    61.0, 51.0 ps  ``clkbuf_leaf_159_clk/A``; clock_slew fails
                                                    in both modes at SS
=======================  ==========  =============  =============================================

Each of the first two also had its 16 bad inputs fail as they should. Without via
resistance the block's and the derivative's release 1.5 records read 47.2 and 52.6 ps.

Fresh clone and CI
------------------

A fresh clone of ``b0bd585`` with an empty build folder rebuilt the grade's layouts with
``THREADS=8`` (``make grade-layout`` and ``grade-eco4-layout``, 08:17:51 to 08:31:01):
the stage swapped the same buffer with the same log lines, and the release 1.3, 1.5 and
1.6 sums of the grade matched::

    build/1ghz/flow/final/giglio_llc.def: OK
    build/1ghz_eco3/flow/final/giglio_llc.def: OK
    build/1ghz_eco4/flow/final/giglio_llc.def: OK

``.ci/run`` in another fresh clone of ``b0bd585`` with an empty HOME, beside that
rebuild: 16 passed and 0 failed (08:17:51 to 08:43:27), the new step ``ci-1ghz-eco4``
among them.

In the clone that rebuilt the layouts, ``make grade-eco4-signoff THREADS=8
ECO4_SIGNOFF_THREADS=8`` (08:31:10 to 10:15; sign-off 08:45:52 to 09:59:06, alone) built
the ECO 4 views and signed the layout off with the record check comparing the figures
with the record run's rows::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS giglio_llc_1ghz_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the same figures line as the record run, then the own checks (20 of 20), their 17
bad inputs and the stage's bad input, all as they should, exit status 0. That stream
peaked at 26,165 MiB at eight threads (``runs/memory_by_stream.sh``).

Not run or not met
------------------

- No ``make signoff`` of release 1.6 from a fresh clone has run. In a fresh clone the
  grade's three layouts were rebuilt byte for byte and ``make grade-eco4-signoff``
  passed; the block's and the derivative's ECO 3 sign-off were not run again.
- The ECO 3 layout of the grade (release 1.5) and the grade's release 1.3 layout keep
  the miss, 61.0 ps at ``clkbuf_leaf_159_clk/A``; neither is signed off again.
- The derivative's ECO 3 layout passes by 0.1 ps (59.9 ps at ``clkbuf_leaf_206_clk/A``),
  and its tree buffers are already SLVT, so ECO 4's swap could not serve it.
- The sign-off command's electrical check does not flag a clock pin over the
  constraints' clock-path limit; the project's ``clock_slew`` check holds every clock
  pin to it, and only that check would see a new miss.
- The skew, insertion, level and arrival checks still read the extraction without via
  resistance, about 10 ps below the sign-off's arrivals.
