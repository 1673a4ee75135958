Giglio-LLC integration notes
============================

Giglio-LLC is a hardened block of 390.42 x 260.82 um that holds the tag pipeline, the
utility monitor and the way allocator of one last-level cache slice, with 12 tag SRAMs
and one monitor SRAM. It is delivered as GDS with a LEF abstract, the scan-inserted
netlist, a timing model for each corner, SPEF for each corner, a hand-off SDC for each
mode, the pin order and the clock-trunk report. ``make`` writes them to
``build/handoff/``. These notes give what the chip needs to place, feed, clock and test
it. Every figure comes from the layout of record (run record "Sign-off of record from a
fresh clone") unless it says otherwise. The port-level contract is "Giglio-LLC
interface", and the reasons behind the layout are in "Giglio-LLC specification".

Outline and pins
----------------

The die is 390.42 x 260.82 um (101,829 um2) with its long edges north and south, and
the core is inset by 2.16 um on every side. The outline has been fixed since RTL freeze.
The block routes signals on M2 to M7 and uses M8 and M9 for its supply grid.

=====  ======  ======================================================  =====================
Edge   Layer   Ports                                                   Neighbour
=====  ======  ======================================================  =====================
N      M5      ``clk``, ``bus_clk``, ``rst_n``, the request and        mesh stop, clock and
               response links, ``scan_en``, ``scan_in``, ``scan_out``  reset, test
S      M5      ``bank_valid``, ``bank_ready``, ``bank_op``,            data banks
               ``bank_set``, ``bank_way``, ``bank_txn``
W      M6      ``bus_we_in``, ``bus_ew_out``                           west bus neighbour
E      M6      ``bus_we_out``, ``bus_ew_in``                           east bus neighbour
=====  ======  ======================================================  =====================

``giglio_llc.pins`` lists every port bit on a line of its own: the port, its edge
(``N``, ``S``, ``E`` or ``W``), its layer and its offset in um along that edge from the
die's south-west corner (x on the north and south edges, y on the west and east ones).
Lines that start with ``#`` are comments. The file is generated from the floorplan and
must not be edited.

The mesh stop takes the north-edge ports: ``req_credit`` at 13.0 um, ``req_flit`` from
14.8 to 182.6 um, ``req_valid`` at 184.3 um, then ``rst_n``, ``clk`` (195.2 um, the
centre of the edge) and ``scan_en``, and ``rsp_credit``, ``rsp_flit`` and ``rsp_valid``
from 206.5 to 377.0 um. ``bus_clk`` enters at 168.8 um, above the bus column. The scan
ports are spread along the same edge. The data banks take the south-edge ports, from
180.7 to 209.7 um.

The two bus directions share one pin order on both side edges. Bit i of ``bus_we_in``
on the west edge and bit i of ``bus_we_out`` on the east edge stand at the same offset
on the same M6 track, and so do bit i of ``bus_ew_in`` (east) and ``bus_ew_out``
(west). The bus bits occupy 15.4 to 162.6 um on both edges, alternating between the two
directions. A bus neighbour therefore reads the same file whichever side it is on: the
west neighbour drives ``bus_we_in`` and takes ``bus_ew_out`` at the offsets listed for
the west edge, and the east neighbour does the same with ``bus_ew_in`` and
``bus_we_out`` on the east edge, so the pins of two slices placed side by side line up.

Supplies
--------

The block has one supply, VDD and VSS at 0.70 V typical (0.63 V at the slow corner).
Its supply pins are its 23 VDD and 23 VSS straps on M9, which run the full height of
the core. Each strap is 0.45 um wide, a VDD and a VSS strap stand 0.8 um apart as a
pair, and the pairs are 15.2 to 26.6 um apart, one down the middle of every macro and
of every gap between macros. The chip's M9 or upper grid joins them anywhere along their
length.

On the workload run the block draws 81.9 mW at the typical corner, 117 mA on each rail.
By the instance power of that run, booked to the nearest strap, a strap carries about
5 mA on average and up to about 8 mA (the one beside the monitor macro). The block's own
static drop is 5.9 mV (0.84%) at the worst point, with the M9 straps taken as ideal
sources, so of the 2% per rail the chip's grid has 1.16% left down to the M9 straps.

Route-over rules: the block uses every layer from M1 to M9 over its whole outline (signals
on M2 to M7, its mesh on M8 and its straps on M9), so the chip routes nothing over it. The
LEF abstract obstructs M1 to M9 over the whole outline, and the chip reaches the supplies
only at the M9 strap pins, which it joins with M9 straps of the same pitch running into
the block's edges.

Clocks
------

``clk`` (900 MHz) and ``bus_clk`` (800 MHz) are asynchronous to each other, and no path
joins them. Each enters at the north edge and drives its own tree. The insertion delays
below are the arrivals at the register clock pins with the grade's late derates, from the
clock-level report of the final layout, and the chip's clock tree should balance the
block's registers against them.

=========  ======  ===================  ==================  ==========================
Clock      Corner  Registers            SRAM clock pins     Mean arrival (sign-off)
=========  ======  ===================  ==================  ==========================
``clk``    SS      292.6 to 324.8 ps    296.4 to 315.9 ps   290.8 ps
``clk``    FF      175.5 to 192.1 ps    180.3 to 193.3 ps   177.1 ps
bus_clk    SS      178.0 to 181.1 ps                        168.8 ps
bus_clk    FF      109.0 to 112.3 ps                        106.8 ps
=========  ======  ===================  ==================  ==========================

The sign-off command takes the mean arrival without derate, and the hand-off SDC adds it
to the port delays, so the port budgets below count from the mean clock arrival inside
the block. Skew over all ``clk`` sinks is 32.2 ps at SS and 17.9 ps at FF. The trunks run
on M6 and M7 (99.3% of their routed length), and only the last level's nets use lower
layers.

Reset
-----

Only the main domain has a reset. ``rst_n`` is asynchronous and must stay low for at
least 16 ``clk`` cycles, with ``clk`` running. It passes a two-flop synchronizer, so the
block enters and leaves reset two to three cycles after ``rst_n`` changes. After the
reset ends, the block spends 2,048 cycles writing every set invalid and then returns its
8 request credits, one pulse a cycle. During reset and initialization ``req_credit``,
``rsp_valid`` and ``bank_valid`` stay low. The mesh stop and the data bank must be reset
with the block. The mesh stop returns response credits only after it has seen the first
``req_credit`` pulse. The data bank forgets any command that it has not taken and every
hold behind an earlier fill, since a fill after initialization can take the same set and
way again with the same ``bank_txn``. The bus registers have no reset, and ``rst_n``
never reaches them.

Obligations of the neighbours
-----------------------------

The mesh stop sends a request flit only when it holds a credit (8 after
initialization), at most one a cycle, and returns one ``rsp_credit`` pulse for each
response buffer that it frees. It has at most 255 response buffers. The data bank takes
a command when ``bank_ready`` is high in the cycle ``bank_valid`` is high, and must keep
the order of commands to one set and way: a command that reaches a set and way before
an earlier ``FILL`` or ``FILL_EVICT`` to it has written its data (matched by
``bank_txn``) must be held until that data is written, while commands to other sets and
ways go on. The block does not wait for fill data. Both neighbours are reset with the
block, and the data bank then forgets any command that it has not taken and every hold
behind an earlier fill (see Reset).

The port budgets are the share of the cycle that the block leaves to the outside,
counted from the mean clock arrival inside the block:

========================  ==================  ============  ============================
Interface                 Ports               Clock         Outside may use, input and
                                                            output
========================  ==================  ============  ============================
mesh request, response    ``req_*``,          ``clk``       445 ps of 1,111 ps
                          ``rsp_*``
data bank                 ``bank_*``          ``clk``       390 ps of 1,111 ps
I/O bus                   ``bus_*``           ``bus_clk``   625 ps of 1,250 ps
scan, functional mode     ``scan_in``,        own chain's   40% of the period
                          ``scan_out``        clock
========================  ==================  ============  ============================

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driving it and every output with a
5 fF load, and with a minimum delay of 0 outside, so the block meets hold at its ports
without any delay from the neighbours.

Scan
----

Every flop is a scan flop, on 16 chains that never mix clocks. Chains 0 to 13 are on
``clk`` with 941 or 942 flops each, and chains 14 and 15 are on ``bus_clk`` with 576
each. ``scan_in[n]`` and ``scan_out[n]`` are chain n's ends. Shift runs at 100 MHz on
both clocks, so loading the longest chain takes 9.4 us. The scan flops pass their data
inverted, and a chain of odd length ends on an inverter, so no chain inverts its
pattern as a whole. ``scan_en`` is high for shift and is also the test enable of every clock
gate. In the shift-mode SDC it may arrive up to 4 ns after the clock edge at 100 MHz,
and the scan ports may use 40% of the shift period outside the block.

Timing views
------------

The flat views are the netlist, the SPEF (extracted as the sign-off extracts it, so one
file serves both corners) and a plain SDC for each mode and corner:
``giglio_llc_func.sdc`` and ``giglio_llc_shift.sdc`` for the slow corner,
``giglio_llc_func_fast.sdc`` and ``giglio_llc_shift_fast.sdc`` for the fast one. A port
delay there holds the block's clock arrival at that corner, which is why each corner has
its own file. Together they give the sign-off's worst slacks to the picosecond.

The timing model (``giglio_llc_slow.lib``, ``giglio_llc_fast.lib``), each written in a
session of its own, covers the functional mode, and ``scan_en`` keeps its arcs. Shift
timing is best read from the flat views with the shift SDC. The model's setup agrees with
the flat views within 3.4 ps on every port group, and its hold within 1 ps except on the
mesh request inputs, where it is pessimistic: ``req_flit`` hold reads 8 ps worse at the
slow corner and 6 ps worse at the fast one, and single bits up to 26 ps (run record
"Hand-off views agree with the final layout"). A chip that closes hold against the model
there spends a few hold buffers that the flat views show it does not need.
The SRAM macros have a typical Liberty view only. The sign-off and the views time them
with that view and the grade's macro derates (1.144 late, 0.90 early), so every figure
that rests on an SRAM path is an estimate.

Power
-----

On the testbench's workload run the block draws 81.9 mW at the typical corner: 27.4 mW
in the cells (clock tree 3.9 mW, flops 7.8 mW, logic 15.7 mW) and 54.5 mW in the macros,
which is their Liberty power (2.6 mW for each tag macro and for the monitor macro) plus
the specification's allowance of 1.5 mW for each tag macro and 3 mW for the monitor.
Leakage at the typical corner is 1.7 mW, almost all of it in the macros' views.

Release 1.1 (ECO 1)
-------------------

Release 1.1 adds the tag parity error log and spare-cell clusters, made as an ECO on the
release 1.0 layout ("Giglio-LLC specification", ECO 1). Its views come from the ECO's
layout and keep the release's names; ``make eco-handoff`` writes them to
``build/eco1/handoff/``. Every figure below comes from the release 1.1 run of record
(run record "Release 1.1 sign-off from a fresh clone"). For the chip:

- Outline, pins, pin order, layers and supplies are unchanged. The sign-off command's
  frozen check held pins, pin order, outline, placement and the clock tree against the
  release 1.0 layout; no released cell moved or changed size, and only the cells that the
  ECO lists were removed. The LEF abstract and ``giglio_llc.pins`` are the same as in
  release 1.0.
- Registers: ``ERR_COUNT`` (0x06) and ``ERR_LOG`` (0x07) ("Giglio-LLC interface",
  Configuration registers). In release 1.0 both addresses were unknown: a read answered
  with the error flag and data 0. Firmware written for 1.0 that probes them now reads the
  count and the log without the error flag. No other request or port behaves otherwise.
- Clocks: the ECO hung 216 new flops on existing leaves (52 of the log, 164 spare), so
  the tree's levels and buffers are those of release 1.0. ``clk`` reaches its registers
  at 293.0 to 324.7 ps at SS (release 1.0: 292.6 to 324.8) and 175.7 to 192.1 ps at FF
  (175.5 to 192.1); the SRAM clock pins at 296.4 to 315.9 ps at SS and 180.3 to 193.4 ps
  at FF (193.3). ``bus_clk`` reaches its registers at 178.1 to 181.9 ps at SS and 109.1
  to 112.7 ps at FF (release 1.0: 178.0 to 181.1 and 109.0 to 112.3). Skew over all
  ``clk`` sinks is 31.7 ps at SS and 17.6 ps at FF (32.2 and 17.9). The earliest ``clk``
  register is now a spare flop beside its leaf buffer. The mean arrivals that the
  hand-off SDC adds to the port delays moved by 0.9 ps for ``clk`` (earlier) and 0.5 ps
  for ``bus_clk`` (later) at SS. The chip's tree needs no change.
- Scan: still 16 chains on the same ports, now 14,555 flops. The ``clk`` chains hold 942
  to 962 flops and the ``bus_clk`` chains 602 and 606, so loading the longest chain at
  100 MHz takes 9.6 us (9.4 us in release 1.0). Test patterns made for release 1.0 do not
  fit release 1.1.
- Timing: the port budgets are unchanged. Sign-off setup slack is +55.1 ps at SS
  (release 1.0: +61.6 ps) and hold +7.3 ps at FF (+8.9 ps), the latter on a scan hop from
  a spare flop into a chain flop.
- Power: on the same workload run the block draws 82.3 mW at the typical corner (81.9 mW
  in release 1.0): flops 8.1 mW (7.8), clock tree 3.9 mW, logic 15.7 mW and the macros
  54.5 mW as before. Leakage stays at 1.7 mW, and the block's static drop at 5.9 mV
  (0.84%).

Release 1.2 (ECO 2)
-------------------

Release 1.2 adds the partition of the logged request to ``ERR_LOG``, made in metal only
on the release 1.1 layout with its spare cells ("Giglio-LLC specification", ECO 2). Its
views come from the ECO's layout and keep the release's names; ``make eco2-handoff``
writes them to ``build/eco2/handoff/``. Every figure below comes from the ECO 2 record
run (run record "ECO 2 in metal only: mapping and first layouts"). For the chip:

- Register: ``ERR_LOG`` (0x07) bits [30:28] hold the partition ID of the logged request
  ("Giglio-LLC interface", Configuration registers). In release 1.1 they read 0. They
  still read 0 while the log is empty, after reset and after a clear, so firmware
  written for 1.1 that masks them sees no change. No other register, port, response or
  latency changes.
- Outline, pins, pin order, layers, supplies and the grid are unchanged, and so is every
  cell and its place, the fill included. The sign-off command's frozen check held base
  layers, placement, clock tree, pins, pin order and outline against the release 1.1
  layout with no exception, and M6 to M9 with V5 to V8. The LEF abstract and
  ``giglio_llc.pins`` are the same as in release 1.1.
- Masks: only M1 to M5 and V1 to V4 change (40 nets, 441 um of wire added). A chip
  that holds release 1.1's base layers and upper metals takes release 1.2 with new
  masks for those nine layers only.
- Clocks: no flop was added or moved, so the tree is release 1.1's. ``clk`` reaches its
  registers at 293.0 to 324.7 ps at SS and 175.7 to 192.1 ps at FF, and ``bus_clk`` at
  178.1 to 181.9 ps and 109.1 to 112.7 ps, as in release 1.1; skew over the ``clk``
  sinks is 31.8 ps at SS and 17.6 ps at FF (31.7 and 17.6).
- Scan: the same 16 chains and 14,555 flops in the same order. Three spare flops now
  hold the field and capture its next state instead of 0, so the expected responses of
  test patterns made for release 1.1 change at those flops and at what they feed.
- Timing: the port budgets are unchanged. Sign-off setup slack is +49.1 ps at SS
  (release 1.1: +55.1 ps), on the log's own paths, and hold +7.9 ps at FF (+7.3 ps).
- Power: 82.3 mW at the typical corner on the same workload run (82.3 mW in release
  1.1), leakage 1.7 mW, and the block's static drop 5.9 mV (0.84%).


Release 1.3 (the 1.0 GHz grade)
-------------------------------

Release 1.3 is the same slice as a faster part: release 1.2's function laid out anew
for ``clk`` at 1.000 ns on the same outline ("Giglio-LLC specification", Release 1.3).
Its views come from its own layout and keep the block's names; ``make grade-handoff``
writes them to ``build/1ghz/handoff/``. Use them, not the block's, for a chip that takes
the 1.0 GHz part: the GDS, LEF abstract, scan-inserted netlist, ``giglio_llc_slow.lib``
and ``giglio_llc_fast.lib`` (each written in a session with only its corner loaded),
SPEF, the hand-off SDC of each mode at each corner and the trunk-layer report. Every
figure below comes from the grade's sign-off of record (run record "The 1.0 GHz grade").
For the chip:

- Outline, pins, pin order, layers and supplies are the block's. The sign-off
  command's frozen check held pins, pin order and outline against release 1.2's layout,
  and ``giglio_llc.pins`` is the block's file, so the chip's floorplan takes either part.
- Port budgets at 1.0 GHz, counted from the mean clock arrival as before:

  ========================  ==================  ============  ==========================
  Interface                 Ports               Clock         Outside may use
  ========================  ==================  ============  ==========================
  mesh request, response    ``req_*``,          ``clk``       400 ps of 1,000 ps
                            ``rsp_*``
  data bank                 ``bank_*``          ``clk``       350 ps of 1,000 ps
  I/O bus                   ``bus_*``           ``bus_clk``   625 ps of 1,250 ps
  scan, functional mode     ``scan_in``,        own chain's   40% of the period
                            ``scan_out``        clock
  ========================  ==================  ============  ==========================

- Clocks: the mean ``clk`` arrival at the registers is 294.4 ps at SS and 180.7 ps at
  FF by the sign-off command (release 1.2: 291.0 and 177.3), within 3.4 ps of the
  block's at both corners, so the chip's tree needs no change. The project's
  ``clock_arrival`` check, on its own extraction, gives 2.7 ps at every register and
  5.2 ps (SS) and 6.8 ps (FF) at the port registers against release 1.2 measured the
  same way. ``bus_clk`` reaches its registers at 166.5 ps (SS) and 106.5 ps (FF).
  Skew over the ``clk`` sinks is 43.1 ps at SS and 23.2 ps at FF, the insertion delay
  329.3 ps and 199.8 ps, and 99.4% of the trunks lie on M6 and M7.
- Timing: setup slack +47.5 ps at SS and hold +4.9 ps at FF. The tightest hold is on
  the ``scan_in`` inputs, so a chip that drives them from its own scan logic must keep
  the block's minimum delay of 0 there. The slow timing model gives ``req_valid`` 5.9 ps
  less setup and hold slack than the flat views, which is safe for the chip; the fast
  model and every other port agree within 5 ps.
- Scan: 16 chains of 14,558 flops, 164 of them spare flops that stand in the spare
  clusters on ``clk``; the longest chain holds 958 flops. The chain order differs from
  the block's, so test patterns are made for the grade's own netlist.
- Power: 87.8 mW at the typical corner on the block's workload with ``clk`` at 1.0 ns
  (the block: 82.3 mW at 1.111 ns), leakage 1.75 mW, and the block's own static drop
  7.6 mV (1.08%), so the chip's grid has 0.92% of the 2% left down to the M9 straps.

Release 1.4 (the 2 MB derivative)
---------------------------------

Release 1.4 is a block of its own for the part with 2 MB slices: ``giglio_llc_2m``,
release 1.2's function at 16 ways ("Giglio-LLC specification", Release 1.4). Its views
come from its own layout and are named after it; ``make d2m-handoff`` writes them to
``build/2m/handoff/``: the GDS, LEF abstract, scan-inserted netlist,
``giglio_llc_2m_slow.lib`` and ``giglio_llc_2m_fast.lib`` (each written in a session
with only its corner loaded), SPEF, the hand-off SDC of each mode at each corner, the
pin order ``giglio_llc_2m.pins`` and the trunk-layer report. Every figure below comes
from the derivative's sign-off of record (run record "The 2 MB derivative"); the
release 1.4 run from a fresh clone rebuilt the same layout byte for byte and gave the
same figures (run record "Release 1.4 sign-off from a fresh clone"). For the chip:

- Outline: 506.52 x 260.82 um (die), core inset 2.16 um, against the block's 390.42 x
  260.82 um. The height, the west and east edges and every bus pin are the block's:
  the 2,304 ``bus_*`` pins stand at the block's offsets and layers (own check
  ``bus_pins``), so the I/O fabric's neighbours take either block unchanged.
- Pins on the north and south edges keep the block's order and edge (the sign-off
  command's frozen check against release 1.2's layout) and are spread over the new
  width: ``clk`` at 253.26 um from the west corner on the north edge, ``bus_clk`` at
  239.00 um above the bus column. The places are in ``giglio_llc_2m.pins``.
- Macros: 16 ``fakeram7_2048x39`` and one ``fakeram7_256x256``, 17 in all, every one on
  ``clk``.
- Ports, clocks, modes and port budgets are the block's.
- Registers: ``ERR_LOG`` holds its ways at [27:12], ``FIXED`` its enable at bit 5 and the
  quota in [4:0], ``QUOTA`` [4:0], and ``HITS`` fills 0x80 to 0xFF ("Giglio-LLC
  interface", The 2 MB derivative). Firmware written for the block must read the way
  count from the part and use these layouts; the other registers are unchanged.
- Clocks: the mean ``clk`` arrival at the registers is 265.9 ps at SS, 206.0 ps at TT
  and 175.0 ps at FF by the sign-off command (release 1.2: 291.0 ps at SS and 177.3 ps
  at FF), so a chip that takes the derivative balances its tree to these figures, not
  the block's. ``bus_clk`` reaches its registers at 140.5 ps (SS) and 95.1 ps (FF). Skew
  over the ``clk`` sinks is 40.6 ps at SS and 26.6 ps at FF, the insertion delay
  300.1 ps and 196.4 ps, and 99.3% of the trunks lie on M6 and M7. The tree's buffers
  are SLVT, and 28 clock gates have 33 copies that synthesis did not write.
- Timing: setup slack +120.4 ps at SS and hold +5.8 ps at FF. The tightest hold is on
  the ``req_flit`` inputs (``req_flit[27]`` into the request's last-tag register), so the
  mesh stop must keep the block's minimum delay of 0 there. The slow timing model gives
  ``req_valid`` 5.2 ps less hold slack than the flat views, which is safe for the chip;
  the fast model and every other port agree within 5 ps.
- Scan: 16 chains of 17,992 flops, 202 of them spare flops in the spare clusters on
  ``clk``; the longest chain holds 1,203 flops. Test patterns are made for the
  derivative's own netlist.
- Power: 107.4 mW at the typical corner on the block's workload (the block: 82.3 mW), of
  which the 17 macros take 70.9 mW. The cells are 87.4% RVT, 6.7% LVT and 5.8% SLVT.
  Leakage is 2.36 mW at TT by the sign-off command,
  and 2.34 mW at TT and 3.27 mW at SS by ``make leakage`` (SLVT 0.82 mW of it at SS). The
  static drop for the IR limits (1.5 mW for each tag macro, 3 mW for the monitor, 27 mW
  of macros in all) is 8.6 mV (1.22%), so the chip's grid has 0.78% of the 2% left down
  to the M9 straps.

Release 1.5 (ECO 3)
-------------------

Release 1.5 changes one register's next state in the monitor's configuration block on
each delivered layout, as ECO 3 ("Giglio-LLC specification", ECO 3): an accepted
``EPOCH_LEN`` write whose access falls in an epoch's end cycle now answers with the new
epoch bit. Its three layouts are release 1.2's, the 1.0 GHz grade's and the 2 MB
derivative's, with two cells added on fill to each of the first two and eight (four of
them repair buffers) to the derivative's, and one removed from each. Their views keep the
names of the layouts they edit; ``make eco3-handoff``, ``grade-eco3-handoff`` and
``d2m-eco3-handoff`` write them to ``build/eco3/handoff/``, ``build/1ghz_eco3/handoff/``
and ``build/2m_eco3/handoff/``. Every figure below comes from the ECO 3 record runs (run
record "ECO 3: the epoch bit of an EPOCH_LEN write in the end cycle"). For the chip:

- Responses: the only change at the ports is the epoch bit (bit 57) of an accepted
  ``EPOCH_LEN`` write that meets an epoch end in its access cycle. Releases 1.0 to 1.4
  answer it with the old bit although the end stands; firmware or a reference model that
  counts epochs by the bits sees that end one request late there. No register, latency
  or other response changes.
- Outline, pins, pin order, layers, supplies and the grid are unchanged, and so are the
  pin files. Release 1.2's LEF abstract is byte for byte the same after the ECO; the
  other two were not compared. The sign-off command's frozen check held pins, pin order,
  outline, placement and clock tree against each start layout, with the one removed
  cell of the old cone as its only exception. No cell moved or changed size, no spare
  cell was used, and the base layers change only where the new cells stand.
- Clocks: no flop was added, so each tree is its layout's. The mean ``clk`` arrival by
  the sign-off command is 291.0 ps (SS) and 177.3 ps (FF) on release 1.2's layout,
  294.4 and 180.7 ps on the grade's and 265.9 and 175.0 ps on the derivative's, as
  before.
- Scan: the same chains and flops in the same order. The epoch bit's register takes a
  new next state, so the expected responses of test patterns change at that flop and at
  what it feeds.
- Timing and power, by layout:

  ===========================  ==========  =========  ============  ============  ========
  Layout                       Setup (SS)  Hold (FF)  Before ECO 3  Power (TT)    IR drop
  ===========================  ==========  =========  ============  ============  ========
  release 1.2, 1.111 ns        +49.1 ps    +7.9 ps    +49.1, +7.9   82.3 mW       0.84%
  1.0 GHz grade, 1.000 ns      +47.5 ps    +4.9 ps    +47.5, +4.9   87.8 mW       1.08%
  2 MB derivative, 1.111 ns    +120.4 ps   +5.5 ps    +120.4, +5.8  107.4 mW      1.22%
  ===========================  ==========  =========  ============  ============  ========

Release 1.6 (ECO 4 on the 1.0 GHz grade)
----------------------------------------

Release 1.6 replaces the grade's ECO 3 layout ("Giglio-LLC specification", ECO 4). On
that layout, and on the grade's release 1.3 layout, ``clkbuf_leaf_159_clk/A`` had 61.0 ps
of slew at SS by the sign-off command's parasitics, over the 60 ps that the grade's
constraints set on clock paths. In the ECO 4 layout ``clkbuf_leaf_65_clk``, which drives
that pin, is the SLVT buffer of the same outline and pins, and the pin has 57.5 ps; the
worst clock pin at FF has 50.2 ps. ``make grade-eco4-handoff`` writes the grade's views
to ``build/1ghz_eco4/handoff/``, with the block's names; use them in place of the
grade's ECO 3 views. Every figure below comes from the ECO 4 record run (run record
"ECO 4: clock-tree slew on the 1.0 GHz grade"). For the chip:

- Function, ports, timing budgets, outline, pins, pin order, layers, supplies and grid
  are those of the grade's ECO 3 layout, and its netlist differs only in that cell's
  master. The sign-off command's frozen check held pins, pin order, outline, placement,
  clock tree and every wire, via and fill cell on M1 to M9 against the ECO 3 layout,
  with the buffer as the only exception, so only the threshold implant masks change,
  under that cell.
- Clocks: the buffer's four branches (three leaf buffers and one SRAM clock buffer) are
  clocked about 5 ps earlier at SS. The mean ``clk`` arrival by the sign-off command
  stays 294.4 ps (SS) and 180.7 ps (FF); skew over the ``clk`` sinks is 43.1 ps at SS
  and 21.9 ps at FF, and the insertion delay 329.3 and 198.4 ps (the own extraction).
- Timing and power: setup slack +47.5 ps at SS, hold +5.1 ps at FF (ECO 3: +4.9 ps),
  87.8 mW at the typical corner, static drop 7.6 mV (1.08%).
- Scan: the same chains, flops and order as the ECO 3 layout.

What was not checked
--------------------

- Antennas: the ASAP7 kit has no antenna rules, so the sign-off command reports the
  check as not applicable.
- SRAM timing at SS and FF rests on the macros' typical view with the grade's derates.
- DRC is judged against the kit's deck, which also flags classes of marker that every
  stock ASAP7 block has. The sign-off counts none beyond those.
- The sign-off's checks of frozen placement, rebuilt levels, fault coverage and the
  lock of lower levels do not apply to one flat block.
- No test patterns are delivered. The chains were shifted in simulation through every
  flop, but no ATPG was run.
