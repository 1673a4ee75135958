ECO 2 in metal only: mapping and first layouts
==============================================

These runs took the release 1.1 layout (the working build, whose final DEF and netlist
are byte-identical to those of the fresh-clone run of ``29cf7f4``) through the ECO 2
mapping, its timing run and the metal-only stage, on 8 threads for the mapping and its
timing and 4 for the stage, and judged the layouts with ``signoff run
signoff/giglio_llc_eco2.toml --only ...``. The sign-off command's full run and the
fresh-clone ``make signoff`` follow in the release record.

The mapping
-----------

The first mapping held every hop to the driver's full reach (40 um for an x1 gate or a
spare flop, 85 um for a ``BUFx2``) and was proved in its second round: the first took a
net that only shared the read term's signature. Its timing run, with placement
estimates for the changed nets, showed five nets over the 120 ps slew limit at SS::

    eco1__036211_    123.7 ps   (~T, an INVx2 with a 30 um branch)
    eco2_read_enable_n  131.1   (a BUFx2 with three 40 um branches)
    eco2_read_term_28   136.9   (a NOR2x1, 39 um)
    net1490             123.4   (an INVx2, 48 um branch)
    spare_72_sdfh_0_scan 158.5  (QN of a spare flop, 40 um to its read term)

The cause was the reach figures themselves: they hold only for a driver that drives
nothing else, and a spare flop's ``QN`` also carries its scan hop. The hops were held to
75% of the reach, a spare buffer was allowed between ``QN`` and a far read term, and the
read term's source got a spare buffer of its own. The timing run then passed in both
modes, with every changed net's slew under 110 ps (estimate) and the whole block at
+55.2 ps setup (SS) and +7.9 ps hold (FF).

The first layout
----------------

The stage routed 40 nets (+423 um) with 0 router violations, and the check against
release 1.1 found no cell added, removed, moved or resized and no shape changed on M6 to
M9 or V5 to V8. ``--only frozen,equiv,rtl,structure,crossings,placement,routing,
antenna,parasitics,slack,clocks,electrical,constrained`` (run ``eco2_phys``)::

    PASS  frozen       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    FAIL  electrical   11 of 13 items passed

    spare_71_buf_0/A    0.120000    0.125432   -0.005432 (VIOLATED)
    eco1__069542_/B1    0.120000    0.124397   -0.004397 (VIOLATED)
    ... 22 loads of eco1__036211_ in all, func and shift, SS only

The read term's source, ``eco1__036211_`` (an ``INVx2`` with 24 loads in the released
read logic), was at 95.7 ps in release 1.1, and its 30.6 um branch took it to 125.4 ps.
The timing run had estimated 108.1 ps, because it took the branch to the net's wiring
as 9.7 um: the mapping's DEF parser read the metal patches (``RECT``) after a path point
as further points. The net of ``T`` itself (an ``AND2x2`` at 92.4 ps) had no more room
either: with a 15.9 um branch the timing run estimated 123.9 ps.

Fixes, all in the next mapping:

- The parser skips the patches, so a join to wiring is measured from real segments.
- A released net's branch is held to its extracted slew (``flow/eco2_slews.tcl``, release
  1.1's parasitics at SS) plus the branch's rise, within 112 ps. The rise rates are
  those measured in this layout's sign-off parasitics:

  ==============  ===========================  ==========
  Driver          Slew before / after (ps)     ps per um
  ==============  ===========================  ==========
  ``AO21x1``      23.9 / 69.6, 9.7 um          4.7
  ``AND3x1``      20.5 / 64.5, 12.2 um         3.6
  ``OA332x1``     24.2 / 75.2, 22.8 um         2.2
  ``INVx1``       15.7 / 79.2, 28.7 um         2.2
  ``BUFx3``       53.0 / 66.5, 12.1 um         1.1
  ``INVx2`` (SL)  95.7 / 125.3, 30.6 um        1.0
  ``BUFx5``       56.1 / 66.0, 11.5 um         0.9
  ==============  ===========================  ==========

- ``~T`` comes from a spare ``NAND2`` of the two inputs of the gate that makes ``T``
  (``eco1__036192_`` at 56.3 ps and ``eco1__036202_`` at 43.9 ps) and a spare buffer.
- A first attempt at the ``NAND2`` tried every pair of nearby nets whose AND gives ``T``
  by signature. It had not ended after 30 minutes and was stopped; the mapping now
  takes only the inputs of the gate that drives a net carrying ``T``.

The second layout
-----------------

The mapping took 22 spare cells (60 connections) and was proved in its second round.
The timing run passed in both modes. The stage routed 40 nets (+441 um), with masks M1
to M5 and V1 to V4 changed. ``--only electrical,slack,frozen`` (run ``eco2_elec``)::

    PASS  frozen       14 of 14 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed

============================  ===============  ===============  ===============
Figure                        Release 1.1      First layout     Second layout
============================  ===============  ===============  ===============
setup, func SS                +55.1 ps         +43.4 ps         +49.1 ps
hold, FF                      +7.3 ps          +7.9 ps          +7.9 ps
slew over the limit           0 pins           44 pins (SS)     0
cells added/removed/moved     --               0 / 0 / 0        0 / 0 / 0
nets rerouted                 --               40               40
============================  ===============  ===============  ===============

The setup slack fell because the log's load and hold nets now also feed the new field's
flops. The worst path runs from ``u_config.cfg_addr[6]`` to ``error_log_set[6]``
(+49.1 ps), then to ``error_log_set[3]`` (+56.7 ps) and to a field flop (+57.8 ps). In
release 1.1 the log's paths were above +81 ps and the worst path was in the monitor's
configuration (+55.0 ps, here +55.1 ps). Hold reads +7.9 ps at FF. Release 1.1's worst hold
path (+7.3 ps) was the scan hop from ``spare_70_sdfh_1``, which is now field bit 0's flop:
its ``QN`` carries the new logic's loads, which slow that hop. The worst hold path is now
``gen_way[6].u_slice.v1_word[31]`` to ``u_victim.v1_error_ways[11]`` (+7.9 ps, as in
release 1.1), which ECO 2 does not touch.

Not run here: the function groups, DRC, LVS, power and IR drop, the own checks and the
hand-off views. They are in the release record.
