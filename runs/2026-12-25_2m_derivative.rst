The 2 MB derivative
===================

These runs built the 2 MB derivative ``giglio_llc_2m`` (release 1.2's function at 16
ways) from its patches, laid it out by the block's flow with ``flow/config_2m.mk`` in the
working build on 8 threads (4 for the tree trials), and judged it with the flow's
reports, ``flow/timing_classes.tcl``, ``flow/clock_tree_budget.tcl``, the project's own
checks and ``signoff run signoff/giglio_llc_2m.toml``. Slacks are at SS with the grade's
derates; placed figures use estimated wires and ideal clocks, the tree step's estimated
wires and the built tree, and the routed ones the own checks' extraction.

Synthesis and the outline
-------------------------

The first complete RTL patch synthesized to 59,282 cells, 17,689 flops and 9,590 um2 of
cells, against the plan's 62,500 on the block's basis. With its scan flops in place the
floorplan's count gave 10,880.4 um2 of cells, 342.0 um2 of taps and 56,984.6 um2 of
macros, so the block's 53% rule gives a core of 128,692 um2, 501.72 um wide at the
block's height, rounded up to 502.20 um (die 506.52 x 260.82 um). The floorplan script
counts 52.95% and the project's ``vt_util`` check 53.8% on it (block: 53.7%).

The allocator's compare loop held two 20 x 5 multiplies, which at 16 ways synthesized
40 to 60 ps deeper than the block's, and the first placement missed in that loop::

    monitor   5832   -34.6   8   -209.9   u_umon.u_allocator.read_step[0]$_DFF_P_/QN ->
                                          u_umon.u_allocator.candidate_gain[18]$_DFFE_PP_/D

The RTL then registered the four possible products a clock ahead (about 100 flops and
1,200 cells more; 59,323 cells), and V1's counts became one sum of single bits per
partition with the quota's complement folded in. That RTL is the one laid out below.

Murphi model
------------

The pipeline's Murphi model takes the way count as ``WAY_COUNT``, every partition's quota
as the way count after reset, the aging step over every way and the shadow entry's slots
by the way count. ``make model-2m`` reruns it at three sizes where those enter, each under
the five-minute limit, 4 threads:

==========================================  ==========  ======  ===============
Size                                        States      Time    Result
==========================================  ==========  ======  ===============
4 ways, 5 tags, every way valid             1,443,950   53 s    No error found
3 ways, 4 tags, 2 partitions of quota 3     4,216,779   160 s   No error found
shadow entry of 4 slots, 5 tags             563,031     15 s    No error found
==========================================  ==========  ======  ===============

The released sizes kept their state counts. The bad input, a V2 result not forwarded to
the next lookup for the last way, fails at the first size with "lookup saw words out of
request order". The sizes for 16 ways use ``WR`` requests only, and the first two leave
sampling out.

Timing by path class
--------------------

=============  ================  ==============  =============  ==============
Class          Release 1.2,      2 MB, placed    2 MB, tree     2 MB, routed
               routed            (ideal clocks)  step
=============  ================  ==============  =============  ==============
RAM to RC      +86.2             +78.1           +80.9          +161.5
RC to V1       +170.9            +277.9          +205.3         +233.9
V1             +105.5            +78.7           +84.9          +191.7
IS             +172.6            +150.7          +117.5         +213.1
mesh ports     +96.9             +129.4          +91.5          +115.3
bank port      +204.7            +159.9          +110.7         +180.9
bus            +197.6            +123.4          +157.2         +139.5
monitor        +58.7             +52.7           +55.1          +130.4
configuration  +59.0             +62.3           +217.0         +241.7
=============  ================  ==============  =============  ==============

Every class met 1.111 ns at placement, the worst at +52.7 ps (monitor), so no placement
lever, no SLVT by slack and no further RTL change was needed. The routed layout left no
setup or hold violation, so the scripted ECO stage had nothing to fix. The bus is the one class
below release 1.2 routed: the column stands between ways 7 and 8, and the longer side of
the bus register has about 268 um of wire against 190 um in the block. The worst routed
paths are ``rsp_credit`` into the response credits (mesh ports), the bus register's east
output and the monitor's allocator.

Clock tree
----------

The tree step stops when its latest ``clk`` sink at SS is later than 335 ps
(``flow/clock_tree_budget.tcl``; on the 1.0 GHz grade's tree, 350.6 ps, it fails at a
budget of 340 and passes at 360). On release 1.0 and the grade the flow's estimate at
the tree step read 20.6 and 21.3 ps above the routed tree.

The first layout, with the 1.0 GHz grade's tree settings, read 400.3 ps at the tree step
(362.8 ps routed, over the 350 ps limit), with the registers between 358.7 and 400.3 ps.
The latest sinks sat behind clock gates whose registers stood at both ends of a way
channel: an age-buffer entry's 11 set bits by the address pins at the channel bottom and
its 37 word bits by the read data at the top, 200 um apart (release 1.0 kept both in a
42 x 30 um box in the north band). The builder ran two to four levels behind each such
gate, 105 to 133 ps from the gate's clock pin, and balanced the rest of the tree to it.

Trials from one placement, each on a copy of the build, judged by the tree step's latest
sink at SS:

===================================================================  ===========
Tree settings                                                        Latest sink
===================================================================  ===========
the grade's (LVT ``BUFx16f``/``BUFx12f``, leaf clusters 50 um)       400.3 ps
the block's (no cluster limit)                                       418.6 ps
``BUFx24`` root and trunk, no cluster limit                          443.1 ps
builder's own gate cloning allowed                                   400.3 ps
copies of gates with registers over 60 um apart                      420.3 ps
copies of gates with registers over 40 um apart                      383.6 ps
SLVT tree buffers, copies at 40 um                                   328.1 ps
SLVT tree buffers, no copies                                         342.3 ps
SLVT tree buffers, copies at 40 um, no cluster limit                 359.4 ps
===================================================================  ===========

The builder's own cloning of gates copied none. Stronger buffers made the tree later, and
SLVT buffers cut each level by about 15%.
The chosen settings (copies at 40 um, SLVT buffers) read 352.9 ps on the next
placement, which the flow stopped at, and trials there gave:

===================================================================  ===========
Tree settings, second placement                                      Latest sink
===================================================================  ===========
copies at 40 um, leaf clusters 50 um                                 352.9 ps
copies at 30 um, ``BUFx24`` in the list                              354.3 ps
copies at 40 um, leaf clusters 40 um                                 325.6 ps
copies at 40 um, leaf clusters 40 um, ``BUFx24`` root                351.5 ps
copies at 40 um, leaf clusters 35 um                                 359.6 ps
===================================================================  ===========

With copies at 40 um, SLVT buffers and 40 um leaf clusters the layout of record read
325.6 ps at the tree step (28 gates got 33 copies) and 300.1 ps routed.

The first full pass and the record run
--------------------------------------

The first full pass of the layout of record (16:42, 8 threads) went from synthesis to
GDS in about 12 minutes. Its sign-off run passed every check it finished but one::

    ERROR frozen       0 of 1 items passed, 321 s
            error run: yosys exited with 1: ERROR: Module `giglio_llc_2m' not found!

The sign-off reads the frozen start as a netlist under the configuration's top, and
release 1.2's DEF names ``giglio_llc``. The start is now that DEF with only its DESIGN
line renamed (``make d2m-frozen-start``, which fails if any other line differs), and
``--only frozen`` then passed. That run was stopped during DRC and the mutants, the
outline became a goal of 132,111 um2, the RTL was frozen, and the record run followed on
``2861894`` (17:21 to 18:06, 8 threads, alone but for the own checks)::

    PASS  frozen       1 of 1 items passed, 379 s
    PASS  slack        36 of 36 items passed, 548 s
    PASS  mutants      2 of 2 items passed, 2109 s
    PASS  drc          3 of 3 items passed, 2374 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS giglio_llc_2m: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========================================  ======================================================
Figure                                    Record run
========================================  ======================================================
setup, hold                               +120.4 ps (func, SS), +5.8 ps (FF, ``req_flit[27]``)
cells                                     59,323 synthesized, 95,896 placed
die, core                                 132,110.5 um2, 128,814.3 um2
power, typical corner, block's workload   107.4 mW (macros 70.9 mW, leakage 2.36 mW)
IR drop                                   8.6 mV (1.22%)
DRC                                       0 markers
coverage                                  99.8% of lines, 99.7% of branches
mutants                                   30 of 30 and 19 of 20 control mutants caught
mean clk arrival, SS, TT, FF              265.9, 206.0, 175.0 ps
========================================  ======================================================

The one surviving control mutant is the block's mutant 104 again: ``way_slice.v`` line
440, the ``issue_fill`` condition of the head's blocker clear stuck at 1, in way 2. The
block's proof by model checking runs on the derivative's copy with its 16-way fill buffer
(``make mutant-proofs-2m``): the change is proved equivalent at way 2 (58.7 s) and at
way 7 (60.4 s), and at way 15 in one run outside the target's list; the rule that clears
every bit proves, and the rule that never clears one fails in frame 15 as it must. A
wrapper of the wrong width stops the proof before the model checker.

The machine's memory in use peaked at 30,051 MiB (29.3 GiB) during the record run, with the own checks
running beside it (``free``, every 10 s). The own checks on the same layout passed 17 of
17 (skew 40.6 and 26.6 ps, insertion 300.1 and 196.4 ps, clock slew 52.6 and 44.5 ps,
trunks 99.3% on M6 and M7, SLVT 5.8%, starting utilization 53.9%, 2,304 bus pins at the
block's places, 16 chains of 17,992 flops shifted, no unknown control output in 4,000
cycles), and their 15 bad inputs failed as they should.

The spare clusters: 101 at the block's 40 um pitch, 1,616 cells with 202 spare flops on
``clk``; the farthest site from a spare flop is 38.5 um (``flow/spare_reach.py`` on the
final DEF).

Leakage by ``make leakage``: 2.34 mW at TT and 3.27 mW at SS, with RVT 0.16, LVT 0.11,
SLVT 0.82 and the macros 2.19 mW at SS. The SLVT share comes mostly from the tree's
buffers.

From a fresh clone of ``2861894`` (empty build folder), ``make d2m-layout THREADS=8``
took 3 min 17 s, read 325.6 ps at the tree step, and gave a final DEF and netlist
identical to the record run's (sha256 ``910f5ac6...`` and ``af6aef7e...``).

From a fresh clone of ``98d003b`` (empty build folder), the layout part of ``make
signoff`` ran unattended at THREADS=8 from 18:15:53 to 19:00:12: ``make handoff
flow-reports``, ``eco-handoff``, ``eco2-handoff eco2-timing``, ``grade-handoff``,
``released-layouts`` and ``d2m-layout``. With the scripts changed for the derivative,
all eight released checksums matched::

    build/flow/final/giglio_llc.def: OK
    build/eco1/flow/final/giglio_llc.def: OK
    build/eco2/flow/final/giglio_llc.def: OK
    build/1ghz/flow/final/giglio_llc.def: OK
    ok    released_changed_digit: build/eco2/flow/final/giglio_llc.def: FAILED

(the netlists too), and the derivative's DEF and netlist were again identical to the
record run's.

Hand-off views
--------------

``make d2m-handoff`` wrote the derivative's views from the layout of record, and
``make d2m-handoff-agreement`` held them to the record run. The flat netlist, SPEF and
SDC give the sign-off's worst slacks to the picosecond in both modes at both corners
(setup 120.434 ps and hold 24.012 ps at SS, hold 5.760 ps at FF), the fast timing model
and the LEF abstract pass, and the slow model misses in both modes::

    FAIL model_slow_func: req_valid hold 72.127 ps in the model, 77.347 ps flat, more than 5.0 ps apart

as the 1.0 GHz grade's did at 5.9 ps. The model is 5.2 ps pessimistic there, which is
safe for the chip, and the two checks stay as listed misses. The three bad inputs
(late inputs, a model of the wrong corner, open top layers in the LEF) fail as they
should.

In the same clone, ``make d2m-signoff THREADS=8`` then ran from 19:03:31 to 19:59:49,
exit status 0: the derivative's views, the frozen start, the sign-off and the own checks
with their bad inputs::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS giglio_llc_2m: 30 passed; not applicable: antenna, rebuilt, levels, faults

17 of 17 own checks passed and the 15 bad inputs failed as they should. By
``runs/memory_by_stream.sh`` (every 15 s) the derivative's processes peaked at 26,297 MiB
of resident memory, with 27,422 MiB of the machine in use, at 19:22:33 during the timing
audits. Beside a released run (about 20 GB, half of the 39.3 GB that two took in release
1.3's run) that would pass 40 GB, so the
derivative's sign-off stays alone after the released streams.

The one ``make signoff`` of all five configurations from a fresh clone, with each
stream's peak memory, ran afterwards on 479889d (run record "Release 1.4 sign-off from a
fresh clone").
