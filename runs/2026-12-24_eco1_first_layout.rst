ECO 1 on the release 1.0 layout: first layouts
==============================================

These runs took the release 1.0 routed database (the build of ``e74c83e``, whose layout
is byte-identical to the release run's) through the ECO stage for the tag parity error
log, on 8 threads, and judged the result with ``signoff run
signoff/giglio_llc_eco1.toml --only logic,timing,layout,decks``. The function groups
(bench, coverage, mutants, gate simulation) and the project's own checks were not run on
the ECO's layout yet, and no fresh-clone ``make signoff`` was made.

The patch
---------

Synthesis of the patched RTL gave 48,800 cells against the release's 47,791, and a
structural comparison of the two netlists found 8,794 changed register inputs: synthesis
maps much of the unchanged logic anew. A comparison by simulation signature over 1,024
random patterns then found only the new registers, because the changed read mux of the
configuration result registers differs only when ``cfg_addr`` holds a new address in the
access clock, which random patterns almost never give. The combinational proof of the
edited netlist against the new one catches that: each round adds the counterexample and
64 neighbours of it to the patterns. With the error-log RTL the third round proved the
patch::

    Rounds: 3 (2 counterexamples, 130 patterns added)
    Changed sinks: 82
    New registers: 52
    Cells added: 273
    Layout nets reused as cone inputs: 68
    Cells removed: 80

The 82 sinks are the 52 new flops, 29 bits of ``result_data`` and ``result_error``. The
patch starts like this (``build/eco1/patch/patch.tcl``, 1,909 lines)::

    # New registers
    eco_add_cell {u_config.error_count[0]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_R
    eco_add_net {eco1__007972_}
    eco_connect {u_config.error_count[0]$_SDFFE_PP0P_} QN {eco1__007972_}

Layout runs
-----------

===  ====================================================================  =====  ======  =====  ====  ===  ===============
Run  Change to the stage                                                   Moved  Setup   Hold   Slew  DRC  Result
===  ====================================================================  =====  ======  =====  ====  ===  ===============
1    patch, spares, route, fill                                            0      +103.4  -19.8  99    0    hold and slew
2    + slew and hold repair, released cells dont_touch                     --     --      --     --    2    1 overlap
3    + every placed cell dont_touch                                        --     --      --     --    4    2 overlaps
4    + repair buffers placed on fill together, fill before the last route  8      +13.4   +8.5   95    0    8 cells moved
5    + released cells locked                                               0      +13.4   +8.5   95    0    first sign-off
6    + slew repair after hold repair                                       0      +13.4   +8.5   61    0    second sign-off
===  ====================================================================  =====  ======  =====  ====  ===  ===============

Slacks are in ps from the stage's own report on its extraction (both corners together),
Slew counts the pins over a limit in that report. Run 1 left 1,830 ps of hold TNS, mostly
on the new chain links (a new flop's QN straight into the next SI), and a released net
(``_068604_``) that the patch gave 40 new loads, at 238 ps of slew. Repair with every
placed cell dont_touch adds buffers only. Repair's legalizer and the router still
shifted eight released cells by one to four sites::

    _058853_ ('INVx1_ASAP7_75t_R', '158004', '211950', 'S') ('INVx1_ASAP7_75t_R', '157896', '211950', 'S')
    rebuffer10001 ('INVx2_ASAP7_75t_SL', '338904', '166590', 'S') ('INVx2_ASAP7_75t_SL', '338472', '166590', 'S')

so the stage now locks every released cell from the start and places them again at the
end. The first sign-off run, on run 5's layout (stopped after the rtl check to take run 6), showed the hold buffers driving their
loads at up to 198 ps (limit 120 ps)::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 46 pins over; worst rebuffer17068/A 0.1979 ns (at most 0.12), hold27043/Y 0.1976 ns (at most 0.12)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
            fail placement: 80 changes: _068611_ (removed), _068612_ (removed), ...
            fail listed: 2 frozen.except names that match no change: FILLER_*, eco1_*

so run 6 repairs slew once more after hold, and the frozen table lists the 80 removed
cells by name and drops the two patterns that the check does not count (fill, and cells
that are only added). Run 6 added 1,867 cells (273 patch cells, 1,230 spare cells and
364 repair buffers), removed 80, moved and resized none, and rerouted the nets of the
patch, the chains and the repair buffers.

Second sign-off run
-------------------

``signoff run signoff/giglio_llc_eco1.toml --only logic,timing,layout,decks`` on run 6's
layout (8 threads, build of ``7cf5079``'s scripts) gave::

    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 80 changes
            note: clock_tree: frozen.except allows 216 changes
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 8 pins over; worst spare_59_sdfh_0/CLK 0.1383 ns (at most 0.12), spare_59_sdfh_1/CLK 0.1383 ns (at most 0.12)
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: 130566 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 122.25 ps (at most 60), spare_59_sdfh_0/CLK; 28 of 14555 pins over
    PASS  sdc          23 of 23 items passed
    figures: ... cell_area_um2=11620 ... power_mw=82.365 period_ns=1.111 setup_slack_ns=0.0563 hold_slack_ns=0.007174 ...
    SIGNOFF FAIL giglio_llc_eco1 (not signed off): 20 passed; failed: clocks, electrical; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Against release 1.0, setup went from +61.6 to +56.3 ps, hold from +8.9 to +7.2 ps, power
from 81.9 to 82.4 mW and standard-cell area from 11,410 to 11,620 um2.

DRC ran on 216 of the die's 1,080 windows, as the command draws them. The equivalence of the ECO's
netlist with the patched RTL's synthesis, and with the patched RTL itself, passed in
functional mode, as did setup and hold in both modes at every corner, and the frozen
check with the release's pins, pin order, outline, placement and clock tree.

What is left
------------

The failing checks are slew at the clock pins of the spare flops: electrical at the data
limit (8 pins, in clusters 53, 54, 55 and 59, up to 18 ps over 120 ps at SS) and clocks
at the clock limit (28 pins over 60 ps at TT, worst 122 ps). Their nearest clock leaf was chosen by its nearest
sink, which can lie far from the leaf's buffer, so the branch to the spare flop is long.
The stage now chooses the leaf whose buffer is nearest. That change was run once, to
the ECO stage's own report, in a second build folder (run 7): no cell moved, setup
+12.1 ps and hold +8.7 ps, and the worst spare clock pin fell from 161 to 93 ps against
that report's 60 ps clock-pin limit (sign-off's limit is 120 ps). 58 spare clock pins and
six released clock or SRAM pins still stand over the 60 ps figure there. Run 7 has no
sign-off run.

Not run on the ECO's layout: the function groups (gate simulation, coverage, mutants;
the patched bench passed lock, design and bench), the project's own checks, the hand-off
views and their agreement runs, and a fresh-clone ``make signoff`` of both
configurations. CI on a fresh clone with a bare environment and an empty HOME passed 9
of 9 steps, the ECO's bench among them, in 10 min 43 s.

Spare flops beside leaf buffers (runs 8 to 10)
----------------------------------------------

Run 7's layout showed why the spare flops missed the slew limit: 15 spare flops hung on
one SRAM clock net (``sram_clock16012``, a BUFx12f whose net reached 169 um), since the
stage took any net that drives a sequential clock pin as a leaf, the SRAM macros
included; and clusters in the way channels, the west strip and the area below the monitor
stand up to 164 um from the nearest register leaf of any clock, so a flop placed there
gets a long branch whatever leaf it takes. The stage now takes only nets that drive
standard-cell flops as leaves, and places each cluster's flop pair, with a low tie of its
own, within 8 um of the point on the buffer's side toward the cluster, at most two pairs
a leaf (commit d74c470):

===  =========================================================  ======  =====  ========================================
Run  Change to the stage                                        Setup   Hold   Flop pairs
===  =========================================================  ======  =====  ========================================
8    pairs by their leaf buffer, clk leaves only, one a leaf    +17.2   +7.0   163 of 164 flops placed, 7 of 82 pairs
                                                                               within 40 um of their cluster
9    two pairs a leaf, nearest clusters first, wider retries    +10.7   +7.0   164 placed, 33 within 40 um, farthest
                                                                               site from a pair 219 um
10   ungated leaves of bus_clk as well                          +25.0   +6.8   54 on clk, 28 on bus_clk, 48 leaves, 45
                                                                               within 40 um, each flop within 12.5 um
                                                                               of its leaf's buffer
===  =========================================================  ======  =====  ========================================

Slacks are the stage's own report in ps; no pin was over a slew limit there in runs 8 to
10, against 58 spare clock pins in run 7. Run 10 added 1,760 cells (273 patch, 1,312
spare, 175 repair) and removed 80, with none moved or resized, 1,178 nets rerouted and no
router marker.

Run 10 was then judged in the build folder that it was made in. ``make eco-handoff``,
called there at 4 threads, made the stage again at 17:17, since the stage's content stamp
holds the thread count; its report gave the same figures (setup +25.0 ps, hold +6.8 ps,
1,760 cells added, 1,178 nets rerouted). That rebuild replaced the layout while the
4-check sign-off run below was going, so that run counts only as a pointer; the own
checks and the function groups judged the 4-thread layout. The fresh-clone ``make
signoff`` of release 1.1 is the run of record.


- ``signoff run signoff/giglio_llc_eco1.toml --only clocks,electrical,slack,frozen``:
  PASS in all four (clocks 16 of 16, electrical 13 of 13, slack 36 of 36, frozen 6 of 6),
  setup +55.1 ps (``u_umon.u_config.fixed_value[4]`` to ``write_refused``, func SS) and
  hold +7.3 ps (``spare_70_sdfh_1/QN`` to a chain flop's SI, FF). The clocks check took
  34 minutes.
- ``--only coverage,mutants,gatesim``: PASS in all three; 99.8% of lines and 99.7% of
  branches covered, 30 of 30 mutants and 18 of 20 control mutants caught, the survivors
  104 and 107 as in release 1.0. One of the 30 drawn mutants lies in the error log.
- ``make eco-own-checks``: all 16 passed. Clock slew 47.2 ps SS and 33.9 ps FF, skew
  31.7 ps SS and 17.6 ps FF, insertion 324.7 ps SS and 193.4 ps FF, 16 chains of 602 to
  962 flops (14,555 in all), shift through every chain, no unknown control output.
- ``make eco-patch-selftest``: the patch without the reconnection of
  ``u_config.result_data[0]`` fails its proof with a counterexample, as it should.
