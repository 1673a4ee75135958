Placed cells by kind and unit
=============================

The specification planned about 50,000 placed cells. Synthesis gives 47,791 and the
layout of record places 73,732 (taps aside). This record breaks the placed count down
and tries one cheap cause.

Breakdown
---------

``make`` now writes ``build/flow/reports/asap7/giglio_llc/base/cell_breakdown.rpt`` from
the final netlist and DEF (``flow/cell_breakdown.py``). Cells that the layout adds are
known by the names that the flow and its hooks give them. Logic is booked to the unit
whose registers or macros its outputs reach, through logic and repeaters. The report of
the layout of record (run record "Sign-off of record from a fresh clone"), whose final
DEF and netlist are identical to those of the layout of commit d4c9407::

    placed 73732 cells, fillers and decaps left out; macros 13
    kind logic 44952
    kind timing_and_slew_repeaters 13264
    kind fixed_bus_repeaters 5760
    kind hold_buffers 5580
    kind logic_rebuilt_by_timing_repair 2146
    kind scan_enable_tree 1062
    kind clock_tree_buffers 818
    kind port_buffers 150
    unit way_slices_(12) 15678 registers 6516
    unit shared_by_several_units 6784 registers 0
    unit monitor_hit_counters 6258 registers 3072
    unit monitor_channel_and_write-back 3990 registers 840
    hold scan_input 4397
    hold data_input 1035
    hold logic_and_scan_input 86
    hold logic 62
    taps 9500, not counted among placed cells

The whole table, by unit, is in the specification (Budgets).

What sets the large shares
--------------------------

Timing and slew repeaters (13,264) sit on 5,335 nets. Traced from each net's first
driver to its final loads in the placed DEF:

==================  =====================  =====================
Net span            Repeaters, fanout 16   Repeaters, fanout
                    or less                over 16
==================  =====================  =====================
under 50 um         4,717                  1,811
50 to 100 um        1,038                  402
over 100 um         2,977                  1,510
==================  =====================  =====================

The long nets run between the way channels and the north band. On the short ones the
repeaters mostly isolate weak drivers: ``FAx1`` outputs (552 nets, typically two
``INVx1`` for one load 2 um away) and ``SDFHx1`` flops (1,026 nets), whose ``QN`` also
feeds the next flop's scan input.

Hold buffers (5,580): 4,397 end on a scan input and 1,035 on a data input. A scan input
has only a clock-to-output ahead of it, and the grade derates the capture clock late
(1.092) and the launch clock early (0.95), which costs about 15 ps on the unshared part
of the tree at the fast corner, beside 8 ps of hold uncertainty and the flow's 10 ps hold
margin. The worst hold endpoints at sign-off are such paths (run record "Sign-off of
record from a fresh clone").

The fixed bus repeaters are five for each of the 1,152 bus bits. The taps are ten to a
row over 950 rows: the 40 um pitch in the bands, and one to each of the ten row pieces
across the macro row.

Trial: a lower price of area in the repair
------------------------------------------

The timing-driven placement spends 856 um2 (10.75% of the cell area) on buffers and sizes,
and the place-and-route tool advises a lower price of area against period where the
clock is missed widely. The trial lowered that price from 1.2 to 0.3 and ran placement
and the clock-tree stage again from the frozen floorplan (4 threads, 2026-12-24 03:58);
the setting and the log lines are in ``tools/log_excerpts.rst``.

===================================  ===========  ========
After the clock-tree stage           Baseline     Trial
===================================  ===========  ========
repair area at global placement      856 um2      843 um2
buffers inserted by setup repair     2,101        8,020
buffers removed by setup repair      2,224        3,397
hold buffers inserted                2,614        3,524
worst setup slack (flow's estimate)  +48.5 ps     +71.7 ps
===================================  ===========  ========

Placement saved 1.6% of its repair area, but the tree stage's repair then added 5,919
more buffers and 910 more hold buffers. The trial was not taken. No other share has a
cause that a setting removes: the long nets follow the floorplan, the weak drivers come
from synthesis (full adders and the one flop size with a scan twin), and the hold buffers
from the grade and the scan chains. Stitching the chains by clock-tree leaf, so that
neighbours share a leaf buffer, would remove part of the scan-input hold buffers; it
needs the chain order after the tree is built and was not tried.
