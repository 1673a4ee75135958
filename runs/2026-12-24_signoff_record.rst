Sign-off of record from a fresh clone
=====================================

Run: a fresh clone of commit 08f9aa1 (the outline fixed in the floorplan settings), with
``build/`` linked to an empty folder, and one ``make signoff THREADS=8``, unattended, on
2026-12-24 from 03:49:40 to 04:49:33 UTC (59 min 53 s, peak memory 13.5 GB). ``make``
rebuilt everything from committed files: synthesis (03:49:49), layout to GDS (03:53:12),
the hand-off views (03:53:46), then ``signoff run signoff/giglio_llc.toml -j 8`` (to
04:33:59), the project's own checks (to 04:44:51) and their bad inputs. Exit status 0.

Verdict::

    PASS  lvs          7 of 7 items passed, 363 s
    PASS  bench        16 of 16 items passed, 420 s
    PASS  slack        36 of 36 items passed, 449 s
    PASS  coverage     3 of 3 items passed, 507 s
    PASS  ir           2 of 2 items passed, 1123 s
    PASS  gatesim      24 of 24 items passed, 1205 s
    PASS  mutants      2 of 2 items passed, 1856 s
    PASS  drc          3 of 3 items passed, 1884 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_bank_latency_clk=8 bench_lookups_per_clk=0.75 synth_cells=47791
             die_area_um2=1.0183e+05 core_area_um2=99035 cell_area_um2=11410
             power_mw=81.948 period_ns=1.111 setup_slack_ns=0.061608 hold_slack_ns=0.008863
    SIGNOFF PASS giglio_llc: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults

Own checks, all 12 passed and all 11 bad inputs failed as they should::

    PASS clock_slew: mode func, corner slow, worst 47.2 ps over 16528 pins
    PASS clock_skew: clk at corner slow, skew 32.2 ps, insertion 324.8 ps
    PASS clock_skew: clk at corner fast, skew 17.9 ps, insertion 193.3 ps
    PASS trunk_layers: 99.3% of 9085.0 um on M6 and M7
    PASS vt_util: SLVT 2.2%, starting utilization 53.7%
    PASS scan_chains: 16 chains, 14339 flops, 576 to 942 long
    PASS scan_shift: 16 chains, 64 bits each
    PASS xprop: control outputs known in all 4000 cycles after reset
    own checks: every bad input failed as it should

The lock check is not applicable in the clone's folder, since the locked limits are
compared only where the lock is reachable; the working checkout's ``signoff lock``
passed with the same limits, and CI runs it. The other five are not applicable to one
flat block on ASAP7 (nothing frozen, no antenna rules, no rebuilt view, no hardened
level, no fault list).

Main figures
------------

==================================  ===================  =============================
Figure                              Value                Limit or goal
==================================  ===================  =============================
setup slack, SS (func)              +61.6 ps             >= 0
hold slack, FF (func and shift)     +8.9 ps              >= 0
static IR drop                      0.84% (5.9 mV)       2%
power, workload                     81.9 mW              --
die area                            101,829 um2          <= 101,830 um2
placed cells, synthesized cells     73,732, 47,791       <= 100,000
registers                           14,339               --
coverage, lines and branches        99.8%, 99.4%         90%
mutants caught, all and control     30 of 30, 17 of 20   26 of 30, 14 of 20
lookups per clock, bank latency     0.75, 8 clocks       >= 0.72, <= 8
clock slew, skew, insertion (SS)    47.2, 32.2, 324.8    60, 80, 350 ps
trunks on M6 and M7, SLVT share     99.3%, 2.2%          >= 95%, <= 28%
==================================  ===================  =============================

The final DEF and netlist are identical, byte for byte, to those that ``make`` built from
commit d4c9407 in the working checkout (run record "Whole sign-off run on the 8-entry
layout"), and the floorplan and placement databases of the fixed outline are identical to
those derived from the utilization. So no figure moved, and no row was added to
``runs/signoff.csv``.

The cell report (``flow/cell_breakdown.py``) and the clock-level report
(``signoff/scripts/clock_levels.tcl``) came after this run's commit. They were run on the
identical final views of the d4c9407 build and its own-check SPEF, and the specification's
size and clock tables quote them: at SS the latest register is clocked at 324.8 ps and
the latest macro at 315.9 ps, and ``bus_clk`` reaches its registers at 178.0 to 181.1 ps
(109.0 to 112.3 ps at FF). The release run makes both from its own layout.

Hold margin at the fast corner
------------------------------

The sign-off's hold report lists the five worst endpoints of each clock. All ten are
scan inputs, reached straight from the previous flop of the chain. The five worst:

=====  =========  =============================================  ==========================
Slack  Clock      Path                                           Class
=====  =========  =============================================  ==========================
8.9    bus_clk    ``u_bus_we.q[368]`` to ``u_bus_we.q[370]/SI``  bus chain hop between two
                                                                 leaf buffers
9.2    clk        ``gen_way[4]...slot_set[4]`` to                chain hop into a register
                  ``gen_way[4]...rc_word[38]/SI``                behind a clock gate
10.0   bus_clk    ``u_bus_ew.q[337]`` to ``u_bus_ew.q[339]/SI``  bus chain hop
10.2   clk        ``gen_way[8]...slot_set[3]`` to                chain hop behind a clock
                  ``gen_way[8]...rc_word[29]/SI``                gate
10.2   bus_clk    ``u_bus_ew.q[204]`` to ``u_bus_ew.q[203]/SI``  bus chain hop
=====  =========  =============================================  ==========================

In both classes the path is a clock-to-output (about 30 ps at FF) and the capture clock
comes later than the launch clock, by a different leaf buffer or by the clock gate and
its branch, and takes the grade's late derate. Every functional hold path has more
margin: on ``clk`` more than 10.7 ps and on ``bus_clk`` more than 10.3 ps, the fifth
entries of each clock's list. The next change that touches the clock tree or the chain
order should watch these two classes first.
