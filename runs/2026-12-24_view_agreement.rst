Hand-off views agree with the final layout
==========================================

The hand-off views of the release run (run record "Release 1.0 sign-off from a fresh
clone", commit e74c83e) were timed against that run's own sign-off of the same layout, in
the same clone, on 2026-12-24 from 07:47 to 07:55 UTC: ``make handoff-agreement THREADS=8``
and ``make handoff-agreement-selftest``. For each corner that the hand-off carries (slow
against sign-off's SS, fast against FF) and each mode, a fresh openroad session read only
the delivered netlist, the kit's LEFs and Liberty files, the delivered SPEF and the
hand-off SDC. The timing model was then timed as a cell in a wrapper and compared port
group by port group with that flat run, and the LEF abstract was compared with the pin
order and the final DEF. The figures below were first found on the identical views of the
d4c9407 build, and the release run gave the same lines::

    pass  flat_slow_func
    FAIL  model_slow_func (build/handoff/agreement/model_slow_func.log)
    pass  flat_slow_shift
    FAIL  model_slow_shift (build/handoff/agreement/model_slow_shift.log)
    pass  flat_fast_func
    FAIL  model_fast_func (build/handoff/agreement/model_fast_func.log)
    pass  flat_fast_shift
    FAIL  model_fast_shift (build/handoff/agreement/model_fast_shift.log)
    pass  lef
    5 passed, 4 failed
    agreement checks: every bad input failed as it should

Every session was set up as sign-off's: clocks propagated, on-chip variation analysis,
recovery, removal and clock-gating checks on, and the grade's derates (cells 1.092 late and
0.95 early, nets 1.05 and 0.95, the SRAMs 1.144 and 0.90). The hand-off SDC carries the
derates and the analysis type itself.

Parasitics
----------

The first flat run missed sign-off by 14 ps of setup in functional mode at the slow corner.
The delivered SPEF was the one that the router writes from its own database in the final
views step, and it is not the extraction that sign-off times. Over the same 76,003 nets it
holds 181.35 pF against 175.33 pF in sign-off's SPEF, 3.4% more, and resistances differ on
71,000 nets.

The hand-off now extracts its own SPEF in openroad from the final DEF, with the via
resistances of the platform's layer file (``flow/handoff_spef.tcl``). The result equals
sign-off's ``SS.spef`` byte for byte apart from the date line. The timing models are written
from it too. The routed design is unchanged.

======  ======  ==================  ==================  ==================
Mode    Corner  Sign-off (ps)       Router's SPEF (ps)  Hand-off SPEF (ps)
======  ======  ==================  ==================  ==================
func    slow    61.608 / 28.315     47.611 / 28.715     61.608 / 28.315
func    fast    338.796 / 8.863     331.068 / 8.923     338.796 / 8.863
shift   slow    1601.787 / 28.315   1601.764 / 28.715   1601.787 / 28.315
shift   fast    1770.858 / 8.863    1770.902 / 8.923    1770.858 / 8.863
======  ======  ==================  ==================  ==================

Each cell gives the worst setup and hold slack. Both view columns use the new hand-off SDC,
so the middle column shows the effect of the SPEF alone.

Constraints
-----------

The committed SDCs count port budgets from the clock arrival at the register nearest the
mean, through a reference pin. That arrival differs between corners, so the hand-off now
holds one plain SDC for each mode and corner: ``giglio_llc_MODE.sdc`` for the slow corner,
as before, and ``giglio_llc_MODE_fast.sdc`` for the fast one. ``flow/handoff_sdc.tcl`` loads
the mode as sign-off does, dumps it with ``write_sdc`` and writes it again with each
reference pin replaced by a number. The timer adds the reference register's late arrival to
a ``-max`` input delay and its early arrival to a ``-min`` one, and takes the same arrival
off an output delay. The generator picked the same reference registers as sign-off's
constraints at both corners.

======  =======  =================================================  =============  =============
Corner  Clock    Reference register                                 Late (ps)      Early (ps)
======  =======  =================================================  =============  =============
slow    clk      ``gen_way[4].u_slice.v1_word[14]$_DFF_P_/CLK``      320.529        261.007
slow    bus_clk  ``u_bus_we.q[49]$_DFF_P_/CLK``                      185.985        151.685
fast    clk      ``gen_way[3].u_slice.rc_word[33]$_DFF_P_/CLK``      193.593        160.549
fast    bus_clk  ``u_bus_we.q[27]$_DFF_P_/CLK``                      116.775        96.897
======  =======  =================================================  =============  =============

An example from the slow functional file::

    # Inputs on clk: 445 + 320.529 ps (max), 0 + 261.007 ps (min)
    set_input_delay -clock clk -max 765.529 [get_ports {req_flit[*] req_valid rsp_credit rst_n ...}]
    set_input_delay -clock clk -min 261.007 [get_ports {req_flit[*] req_valid rsp_credit rst_n ...}]

Beyond the worst slacks, the worst slack of every port group in the flat runs was compared
with sign-off's endpoint slacks of the same corner and mode. They agree within 0.01 ps,
except for the setup of ``req_valid``. There the flat run finds a path through the port
that sign-off lists under another start point, because it keeps one path for each endpoint.

Flat timing
-----------

"Layout" is the final DEF with the committed SDC, timed as sign-off times it. "Views" is
the delivered netlist, SPEF and hand-off SDC. The check allows 1 ps, and every figure agrees
to the last digit.

======  ======  ==================  ==================  ==================
Mode    Corner  Layout (ps)         Views (ps)          Sign-off (ps)
======  ======  ==================  ==================  ==================
func    slow    61.608 / 28.315     61.608 / 28.315     61.608 / 28.315
func    fast    338.796 / 8.863     338.796 / 8.863     338.796 / 8.863
shift   slow    1601.787 / 28.315   1601.787 / 28.315   1601.787 / 28.315
shift   fast    1770.858 / 8.863    1770.858 / 8.863    1770.858 / 8.863
======  ======  ==================  ==================  ==================

Every loaded net of the netlist is annotated. The 460 drivers without parasitics are full
adders' carry outputs that drive nothing.

Timing model
------------

The wrapper instantiates the model with the block's ports and reads the hand-off SDC. Each
port group's worst setup and hold slack must be within 5 ps of the flat run's. The model
lumps each port's net into a pin capacitance and interpolates its tables, which on this block
costs up to 3.4 ps of setup on the outputs.

The model was first written in functional mode with ``scan_en`` held at 0, so it had no
arcs from ``scan_en`` and shift mode lost that port. ``flow/timing_model.tcl`` now leaves
``scan_en`` free. Its arcs then agree within 0.5 ps (setup 4828.522 against 4829.031 ps at
the slow corner) and the functional slacks do not move.

The check fails on the hold of two mesh input groups, where the model is pessimistic::

    FAIL model_slow_func: req_flit hold 46.995 ps in the model, 55.038 ps flat, more than 5.0 ps apart
    FAIL model_slow_func: req_valid hold 76.928 ps in the model, 82.309 ps flat, more than 5.0 ps apart
    FAIL model_fast_func: req_flit hold 17.037 ps in the model, 23.258 ps flat, more than 5.0 ps apart

The same lines come in shift mode. Single bits are further off (``req_flit[94]`` by 26 ps,
``req_flit[5]`` by 13 ps). Each of these bits reaches a single register, so the error is in
the model's hold tables themselves. For ``req_flit[5]`` the table gives 211 ps where the flat
path implies 200 ps, at nearly the same clock and data slews. The setup of ``rst_n`` is left out,
since a model's setup arc holds the clock latency that ``set_max_delay
-ignore_clock_latency`` removes in the flat run (1409.7 against 1156.8 ps).

The tables of ``req_flit[94]`` show where the error lies. At the slow corner its path
from the pin to ``u_request.rx_entry[53]`` passes two ``AO32`` cells and two hold buffers
and takes 155.8 ps rising and 176.0 ps falling. The flop is clocked at 312.4 ps, 6.1 ps of
which is the clock pin's own wire, and its hold time is -11.5 ps for a rising and +5.8 ps
for a falling input. The flat path therefore implies a hold constraint at the pin of
139.0 ps rising and 136.1 ps falling. The model's tables give 139.3 ps rising, in
agreement, and 164.8 ps falling, 28.7 ps pessimistic. Even the falling hold time paired
with the rising path would give only 156.3 ps, so the falling table rests on a faster
path than any that the flat run finds. The cause inside the place-and-route tool's model
writer was not found, and the writer has no option that changes it.

As a cross-check the open timer wrote a model from the same DEF, SPEF and constraints.
Its tables are scalars and give ``req_flit[94]`` a falling hold slack of 148.3 ps against
114.8 ps flat, 33 ps optimistic, which would hide a hold miss at the top. The delivered
model therefore stays the place-and-route tool's, pessimistic on these two groups, and
the four failing checks stay as listed misses. A chip that needs the exact hold margin at
the mesh request inputs times the flat views.

Worst slacks in functional mode, flat against the model, in ps:

============  =====================  =====================  =====================  =====================
Port group    Slow setup             Slow hold              Fast setup             Fast hold
============  =====================  =====================  =====================  =====================
bank_op       267.0 / 264.4          258.0 / 257.3          476.1 / 473.3          130.8 / 130.7
bank_ready    268.4 / 268.0          66.3 / 66.5            448.6 / 448.3          39.5 / 39.7
bank_set      255.3 / 252.4          254.6 / 254.4          467.2 / 464.0          130.2 / 130.1
bank_txn      266.1 / 263.1          247.1 / 246.4          464.5 / 461.2          127.7 / 127.7
bank_valid    295.9 / 293.3          313.5 / 313.0          480.0 / 477.2          163.1 / 162.7
bank_way      278.5 / 276.0          288.6 / 288.4          477.4 / 474.6          149.9 / 149.8
bus_ew_in     270.4 / 270.0          103.3 / 103.4          426.9 / 426.8          46.5 / 46.5
bus_ew_out    253.5 / 250.3          176.9 / 177.1          430.4 / 427.7          91.1 / 91.2
bus_we_in     340.5 / 340.3          44.4 / 44.4            461.1 / 461.1          14.7 / 14.7
bus_we_out    208.3 / 205.4          216.5 / 216.7          402.5 / 399.2          110.2 / 110.4
req_credit    417.9 / 415.6          164.9 / 164.2          528.9 / 526.3          79.0 / 78.9
req_flit      85.3 / 84.3            **55.0 / 47.0**        338.8 / 335.9          **23.3 / 17.0**
req_valid     154.0 / 153.6          **82.3 / 76.9**        371.9 / 371.8          41.0 / 38.0
rsp_credit    91.6 / 91.5            89.3 / 89.3            350.9 / 350.8          32.4 / 32.2
rsp_flit      327.1 / 324.6          118.5 / 118.6          483.5 / 481.0          56.2 / 56.1
rsp_valid     410.1 / 407.9          180.7 / 180.4          524.4 / 522.2          85.8 / 85.6
rst_n         1156.8 / 1409.7        no path                1325.9 / 1484.5        no path
scan_in       333.9 / 332.5          48.8 / 49.8            489.3 / 488.2          13.2 / 13.7
scan_out      376.8 / 374.6          107.7 / 107.5          511.2 / 509.1          50.2 / 50.4
============  =====================  =====================  =====================  =====================

The model written from the router's SPEF was further off, by up to 12 ps of setup against
this flat run (``bank_ready`` 256.8 against 268.4 ps at the slow corner).

LEF abstract
------------

The abstract from ``write_abstract_lef -bloat_occupied_layers`` already holds what the chip
needs, so nothing in its writing was changed. The new one is identical to the previous one.

=============================  ===============================================================
Item                           Abstract
=============================  ===============================================================
Outline                        390.42 x 260.82 um, ``CLASS BLOCK``, equal to the die
Signal pins                    2,532, each one 0.024 x 0.2 um shape at the edge: 28 south and
                               200 north on M5, 1,152 east and 1,152 west on M6, all on the
                               side, layer and offset of the pin order
Supply pins                    VDD (``USE POWER``) and VSS (``USE GROUND``), 23 M9 straps
                               each, equal to the DEF's straps
Obstructions                   the whole outline on M1 to M9, and on the six threshold
                               implant layers
=============================  ===============================================================

The obstructions cover the signal pins on M5 and M6 and the straps on M9. OpenROAD's router
takes a block pin inside its own obstruction, but no top-level route was tried. The kit has
no antenna rules, so the missing antenna data costs nothing here. The macro has no
``SYMMETRY``, so the chip can place it only unrotated.

Bad inputs
----------

===================  ==================================================  =========================================================
Case                 Bad input                                           Result
===================  ==================================================  =========================================================
late_inputs          slow functional SDC, clk inputs' -max 100 ps later  ``FAIL late_inputs: setup -14.667 ps on the views,
                                                                         61.608 ps at sign-off``
wrong_corner_model   fast model in the slow wrapper                      ``FAIL wrong_corner_model: bank_op setup 593.822 ps in
                                                                         the model, 267.017 ps flat``
open_top_layers      abstract without its M8 and M9 obstructions         ``FAIL open_top_layers: no obstruction over the whole
                                                                         block on M8, M9``
===================  ==================================================  =========================================================

A missing file or setting, an unreadable sign-off figure and an unreadable annotation report
each end the check with a FAIL line, but none of these was provoked.

Not checked
-----------

- The typical corner, which the hand-off does not carry.
- Every path through the SRAMs rests on their typical-only Liberty views, at both corners, and
  is an estimate. The hand-off SDC says so beside their derates.
- The timing model's hold on ``req_flit`` and ``req_valid`` stays open as a listed miss, so
  ``make handoff-agreement`` fails on the four model checks.
- Sign-off's sequential libraries leave out a ``when`` condition of the clock gates. The
  views were timed with the kit's libraries and agreed all the same, at the worst slacks and
  at the port groups.
- The GDS, and the hand-off SDC in any timer other than OpenSTA.
- A top-level route to the abstract's pins, and the GDS beyond what the sign-off checks.
