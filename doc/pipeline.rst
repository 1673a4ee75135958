Giglio-LLC tag pipeline
=======================

The tag pipeline takes one tag operation per clock: a lookup that reads the set in all
12 way macros, a write from the fill buffer, or nothing. A request enters at the mesh
port, waits in the request queue or bypasses it, issues, reads its set, and leaves V2
with every decision made. One clock later its bank command is on the south port and its
response is in the response queue. This page describes the RTL in ``rtl/`` as we built
it. The port-visible rules are those of "Giglio-LLC interface", and the floorplan and
budgets are those of "Giglio-LLC specification".

Stages
------

Each stage register is named after the edge that loads it, so ``rc_word`` is loaded at
the RC edge and is read by the V1 logic. A flit on ``req_flit`` in cycle c is in the RX
register in cycle c+1, and its bank command is on the port in cycle c+7.

=====  ====  ===========================  ====================================================
Edge   Name  Registers loaded             Logic in the clock before the edge
=====  ====  ===========================  ====================================================
1      RX    ``rx_entry``                 same-set and same-line compares against the two
                                          requests before
2      IS    ``is_*``, slot registers     candidate (queue head or RX), hold, room, slot
             beside each macro            choice, drain choice in each way
3      RAM   ``ram_*``, macro             macro reads or writes, RC compares made a clock
                                          ahead (see below)
4      RC    ``rc_word``, way summaries   forwarding into the read word, tag compare,
                                          parity of the read word, the V2 result of the
                                          lookup two slots ahead into the summaries
5      V1    ``v1_word``, ``v1_*``        the same result into the held word,
                                          per-partition counts, quota compare, candidate
                                          mask, hit summary, parity flags of all ways
6      V2    ``v2_*``, fill and age       oldest candidate, victim, new words, age entry,
             entries                      fill formation, drop decision
7      BK    bank port, response queue    bank command and response flit
=====  ====  ===========================  ====================================================

The utility monitor sees every request in the cycle in which it is in the IS register
and answers four cycles later, in the BK cycle, where its flags join the response. The
quotas are sampled in the V1 cycle.

Each way slice sends north eleven bits a clock. Its summary of the read word (valid,
owner, age, state, hit) goes north in the RC clock and is registered in the victim
search, so the V1 cone starts from registers beside it. The parity flag of the word
entering V1 goes north in the next clock and is registered there for all ways at once,
and the full flag of the age buffer comes from a register. The one wide exception is
the tag of the held word (30 bits a way), from which V2 takes the victim's tag for the
response. What V2 sends back (the new line, the way masks, the entry request) is
formed from registers in the north band alone, so no value travels north and back
south within one clock.

Tag word
--------

Every macro word has good even parity over all 39 bits, so the all-zero word written at
initialization is an invalid line with good parity. An ``INV`` hit also writes the
all-zero word.

=======  ======  ===========================================================
Bits     Field   Use
=======  ======  ===========================================================
[29:0]   tag     line address bits [40:11]
[31:30]  state   1 S, 2 E, 3 M (the same code as the response)
[32]     valid   the line is valid
[35:33]  owner   partition
[37:36]  age     0 (newest) to 3
[38]     parity  XOR of bits [37:0]
=======  ======  ===========================================================

Slot choice
-----------

The candidate is the queue head, or the RX register when the queue is empty. In each
clock issue decides in this order:

1. A lookup candidate issues when it is not held, the fill buffer has room, and the
   response and bank queues have room.
2. Otherwise the write at the head of the fill buffer takes the slot, if there is one.
3. In every way whose macro the slot leaves free, the lowest-numbered ready age entry
   drains. A lookup uses all 12 macros, and a write uses the ways of its mask.

A configuration request or a reserved opcode never takes a slot (see Configuration),
so writes and drains go on under it.

The hold is the same-set hazard. A lookup is held for one clock when the request in the
IS register is a lookup to the same set. The compare is made at RX against the request
just before in request order, since issue is in order and that request is the one in
the IS register whenever it matters. The RX register carries the flag into the queue,
so issue only reads registered bits.

Room is counted for everything in flight, so a result never finds its queue full:

==========================  ===========  ==============================================
Counter                     Limit        Counts
==========================  ===========  ==============================================
fill writes                 5            fill entries, plus lookups in the IS, RAM, RC
                                         and V1 registers
response queue              8            requests issued and not yet sent
bank command queue          8            requests issued whose command (if any) the
                                         bank has not yet taken
==========================  ===========  ==============================================

The counters are registers, and so are the two room flags that issue reads. Each flag
is decided from its counter's value after the edge. The fill counter holds the fill
entries and a reservation for every lookup from IS to V1, which a lookup gives back
when it leaves V1 without a write. A command that the bank takes is registered at the
south port first, so the bank counter sees the take a clock after it happens. This
costs nothing with credits in hand and ``bank_ready`` high, because a request then
stays counted for five clocks in the response counter and seven in the bank counter,
below the limit of 8 in both.

Latency
~~~~~~~

A lookup that finds the queue empty issues from the RX register in the clock after its
flit, so its command is on the port in cycle c+7. It waits one clock (c+8) when the
lookup in the IS register is to the same set, or when the fill counter stands at 5 and
the head write takes the slot. It never waits twice. After a forced write the counter
is at most 4, because the write leaves, no lookup issued, and a lookup that passes V2
either moves into the buffer or leaves the count. A hold clock gives its slot to a
waiting write in the same way. The counter cannot stand at 5 with the buffer empty,
since only four lookups fit between IS and V1, so a forced clock always has a write to
issue.

Forwarding
----------

A lookup must see every change of every earlier request. Three cases cover all of them,
by the distance in slots from the earlier lookup.

==============================  =================================================
Earlier lookup                  How the later one sees it
==============================  =================================================
one slot ahead, same set        cannot happen, the later lookup is held
two slots ahead, same set       V2 result into the V1 input
three or more slots ahead       fill slots, age entries and the write in flight,
                                into the read word at RC
==============================  =================================================

RC forwarding
~~~~~~~~~~~~~

In each way the read word is replaced by the newest of these sources, in this order:

1. an age entry of the way for the lookup's set (at most one exists),
2. a fill slot that writes the set in this way and is the newest such slot,
3. the write in flight, that is the write in the way's slot registers, if it is to the
   set,
4. the macro.

The order holds because a new fill retires the older age entries of its set and ways
(see Age buffer), fill slots are in request order, and a write in flight has left the
fill buffer or the age buffer before anything still there. Each fill slot keeps one
cover bit per way that is cleared when a newer slot writes the same set and way, so at
most one slot matches and the selection is a plain AND-OR.

The set compares do not wait for the lookup's read. They are made in the RAM clock,
against the lookup then in the IS register, for the entries, slots and write in flight
as they will stand after the edge. An entry or slot created at that edge is compared
against the set of the V2 lookup that creates it. Each slice registers its own fill
slot matches with the slots' valid bits already applied, so the slot that issues at
that edge drops out there. For age entries only the final AND with the valid bits,
which removes entries that drain or die at the edge, is left in RC. The write in flight
is compared without the slot choice. The fill buffer registers the head slot against
the set in IS once for all ways, each slice registers its drain candidate, and the
slot registers tell which of the two is in flight. This keeps the broadcast set and
the issue decision off the path from the macro's read data.

The parity of the read word is registered at RC beside it. Age entries always have
good parity and each fill slot keeps a flag for its word (see Fill buffer), so only the
macro's word needs a parity tree, and a forwarded word only selects a flag.

V1 forwarding
~~~~~~~~~~~~~

When the lookup in RC is to the same set as the lookup in V2 two slots ahead, it takes
that lookup's result in place of its own view of the ways that changed. The victim
search registers, at the RC edge, the post-lookup summary (valid, owner, age, state)
that V2 forms in the same clock for all 12 ways, instead of the slices' summaries. In
the next clock the way slices take the word that V2 wrote into a fill slot or an age
entry as the held word. A hit is taken from the same-line flag for a way that the
earlier lookup filled, and from the RC compare for every other way that is still
valid. The same-line flag and the same-set flag come from RX, and the count of requests
between the two tells which of the two compares (with the request just before or the
one before that) applies.

For example, ``RD A`` and ``RD B`` to set 9 arrive on consecutive clocks with the queue
empty. B is held one clock. A misses and takes way 3, aging the set. In B's V1 clock
the summary says way 3 holds A's line with age 2 and the others are aged, so B picks
its victim among the aged ways. If B had been ``RD A``, the same-line flag would make
it hit way 3. B's command is on the port eight cycles after its flit.

Age buffer
----------

Each way has four entries of set (11 bits), new word (37, since its age bits are
always 0 and are not stored), valid, and the fill slot that the entry waits for
(one-hot, 5 bits). A ``RD`` hit, or a ``WR`` hit on a line already in M, whose age is
not 0 makes an entry in V2 with the word at age 0. The entry goes into the lowest free
place. When all four are valid at that clock the update is dropped, the response
carries the flag and ``DROP_COUNT`` adds one. The hit way's slice decides this itself,
and the victim search reads the full flags only for the flag and the forwarded age.

The rules that keep the macro equal to the request-order state:

- A fill or state write formed in V2 retires every entry of its set in the ways it
  writes, because its word already holds them. This is safe because the lookup that
  formed it saw all those entries, either at RC or through V1 forwarding.
- An entry made while a fill slot still waits to write its set and way records that
  slot and may not drain until the slot has issued. It then drains at the earliest one
  clock after the write, so it lands after it.
- So a way never holds two entries of one set. A second entry would need the age to
  leave 0 between the two hits, which only a fill of the set does, and that fill
  retires the first entry.

An entry drains in any clock in which its macro is free and it is not blocked, so a hit
drops its update only when its way has had no free clock since four entries were made.
A configuration request frees the slots behind it, so the last ``RD`` before a
``DROP_COUNT`` read drops only when writes to that way fill those clocks. For example,
these requests back to back, all to different sets, drop the update of the last ``RD``:
three ``RD`` hits in way 0 with ages above 0, three misses that allocate way 0 (to sets
whose way 0 is invalid), a fourth such hit, the dropping ``RD`` hit in way 0, and the
read. The three fills issue in the three clocks after the last lookup, so way 0 never
drains.

Fill buffer
-----------

Fills, aging steps and the state writes of ``WR`` and ``INV`` hits wait here in request
order. The control part (set, way mask, valid, head and tail) is in the north band. The
words stay in the way slices, one 39-bit word per slot and way, so an aging step's 12
words never cross the block.

The buffer has five slots. Issue reserves a slot for every lookup from IS to V1,
because a lookup's write is only known in V2 and the pipeline cannot stall after issue.
Four lookups fit in that span, and the fifth slot is what lets a stream of lookups keep
issuing while one write waits. With fewer slots, four misses in flight would hold the
counter at its limit with nothing to write, and a lookup could wait two clocks.

A write takes a slot when no lookup can issue, and is forced ahead of the lookup when
the counter is full. With one fill per three lookups this gives three lookups in four
clocks, 0.75 lookups per clock.

``ERR_INJECT`` inverts the parity bit of the next fill's new word (only the allocated
way's word), and that fill clears it. Only a lookup without a parity error forms a
fill, and every new word keeps the parity of the word it came from, so a fill word is
odd only where ``ERR_INJECT`` made it so. Each fill slot keeps that as a flag beside
the word.

Queues
------

================  =======  ==========================================================
Queue             Entries  Notes
================  =======  ==========================================================
request           16       ``QUEUE_DEPTH``, 8 to 24. An entry holds 60 bits: opcode,
                           partition, transaction, 41 bits of set and tag (or of
                           register address and data), and the four RX flags. The
                           oldest entry waits in a front register, so that issue
                           reads registers only.
response          8        59-bit flits, sent only against a credit
bank command      8        7 behind the port register, which counts as the eighth
================  =======  ==========================================================

The RX register is not a queue entry. A request frees its entry, and returns a credit,
when it issues, also when it bypasses the queue. The response credit counter has 8 bits,
enough for a mesh stop with up to 255 response buffers.

Configuration
-------------

A configuration request or reserved opcode at the candidate position waits until no
request is in the IS, RAM, RC or V1 registers. Its access then takes three clocks. The
address and data are loaded in the first and hold still from then on, and the
monitor's addresses go out on its configuration port (``cfg_valid`` in the second
clock, ``cfg_done`` in the third). The monitor checks a write in the first clock, from
the steady address and data, and applies it in the second. ``DROP_COUNT`` and
``ERR_INJECT`` are here, and any other address is refused. The request issues at the end
of the third clock without a slot and carries its result to the response. Its epoch
bit is the monitor's ``cfg_epoch`` for the monitor's registers and the answer's
``out_epoch`` otherwise, and its quota generation bit is sampled in the access clock
(the second). ``cfg_epoch`` is the epoch bit of the access clock, before an end in that
clock. From release 1.5 an accepted ``EPOCH_LEN`` write in an end clock takes the new
bit instead, since it restarts the count after the end. Lookups behind it issue from the
next clock on. The monitor's range is
0x00 to 0x02, 0x04, 0x08 to 0x1F and 0x80 to 0xFF.

Initialization
--------------

After the synchronized reset falls, a counter writes the all-zero word to sets 0 to
2,047 of all 12 macros at once, one set a clock. Then ``active`` rises, the request
queue returns its credits one a clock, and flits and ``rsp_credit`` pulses are taken
from then on. Every control register (valid bits, pointers, counters, state) has a
synchronous reset, and data registers have none. Register banks that load under an
enable (queue entries, held read words, fill slots, age entries) sit behind clock gates.

Timing
------

The north band holds issue, the queues, the victim search, the fill buffer's control and
most of each slice, since only the registers on a macro's pins stay in the channel
beside it. A wire from the band to a far channel takes a good part of a clock. So we
keep such a wire at one end of a clock, with little logic on the other side of it, and
no value goes from a slice to the band and back to a slice within one clock. The
structures below follow from that, or shorten the deepest cones of the monitor.

===============================  ===========================================================
Path                             Structure
===============================  ===========================================================
parity of the held word into     Each slice sends its parity flag north in the V1 clock
every V2 decision                and the victim search registers the OR of all 12. The read
                                 word's parity is registered at RC, and fill slots keep a
                                 flag, so the flag is only selected in V1.
age buffer full flag into the    The hit way's slice makes the entry only where it has a
entry request                    free place. The victim search reads the flags for the drop
                                 flag and the forwarded age alone.
hit way's state and age into     Registered at V1 (``v1_hit``, ``v1_hit_state``,
the state write and entry        ``v1_hit_age``), so the fill decision is a few gates.
fill slot valid bits into the    Each slice registers its slot matches with the valid bits
read word select                 applied (``fill_match_ram``).
set of the write in flight       Registered without the slot choice, so issue stays off it
                                 (see RC forwarding).
``bank_ready`` and the queue     The take is registered at the port, and issue reads room
counters into issue              flags that are registers.
over-quota rule in V1            Tested on the partitions (any is over its quota) rather
                                 than on the 12 ways it selects.
fixed-quota check of a           Made in the setup clock of the access from the steady
``FIXED`` write                  address and data, with the sum of the enabled quotas
                                 registered. Configuration takes one clock more.
shadow buffer forwarding         The compares with the inserted and stored entries run side
                                 by side, and a registered miss flag leaves one AND-OR
                                 between the buffer, the macro word and the update.
allocator compare                The best candidate sits behind a clock gate, so the
                                 compare ends at one enable.
===============================  ===========================================================

Note that synthesis sizes every path to meet the clock it is given and no more, so its
estimate shows close to zero slack for any version of this RTL. Built for a clock 160
ps shorter, the same RTL still meets it, so the estimate's slack is not a measure of
the RTL's margin. Margin for layout has to be asked of synthesis through its
constraints.

Flops
-----

Counts per module from the project's synthesis of the RTL with ``QUEUE_DEPTH`` = 16.
The bus registers and the monitor are listed for the total.

=======================  =========  =======  ================================================
Module                   Instances  Flops    Main parts
=======================  =========  =======  ================================================
``way_slice``            12         6,516    543 each: age buffer 216, fill slots 205,
                                             held words and read parity 79, slot
                                             registers and compares 32
``request_queue``        1          1,150    front register and 15 entries of 60 bits, RX
                                             register, history of two requests
``response_queue``       1          565      8 flits, port register, credits
``request_pipe``         1          266      request fields from IS to V2
``victim_select``        1          281      way summaries at RC and at V1, hit summary,
                                             parity flag, victim tag, result
``bank_queue``           1          231      port register, 7 entries, take register
``fill_buffer``          1          131      set, mask, valid and pointers of 5 slots,
                                             head match
``config_registers``     1          115      ``DROP_COUNT``, access and result registers
``init_sequencer``       1          12
``issue_control``        1          14       fill, response and bank counters, room
                                             flags
``sync_2ff``             1          2
Tag pipeline                        9,283
``bus_register``         2          1,152
``utility_monitor``      1          4,400
Block                               14,835
=======================  =========  =======  ================================================

The block has about 4,550 flops more than the specification's budget of 10,300. In the
tag pipeline the way slices take most of them, because the fill words live there (five
slots of 39 bits a way, 2,340 flops in all). The synthesis gives 48,300 cells and
7,880 um2 of cell area, before placement adds its buffers, against about 50,000 placed
cells and 8,700 um2 in the budget. A ``QUEUE_DEPTH`` of 8 saves about 500 flops and
1,000 cells. All these figures are estimates until the first layout.
