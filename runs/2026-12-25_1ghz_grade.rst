The 1.0 GHz grade
=================

These runs laid out release 1.2's function at 1.000 ns on the block's floorplan, in the
working build on 8 threads (4 for the tree trials), and judged the layouts with the
flow's own reports, ``flow/timing_classes.tcl``, the project's own checks and ``signoff
run signoff/giglio_llc_1ghz.toml``. Slacks are at SS with the grade's derates; placed
figures use estimated wires and ideal clocks, the tree step's estimated wires and the
built tree, and the routed ones the own checks' extraction.

Synthesis and the first floorplan
---------------------------------

Synthesis of the grade's copy (release 1.2's RTL) against the grade's functional SDC
gave 47,802 cells and 7,736.5 um2 of cell area, against 47,540 cells and 7,718.7 um2 for
release 1.2's netlist at 1.111 ns: 18 um2 more, well inside the 250 um2 that the outline
allows. Its own estimate met 1.000 ns with the usual 80 ps of extra setup margin::

    [FLOW-040] 47815 cells, 14394 of them registers, area 50734.7; the clock of 1000 ps
    is met with 1 ps to spare, by an estimate of the layout

The floorplan of that netlist started at 53.01% by the flow's count
(``[FLW-0906] Cells 8786.5 um2, ... utilization 53.01%``) and 53.7% by the project's
``vt_util`` check, the same as release 1.2.

Timing by path class
--------------------

The first placement (global placement with the spare clusters and the chains, ideal
clocks) met 1.000 ns everywhere, at +20.5 ps worst, well within the 5% (-50 ps) asked
before the tree. After the tree the flow's own timing read -81.4 ps on 262 endpoints
before repair. The flow's repair after the tree, at both corners, then sized 17,375
cells (9,745 up, 2,952 down and 4,678 to another threshold flavor) and left +36.4 ps by
its estimate; at global route it found no setup violation. No placement or RTL change
was needed, so the levers after the threshold flavors were not used.

=============  ================  ==============  =============  ==============
Class          Release 1.2,      Grade, placed   Grade, tree    Grade, routed
               routed, 1.111 ns  1.000 ns        step           1.000 ns
=============  ================  ==============  =============  ==============
RAM to RC      +86.2             +32.4           +54.3          +83.9
RC to V1       +170.9            +150.3          +178.2         +171.2
V1             +105.5            +62.0           +49.5          +105.4
IS             +172.6            +101.9          +104.6         +133.2
mesh ports     +96.9             +20.5           +4.5           +42.1
bank port      +204.7            +137.1          +85.0          +141.3
bus            +197.6            +236.6          +204.6         +171.5
monitor        +58.7             +37.8           +31.8          +52.6
configuration  +59.0             +202.7          +233.0         +246.2
=============  ================  ==============  =============  ==============

The placed column is global placement before any repair, the tree-step column follows
the repair after the tree, and the routed one is the final layout. The configuration class
gains because release 1.2's worst path there is ECO 2's (``cfg_addr`` to
``error_log_set``, through the spare cells), while the grade's copy of that logic is
synthesized and placed with the rest.

The flavors of the standard cells:

=======================  ==============  ==============  ==============
Layout                   RVT             LVT             SLVT
=======================  ==============  ==============  ==============
release 1.2              68,486 (90.8%)  5,306 (7.0%)    1,620 (2.1%)
grade, placed            59,537 (88.5%)  5,463 (8.1%)    2,292 (3.4%)
grade, routed            63,881 (85.7%)  6,966 (9.3%)    3,678 (4.9%)
=======================  ==============  ==============  ==============

Of the grade's 14,558 scan flops, 663 are LVT (release 1.2: 753 of 14,555) and none is
SLVT, which the flow's cell list bars.

The clock tree and the mean arrival
-----------------------------------

The first full layout closed timing (+42.2 ps by the flow's report), but its tree was
later than release 1.2's: insertion 343.0 ps at SS against 324.7, earliest register
302.6 against 293.0, and the mean ``clk`` arrival 314.2 ps at the tree step against
302.2 for release 1.0's tree step (the same tree as release 1.2's), by the flow's
estimate with derates. The latest sinks were spare flops below the monitor and in the
south band, 350 to 365 ps, on leaves of their own. Without the spare clusters the same
netlist gave 299.7 ps, so the 164 spare flops were the cause.

Trials at the tree step, each from a fresh floorplan, judged by the mean ``clk``
arrival with the flow's estimate (release 1.2's tree: 302.2 ps):

===========================================================  ======  ====================
Tree setting (spare flops in their clusters unless said)     Levels  Mean arrival (ps)
===========================================================  ======  ====================
the block's                                                  11      314.2
no spare clusters                                            10      299.7
``-max_slew 45``                                             11      321.0
``-max_slew 75 -max_sink_slew 55``                           11      321.6
``-sink_clustering_size 20``                                 11      328.2
``-sink_clustering_size 40``                                 10      314.2
``-sink_clustering_max_diameter 30``                         12      325.4
``-sink_clustering_max_diameter 60``                         11      307.0
``-sink_clustering_max_diameter 50``                         10      303.9
``-max_skew 90`` or ``-distance_between_buffers 120``        11      314.2
flops beside the nearest clk register, the block's setting   11      315.1
the same, ``-sink_clustering_max_diameter 60``               10      294.7
===========================================================  ======  ====================

The builder's own leaf clusters with the spares added pulled the whole tree later, not
only the spares' leaves: the mean over the other registers moved as much. A smaller
slew target or smaller clusters made more levels, and a larger skew limit or spacing
changed nothing. Moving the flops beside registers did not help by itself, and it would
take them out of their clusters, so the flops stay in the clusters and the grade's
settings hold the leaf clusters to 50 um (``flow/config_1ghz.mk``), 1.7 ps from release
1.2's mean at the tree step.

On the final layout, by ``clock_arrival`` (the own checks' extraction, against release
1.2's layout measured the same way):

======  ======================  ======================  ===========================
Corner  Every clk register      Port registers          Skew, insertion (own check)
======  ======================  ======================  ===========================
SS      283.7 ps (1.2: 281.0)   280.2 ps (1.2: 275.0)   43.1 ps, 329.3 ps
FF      170.0 ps (1.2: 167.3)   171.5 ps (1.2: 164.7)   23.2 ps, 199.8 ps
======  ======================  ======================  ===========================

The own extraction has no via resistance, so its means read about 10 ps below the
sign-off command's. The clock slew is 55.6 ps at SS and 44.5 ps at FF (47.2 and 33.9 in
release 1.2), and 99.4% of the trunks' 10,645 um lie on M6 and M7.

Spare reach
-----------

``flow/spare_reach.py`` on the final DEF: every standard-cell site lies within 38.5 um
(Manhattan) of a spare flop, against 218.9 um on the release 1.1 layout by the same
script. On release 1.0's layout, which has no spares, it fails as it should.

Sign-off of record
------------------

``signoff run signoff/giglio_llc_1ghz.toml -j 4 --record`` on that layout (working
build at ``ea75719``, 10:16 to 11:24) gave **SIGNOFF PASS**, 29 checks passed, with antenna, rebuilt,
levels, faults and record not applicable (the last because the grade had no row yet;
the run wrote it)::

    figures: bench_bank_latency_clk=8 bench_lookups_per_clk=0.75 synth_cells=47802
    die_area_um2=1.0183e+05 core_area_um2=99035 cell_area_um2=11706 power_mw=87.8
    period_ns=1 setup_slack_ns=0.047464 hold_slack_ns=0.004851
    SIGNOFF PASS giglio_llc_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

An earlier full run of the same layout stopped at the power check, because the bench's
clock defaults to 1.111 ns and the check runs the workload at the signed-off period;
the grade's configuration now passes ``+period_ns=1.0`` to the workload run. Before
that, ``--only slack,electrical,clocks`` on the first layout passed slack and
electrical and was stopped in clocks when the layout changed.

The frozen check against release 1.2's layout passed its three items (pins, pin order,
outline), and the equivalence checks proved the grade's netlist against release 1.2's
RTL.

Setup and hold
--------------

=================================  ====================================================  =========
Check                              Worst path                                            Slack
=================================  ====================================================  =========
setup, ``func``, SS                ``u_umon.u_allocator.candidate_gain[8]`` to the       +47.5 ps
                                   ``u_best_gate`` clock-gate enable
setup, ``func``, SS, next          ``rsp_credit`` to ``u_response.credits[7]``           +49.7 ps
hold, ``func``, FF                 ``scan_in[12]`` to ``u_response.rsp_flit[34]/SI``     +4.9 ps
hold, ``func``, FF, register pair  ``u_victim.v1_age[0]`` to ``gen_way[5]`` fill word    +9.3 ps
hold, ``func``, SS                 the same register pair                                +18.8 ps
=================================  ====================================================  =========

Release 1.2 had +49.1 ps of setup at 1.111 ns and +7.9 ps of hold. The tightest hold is
now a scan input: its input delay counts from the register nearest the mean arrival
(163 ps at FF), while its capture flop in the response queue is clocked at 198 ps. The
flow's hold repair put three buffers on it (``hold20062`` to ``hold20064``) for a 10 ps
margin by its own extraction, and the sign-off's extraction leaves 4.9 ps. The flow
added 2,576 hold buffers after the tree and 2,557 at global route (release 1.0: 2,614
and 2,966).

Hand-off views
--------------

``make grade-handoff`` wrote the grade's views from its own layout and SDCs, each
Liberty model in a session of its own, and ``make grade-handoff-agreement`` against the
record run's report gave 7 passed, 2 failed::

    FAIL model_slow_func: req_valid setup 51.254 ps in the model, 57.189 ps flat, more than 5.0 ps apart
    FAIL model_slow_func: req_valid hold 70.945 ps in the model, 76.886 ps flat, more than 5.0 ps apart

The same two lines fail ``model_slow_shift``. They are the timing model's pessimism at
the mesh request inputs that releases 1.0 to 1.2 list too; the grade's shows only at
``req_valid`` and only at SS, and the fast model agrees. The flat views give the sign-off's
worst slacks in both modes at both corners, and the LEF abstract matches the layout and
the pin order. The three bad inputs (late inputs, the fast model at the slow corner, an
abstract without its M8 and M9 obstructions) fail as they should.

Power
-----

The sign-off's power check at the typical corner, on the block's workload (the same run,
with the bench's clock at the grade's period):

==============  ===========================  ===========================
Figure          Release 1.2, 1.111 ns        Grade, 1.000 ns
==============  ===========================  ===========================
total           82.3 mW                      87.8 mW
macros          54.5 mW                      58.1 mW
clock tree      3.9 mW                       4.6 mW
leakage         1.72 mW (2.1%)               1.75 mW (2.0%)
workload        7,691 ns, 633 nJ             6,923 ns, 608 nJ
IR drop         5.9 mV (0.84%)               7.6 mV (1.08%)
==============  ===========================  ===========================

Leakage rose by 0.03 mW at the typical corner, with 2.8 points more SLVT and 2.3 more LVT
than release 1.2; at SS, where leakage is several times larger, the share would be
higher, which this run does not measure.

What was not done
-----------------

- No ECO stage was run on the routed database, since nothing was left to fix after
  routing.
- No RTL change was made, so the pipeline's Murphi model was not rerun and the grade has
  no bench patch of its own; the locked testbench runs unchanged on the grade's copy.
  The bench's functional runs keep their 1.111 ns clock, which changes no cycle in the
  RTL simulation; only the workload run for power uses 1.0 ns.
- The tree trials ran at the tree step with the flow's estimate, not routed.
