Giglio-LLC protocol models
==========================

Two Murphi models check the rules by which the block overlaps requests, before and
beside the RTL. The pipeline model (``model/pipeline.m``) runs the tag pipeline clock by
clock, with its macros, buffers and forwarding paths, against a reference that handles
the same requests one at a time in request order. The link model (``model/links.m``)
runs the two credit links and the bank link between the block and its neighbors,
through resets of either end. Both are kept at the smallest sizes at which requests
collide, so that every state can be explored.

``make model`` translates each model with rumur, compiles the verifier with
``cc -O2 -mcx16`` and runs it with four threads. The target fails when a verifier
reports an error, or when a run takes more than five minutes. It is not part of CI.

Pipeline model
--------------

What the model holds
~~~~~~~~~~~~~~~~~~~~

The state is the one the RTL keeps, at a smaller size:

=============================  ==============================================================
Part                           In the model
=============================  ==============================================================
tag macros                     one word per set and way: state (I, E or M), tag, owner, age
IS register                    the slot of the next edge: a lookup, the head write of the
                               fill buffer, or idle, and one age drain per free way
RAM, RC, V1 registers          the lookup, its monitor decision, and from RC on the words of
                               its set as forwarding left them
V2 result                      the ways the last lookup changed and their new words
fill buffer                    writes in request order: set, way mask, one word per way
age buffers                    per way, entries of set and new word
monitor                        one shadow entry per sampled set, its valid flop, the
                               write-back buffer
reference                      the words and shadow entries after every request that has
                               passed V2, in request order
=============================  ==============================================================

Each step of the model is one clock edge. A new request may issue at every edge, and
"no request" is always possible, which also stands for a held queue, a lack of response
credits or a low ``bank_ready``. The pipeline never stalls after issue, so these are the
only stalls. The victim search, the aging step and the shadow update are written once
and used on both sides, because the model checks how words reach the victim search,
not the search itself.

Checks
~~~~~~

After every edge the model reads every set the way a lookup in RAM would read it
(macro, write in flight, waiting writes, age entries) and requires the words to equal
the reference. This is the check that no write is lost, that no age entry is lost or
applied out of order, and that no old word comes back. At V2 it also requires the
lookup's own view of its set to equal the reference, and the response fields (hit,
way, prior state, victim valid, dirty and tag, not allocated) to agree. A dropped age
update and a skipped sample are taken from the pipeline's decision, as the
specification allows. The monitor is checked the same way: every sample must read the
reference shadow entry, and the entry as the monitor would read it must equal the
reference after every edge. Overflow of the fill buffer, an age buffer or the
write-back buffer is an error.

Deadlock is checked with a measure of the work left (lookups in flight weighted by
stage, waiting writes, age entries, write-backs and the slot). Every edge without a new
request must lower it unless the pipeline and all buffers are empty. So from any
reachable state the block drains when requests stop, and a request can then issue.

Sizes and results
~~~~~~~~~~~~~~~~~

No size is large enough to hold every collision at once, so the model runs at four
sizes. Size A is the file as written, and the make target derives B, C and D by
changing constants. All use one partition, an age buffer depth of 1, a fill buffer depth of 5 and
a write-back depth of 2.

======  ====  ====  =====  ==================  ======  =======  ===========  =======
Size    Sets  Ways  Lines  Opcodes             Shadow  Sampled  States       Time
                    a set                      slots   sets
======  ====  ====  =====  ==================  ======  =======  ===========  =======
A       1     2     3      RD, WR, INV         2       1        2,049,315    38 s
B       2     1     2      set 0 RD, INV;      1       2        4,012,064    60 s
                           set 1 RD
C       2     2     2      set 0 RD, INV;      2       0        2,629,542    50 s
                           set 1 RD
D       2     2     2      set 0 RD, WR;       2       0        3,608,929    70 s
                           set 1 RD
======  ====  ====  =====  ==================  ======  =======  ===========  =======

Times are for four threads on the project machine, without the 10 to 15 s of
translation and compilation each size needs. Every size finds no error. The whole
``make model``, the link model included, takes about four and a half minutes.

Size A has aging steps, victims in M and every kind of state write, but with one set
every lookup is held behind the one before, so the buffers never fill. Size B has
lookups of two sets back to back and age updates dropped for room, and it is the only
size with two shadow entries, so samples meet in the monitor. Size C is the one where a
write to one way can issue while an age entry of another way waits, and where the fill
buffer holds several writes of one set and way. Size D is size C with ``WR`` in place
of ``INV``, so that state writes to M meet waiting age entries and fills. Each size is
needed, since several of the rules below, once removed, fail at one size only.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- More than one partition and the quota rules. The victim search is the same function
  on both sides, and owners travel with the words like tags.
- Parity errors and ``ERR_INJECT``, configuration other than a sample-offset write,
  epochs, the allocator and the hit counters (the model compares the recency that a
  shadow hit would count instead).
- The request queue, the RX register and the response and bank queues. A request
  appears at IS, and a stall is an edge without one.
- The S state, which no request creates.
- Two sets with two ways together with the monitor, or with ``WR`` and ``INV`` in one
  run. Size C with all three opcodes grew past 25 million states.
- Drain order among several eligible entries of one way. The model drains the
  lowest-numbered one, and at these sizes a way holds one entry at most. A separate run
  of size C, in which any drain may be put off in any clock, found no error in
  3,171,701 states (249 s), so a drain can wait without harm as long as it happens in
  the end. That run is not part of ``make model``.
- Reset, which the link model covers.

Rules for the RTL
~~~~~~~~~~~~~~~~~

These are the choices the model makes where the specification leaves one open. Each was
checked as stated.

Issue and the fill buffer

1. A lookup issues when it is not held and when the fill count plus the lookups in the
   IS, RAM, RC and V1 registers is below the fill buffer depth. Otherwise the head write
   takes the slot, and with no write the slot is idle. Counting every lookup in flight
   is needed because a lookup's write is only known at V2 and nothing stalls after
   issue. With a depth of 5, lookups can issue every clock while the buffer is empty,
   and a lookup waits at most one clock for a forced write.
2. Writes leave the fill buffer in request order.
3. A lookup is held for one clock when the IS register holds a lookup to the same set.
   Apart from rule 1, a lookup needs no other hold.

Forwarding

4. A lookup whose RC register is loaded at the same edge as a V2 result of its set
   takes, at the V1 edge, the V2 words of every way that V2 changed. That includes a
   hit's age update when it was accepted, and excludes it when it was dropped.
5. The read word is replaced, way by way, by the newest of: an age entry of the set,
   the newest waiting write of the set, the write or age drain in the IS register, the
   macro. The age entry is newest because of rule 7.
6. The sources of rule 5 are taken as they stand in the clock after the read. A write
   that V2 forms at the end of that clock reaches the lookup only through rule 4.

Age entries

7. When V2 forms a fill, an aging step or a state write, every age entry of its set in
   the ways of its mask is removed at that edge. The new word already includes them,
   because the lookup that formed it saw each one through rule 4 or 5. Removing them
   when the write issues instead loses an entry made between formation and issue.
8. An age entry may drain only in a clock in which no write to its set and way waits in
   the fill buffer. A write that issues at the edge where the entry is made does not
   count, because it lands first. If the RTL records the write that an entry waits for,
   the record must clear when that write is no longer in the buffer, also when the
   write issues at the very edge the entry is made. An entry that waits for a write
   that has already left never drains, and the pipeline then never empties.
9. A way takes a drain only in a slot that leaves its macro free: an idle slot, or a
   write whose mask excludes the way. A way drains one entry a slot.
10. Room for a new entry is judged on the count before the edge, so an entry draining
    at the same edge does not make room for it.
11. A way never holds two entries of one set. The second hit would need the age to
    leave 0 in between, which only a write of the set does, and that write removes the
    first entry (rule 7). So the order in which eligible entries drain is free.
12. A state write carries age 0, and an aging step writes every way of the set.

Monitor

13. A sample is skipped when the write-back entries plus the taken samples in the IS,
    RAM and RC registers leave no room for one more. Counting the buffer alone
    overflows it when samples of two sampled sets alternate every clock.
14. The model reads the shadow entry at the RAM edge, forwards the newest write-back of
    the same entry into the read word, and forms the update and its write-back at the
    V1 edge. A write-back drains in any clock in which the macro port is not reading.
15. No bypass from one update to the next sample is needed at that timing. Two samples
    of one shadow entry are samples of one set, so the same-set hold keeps them two
    slots apart, and the earlier write-back is in the buffer when the later read word
    is registered. A monitor that forms its update a clock later than this needs a
    bypass.
16. A sample-offset write clears the valid flops of the partition's entries. It also
    drops the partition's write-backs, although at this timing none is ever left:
    configuration waits until every earlier request has passed V2, and by then the
    buffer has drained.

What the model found
~~~~~~~~~~~~~~~~~~~~

The rules as listed pass at all four sizes. To show that each check can fail, and
which rule each hazard needs, we removed one rule at a time. The table gives the
property that failed and the length in edges of the counterexample that rumur reported.

==============================================  ======  ===================================  =====
Rule removed or changed                         Size    Property that failed                 Edges
==============================================  ======  ===================================  =====
writes do not remove age entries (7)            C       words equal the reference            13
entries removed when the write issues (7)       A       words equal the reference            7
a fill removes every entry of its set (7)       C       words equal the reference            10
entries drain while a write waits (8)           C       words equal the reference            11
no V2 to V1 forwarding (4)                      A       lookup view equals the reference     7
a dropped age update forwarded (4)              B       lookup view equals the reference     10
write in the IS register not forwarded (5)      A       lookup view equals the reference     9
no same-set hold (3)                            A       sample view equals the reference     5
fill room counts waiting writes only (1)        C       fill buffer never short of room      6
skip counts write-backs only (13)               B       write-back buffer overflow           6
offset write keeps the valid flops (16)         A       shadow entry equals the reference    8
age entries never drain (8)                     A       progress without new requests        8
offset write keeps the write-backs (16)         all     no failure                           --
==============================================  ======  ===================================  =====

The last row is the finding of rule 16. Each failing run gives a testbench case below.
The rules as written never failed, so the model found no fault in them. What it
settled were the choices the specification leaves open. Age entries are removed when a
write is formed, not when it issues (rule 7). The drain condition of rule 8 is a level
that holds only while such a write waits. Fill room counts the lookups in flight, and a
depth of 5 is the least that lets lookups issue every clock (rule 1). The monitor needs
no bypass (rule 15), and dropping write-backs at an offset write changes nothing at
this timing (rule 16).

Link model
----------

What the model holds
~~~~~~~~~~~~~~~~~~~~

The link model keeps each end's counters and queues and the value of every port
signal in the current clock. Each step is one clock edge, at which both ends sample
what the other drove in that clock.

=====================  =================================================================
Part                   In the model
=====================  =================================================================
block                  request queue, one lookup in flight between issue and the queues,
                       response queue, bank command queue, response credit counter,
                       request credits still to return, reset and initialization
mesh stop              request credits, response buffers in use, response credits still
                       to return, whether a ``req_credit`` pulse has come since its own
                       reset, the next transaction to send and to expect
data bank              ``bank_ready``, the next command it expects, the command it is
                       holding off
reset                  entry and release of each end, in either order or together, at
                       most one clock apart
=====================  =================================================================

The neighbors choose freely in every clock: the mesh stop whether to send a flit when
it holds a credit and whether to free a response buffer, the bank whether it is ready.
Initialization ends after any number of clocks, never before both ends have left reset.
``rst_n`` may fall in any clock, also during initialization and in the clock after one
end has left reset and the other has not. Every request makes a bank command, and a
transaction ID counts from 0 after each reset.

Checks
~~~~~~

An end that receives a message its state does not expect stops the run:

=============================  ===================================================
Receiver and state             Unexpected message
=============================  ===================================================
block running                  a flit with the request queue full, a response
                               credit with the counter at the buffer count
block initializing             any flit or response credit
mesh stop running              a ``req_credit`` with every credit at home, a
                               response with every buffer in use, a response out
                               of request order or with nothing outstanding
data bank                      a command that changes before it was taken, a
                               command out of request order
=============================  ===================================================

With both ends running, three invariants hold in every state. The request credits at
the mesh stop, the queue entries in use and the credits the block still has to return
add up to the queue depth. The response credits in the block's counter, the buffers in
use and the credits the mesh stop still has to return add up to the buffer count. Every
outstanding transaction is in exactly one of the request queue, the lookup in flight
and the response queue. A flit or credit pulse on a port still counts at the end that
sent it.

For deadlock, rumur checks that from every reachable state, resets included, a state
can be reached in which every request has been answered, every credit is back at its
owner and the bank queue is empty.

Size and result
~~~~~~~~~~~~~~~

The request queue has 2 entries, the mesh stop 2 response buffers, and the response
and bank command queues 2 entries each, with transaction IDs counted modulo 8. The
model has 6,573 states and runs in under a second, with no error.

The model leaves out the flit contents and the pipeline, which it reduces to one clock
between issue and the queues. It also leaves out requests without a bank command, the
length of initialization, a reset of the data bank (its checker starts again with the
block) and the bus.

Rules for the RTL and the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Every output of an end is low from its first clock in reset, and an end in reset or
   initialization ignores every input. A flit or pulse that reaches an end already in
   reset comes from a neighbor that enters reset a clock later, and that neighbor
   forgets it too, so no count is left behind.
2. The block's request credits start at the queue depth when initialization ends, and
   then one credit is owed for each entry that issue frees. One pulse a clock returns
   them.
3. Issue keeps room in the response queue and in the bank command queue for every
   lookup between issue and those queues.
4. The mesh stop, and the testbench's model of it, returns its response credits only
   after the first ``req_credit`` pulse since its own reset. With the release of the
   two ends one clock apart in either order, that pulse comes after both have left
   reset, so a credit can never reach a block that drops it.
5. A bank command stays on the port unchanged until ``bank_ready``. A reset withdraws
   it, and the bank must then forget it.

What the model found
~~~~~~~~~~~~~~~~~~~~

The rules pass. Removed one at a time, they fail as follows, with the same columns as
for the pipeline.

=============================================  =========================================  =====
Rule removed or changed                        Property that failed                       Edges
=============================================  =========================================  =====
credits returned before the first pulse (4)    response credit during initialization      3
mesh stop not reset by ``rst_n``               request credits conserved                  7
request credits returned during                request credits conserved                  3
initialization (2)
issue without response queue room (3)          response queue overflow                    11
response without a credit                      response sent without a credit             10
bank queue pops without ``bank_ready`` (5)     bank command changed before it was taken   8
the first pulse never counted (4)              every credit home (deadlock)               3
=============================================  =========================================  =====

Cases for the testbench
-----------------------

Each case is a burst of requests with the cycle of each flit, counted from the first,
on an idle block with the request queue empty, ``bank_ready`` high and response credits
in hand. A cycle not listed has no flit. S and T are two sets, and X, Y and Z are lines
(tags) that are new to them. Unless a case says otherwise, S and T are untouched since
reset, so their lines fill ways 0 and 1 in the order they miss, as in the model. The
testbench checks every response against the reference model, as always. A review row is
a row of the Giglio-LLC design review.

Several hazards only change an age. To make the age visible, a case ends with the age
probe of its set: ``RD`` misses of new lines, 20 cycles apart, until all 12 ways are
valid, then two more. The new lines come in at age 2, so the victims of the last two
misses depend on the ages that the burst left in ways 0 and 1, and a wrong age gives a
wrong victim.

The block's buffers are deeper than the model's and its drains are not visible, so a
case gives the timing at which the hazard arises in the model. It cannot force the
hazard in the block, and a run that meets it is a pass like any other.

``model_inv_behind_age`` (an ``INV`` of a line whose age update waits, review
row 1). The ``RD`` of X to S in cycle 11 must miss.

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Cycle  0    1    2    3    4    6    8    9    11   12
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Op     RD   RD   RD   INV  RD   RD   INV  RD   RD   RD
Set    T    S    T    S    T    S    S    T    S    T
Line   X    X    Y    Y    Y    X    X    X    X    X
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

``model_wr_behind_age`` (the same with ``WR``). The ``RD`` of Y to S in cycle 7 must
hit with prior state M.

=====  ===  ===  ===  ===  ===  ===  ===
Cycle  0    1    2    3    5    7    8
=====  ===  ===  ===  ===  ===  ===  ===
Op     RD   RD   RD   RD   WR   RD   RD
Set    T    S    T    S    S    S    T
Line   X    Y    Y    Y    Y    Y    X
=====  ===  ===  ===  ===  ===  ===  ===

``model_age_behind_fill`` (an age entry made while a fill of its line waits behind
writes of other ways, review row 2, second case), then the age probe of S.

=====  ===  ===  ===  ===  ===  ===  ===
Cycle  0    1    2    3    5    7    9
=====  ===  ===  ===  ===  ===  ===  ===
Op     RD   RD   INV  RD   RD   RD   RD
Set    S    T    S    T    T    S    S
Line   X    X    X    Y    Y    X    X
=====  ===  ===  ===  ===  ===  ===  ===

``model_fill_other_way`` (a fill of way 1 while an age entry of way 0 waits, review
row 2, first case), then the age probe of T.

=====  ===  ===  ===  ===  ===  ===  ===  ===
Cycle  0    1    2    4    5    7    8    9
=====  ===  ===  ===  ===  ===  ===  ===  ===
Op     RD   RD   RD   INV  RD   RD   RD   RD
Set    T    S    T    S    T    S    T    S
Line   X    X    X    Y    Y    X    X    X
=====  ===  ===  ===  ===  ===  ===  ===  ===

``model_fill_issue_age`` (the fill of X issues at the edge where the ``RD`` makes its
age entry): ``WR`` X to S in cycle 0, ``RD`` X to S in cycles 2 and 5, then the age
probe of S.

``model_same_set`` (V2 to V1 forwarding and the hold, review row 4): ``RD`` X to S
in cycles 0 to 3, then, once idle again, ``RD`` X, Y, Y, Y, Y to T in cycles 0 to 4.
Every ``RD`` after the first miss of a line hits, and the second request of each burst
has its bank command on the port 8 cycles after its flit.

``model_write_in_flight`` (a lookup read while a write of its set is in the IS
register): ``RD`` Y, Z, Z, Y, Y to S in cycles 0, 2, 4, 6 and 8.

``model_drop_forward`` (a dropped age update must not be forwarded). Before the burst,
``RD`` X to four other sets U1 to U4 and to S, 20 cycles apart, so that X is in way 0 of
each at age 2. The four hits in U1 to U4 fill the age buffer of way 0, every slot is a
lookup until cycle 8, so the first hit in S is dropped, and the hit two cycles later
must see age 2 and buffer its update again. Then the age probe of S.

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===
Cycle  0    1    2    3    4    5    6    7    8
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===
Op     RD   RD   RD   RD   RD   RD   RD   RD   RD
Set    U1   U2   U3   U4   S    U1   S    U2   S
Line   X    X    X    X    X    X    X    X    X
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===

``model_fill_room`` (fill room for every lookup in flight): ``RD`` X to T, Y to S, Y to
T, Y to S, Y to T and X to S in cycles 0 to 5, then the same six again from cycle 6.

``model_sample_burst`` (write-back room, review row 7). S and T are sets 0 and 64,
which are sampled for partition 0 after reset. ``RD`` X to T, S, T, S, T in cycles 0 to
4 by partition 0, the same five again from cycle 40, then ``CFG_RD`` of ``HITS[0][0]``,
``HITS[0][1]`` and ``SKIP_COUNT``. The counts must match the samples that the
responses say were taken.

``model_offset_clear`` (stale shadow entries, review row 5). ``RD`` X to set 0 by
partition 0, then ``CFG_WR`` of ``OFFSET[0]`` to 1, then ``RD`` X to set 1 (the same
shadow entry under the new offset) and ``CFG_RD`` of ``HITS[0][0]``, which must read 0.

The link cases use the testbench's model of the mesh stop, whose reset can be moved by
a clock against the block's own release. ``rst_n`` is low for 16 cycles, and in-flight
traffic means requests in the queue, in the pipeline and in the response queue, with a
bank command held by ``bank_ready`` low.

``model_reset_release_skew`` (review row 9). ``rst_n`` falls in mid-traffic. Once
with the mesh stop leaving reset a clock before the block and once a clock after: the
block must send exactly 16 ``req_credit`` pulses after initialization, the mesh stop
returns its response credits only after the first of them, and a request sent in the cycle
after the first credit is answered.

``model_reset_entry_skew``. The mesh stop enters reset a clock after the block and sends
a flit and an ``rsp_credit`` pulse in that clock, which the block must ignore. Then the
block enters a clock after the mesh stop, with a response and a ``req_credit`` pulse on
its ports in that clock. After each, the credit counts are as in the previous case.

``model_reset_in_init``. ``rst_n`` falls again 100 cycles into initialization, and once
more with ``rst_n`` high for a single cycle. After the last release the block sends
exactly 16 ``req_credit`` pulses.

``model_back_pressure``. A request every cycle the mesh stop holds a credit, with
``bank_ready`` low for 40 cycles and the mesh stop keeping both of its buffers full for
a further 40. Issue stops, the held bank command does not change, and once both are
released every request is answered once and in order, and its bank command follows in
order.

