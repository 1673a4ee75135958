Placed timing: bus repeaters and channel fences
===============================================

Runs: ``make flow-place`` on the netlists of 23:33 and 00:53 UTC, timed at SS with the
grade's derates, ideal clocks and estimated wires (design review, finding 12).

The first placements missed by about 100 ps, and the worst paths were bus outputs::

    Startpoint: u_bus_ew.q[438]$_DFF_P_ (rising edge-triggered flip-flop clocked by bus_clk)
    Endpoint: bus_ew_out[438] (output port clocked by bus_clk)
      164.12  u_bus_ew.q[438]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      ... four rebuffers ...
      685.60  data arrival time
      592.00  data required time
      -93.60  slack (VIOLATED)

Diagnosis: the channel fences kept every cell but the fenced registers out of the
channels, so the placer's repeaters for the bus landed in the north and south bands.
One ``bus_ew_out`` bit ran 582 um of wire for 173 um of distance. The legalizer also
pushed about 2,100 cells from channels and macro halos up to 90 um into the bands, and
the bus registers were spread down their column up to 70 um from their pins' height.

Fix: every bus bit gets fixed repeaters (BUFx4f) in its edge strip and in the channels,
no hop over 90 um, on nets held to M6; the bus registers move to their pins' height after
global placement; the fences guide global placement and are released before repair;
macros standing back to back keep one site apart. Two other ideas were tried and dropped:
removing the channel fences (WNS -89.4 ps) and fixing the bus registers before placement
(-376.8 ps).

=================================  ========  ========
Placement, netlist of 00:53        WNS ps    TNS ps
=================================  ========  ========
flow before                        -124.0    -790
flow after                         +19.6     0
=================================  ========  ========

The tag pipeline's own paths were fixed in the RTL at the same time (commit bf679c4):
after detailed placement its worst slack went from -215 ps to -7 ps in the same flow.
The deepest paths left (monitor counters, allocator, epoch counter, 13 to 29 levels) all
meet on the routed layout.
