Giglio-LLC specification
========================

Giglio-LLC is the tag pipeline of one 1.5 MB slice of the server processor's last-level
cache, one of 32 slices. It looks up 2,048 sets by 12 ways (64-byte lines), keeps each
line's coherence state, owner partition and age, picks victims under per-partition way
quotas, and runs the utility monitor and allocator that set those quotas. The data
arrays are a separate neighbor block on the south side. Two 576-bit I/O bus registers
cross the block from west to east on their own clock and have no other connection to it.

The block is one flat level on ASAP7, closed at 900 MHz at SS, 0.63 V, 100 C under the
ten-year, always-on grade. It has 73,732 placed cells and 13 SRAM macros. Every
port, flit, register and ordering rule is fixed in "Giglio-LLC interface", which this
page does not repeat. Here we explain how the block meets that contract and why it is
laid out and clocked as it is.

Structure
---------

A request flit from the mesh stop is registered at the north edge and waits in the
request queue, or goes straight to issue when the queue is empty. Issue sends one tag
operation per clock down to the 12 tag macros, which stand in one row across the block.
Each way has a slice of logic in the channel beside its macro. The slice compares its
own tag and sends only a short summary north, where the victim search picks the way. The
response goes back to the mesh stop from the north band, and the bank command leaves
from the south band toward the data arrays.

=====================  ==================  ============================================
Unit                   Place               Work
=====================  ==================  ============================================
request port, queue    north band          flit register, 8-entry queue, credits
issue                  north band          slot choice, hazard checks, config drain
way slice (12)         way channels        address and write registers, read register,
                                           forwarding, tag compare, parity, age buffer
victim search          north band          counts, quota compare, oldest candidate
response               north band          response queue and credit counter
bank command           south band          command queue and port register
utility monitor        monitor channel     shadow read, partial-tag compare,
                                           move-to-front, write-back buffer
counters, allocator    north band          hit counters, snapshot, lookahead allocator
configuration          north band          registers of the interface
bus registers          bus column          one register per direction on ``bus_clk``
=====================  ==================  ============================================

Memories
~~~~~~~~

==================  =====  ==========================================  ==============
Macro               Count  Word                                        Size (um)
==================  =====  ==========================================  ==============
fakeram7_2048x39    12     one way: tag 30, state 3, owner 3, age 2,   20.33 x 166.6
                           parity 1
fakeram7_256x256    1      one shadow entry {partition, set[10:6]}:    33.25 x 84.0
                           12 slots of partial tag 16, recency 4,
                           valid 1, and 4 parity bits
==================  =====  ==========================================  ==============

The kit's macros have typical timing views only (218 ps clock to output, 50 ps setup and
hold) and no write mask, so every write is a whole word that the pipeline has just read.
All pins are on one long edge on M4. In the orientation we use, read data is at the top,
write data in the middle, and address, enables and clock at the bottom. Each macro sits
behind a wrapper (``tag_sram``, ``umon_sram``), as do the clock gates (``clock_gate``)
and the reset synchronizer (``sync_2ff``).

Normal operation
----------------

Pipeline
~~~~~~~~

One tag operation enters the pipeline per clock. A slot is a lookup (a read of all 12
ways), a write (a fill, or a state write of a ``WR`` or ``INV`` hit) or idle.

====  =====  ==============================  ==========================================
Edge  Stage  Place                           Work
====  =====  ==============================  ==========================================
1     RX     north band                      flit registered at the port, same-set
                                             compare against the sets in flight
2     IS     north band to channel bottoms   queue bypass or head, hazard check, slot
                                             choice, address and enables registered
                                             beside each macro
3     RAM    macros                          read of all 12 ways
4     RC     channel tops                    read word registered with forwarding, tag
                                             compare, parity, per-way summary
5     V1     north band                      per-partition counts, quota compare,
                                             candidate mask
6     V2     north band                      oldest candidate, victim way, fill words
7     BK     south band                      bank command registered at the port
====  =====  ==============================  ==========================================

A flit on ``req_flit`` in cycle 0 thus has its bank command on the port in cycle 7, one
clock inside the specification's bound of 8. The summary that each way slice sends north
is its valid, hit, owner, age, state and parity-error bits, about ten bits a way. So
about 120 wires reach the victim search instead of the 468 read bits, and the read words
never cross the block.

======  ===========================================================
Clocks  Lookup that finds the request queue empty
======  ===========================================================
7       no hazard
8       same set as the lookup issued in the cycle before
8       the fill buffer is full, counting a place for each lookup
        issued in the four cycles before it (five places in all),
        and a waiting write takes its slot
8       both of the above
======  ===========================================================

The last row holds because the clock of a same-set hold is an empty slot, and a waiting
fill takes it. A lookup gives up at most one slot to fills, and the hold counts as that
slot. The table assumes ``bank_ready`` high, response credits in hand and no
configuration request or reserved opcode in flight.

Throughput follows from the slots. Hit-age writes never take a slot (see below), so a
stream with one fill per three lookups needs four slots for three lookups and reaches 3
/ 4 = 0.75 lookups per clock. The specification asks for 0.72. An aging step writes all
12 ways in one slot, since each way has its own macro.

Replacement
~~~~~~~~~~~

On a miss the victim search applies the rules of "Giglio-LLC interface, Tag state and
replacement" in their order. In short, a partition with quota 0 that owns nothing in the
set does not allocate. Otherwise an invalid way is taken first. A partition under its
quota takes the oldest line of a partition over its quota (or the set's oldest line if
none is over), and a partition at or over its quota replaces its own oldest line. Ages
follow SRRIP with 2-bit ages. A hit sets age 0, a new line starts at 2, and a victim
younger than 3 ages the rest of the set by the difference.

V1 does the heavy part. It matches owners over 12 ways, counts each partition's ways,
compares the counts with the quotas and forms the candidate mask. This is the widest
cone in the block, and it gets the first share of the SLVT budget. V2 picks the oldest
candidate and forms the words of the fill, which are one new word, or 12 when the fill
ages the set.

Hit-age writes
~~~~~~~~~~~~~~

A hit that changes only the age (an ``RD`` hit, or a ``WR`` hit on a line already in M)
does not take a slot. Its new word goes into a buffer of 4 pending writes in the way's
slice and is written when that macro is idle, which is an idle slot or a write to
another way. Later lookups see pending entries through forwarding in the slice. This is
what keeps the pipeline at one lookup per clock under a stream of hits.

A state change on a hit (``WR`` on a line not yet in M, ``INV``) is a real write slot,
and its word carries age 0.

Utility monitor
~~~~~~~~~~~~~~~

Set s is sampled for partition p when s[5:0] equals p's sample offset, so each partition
has 32 sampled sets and the monitor holds 8 x 32 = 256 shadow entries, one macro word
each. On a sample, the monitor channel reads the entry, finds the partial tag and its
recency r, moves the tag to the front and writes the entry back. Only the result
(partition, recency, hit) goes north, where hit counter (p, r) adds one. The counters
are 8 x 12 flops of 16 bits. A sample needs two macro accesses, a read and a write-back,
so the channel keeps a two-entry write-back buffer with forwarding, which drains in
clocks with no sampled read. Each shadow entry also has a valid flop beside the macro
(256 flops), so a partition's 32 entries can be emptied in one clock. The exact update
rule is in "Giglio-LLC interface, Utility monitor".

Allocator
~~~~~~~~~

At each epoch end the counters are copied to a snapshot and halved, and the allocator
starts. It runs the lookahead algorithm of "Giglio-LLC interface, Epochs and the
allocator" sequentially, one cross-multiplied compare (g x k' against g' x k) per clock,
so it needs no divider. A round takes at most 8 partitions x 12 values of k = 96
compares, and there are at most 12 rounds, which is 1,152 compares and about 1,300
clocks with each round's overhead. The shortest epoch is 4,096 clocks, so a run always
ends before the next epoch end. The new quotas are installed together when the run ends.

Configuration
~~~~~~~~~~~~~

``CFG_WR`` and ``CFG_RD`` are held at IS until every earlier request has passed V2, and
then take effect in request order. The drain costs at most a few clocks and
configuration is rare, so the latency bound is stated without it. A reserved opcode is
held in the same way and is left out of the bound as well.

Special cases
-------------

Same-set lookups
~~~~~~~~~~~~~~~~

A lookup directly behind one to the same set is held one clock at IS. The earlier
lookup's V2 result (victim way, its new word, an aging step, a hit's age and state) is
then forwarded into the later one's V1 input, and a same-line compare lets the later one
hit the line that the earlier one installs. Without the hold, the later lookup would
reach V1 in the clock in which the earlier one is still at V2, and the earlier result
would have to pass both stages in one cycle. Lookups further apart need no hold, because
writes that are decided but not yet in the macros are forwarded into RC. So back-to-back
misses to one set see each other's victims, and the second one still meets the bound
with 8 clocks.

The same-set compare is made at RX against the sets in flight, not at IS, because IS
already spends about 200 ps on the wire to the far channel bottoms (see Timing budget).

Age buffer rules
~~~~~~~~~~~~~~~~

A pending age entry must never undo a later write. Any write to a set and way, a fill or
a state write, retires that way's pending entries for that set whose update its word
already includes. An entry made after a pending write's word was formed drains only
after that write. For example, ``RD X`` hits way 4 and buffers age 0 while other-set
lookups keep macro 4 busy. ``WR X`` then writes state M with age 0 into way 4 and
retires the entry, so the old state E never comes back.

A hit that finds its way's buffer full loses its age update. The response carries the
age-update-dropped flag and the drop count adds one, so the reference model stays exact.

Fills
~~~~~

Misses and state writes wait in a fill buffer of five places, with forwarding, and take
slots that no lookup wants. A write is known only at V2 and nothing stalls after issue,
so issue keeps a place for every lookup from IS to V1. A request that finds the queue
empty issues ahead of waiting writes unless the fill buffer is full, counting a place
for each lookup issued in the four cycles before it (five places in all), and a waiting
write then takes its slot, as in the latency table. So one waiting fill can cost a
lookup a clock, but no lookup waits twice, and the bound of 8 clocks and the 0.72
lookups per clock hold.

Bank ordering against fill data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``FILL`` makes the way the new line's at once, but its memory data arrives at the bank
later. A ``READ`` of that line two clocks afterwards, or a later fill that evicts it,
can reach the bank first. The data bank holds any command to a set and way until the
earlier ``FILL`` or ``FILL_EVICT`` there has its data, matched by ``bank_txn``, and
keeps taking commands for other sets and ways meanwhile. The block does not wait for
fill data. Waiting here would cost throughput and break the latency bound for every hit
after a miss. The rule is part of the contract in "Giglio-LLC interface, Bank command".

Tag parity errors
~~~~~~~~~~~~~~~~~

A parity error in any of the 12 ways read makes the request an error. The response has
the error flag and no hit, nothing is allocated, no tag word is written, no age update
is buffered and no bank command is sent. The bad word is never rewritten by such a
request, so every later lookup of that set is an error too, until a reset. The outcome
does not depend on which way holds the bad word, so the testbench can predict it
exactly. The ``ERR_INJECT`` register makes the next fill write its word with the parity
bit inverted, so the testbench can create the case.

Monitor write-back room
~~~~~~~~~~~~~~~~~~~~~~~

The monitor never holds a lookup. At issue the write-back buffer's room is counted
together with the samples already in flight, and a sample that would find no room is
skipped. Its response carries the sample-skipped flag, the skipped-sample count adds
one, and the monitor and counters are left as they were. A stream of one partition
through its own sampled sets (a stride of 64 sets) makes every lookup a sample. Holding
lookups for the monitor would halve such a stream, while skipping loses only statistics.

A sample-offset write empties the partition's 32 shadow entries by clearing their valid
flops in one clock, and drops that partition's pending write-backs, so a stale entry can
neither count a hit nor be written back.

Epoch end and quota install
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither stops issue. The epoch end takes effect at the monitor's update point, the stage
where the hit counters are incremented. A sample that passes it before the epoch end is
in the snapshot, and a later one is not. The quota install takes effect at the victim
search (V1), and every lookup uses the quotas that stood when it passed V1. Responses
carry the epoch bit and the quota generation bit as they stood at those two points, so
the reference model knows the order without the pipeline draining. Draining for these
events would put a lookup that arrives at the wrong moment past the 8-clock bound.

A configuration access to the monitor takes effect in its access cycle. The end is
decided a cycle ahead, so in the end cycle an access comes before the end: a read
returns the old count and counters, and a ``FIXED`` write is latched by this end's
allocator run. An accepted ``EPOCH_LEN`` write in that cycle is the exception. The end
stands and the write restarts the count behind it, so from release 1.5 it carries the
new epoch bit, and the next end follows one new length after it.

Fixed quotas
~~~~~~~~~~~~

The fixed-quota settings are latched at each epoch end, and the allocator run that
follows uses only the latched copy. A ``FIXED`` write that arrives during a run leaves
that run alone. It is latched at the next epoch end and reaches the active quotas with
the install that ends that epoch's run. A run therefore always works from one consistent
set of fixed quotas, and the reference model knows which set by the epoch bit.

Stalls
~~~~~~

Issue stops when the response queue and the bank command queue lack room for everything
in flight, so a low ``bank_ready`` or a lack of response credits never drops a result.
``bank_ready`` is used in the south band only. Issue sees the queue's room one clock
later, and the count of operations in flight allows for that clock.

Reset
~~~~~

Only the main domain has a reset. ``rst_n`` is synchronized by two ``clk`` flops, so the
raw reset reaches only the synchronizer, and every other flop resets synchronously.
``rst_n`` must stay low for at least 16 ``clk`` cycles. The synchronizer adds two to
three cycles at each end, so the internal reset is asserted for at least 15 cycles. One
edge of it would clear every flop, so the margin is wide. A reset in mid-traffic
abandons every request in flight, and ``rst_n`` resets the mesh stop's end of both links
and the data bank as well. A credit cannot be lost across the reset, because the mesh
stop returns no response credit until it has seen the first ``req_credit`` pulse, and
that pulse comes only after the 2,048-cycle initialization. Initialization writes every
set invalid in all 12 ways and clears the shadow valid flops, then returns the request
credits. The bank must drop every hold behind an earlier fill at the reset, since a
fill after initialization can take the same set and way again with the same
``bank_txn``.

The bus registers have no reset. A reset of the main domain alone never touches the bus,
and while the fabric is in reset it drives its own idle word, which passes like any
other. The two domains share no signal. The states after reset are listed in "Giglio-LLC
interface, Reset and initialization".

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 3:2 with its long edges north and south. It is sized from
the first full-size synthesis at 53% utilization (cells, taps and macros over the core)
and then fixed. With C the cell area, T the tap area and M the macro area,

    core area A = (C + T + M) / 0.53,  width W = sqrt(1.5 A),  height H = A / W

each rounded up to whole sites and rows. The macros give

    M = 12 x 20.33 x 166.6 + 33.25 x 84.0 = 40,644 + 2,793 = 43,437 um2

With the estimate of 8,700 um2 for cells (taps, at 0.03 um2 each, add a few hundred and
are inside the estimate's error), A = 52,137 / 0.53 = 98,400 um2, so the core is about
384 x 256 um. The macro row needs 373.3 um across (next table), so the width cannot fall
below that. This floor binds only if C + T comes out under about 5,800 um2, and the
height then shrinks instead of the width.

With the die 3:2 and a margin m of four rows (2.16 um) on each side, the core height is
H = (-m + sqrt(m^2 + 6A)) / 3, rounded up to a row pair (0.54 um), and the width A / H,
rounded up to ten sites (0.54 um). The frozen netlist gives

    C = 8,759.7 um2 (scan flops in place),  T = 277.0 um2 (9,500 taps),  M = 43,436.7 um2
    A = 52,473.4 / 0.53 = 99,006 um2,  H = 256.19 -> 256.50 um,  W = 385.99 -> 386.10 um

and so the fixed outline:

=================  ======================================  ==========
Outline            Corners (um)                            Area (um2)
=================  ======================================  ==========
die                (0, 0) to (390.42, 260.82)              101,829
core               (2.16, 2.16) to (388.26, 258.66)        99,035
=================  ======================================  ==========

Since RTL freeze these are numbers in the floorplan settings (DIE_AREA and CORE_AREA), not
a result of the netlist, so the neighbours can plan around them: the floorplan script
stops if they leave the site or row grid or cannot hold the macro row, and the floorplan
check fails unless the placed design's die and core equal them to the database unit. The
limits hold the die area at 101,830 um2 at most. A rebuild from the frozen netlist gave a
floorplan database identical to the one derived from the utilization (run record
"Sign-off of record from a fresh clone").

Macro row
~~~~~~~~~

The 12 tag macros form one row. They stand in facing pairs, mirrored (orientations S and
FS), so that each pair's pins face one shared channel and the read-data pins are at the
top, toward the north band. The monitor macro stands at the east end of the row,
top-aligned, with its pins facing west into its own channel. The bus registers and the
``bus_clk`` tree sit in a column at the centre of the tag row, between ways 5 and 6.

==========================  =====
Across the row              um
==========================  =====
12 tag macros               244.0
monitor macro               33.3
6 way channels x 10         60.0
monitor channel             20.0
bus column                  10.0
west and east edge strips   6.0
Total                       373.3
==========================  =====

Against the 384 um core this leaves about 11 um in hand.

A way channel is 10 um wide. Its two macros have 92 signal pins each (39 read, 39 write,
11 address, two enables and the clock), and the channel has 277 M3 and 208 M5 tracks,
485 in all, before the power stacks take theirs. It holds both ways' slices. The address
and enable registers are at the bottom beside those pins, write data in the middle, and
the read registers, compare and age buffer at the top.

The monitor channel is 20 um wide because the monitor macro has 523 signal nets (256
read, 256 write, 8 address, two enables and the clock). A 10 um channel has only 485
vertical tracks, while 20 um gives 971. The channel holds the monitor's read and
write-back registers, the partial-tag compare and the move-to-front logic, so those nets
stay in it and only the sampled result goes north. The 82.6 um of rows below the monitor
macro are free for cells.

The bus column, 10 um wide and 166.6 um tall, holds the 1,152 bus flops (about 420 um2
as SDFHx1) and the repeaters around them. The two edge strips of 3 um hold the port
buffers of the bus pins.

The rows of the way channels, the bus column and the edge strips are 10 um long or less,
shorter than the 14 um that the stock tap command needs beside a macro, so the floorplan
script places their taps itself. Every cell must have a tap within 30 um along both of
its wells.

Bands
~~~~~

The macro row takes 166.6 um of the 256 um height, which leaves 89.4 um. The south band
is 12 um. It holds the bank command queue and port and carries the clock's south trunk.
That is far more area than the queue needs, but the bank pins and the trunk need a
full-width band under the row. The north band has the remaining 77 um, a little less
once the macros' keep-out is taken off. It holds the mesh ports, request queue, issue,
victim search, response, configuration, the monitor's north part, the counters and the
allocator.

The cells fill the rows outside the macros at a low density. The core has 98,400 -
43,437 = 55,000 um2 outside the macros for 8,700 um2 of cells, about 16%, which leaves
room for the repeaters, hold buffers and clock tree that the grade asks for.

Pins
~~~~

The mesh links, the clocks, ``rst_n`` and the scan pins are on the north edge, ``clk``
at its centre and ``bus_clk`` above the bus column. The bank link is on the south edge,
toward the arrays. The bus pins are on the west and east edges, 1,152 on each. The sides
are fixed in "Giglio-LLC interface, Ports".

Bus tracks
~~~~~~~~~~

Each bus bit runs from its west pin to its east pin on M6 over the macro row, with
repeaters only in the channels, the bus column and the edge strips. The row has 166.6 /
0.064 = 2,603 M6 tracks, and the bus needs 1,152 of them, 44%. The channel rails need a
via stack in every row, so their M6 landings block every straight track somewhere. A bit
therefore may change track inside each channel, and over a macro it needs only a track
clear of that macro's own power stacks. Those stacks are few and stand on the same
tracks in every column. The pin-order file is written from the count of free tracks,
gives every bit's track on both edges, and is shared by both neighbors. Bits that do not
fit run over the north band.

Power grid
----------

Cells have M1 and M2 rails. Straps are on M8 (horizontal) and M9 (vertical) only, and
the block's supply pins are its M9 straps. Via stacks join the M9 straps to the rails
and to the macros' M4 power pins.

The limit is a static drop of 2% per rail, which the sign-off command judges at the
typical corner's power and supply (0.70 V), so 14 mV. The M9 pairs stand in every gap of
the macro row and over every macro, at most 27 um apart, and the M8 straps tie them
together every ten row pairs. The pitch is derived from the power that the sign-off
measured on the workload run (run record "Sign-off of record from a fresh clone"):

=================================  ========  =======  ==================================
Load                               Power     Current  Drop that it causes
=================================  ========  =======  ==================================
cells (clock 3.9, flops 7.8,       27.4 mW   39 mA    0.42 uA per um of rail in dense
logic 15.7 mW)                                        logic, 1.1 mV between pairs 27 um
                                                      apart, 0.2 mV in the via stack
tag macro, each (Liberty 2.6 mW    4.1 mW    5.8 mA   0.7 mV along its M4 pins
and the 1.5 mW allowance)
monitor macro (2.6 mW and 3 mW)    5.6 mW    8.0 mA   1.0 mV along its M4 pins
whole block                        81.9 mW   117 mA
=================================  ========  =======  ==================================

A rail is M1 and M2 together, 28 ohm/um, and drops i r L^2 / 8 between straps L apart, so
the estimate is about 2.3 mV at the worst spot. The sign-off found 5.9 mV (0.84%), at a
clock root buffer among the monitor counters in the north band, where the current is
denser than the average the estimate takes. That leaves 8 mV of the 14 mV in hand. Since
the rail drop grows as L^2, the pairs could stand about 1.5 times as far apart before
that spot reached 2%. The block is one flat level, and its M9 straps are its supply
pins, so the drop above them belongs to the chip's grid.

Clocks
------

``clk`` enters at the north edge centre. Its trunk runs on M6 along the north and south
bands and on M7 down the way channels, the monitor channel and the bus column, and only
the last buffer level's nets use lower layers. The M7 trunks reach the macro clock pins
and the address registers at the channel bottoms as well as the read registers at the
top. Skew is 80 ps at most over every ``clk`` sink, the 13 SRAM clock pins included,
because the macros launch the RAM-to-RC paths and capture the IS paths. Insertion delay
is 350 ps at most at each corner, of which we expect about 250 ps to be unshared between
any two flops.

The 350 ps are budgeted by level as below. A path through a clock gate has shorter
trunks, since the tree builder balances the gated branches against the rest. The
measured figures are the latest sink of each kind at the slow corner, from the
clock-level report of the final layout (run record "Sign-off of record from a fresh
clone"). At the fast corner the latest register is clocked at 192.1 ps and the latest
macro at 193.3 ps.

=====================================  ========  ===================  ===================
Level                                  Budget    Latest register      Latest macro
                                                 (behind a gate)
=====================================  ========  ===================  ===================
root buffer, with the wire from        35 ps     32.3 ps              32.3 ps
``clk``
trunks (5 to 7 levels on M6 and M7)    210 ps,   169.4 ps (5)         205.8 ps (7)
                                       175 ps
                                       ahead of
                                       a gate
last level                             35 ps     31.7 ps              29.4 ps
SRAM clock buffer                      50 ps                          48.5 ps
clock gate                             35 ps     34.1 ps
branch behind the gate (two levels)    60 ps     57.2 ps
Total                                  350 ps    324.8 ps             315.9 ps
=====================================  ========  ===================  ===================

A path takes the root, its trunks and the last level, and then either an SRAM buffer
(330 ps in all) or a clock gate with its branch (340 ps), so no path passes 350 ps while
each level keeps its budget. The earliest register is clocked at 292.6 ps, so the skew is 32.2 ps. The
trunks of both paths are within 6 ps of their budget, and the latest register keeps
25 ps of the 350 ps in hand.

``bus_clk`` enters at the north edge above the bus column and stays in that column,
where all its 1,152 flops are.

Clock gates use the kit's ``ICG`` cells behind the ``clock_gate`` wrapper, with their
test enable on ``scan_en``.

Grade and constraints
---------------------

A script reads the installed kit and writes the grade. Each value is the tighter of the
kit's and the grade's, and the grade only ever tightens the kit.

=====================  ===========================  ======================================
Item                   Value                        Why it weighs
=====================  ===========================  ======================================
cell derate            1.05 x 1.04 late, 0.95       costs about 10 ps of flop delay and
                       early, both corners          35 ps on the clock path per stage,
                                                    and since the aging part is late it
                                                    weighs on hold at the fast corner too
SRAM derate            1.10 x 1.04 late, 0.90       the views are typical only, so the
                       early                        macros' 218 ps becomes 249 ps
net derate             1.05 late, 0.95 early        long wires (IS, bus, RC to V1)
clock transition       60 ps                        more and smaller buffer levels inside
                                                    the 350 ps insertion
data transition        120 ps                       long wires need repeaters, and a
                                                    macro output may drive at most about
                                                    250 fF (the kit's 227 ps at 500 fF)
trunk layers           M6 and M7                    the bus holds 44% of the M6 tracks
                                                    over the row, so clock trunks there
                                                    run on M7 down the channels
=====================  ===========================  ======================================

The kit's Liberty allows 320 ps of transition, so both transition values come from the
grade. Constraints are one SDC for each mode (``func``, ``shift``), arranged by clock
and interface. Setup uncertainty is 33 ps and hold uncertainty 8 ps. Port delays are 445
ps for the mesh links, 390 ps for the data-bank link and 625 ps for the bus against
``bus_clk``, with minimum delays of 0. The sign-off command counts port budgets from the
mean clock arrival at the registers, so insertion delay does not come out of them. In
``shift`` both clocks run at 10 ns and every port gets 40% of the period, as the mesh
links have in ``func``. ``rst_n`` is an asynchronous input with ``set_max_delay`` and no
hold check.

Timing budget
-------------

Each stage has

    1,111 - 33 (uncertainty) - 160 (derated clock to output and setup) - 35 (clock path) = 883 ps

of logic and wire, about 880 ps, at SS with the grade. The 160 ps is an RVT ``SDFHx1``
at SS, about 120 ps from clock to output at a moderate load after the 1.092 derate and
about 40 ps of setup. The 35 ps is the difference between late and early derate on about
250 ps of unshared clock tree, 250 x (1.092 - 0.95). SLVT flops would win back part of
the flop delay, but they would take 17 to 21% of the cells out of the 28% SLVT budget,
so flops stay RVT or LVT.

=============  ============================================================================
Path           Budget
=============  ============================================================================
IS             about 200 ps of the 880 ps is the wire from the north band to the far
               channel bottoms (up to about 170 um across and 167 um down), which is why
               the same-set compare moves to RX
RAM to RC      the macro's 218 ps typical clock to output x 1.10 x 1.04 = 249 ps, then
               1,111 - 33 - 249 - 40 - 35 = about 750 ps for forwarding, tag compare and
               parity at the channel top (an estimate, since the macro view is typical only)
RC to V1       up to about 170 um of wire from the end channels to the middle of the
               north band, then owner matching, counts and the quota compare
IS to RAM      a short hop from the registers beside each macro, with the macro's 50 ps
               setup derated to 57 ps
mesh ports     1,111 - 445 - 33 = 633 ps between the pin and its register, less setup or
               clock to output
bank port      1,111 - 390 - 33 = 688 ps from the BK register to the pin, less its
               clock to output
bus, each      625 ps inside the block on each side of the register, less 33 ps of
side           uncertainty and the flop's own delay, for about 190 um of wire on average
               (about 160 um west of the column and 215 um east of it, since the monitor
               is at the east end), in hops of at most 51 um between channels at about
               50 ps each, so 200 to 250 ps of repeated wire
=============  ============================================================================

Scan
----

Every flop is a scan flop. The kit's ``SDFH`` has no asynchronous reset, so every reset
is synchronous. There are 16 chains that never mix clocks. Chains 0 to 13 hold the
``clk`` flops and chains 14 and 15 the ``bus_clk`` flops, which balances them at about
9,150 / 14 = 650 and 1,152 / 2 = 576 flops a chain. Shift runs at 100 MHz on both
clocks, so a load of the longest chain takes about 6.5 us. ``scan_en`` is also the test
enable of every clock gate, and gets its own buffer tree. The chains are stitched by
location after a first global placement.

Budgets
-------

==========================================================  =============
Flops                                                       Count
==========================================================  =============
bus registers, 2 x 576                                      1,152
age buffers, 12 ways x 4 entries x 51 bits                  2,448
(set 11, word 39, valid 1)
hit counters, 8 x 12 x 16                                   1,536
counter snapshot                                            1,536
shadow valid flops                                          256
request queue, 16 entries of one 96-bit flit (as planned)   1,536
read words held to V2, pipeline, response and bank          about 1,800
queues, configuration
Total                                                       about 10,300
==========================================================  =============

At about 0.36 um2 a flop these are about 3,700 um2 of the 8,700 um2 of cells, and the
block as a whole was planned at about 50,000 placed cells.

The first synthesis of the full RTL (16 queue entries) gave 48,405 cells and 14,796
flops in 7,936 um2 of cells. The flops are about 4,500 over the plan. The way slices
hold 6,492 of them, because besides the age buffers each slice keeps its fill-slot
words for forwarding and the words held to V2, and the monitor holds 4,391 with its
write-back buffer and the counter snapshot. Placement adds the bus repeaters, the
``scan_en`` tree and the timing repair, so the placed cell count is well above 50,000
at any queue depth.

The request-queue depth is the main area lever, and the plan accepts 8 to 24 entries.
An entry holds the 60 bits of a flit that the pipeline uses, so a step of 8 entries
moves about 500 flops and 900 cells. Since every depth leaves the block above 50,000
placed cells, the depth is set to 8, the value that comes nearest. Synthesis then gives
47,475 cells and 14,339 flops in 7,690 um2 of cells, and the planned size of the block
is corrected to these figures. The request credits of "Giglio-LLC interface, Link rules"
follow the depth. With 8 entries the testbench's workload run still measures 0.75 lookups per
clock, since the credit loop to the mesh stop is shorter than 8 clocks.

The placed cells of the final layout break down as follows. The counts come from the
cell report that ``make`` writes from the final netlist and DEF (run record "Sign-off of
record from a fresh clone"). Logic is counted in the unit whose registers or macros its
outputs reach, and a cell whose outputs reach several units is counted once as shared.

==============================================  ========  ==========
Placed cells                                    Cells     Registers
==============================================  ========  ==========
way slices (12)                                 15,678    6,516
monitor hit counters                            6,258     3,072
monitor channel and write-back buffer           3,990     840
victim select                                   2,223     281
way allocator                                   2,014     223
request queue                                   1,474     654
bus registers                                   1,152     1,152
response queue                                  1,050     565
monitor configuration                           1,037     195
bank command queue                              471       231
request pipe                                    425       266
configuration registers                         396       115
epoch counter                                   358       65
fill buffer                                     324       131
issue control, init sequencer, reset and other  115       33
logic that reaches only output ports            1,203
logic shared by several units                   6,784
logic rebuilt by timing repair                  2,146
timing and slew repeaters                       13,264
hold buffers                                    5,580
fixed bus repeaters                             5,760
``scan_en`` buffer tree                         1,062
clock tree buffers (the 270 clock gates are     818
counted with their units)
port buffers                                    150
Total                                           73,732    14,339
taps (physical only, not in the total)          9,500
==============================================  ========  ==========

Synthesis gives 47,791 cells, so the layout adds about 26,000. Four shares set the total.
The timing and slew repeaters sit on 5,335 nets. About a third of them are on nets that
span more than 100 um, mostly between the way channels and the north band, where the
slow corner's wire on M2 to M5 needs a repeater every few tens of microns to keep the
120 ps slew limit. Half are on nets shorter than 50 um, and there they mostly isolate weak
drivers (``FAx1`` outputs and the ``SDFHx1`` flops, whose ``QN`` also feeds the next
flop's scan input) from their loads. The hold buffers are set by the end-of-life derate:
the capture clock takes the late cell derate of 1.092 and the launch clock the early 0.95,
so the unshared part of the tree between two neighbours costs about 15 ps at the fast
corner, on top of the 8 ps hold uncertainty and the flow's 10 ps hold margin. A scan
input has only the flop's clock-to-output ahead of it, so 4,397 of the 5,580 hold buffers
(80%) are on scan inputs, and 1,035 on functional data inputs. The fixed bus repeaters are
five per bus bit, for 1,152 bits across the 390 um die. The taps follow the 40 um pitch in
the bands (ten to a row) and one to each channel piece in the macro row, also ten to a
row, over 950 rows. A lower price of area against timing in the repair was tried at
placement and gave more cells, not fewer (run record "Placed cells by kind and unit").

SLVT cells may be at most 28% of the cells, about 14,000 of 50,000. Flops and clock
buffers are RVT or LVT, so the share goes to logic on long paths, and about a third of
the roughly 40,000 logic cells may be SLVT. The V1 cone, the IS wire and the RC-to-V1
wire come first.

Protocol models
---------------

Two Murphi models precede the tag pipeline RTL, and ``make model`` runs them outside CI.
The link model covers the request and response links, their credits and the reset of
both ends, and treats any message that a state does not expect as an error. The pipeline
model follows the tag pipeline cycle by cycle with its tables, the same-set hold,
forwarding, the age buffers, the fill buffer and the monitor write-back buffer, and only
the stalls and bypasses stated here. Both check ownership, data, order and deadlock, at
the smallest size at which requests collide.

Verification
------------

The self-checking testbench drives the block through a mesh-stop model, a data-bank
model and two bus streams, and compares every response, bank command and bus word with
the reference model, which is written from "Giglio-LLC interface". Its twelve runs
(random traffic with two seeds, same-set traffic, ordering, the monitor with counter
saturation, quotas, stalls, parity errors, bank order, reset, the bus and the workload)
take 5.8 s together in the sign-off command's simulator. The sign-off command also runs
them on the synthesized and routed netlists, measures coverage and draws mutants.

Mutant survivors
~~~~~~~~~~~~~~~~

The second whole sign-off left three of its 20 control mutants alive. One is now caught
by a directed case, and the other two are proved to change nothing that a port or a
macro pin can show.

======  ===============================  ===================================  ==========================
Mutant  Line                             Change                               Settled by
======  ===============================  ===================================  ==========================
101     ``rtl/umon_writeback_buffer.v``  ``slot_entry_0 == insert_entry``     case ``writeback_share``
        line 70                          stuck at 0                           of the monitor run
104     ``rtl/way_slice.v`` line 440,    condition ``issue_fill`` of the      model checking of the
        way 2                            head's blocker clear stuck at 1      way slice and its drivers
107     the same line, way 7             the same                             the same proof
======  ===============================  ===================================  ==========================

Mutant 101 stops the write-back buffer from overwriting an entry that waits in its lower
slot. When a read holds the macro port, a second sample of that entry then takes the
upper slot, and the buffer holds the entry twice. The room rule never lets a third
sample of the entry in while both copies wait, so no lookup sees the two words merged.
The only effect is a place too many in use, which skips a later sample, and the
interface left write-back room free until now. "Giglio-LLC interface, Utility monitor"
now gives the rule that the RTL implements, and the case ``writeback_share`` sends samples
of entries E, E, X, Y, E and X in cycles 0, 2, 3, 4, 5 and 6 of an idle block, of which
only Y may be skipped. The mutant skips the last X as well, and the monitor run fails.

Mutants 104 and 107 clear the head slot's blocker bit in every clock, not only when the
head fill issues. A blocker bit exists only for a valid fill that writes its way. While
such a fill waits, every clock after initialization issues a lookup or the head fill, and
the head fill then writes the same way, so the way is never free and no age entry drains
early. The equivalence check gave no answer in mode ``reset``, on the whole block (15
minutes) and on the way slice with its drivers (8 minutes), because it finds no relation
between blocker bits that really differ. Model checking settles both. The mutant's
blocker bits are kept beside the design's own in the way slice, with its real fill
buffer, issue control, request pipe and initialization around it and every other input
free, and ABC's PDR proves that the two sets of bits give the same ready entries in every
clock where the way is free and the same ``drain_match`` after every drain. That holds
from any power-up after a 4-clock reset, and it carries to the block, since no driver of
the slice reads its outputs and free inputs only widen what is covered. A slice that
never clears its bits fails the same proof in 15 clocks. ``make mutant-proofs`` runs all
of this, and the run record "Mutant survivors 101, 104 and 107" gives the results.

Coverage
~~~~~~~~

All runs together reach 821 of 823 lines (99.8%) and 317 of 318 branches (99.7%) of the
RTL. The saturation of a hit counter is covered by the test ``saturation``, which follows
the monitor test in its run because the bench may have only twelve runs. It raises the
epoch length to 160,000 cycles, drives counter (6, 1) with 65,698 hits and reads it as
65,535, and after the epoch end the halved count reads 32,767 and the quotas match the
reference model. Partitions 0 to 5 are fixed at 9 ways in all, so partitions 6 and 7
compete for the last way, which 6 gets only if the allocator reads the held count. The
test adds about 3 s, and all twelve runs take 5.8 s.

What stays uncovered is the default item of the bank command case in ``bank_queue``.
Issue marks only opcodes 0 to 2 as lookups, and the opcode travels with the lookup to V2,
so no lookup there carries code 3. The item is unreachable, and a comment at it says so.

The mutant check now catches 18 of its 20 control mutants. Its own proof gives up on 104
and 107 after about a minute, so it still lists them as survivors, although the proof
above settles them.

ECO 1: the tag parity error log (release 1.1)
---------------------------------------------

Release 1.0 answers a lookup that meets a tag parity error with the error flag, and the
set stays in error until a reset, so firmware cannot learn which set failed or how
often. Release 1.1 adds ``ERR_COUNT`` and ``ERR_LOG`` (interface, Configuration
registers). We make the change as an ECO on the routed release layout, because the
outline, pins and clock insertion are already built into the chip around the block.

The victim search already checks parity on all 12 ways in V1 and registers the result
as ``v1_error``. It now also registers the 12 per-way flags beside it. In V2 the
configuration block counts a lookup that fails parity and, when the log is empty, takes
its ways and its set from ``v1_set``. A configuration request starts only when every
earlier request has passed V2, and reads or clears in its access clock two clocks
later, so a read or clear right behind an error lookup always sees that lookup logged.
A clear right ahead of an error lookup is done at least six clocks before the lookup's
V2. The logic sits in the north band next to the configuration registers.

The change costs 52 flops (12 parity flags, the 16-bit count, and the 24 bits of the
log) and about 220 gates. Of the released registers, only the configuration result
registers (``result_data`` and ``result_error``) get new next-state logic.

The parity run of the testbench tests the registers from the interface: the first error
logged and later ones only counted, refused writes, a clear and the next error, a read
and a clear right behind error lookups, an error lookup right behind a clear, reset, and
the count's saturation at 65,535, held, at the end of the run. A set cannot hold two bad ways through the ports,
so the bench's SRAM model takes a backdoor request that corrupts the parity bit of
chosen ways of one set, for masks of two and twelve ways and for a bad invalid way. The
extra 65,538 error lookups take the parity run from 0.09 s to 1.6 s and all twelve runs
from 5.6 s to 9.1 s in the sign-off command's simulator.

The patch
~~~~~~~~~

The patched RTL is synthesized as the release was. Synthesis maps much of the
unchanged logic differently from the release, so the patch is found by function rather
than by structure. Every net of the new netlist and of the layout's netlist is simulated
on the same patterns, drawn for each register and input by name, and a register input
whose value differs is a changed sink. Its cone is copied from the new netlist, except
where a layout net already carries the same function. The released cells that only fed
the old cones are removed. Before the patch is written, the edited layout netlist is
proved equal to the new netlist at every register, macro and output, and a
counterexample goes back into the patterns for another round. For this change the
third round proved 82 changed sinks (52 new flops, 29 bits of ``result_data`` and
``result_error``), with 273 cells added, 80 removed and 68 layout nets reused.

New cells are placed on fill only, beside the placed cells on their nets, so no
released cell moves. Each new flop is clocked from the ungated leaf of the ``clk`` tree
whose buffer is nearest (the SRAMs' clock nets are no leaves), and stitched into the
chain of the nearest chain flop. Only the changed nets are routed
again. Slew and hold are then repaired with buffers only, each moved onto fill, and fill
is laid again in the gaps.

Spare cells
~~~~~~~~~~~

The ECO also lays spare cells, so that a later change can be made in metal only. The
clusters stand on a 40 um grid over every standard-cell region: the north and south
bands, the six way channels, the monitor channel, the bus column and the strips along
the edges. Each cluster holds 13 RVT gates and ties, and a pair of scan flops with a
low tie of its own:

==================================  =====
Cell                                Count
==================================  =====
``INVx2``                           2
``BUFx2``                           2
``NAND2x1``                         2
``NOR2x1``                          2
``AOI21x1``                         1
``OAI21x1``                         1
``AO22x1`` (the 2:1 mux, with an    1
inverter for the select)
``TIEHIx1`` and ``TIELOx1``         2
``SDFHx1``, with a ``TIELOx1``      2 + 1
==================================  =====

The kit has no 2:1 mux cell, so ``AO22`` with one of the inverters serves. Gate inputs
and flop data inputs are tied low, outputs are open, and the gates are kept out of
repair. The 82 clusters hold 1,312 cells, 1.8% of the released 73,732. Every
standard-cell site lies within 38.6 um (Manhattan) of a cluster's gates.

A spare flop's clock pin is a branch of a clock leaf. In the first ECO layouts the flops
stood in their clusters, and branches of 40 to 100 um missed the clock slew limit (up to
122 ps at the typical corner, against 60 ps), while the clusters between the SRAMs found
no leaf nearer than 100 um. The pair of each cluster therefore stands beside the buffer
of the nearest ungated leaf of ``clk`` or ``bus_clk``, on the side toward the cluster,
with at most two pairs to a leaf, so no leaf buffer gains more than four flop loads. The
SRAMs' clock nets and gated leaves take none. In the ECO layout, 54 pairs hang on
``clk`` and 28 on ``bus_clk``, on 48 leaves, each flop within 12.5 um of its leaf's
buffer. The two flops of a pair stand back to back in the nearest chain of their clock,
which keeps that chain's polarity, and a later change rewires only their data pins.
45 pairs stand within 40 um of their cluster; the others stand up to 285 um away, since
the way channels, the west strip and the area below the monitor hold no registers, and
the farthest standard-cell site from a spare flop is 219 um away (at the south-east
corner).

The error log's 273 new cells lie in the north band between x = 78 and 272 um, since the
per-way flags sit beside the victim search and the count and log beside the
configuration registers. Within 60 um of their centre (178, 216) there are 51 spare
gates and 8 spare flops, and within 100 um 143 gates and 30 flops. The change needs 52
flops and about 220 gates, so it could not have been made from the spares within reach
of its logic: a metal-only change of this size would need about five times their density
in the north band. The spares are meant for fixes of a few gates and flops, such as a
wrong decode, a missing term or one more pipeline bit.

ECO 2: the partition in the error log (release 1.2)
-----------------------------------------------------

The chip's error handler has to know which partition a logged parity error belonged to,
so release 1.2 adds the partition of the logged request to ``ERR_LOG`` as bits [30:28]
(interface, Configuration registers). It is taken with the set and ways when the log
becomes valid, reads 0 while the log is empty, and later errors leave it alone. We make
the change in metal only on the release 1.1 layout, with the spare cells that release
1.1 laid: the same cells stay in the same places, fill included, and only wires and vias
change.

In the RTL the change is three flops beside ``error_log_set``, loaded from the victim
search's ``v1_part`` with the same enable and cleared with the rest of the log, and a
new term in three bits of the configuration read. The patched RTL synthesizes to 47,540
cells, against 47,626 for release 1.1, since synthesis maps some unchanged logic anew.
That netlist is only the reference of the proofs: the layout keeps its own logic and
gains the new function from spare cells.

The mapping
~~~~~~~~~~~

For each bit the layout needs a flop whose next state is ``L & part | H & field``, where
``L`` loads the log and ``H`` holds it, and the released read logic of the result
register gains one term at its output: ``D = D_old | T & field``, where ``T`` is an
``ERR_LOG`` read in its access clock. ``L``, ``H``, the partition bits, ``T`` and
``D_old`` all exist as nets in the release 1.1 layout. The spare flop (``SDFHx1``) has no
reset pin and only ``QN``, so reset and clear reach it through ``L`` and ``H``, which
are both 0 then, and its output is inverted where the logic needs the field itself. The
kit has no 2:1 mux, so the next state is an ``AO22`` with an inverter from ``QN``, or a
``NOR2`` of ``~H`` and ``QN`` into an ``AOI21`` with an inverter. The read term is an
``OAI21`` of ``QN``, ``~T`` and ``~D_old``, or a ``NOR2`` of ``QN`` and ``~T``, a second
``NOR2`` with ``D_old`` and an inverter.

``flow/eco2_map.py`` finds the spare cells by query (a spare is unused when every input
hangs on a low tie and no output is connected) and the layout nets by their function:
both netlists are simulated on the same random patterns, as for ECO 1, and a net
qualifies when its signature equals the function the mapping needs. Only spare flops
on ungated ``clk`` leaves qualify, since 28 of the 82 pairs hang on ``bus_clk``. A new
net is held to 75% of its driver's reach at the slow corner under the 120 ps slew limit
(an x1 gate or a spare flop about 40 um, a ``BUFx2`` about 85 um). A released net that
takes a branch is held to its own extracted slew plus the branch's rise, within 112 ps,
counting the branches that earlier bits added to it, and the branch may join its pins
or its wiring on M2 to M5. The rise is taken at rates measured in the first routed
layout of this ECO: from 0.9 ps a um for a ``BUFx5`` to 4.7 for an ``AO21x1``. The
cheapest assignment of cells over the three bits is kept. ``~T`` feeds one gate of each
bit, so it gets a spare buffer of its own near the result registers, and a spare buffer
carries ``QN`` to a read term beyond the flop's reach.

The read term is 1 in few random patterns, so a dozen unrelated nets share its
signature. The edited layout netlist is therefore proved equal to the synthesized
patched RTL at every register, macro and output (with each field flop under its
register's name), and a counterexample, with its one-source flips inside the changed
cones, goes back into the patterns. In the final mapping the first round took a wrong
net and the second was proved. The proof fails, as it should, when the reconnection of
the first result register is left out (``make eco2-map-selftest``).

Before any routing, ``flow/eco2_timing.tcl`` times the mapped netlist in each mode at
both corners with the grade's derates. Unchanged nets keep release 1.1's extracted
parasitics, a released net that only gains a pin keeps them with a wire of the branch's
length added, and new nets and nets that lose a pin are estimated from placement.

The first routed layout failed one check. ``~T`` was taken from the net that carries it
(``eco1__036211_``, an ``INVx2`` with 24 loads), whose extracted slew of 95.7 ps left
too little room: its 30.6 um branch took it to 125.4 ps at the slow corner, 22 loads of
the released read logic with it. The reach rule had let it through, and the timing run
had taken the branch's length to the net's wiring as 9.7 um, since its parser read the
DEF's metal patches as path points. The net of ``T`` itself (an ``AND2x2`` at 92.4 ps)
had no more room, so ``~T`` now comes from a spare ``NAND2`` of the two inputs of the
gate that makes ``T`` (56.3 and 43.9 ps), with a spare buffer behind it, and each
released net's branch is held to its slew as above.

Spare cells used
~~~~~~~~~~~~~~~~

The change takes 22 spare cells from four clusters in the north band, between the
victim search and the configuration registers. Field bit n is ``ERR_LOG`` bit 28 + n,
and the last column gives the longest hop from the cell to a pin, or to wiring on M2 to
M5, of a released net that it joins:

====================  =======  ========  ======================================  ================
Cell                  Type     At (um)   Serves                                  Longest hop (um)
====================  =======  ========  ======================================  ================
``spare_71_nand2_0``  NAND2x1  176, 239  ``~T`` from the inputs of ``T``         26.7
``spare_71_buf_0``    BUFx2    176, 239  ``~T`` to the three read terms
``spare_70_sdfh_1``   SDFHx1   173, 201  field bit 0 (``clknet_leaf_105_clk``)
``spare_70_nor2_0``   NOR2x1   176, 201  field bit 0 held (``~H``, ``QN``)       8.9
``spare_70_aoi21_0``  AOI21x1  176, 202  next state of field bit 0, inverted     9.3
``spare_70_inv_0``    INVx2    176, 201  next state of field bit 0
``spare_70_buf_1``    BUFx2    176, 201  ``QN`` of field bit 0 to its read term
``spare_71_nor2_0``   NOR2x1   175, 239  read term of ``result_data[28]``        0.7
``spare_71_nor2_1``   NOR2x1   177, 239  ``result_data[28]`` next, inverted      21.5
``spare_71_inv_1``    INVx2    176, 239  ``result_data[28]`` next                22.1
``spare_70_sdfh_0``   SDFHx1   177, 202  field bit 1 (``clknet_leaf_105_clk``)
``spare_70_inv_1``    INVx2    176, 200  field bit 1 from ``QN``
``spare_70_ao22_0``   AO22x1   176, 199  next state of field bit 1               18.1
``spare_70_buf_0``    BUFx2    176, 201  ``QN`` of field bit 1 to its read term
``spare_71_oai21_0``  OAI21x1  175, 240  read term of ``result_data[29]``        22.9
``spare_72_sdfh_0``   SDFHx1   216, 200  field bit 2 (``clknet_leaf_60_clk``)
``spare_72_inv_0``    INVx2    214, 200  field bit 2 from ``QN``
``spare_72_ao22_0``   AO22x1   215, 201  next state of field bit 2               11.5
``spare_72_buf_1``    BUFx2    215, 201  ``QN`` of field bit 2 to its read term
``spare_73_nor2_0``   NOR2x1   215, 239  read term of ``result_data[30]``        39.6
``spare_73_nor2_1``   NOR2x1   215, 240  ``result_data[30]`` next, inverted      27.1
``spare_73_inv_1``    INVx2    215, 239  ``result_data[30]`` next                26.0
====================  =======  ========  ======================================  ================

Two released cells are left without a load: the inverter that drove
``result_data[29]`` (the ``OAI21`` takes its input instead) and the low tie of one flop
pair, both of whose flops are now used. Every other spare stays as release 1.1 laid it.
The inventory left, counted by where each cell stands:

=================  ===============================================================================
Region             Cells left
=================  ===============================================================================
below the monitor  ao22 6, aoi21 6, buf 12, inv 12, nand2 12, nor2 12, oai21 6
bus column         ao22 5, aoi21 5, buf 10, inv 10, nand2 10, nor2 10, oai21 5, SDFH on bus_clk 56
east strip         ao22 3, aoi21 3, buf 6, inv 6, nand2 6, nor2 6, oai21 3
monitor channel    ao22 3, aoi21 3, buf 6, inv 6, nand2 6, nor2 6, oai21 3
north band         ao22 18, aoi21 19, buf 36, inv 35, nand2 40, nor2 35, oai21 19, SDFH on clk 66
south band         ao22 10, aoi21 10, buf 20, inv 20, nand2 20, nor2 20, oai21 10
way channel 0      ao22 5, aoi21 5, buf 10, inv 10, nand2 10, nor2 10, oai21 5, SDFH on clk 7
way channel 1      ao22 5, aoi21 5, buf 10, inv 10, nand2 10, nor2 10, oai21 5, SDFH on clk 4
way channel 2      ao22 5, aoi21 5, buf 10, inv 10, nand2 10, nor2 10, oai21 5, SDFH on clk 4
way channel 3      ao22 5, aoi21 5, buf 10, inv 10, nand2 10, nor2 10, oai21 5, SDFH on clk 4
way channel 4      ao22 5, aoi21 5, buf 10, inv 10, nand2 10, nor2 10, oai21 5, SDFH on clk 8
way channel 5      ao22 5, aoi21 5, buf 10, inv 10, nand2 10, nor2 10, oai21 5, SDFH on clk 12
west strip         ao22 5, aoi21 5, buf 10, inv 10, nand2 10, nor2 10, oai21 5
=================  ===============================================================================

The metal-only stage
~~~~~~~~~~~~~~~~~~~~

The router moves neighbouring wires and the clock trunks of any net that it reroutes, so
``flow/eco2_route.tcl`` routes the changed nets in a session of their own, from the
release 1.1 DEF, with every other net's wiring held as special wiring, and on M2 to M5
only. A new net is routed whole. A released net that loses a pin (a spare's low tie, or
the net that fed a result register) is routed again whole, and must have no wiring
above M5. A released net that only gains a pin keeps all its wiring, and the router adds
a branch to its nearest wiring on M5 or below. ``flow/eco2_stage.tcl`` then applies the
same edits to the release 1.1 database and replaces only the changed nets' wiring, and
``flow/eco2_check.py`` compares the result with the release 1.1 DEF: it fails on any
cell added, removed, moved or resized, any change to pins, outline or special nets, any
wiring change on a net the edits leave alone, any shape change on M6 to M9 or V5 to V8,
and a changed net left open. It fails as it should on a copy with one M6 wire of an
untouched net moved and on one with a via of a changed net left out
(``make eco2-stage-selftest``).

For this change the stage routes 40 nets: 19 new ones, 9 released nets that lose a pin
and 12 that take branches. They add 441 um of wire (364 um before, 805 um after), all on
M2 to M5. The masks that change are M1 to M5 and V1 to V4 (a via's enclosures count on
the metal below and above it); M6 to M9 and V5 to V8 keep every shape of release 1.1:

=====  =======  =====
Layer  Removed  Added
=====  =======  =====
V1     53       70
M2     83       101
V2     61       93
M3     49       103
V3     2        79
M4     4        119
V4     0        109
M5     8        58
=====  =======  =====

The cost is 22 of the 1,312 spare cells and no area. The block's worst setup slack falls
from +55.1 to +49.1 ps at SS, on the log's own paths, whose load and hold nets now also
feed the field's flops.

Tests
~~~~~

Release 1.2 (ECO 2) adds the partition of the logged request to ``ERR_LOG`` as bits
[30:28]. The reference model takes it together with the set and ways, and the parity run
tests it in the cases below. Each read is checked against the model and against the
word that the case states. Four case sets are given bad tag words through the SRAM
models' backdoor (way 0, way 11, ways 5 and 7, and ways 1, 4 and 10), and a fifth stays
clean. The cases run after ECO 1's reset test and end on a reset of their own, so the
saturation test at the end of the run starts from an empty log and a zero count as
before.

=====================================  ==================================================
Case                                   What it checks
=====================================  ==================================================
``partition_log_each_partition``       An error lookup of each partition in turn (0, 7,
                                       3, 5, 1, 6, 2, 4), each after a clear, is logged
                                       with its partition, set and ways.
``partition_log_first_kept``           The first partition stays through later errors of
                                       other partitions, a clean lookup and a refused
                                       write of 0x7000_0000. It is run with partition 6
                                       first and again with 0 first and 7 behind it.
``partition_log_read_behind_error``    A read in the flit right behind an error lookup
                                       of partition 7 returns it, and so does a read
                                       behind a second error of partition 2. An error
                                       of partition 4 right behind a clear is logged,
                                       and the read right behind it returns 4.
``partition_log_clear_behind_error``   A clear right behind an error lookup of partition
                                       5 leaves the log at 0, also after a clean lookup
                                       of partition 3, and the next error (partition 2)
                                       is logged.
``partition_log_reset_after_error``    An error of partition 6 is logged and read, then
                                       the block is reset with lookups in flight, errors
                                       of other partitions among them. The log and the
                                       count read 0 afterwards, also after a clean lookup
                                       of partition 7.
=====================================  ==================================================

ECO 1's reads of ``ERR_LOG`` in the same run now expect the partition of the lookup they
log as well. On the release 1.1 RTL, whose bits [30:28] always read 0, the run fails at
every read that expects a partition other than 0. The cases add 2,835 clocks to the
parity run, most of them the initialization after the reset.

Release 1.3: the 1.0 GHz grade
------------------------------

The chip also ships a faster part, with the same slice at 1.0 GHz under the same
ten-year, always-on grade. Release 1.3 is that grade: a new layout of release 1.2's
function (the release RTL with ECO 1's and ECO 2's patches) on release 1.0's outline,
pins and pin order, so the chip's floorplan takes either part. Releases 1.0, 1.1 and
1.2 stay as they are, and ``make signoff`` checks that their layouts come out byte for
byte as in their release runs.

Only the main clock and the budgets of the ports on it change:

=============================================  ==========  ==========
Item                                           Block       1.0 GHz
=============================================  ==========  ==========
``clk`` period at SS, 0.63 V, 100 C            1.111 ns    1.000 ns
mesh input and output delay (40%)              445 ps      400 ps
data-bank input and output delay (35%)         390 ps      350 ps
=============================================  ==========  ==========

The bus clock and its ports, scan shift, the grade's derates and slews, the skew and
insertion limits, the SLVT ceiling and the starting utilization stay as the block's.
The grade has its own settings file, which includes the block's and sets the grade's
values after it, and one SDC for each mode beside the block's. The released scripts are
not edited, because one moved buffer of release 1.0 would break the 80 cell names in
ECO 1's frozen exceptions.

Budget
~~~~~~

Each stage now has 1,000 - 33 - 160 - 35 = about 770 ps of logic and wire at SS with
RVT flops, 110 ps less than the block, and RAM to RC about 640 ps. Release 1.0 closed
with 61.6 ps of setup slack, so about 50 ps had to be won on the worst paths, and most
paths needed none. The core is fixed, so the grade's netlist may not grow: synthesis at
1.0 ns gave 7,736.5 um2 of cells against 7,718.7 for release 1.2 (+18 um2, within the
250 um2 allowed), and the first floorplan started at 53.0% by the flow's count (53.7%
by the project's check, the same as release 1.2's).

The levers were planned in this order: LVT flops and logic on the top cones, SLVT on
logic by slack (at most 20% of cells), placement, and the RTL last. The flow's timing
repair after the clock tree sizes cells across all three flavors and never makes a
flop SLVT, and that alone closed the grade, so neither placement nor the RTL changed.
The run record "The 1.0 GHz grade" gives the slack of each path class at each step.

Spare cells
~~~~~~~~~~~

Release 1.1 laid its spares on the routed layout, so its spare flops had to stand beside
leaf buffers, and 28 of its 82 pairs hung on ``bus_clk``. In the grade the clusters are
laid right after global placement, before the scan chains, the detailed placement and
the clock tree. The cluster mix and the 40 um pitch are release 1.1's, and the flops now
stand in their clusters on ``clk``, so the tree builder drives them like any register,
and the chains take them in. No spare flop is on ``bus_clk`` or behind a clock gate.

==================  ==============================  ========  =================
Region              Extent (um)                     Clusters  Spare flops, clk
==================  ==============================  ========  =================
north band          2.2 to 388.3 x 181.4 to 258.7   20        40
south band          2.2 to 388.3 x 2.2 to 13.5      10        20
west strip          2.2 to 10.5 x 13.5 to 181.4     5         10
way channels 0-5    8 um wide, 13.5 to 181.4        5 each    10 each
bus column          164.9 to 172.7 x 13.5 to 181.4  5         10
monitor channel     327.1 to 345.0 x 96.1 to 181.4  3         6
east strip          380.4 to 388.3 x 96.1 to 181.4  3         6
below the monitor   327.1 to 388.3 x 13.5 to 96.1   6         12
total                                               82        164
==================  ==============================  ========  =================

Every standard-cell site lies within 38.5 um (Manhattan) of a cluster's centre, where its
gates and flops stand (placed before legalizing), against 219 um from a spare flop in
release 1.1.

Clock tree
~~~~~~~~~~

The chip's tree is balanced to the block's mean ``clk`` arrival at its registers, so the
grade's must stay within 10 ps of release 1.2's at SS and at FF, and the chip's tree
needs no change. With the 164 spare flops on ``clk`` the builder's tree came 12 ps later
than release 1.2's at the tree step, and 14.5 ps later than the same netlist without
spares. Leaf clusters of at most 50 um bring the mean to 1.7 ps of release 1.2's (run
record "The 1.0 GHz grade" gives the trials). The project's ``clock_arrival`` check compares the grade with release
1.2, both measured by the same script on the same extraction.

Release 1.4: the 2 MB derivative
--------------------------------

The chip family adds a part with 2 MB slices. Its slice keeps the 2,048 sets and the
30-bit tag and grows from 12 to 16 ways. That part is a block of its own,
``giglio_llc_2m``, with release 1.2's function at 16 ways, laid out and signed off at the
block's targets at 900 MHz. Its ports, clocks, modes and port budgets are the block's,
so the chip connects either block the same way. Releases 1.0 to 1.3 stay as they are.

The derivative's RTL, reference model and testbench are patches of their own, applied
after ECO 2's in the build copy ``build/2m/``, as the ECOs are, so the released files
stay byte for byte. The RTL patch makes the way count a parameter and sets it to 16, and
renames the top module. The layout uses the block's scripts with the derivative's
settings file, and where a released script takes a derivative's value, its default is
the block's.

What changes at 16 ways
~~~~~~~~~~~~~~~~~~~~~~~

===============================  ===============================  ===============================
Item                             Block                            Derivative
===============================  ===============================  ===============================
ways, capacity                   12, 1.5 MB                       16, 2 MB
tag macros                       12 ``fakeram7_2048x39``          16, the same word
monitor word                     12 x (partial tag 16, recency    16 x (partial tag 10, recency
                                 4, valid 1) + 4 parity bits      4, valid 1) + 16 parity bits
hit counters and snapshot        8 x 12 of 16 bits                8 x 16 of 16 bits
age buffers                      12 ways x 4 entries              16 ways x 4 entries
quotas                           0 to 12, sum 12                  0 to 16, sum 16
allocator run, at most           1,152 compares, about 1,300      2,048 compares, about 2,250
                                 clocks                           clocks
aging step                       writes 12 ways                   writes 16 ways
===============================  ===============================  ===============================

The replacement rules, the age rules, the same-set hold, forwarding and the monitor's
update rule are the block's with 12 read as 16, and the register fields that 16 ways do
not fit are laid out again in "Giglio-LLC interface, The 2 MB derivative". The request
queue keeps 8 entries, since the pipeline's depth and the credit loop to the mesh stop do
not change with the way count.

The monitor word holds 16 slots of 15 bits, with one even-parity bit for each slot. The
partial tag is the tag's low 10 bits, so two tags that agree there alias, one line in
1,024, and about 1.6% of sampled lookups can count a false hit. The reference model
keeps the partial tags exactly as the hardware does, so the testbench still checks every
counter. A shadow entry with any slot failing parity is treated as empty, as in the
block.

The pipeline's Murphi model takes the way count as a constant, and ``make model-2m``
reruns it at the sizes where the way count enters its rules: every way valid with a
quota of all ways, two partitions over three ways, and a shadow entry of four slots.

The allocator's longest run has at most 16 rounds of 8 partitions x 16 values of k, or
2,048 compares, and with each round's overhead it takes about 2,250 clocks. That is well
inside the shortest epoch of 4,096 clocks, so a run still always ends before the next
epoch end.

Size
~~~~

The plan put the derivative at about 62,500 cells on the block's planning basis, its
50,000 with the way-proportional units scaled by 16/12. The first synthesis of the full
16-way RTL gave 59,282 cells, 17,689 flops and 9,590 um2 of cells, and the planned size is
corrected to that count. The RTL of the first full pass gives 59,323 cells and 17,790
flops (the allocator's compare loop registers its products one clock ahead, about 100
flops). The limits allow 125,000 cells.

Outline
~~~~~~~

The derivative keeps the block's height and its west and east edges, so every bus pin
stands at the block's place and the I/O fabric's neighbours take either block. The width
follows the block's rule of 53% starting utilization (cells, taps and macros over the
core) on the first netlist:

    C = 10,880.4 um2 (scan flops in place),  T = 342.0 um2,  M = 16 x 20.33 x 166.6 + 33.25 x 84.0 = 56,984.6 um2
    A = 68,207.0 / 0.53 = 128,692 um2,  core width 128,692 / 256.50 = 501.72 -> 502.20 um

=================  ======================================  ==========
Outline            Corners (um)                            Area (um2)
=================  ======================================  ==========
die                (0, 0) to (506.52, 260.82)              132,110
core               (2.16, 2.16) to (504.36, 258.66)        128,826
=================  ======================================  ==========

The floorplan script counts 52.95% and the project's utilization check 53.8% on the first
netlist, the same as the block's 53.7%. The outline is about 1.9:1 with the long edges
north and south.

The macro row keeps the block's plan along the data flow. The 16 tag macros stand in 8
facing pairs with their read data toward the north band, the monitor macro closes the row
at the east end behind its 20 um channel, and the bus column stands between ways 7 and 8,
at 234.0 to 244.0 um. The column stays west of the die's centre, so that ``bus_clk`` keeps
its place in the block's north-edge pin order, and the row moves 12 um east to bring the
column toward the centre. The bus registers then have about 239 um of wire to the west
pins and 268 um to the east ones, against 190 um in the block, with repeaters in the
eight way channels.

========================  =========
Across the row            um
========================  =========
16 tag macros             325.3
monitor macro             33.3
8 way channels x 10       80.0
monitor channel           20.0
bus column                10.0
Total                     468.5
========================  =========

The north and south pins keep their order and edge and are spread over the new width,
with ``clk`` at the centre of the north edge. The derivative's pin order is generated
from the block's (``flow/giglio_llc_2m.pins``).

Spare cells
~~~~~~~~~~~

The spare clusters are laid as in release 1.3, after global placement and before the
scan chains and the clock tree, with their flops on ``clk`` inside the clusters. The
40 um pitch and the cluster mix are the block's, so the inventory follows the area: 101
clusters of 16 cells (1,616 cells, 202 spare flops on ``clk``, none on ``bus_clk`` or
behind a clock gate) against the grade's 82. The north band holds 26 clusters, the south
band 13, each way channel and the bus column 5, and the west strip, the monitor channel,
the east strip and the area below the monitor the rest. Every standard-cell site of the
final layout lies within 38.5 um (Manhattan) of a spare flop (``flow/spare_reach.py``).

Timing
~~~~~~

The stage budget is the block's 880 ps. The far channel is about 250 um from the centre
of the north band, against about 190 um in the block, so the IS wire to the far channel
bottoms and the RC-to-V1 wire from the far channel tops grow by about a third, and the
monitor logic moves east with its macro. The V1 cone gains four ways and a count bit. The
RTL counts each partition's ways as one sum of single bits with the complement of its
quota folded in, and picks the requester's quota test by its partition only at the end,
so the 16-way cone synthesizes about 20 ps shallower than the block's 12-way one. The
allocator's compare loop held two 20 x 5 multiplies, 40 to 60 ps deeper than the block's
at 16 ways, so its four possible products are registered a clock ahead and the loop only
picks a pair. Run record "The 2 MB derivative" reads every path class against release
1.2's at placement, after the tree and routed. No placement lever was needed, and every
class keeps more slack routed than in release 1.2.

Clock tree
~~~~~~~~~~

The block's tree scaled to the 506 um outline lands at 355 to 370 ps, over the 350 ps
limit, so the tree is budgeted for the derivative before layout. The tree step stops
with an error when its latest ``clk`` sink at SS is later than 335 ps, with the spares in
place, by the flow's estimate, which read 20 to 25 ps above the routed tree in every
layout so far.

With the 1.0 GHz grade's builder settings the tree step read 400 ps (the block's, 419
ps). Its latest sinks were
behind clock gates whose registers stood at both ends of a way channel (an age-buffer
entry whose set bits lie by the address pins at the bottom and whose word bits lie by the
read data at the top). The builder ran a branch the length of the channel behind each
such gate, two to four levels deep, and then balanced the rest of the tree to it. Three
changes bring the tree step to 325.6 ps:

- each clock gate whose registers lie more than 40 um apart is copied before the tree is
  built, one copy for each group of registers within 40 um, placed at the group's centre
  with the gate's clock, enable and test enable (33 copies of 28 gates),
- the trunk and leaf buffers are SLVT (``BUFx16f`` and ``BUFx12f``), which cuts each
  level by about 15%, and
- leaf clusters span 40 um at most.

The SRAM clock buffers stay LVT and the clock gates RVT, as in the block. Routed, the
tree meets its limits at both corners:

=====================================  ========  =====================  ===================
Level                                  Budget    Latest register        Latest macro
                                                 (behind a gate)
=====================================  ========  =====================  ===================
root buffer, with the wire from        35 ps     28.4 ps                28.4 ps
``clk``
trunks (6 levels on M6 and M7)         175 ps    162.1 ps               162.1 ps
last level                             35 ps     22.5 ps                61.0 ps (two)
SRAM clock buffer                      50 ps                            47.4 ps
clock gate                             45 ps     43.4 ps
branch behind the gate                 50 ps     43.7 ps
Total                                  340 ps    300.1 ps               298.9 ps
=====================================  ========  =====================  ===================

Freeze and sign-off
~~~~~~~~~~~~~~~~~~~

The derivative's first full pass (chains, tree, routing, GDS and a sign-off run in both
modes) ran at 16:42 on 2026-12-25, and its RTL patch was then frozen as of commit
``ee36be3``; a later change needs a reason from a report, a review or a failing test.
The outline then became a goal of the configuration (``die_area_um2`` at most
132,111 um2). The targets are the block's (next section), with the cells' ceiling at
125,000 and the tree step's budget above. The derivative's own checks are the block's,
with 17 macro clock sinks expected and every west and east pin held to the block's
pin-order file (``bus_pins``).

ECO 3: the epoch bit of an ``EPOCH_LEN`` write (release 1.5)
-------------------------------------------------------------

An ``EPOCH_LEN`` write has one place in request order against an epoch end, and its
response bit must show that place ("Giglio-LLC interface", Epochs and the allocator).
Releases 1.0 to 1.4 answer an accepted write whose access falls in the end cycle with
the old bit, although the end stands and the write restarts the count behind it, so the
request right behind it shows the new bit. Release 1.5 answers that write with the new
bit. The fix is one term in the next state of the configuration block's ``cfg_epoch``
register: the epoch end, now an input of the block, and the accepted ``EPOCH_LEN`` write
of the same cycle invert the bit. Cancelling the end instead would put the write's
decode in front of ``epoch_end``, which leaves a register for its fan-out to the
snapshot, the 96 counters, the allocator and the epoch count.

The chip has three delivered layouts of the block's function: release 1.2, the 1.0 GHz
grade and the 2 MB derivative. Each gets the change as ECO 3 on its routed layout, so
each keeps its outline, pins, pin order, placement, clock tree and views except for the
patched cells. The RTL and bench changes are patches applied after each layout's own
(``eco/``, and ``derivative/`` for the derivative's copy at 16 ways), as for ECO 1 and
ECO 2.

The patch
~~~~~~~~~

ECO 1's patch tool compares each copy's new synthesis with the layout's netlist by
function and builds the cone of the one changed register input from layout nets. The
proof of each patch needed one counterexample round. Release 1.2 holds ECO 2's three
partition registers in spare flops, whose names the tool reads from ECO 2's mapping
report, and the derivative's layout holds clock gates that its flow copied, which the
comparison leaves out.

=======================  ====================================  =======  ====  ==============
Layout                   Cells of the new cone                 Removed  Nets  Repair buffers
=======================  ====================================  =======  ====  ==============
release 1.2              AND3x1, OA22x2                        1 AND2   9     none
1.0 GHz grade            AND3x1, OA22x2                        1 AND2   9     none
2 MB derivative          2 AND2x2, INVx1, AO332x1              1 AND2   17    4
=======================  ====================================  =======  ====  ==============

The stage places the new cells on fill beside the cells that they join, routes the
changed nets, repairs slew and hold on those nets only, with buffers on fill, and lays
fill again. No placed cell moves or changes size and no spare cell is used, so the spare
clusters stay free for later changes. On the derivative, repair put four buffers on the
patch's nets. The router left no violation in any of the three.

Tests
~~~~~

The quota run gains the cases below, after its released ones, in the block's bench and
in the derivative's. Each access is timed from an ``EPOCH_LEN`` write of 4,096 cycles
with three ``RD`` hits one a cycle on each side, so that every access meets the same
pipeline state, and each access gets an epoch of its own, since two accesses 13 cycles
apart move each other's timing by a cycle. The first write of the run measures where an
end shows: the first lookup with the new bit has its flit 4,098 cycles after the write's
flit, and the install's 4,111.

=================================  ======================================================
Case                               What it checks
=================================  ======================================================
``epoch_len_write_end`` -5 to +5   An ``EPOCH_LEN`` write from five cycles before the end
                                   cycle to five after. Its bit is the old one before
                                   the end cycle and the new one from it on, the lookups
                                   behind it show the write's bit, and ``EPOCH_COUNT``
                                   right behind it counts the end only from the end
                                   cycle on.
``epoch_len_next_end`` -5 to +5    The next end shows exactly one new length (4,097 to
                                   4,127 cycles) plus the measured two cycles after the
                                   write.
other accesses, end and install    Reads of ``EPOCH_COUNT``, ``QUOTA_GEN``, ``QUOTA[5]``
                                   and ``HITS[2][1]``, and writes of ``FIXED[7]`` and
                                   ``OFFSET[4]``, each from three cycles before to three
                                   after an epoch end and a quota install, 84 in all,
                                   checked by the model through the bits of the
                                   responses.
=================================  ======================================================

On the release 1.2 RTL the quota run fails at ``epoch_len_write_end+0``: the write
answers with the old bit, and the model then sees an end one cycle after it. Every other
case passes there, the 84 other accesses among them. Three broken copies of the RTL
(``FIXED`` reaching the allocator a cycle late, every access in the end cycle answered
with the new bit, and the generation bit taken a cycle early) each fail the sweep of the
other accesses. The cases take the block's quota run from about 0.3 s to 7 s, and the
derivative's from about 1 s to 10 s.

ECO 4: clock-tree slew on the 1.0 GHz grade (release 1.6)
---------------------------------------------------------

The grade's constraints hold every clock pin to 60 ps of slew
(``set_max_transition -clock_path``). On the grade's layouts of releases 1.3 and 1.5 the
sign-off command's parasitics put 61.0 ps at SS on ``clkbuf_leaf_159_clk/A``, the far
end of an 83 um branch of ``clknet_leaf_65_clk`` on M6 and M7, which
``clkbuf_leaf_65_clk`` drives to three leaf buffers and one SRAM clock buffer. The
sign-off command's electrical check passed those layouts, and the project's slew check
read the pin at about 56 ps, since its extraction gave vias no resistance; it now reads
an extraction with the kit's via resistances, which gives the pin the sign-off's
61.0 ps.

Release 1.6 is ECO 4 on the grade's ECO 3 layout: ``clkbuf_leaf_65_clk`` takes the SLVT
cell of its function and size (``BUFx12f_ASAP7_75t_SL``) in place, which brings the pin
to 57.5 ps. The two cells' layouts differ only in their threshold implants, so no cell
moves and every wire, via and fill cell on M1 to M9 stays; the buffer is faster, so the
four branches that it drives are clocked about 5 ps earlier at SS. The stage picks the
drivers itself from the parasitics, with a target of 58 ps, and fails if a pin stays
over it (``eco/``, ECO 4). Releases 1.2 and the derivative keep their ECO 3 layouts,
whose clock pins stay under the limit by the sign-off's parasitics.

Targets
-------

==================  ===========================================  ==========================================
Target              Value                                        Measured by
==================  ===========================================  ==========================================
main clock          900 MHz (1.111 ns) at SS, 0.63 V, 100 C,     sign-off command, with setup and hold
                    setup uncertainty 33 ps, hold 8 ps           slack in ``func`` at the slow and fast
                                                                 corners and its check of the SDC
bus clock           800 MHz (1.250 ns), asynchronous to ``clk``  sign-off command, with slack in ``func``
                                                                 and its crossing check
scan shift          100 MHz on both clocks                       sign-off command (slack in ``shift``),
                                                                 and a project script that simulates a
                                                                 shift through every chain
modes               ``func`` and ``shift``, full scan, clock     sign-off command in both modes, and a
                    gating                                       project script in CI that checks every
                                                                 flop is a scan flop and the 16 chains
                                                                 never mix clocks
port delays         mesh 445 ps, data-bank link 390 ps, bus      sign-off command, with its SDC check
                    625 ps, minimum 0                            against the limits, slack, and the
                                                                 registers on port paths
grade               derates and transitions as above             sign-off command (derates of at least 5%
                                                                 and 10% on the macros, slew against the
                                                                 SDC), and a project script that reads
                                                                 the slew at every pin of the clock tree
                                                                 at each corner and mode, extracted with
                                                                 the kit's via resistances; the sign-off
                                                                 command's check passed a clock pin at
                                                                 61.0 ps (ECO 4)
skew                80 ps over every ``clk`` sink, SRAM clock    project script on the routed layout, at
                    pins included                                each corner
insertion delay     350 ps at each corner                        the same script
SLVT                at most 28% of cells                         project script on the final netlist
utilization         53% at the start                             sign-off command (utilization of the
                                                                 placed design), and the project's CI
                                                                 check of the floorplan
layers              signals M1 to M7, power on M8 and M9         sign-off command (top layer M7, top
                                                                 supply layer M9), and the CI check of
                                                                 the floorplan for straps on M8 and M9
IR drop             2% per rail, 1.5 mW per tag macro, 3 mW      sign-off command, static drop at the
                    for the monitor macro                        typical corner
latency             at most 8 clocks from request to bank        testbench, ``FIGURE bank_latency_clk``,
                    command with an empty queue                  the largest over the runs
throughput          at least 0.72 lookups per clock with one     testbench, ``FIGURE lookups_per_clk`` of
                    fill per three lookups                       the workload run
trunk share         at least 95% of the trunks' routed length    project script on the routed layout (the
                    on M6 and M7                                 trunk-layer report)
==================  ===========================================  ==========================================
