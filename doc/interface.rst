Giglio-LLC interface
====================

Giglio-LLC is the tag pipeline of one last-level cache slice. It takes requests from
the mesh stop on a credit-based flit link, answers each one on a credit-based response
link, and tells the data banks which set and way to use on a valid/ready link. Two
576-bit I/O bus registers cross the block on their own clock and have no other
connection to it. This page gives everything that is visible at the ports, bit by bit,
and the outcome wherever two requests can meet on one address or resource. A testbench
and a reference model are written from this page alone.

All main-domain signals are sampled and launched on the rising edge of ``clk``. A
"cycle" below is one ``clk`` period. Sets and ways are numbered from 0.

Ports
-----

=================  ====  =====  ====  =====================================================
Port               Dir   Bits   Edge  Use
=================  ====  =====  ====  =====================================================
``clk``            in    1      N     main clock, 900 MHz
``rst_n``          in    1      N     main-domain reset, active low, asynchronous input
``req_valid``      in    1      N     a request flit is on ``req_flit`` this cycle
``req_flit``       in    96     N     request flit
``req_credit``     out   1      N     one pulse returns one request-queue entry
``rsp_valid``      out   1      N     a response flit is on ``rsp_flit`` this cycle
``rsp_flit``       out   64     N     response flit
``rsp_credit``     in    1      N     one pulse returns one mesh-stop response buffer
``bank_valid``     out   1      S     a bank command is offered
``bank_ready``     in    1      S     the bank takes the command this cycle
``bank_op``        out   3      S     bank operation
``bank_set``       out   11     S     set
``bank_way``       out   4      S     way, 0 to 11
``bank_txn``       out   8      S     transaction ID of the request
``bus_clk``        in    1      N     bus clock, 800 MHz, asynchronous to ``clk``
``bus_we_in``      in    576    W     bus, west to east, from the PCIe stack side
``bus_we_out``     out   576    E     the same word, one ``bus_clk`` later
``bus_ew_in``      in    576    E     bus, east to west
``bus_ew_out``     out   576    W     the same word, one ``bus_clk`` later
``scan_en``        in    1      N     scan shift enable, also the clock gates' test enable
``scan_in``        in    16     N     scan chain inputs
``scan_out``       out   16     N     scan chain outputs
=================  ====  =====  ====  =====================================================

There are 16 scan chains. Chains 0 to 13 hold the ``clk`` flops and chains 14 and 15
the ``bus_clk`` flops, so no chain mixes clocks. In the RTL the scan outputs are tied
low; the chains are stitched in the layout. ``scan_en`` is held low in functional mode.

Request flit
------------

=========  ====  ============================================================
Bits       Size  Field
=========  ====  ============================================================
[3:0]      4     opcode
[6:4]      3     partition ID, 0 to 7
[14:7]     8     transaction ID
[25:15]    11    set (line address bits [10:0])
[55:26]    30    tag (line address bits [40:11])
[63:56]    8     configuration register address (configuration opcodes only)
[95:64]    32    configuration write data (``CFG_WR`` only)
=========  ====  ============================================================

======  ==========  ==========================================================
Code    Opcode      Meaning
======  ==========  ==========================================================
0       ``RD``      read the line
1       ``WR``      full-line write
2       ``INV``     invalidate the line
3       ``CFG_WR``  write a configuration register
4       ``CFG_RD``  read a configuration register
5-15                reserved, answered with the error flag and no other effect
======  ==========  ==========================================================

Fields that an opcode does not use are ignored.

Response flit
-------------

=========  ====  ================================================================
Bits       Size  Field
=========  ====  ================================================================
[7:0]      8     transaction ID of the request
[11:8]     4     opcode of the request
[12]       1     hit
[16:13]    4     way: the hit way, or the allocated way on a miss; 0 otherwise
[18:17]    2     prior state of the line: 0 I, 1 S, 2 E, 3 M (I on a miss)
[19]       1     victim valid: the allocated way held a valid line
[20]       1     victim dirty: that line was in state M
[50:21]    30    victim tag
[52:51]    2     zero, except for ``CFG_RD``
[53]       1     error
[54]       1     not allocated
[55]       1     age update dropped
[56]       1     monitor sample skipped
[57]       1     epoch bit
[58]       1     quota generation bit
[63:59]    5     zero
=========  ====  ================================================================

For ``CFG_RD`` the 32 read data bits are [52:21], and hit, way, state and the victim
fields are zero. For every other opcode bits [52:51] are zero and the victim fields are
zero unless a valid line was replaced.

Bank command
------------

====  ===============  =====================================================
Code  ``bank_op``      Sent for
====  ===============  =====================================================
0     ``READ``         ``RD`` hit
1     ``WRITE``        ``WR`` hit, or ``WR`` miss whose victim is not in M
2     ``FILL``         ``RD`` miss whose victim is not in M
3     ``FILL_EVICT``   ``RD`` miss whose victim is in M: read the old data out first
4     ``WRITE_EVICT``  ``WR`` miss whose victim is in M
5     ``EVICT``        ``INV`` hit on a line in M
====  ===============  =====================================================

No bank command is sent for an ``INV`` that misses or hits a line not in M, for a
request that is not allocated, for a request with the error flag, or for configuration.
``bank_set``, ``bank_way`` and ``bank_txn`` name the line's set, the way used and the
request. A command is held, unchanged, while ``bank_valid`` is high and ``bank_ready``
is low.

The data bank must keep the order of commands to one set and way. In particular a
``FILL`` or ``FILL_EVICT`` marks the way as the new line's at once, and a later command
to the same set and way (a ``READ`` of the line two cycles later, or the ``FILL`` of a
line that evicts it) may reach the bank before the memory data of the first fill has
arrived. The bank holds such a command back until the earlier fill's data, matched by
``bank_txn``, is written, and meanwhile keeps taking commands for other sets and ways.
The block itself does not wait for fill data.

Link rules
----------

Request link. The mesh stop sends at most one flit per cycle and only when it holds a
credit. After reset the mesh stop holds none. At the end of initialization the block
returns one credit per request-queue entry (8), one pulse per cycle, and afterwards
one pulse each time a queue entry is freed. A flit sent without a credit is a protocol
error of the mesh stop; the block may lose it.

Response link. The block holds a credit counter that starts at zero after reset and
spends one for each ``rsp_valid``. Each cycle with ``rsp_credit`` high returns one buffer
and adds one to the counter. The mesh stop has at most 255 response buffers, and it
returns its response-buffer credits only after it has seen the first ``req_credit``
pulse since its own reset. Every request gets exactly one response, in request order.

Bank link. ``bank_valid`` with the command fields is offered until ``bank_ready`` is
high in the same cycle or the block enters reset. Bank commands leave in request order.
A low ``bank_ready`` or a lack of response credits stalls issue before the block's
internal queues overflow, so no result is ever dropped.

Bus. Each bus word is registered once on the rising edge of ``bus_clk``. The registers
have no reset, and ``rst_n`` does not reach them. While the fabric is in reset it
drives its own idle word, which passes like any other.

Reset and initialization
------------------------

``rst_n`` is synchronized by two ``clk`` flops, so the main domain enters reset two to
three cycles after ``rst_n`` falls and leaves it two to three cycles after ``rst_n``
rises. ``rst_n`` must stay low for at least 16 ``clk`` cycles. A reset clears all
main-domain state, so a reset in mid-traffic abandons every request in flight with no
response, and the mesh stop and the data bank are reset at the same time.

After the reset ends the block writes every set invalid in all 12 ways (2,048 cycles)
and clears all shadow entries, then returns its request credits. While in reset or
initialization ``req_credit``, ``rsp_valid`` and ``bank_valid`` are low, flits and
``rsp_credit`` pulses are ignored, and ``bank_ready`` is not looked at. After
initialization all lines are invalid, every hit counter is zero, every partition's
quota is 12, no fixed quota is set, the sample offset of partition p is p, the epoch
length is 65,536 cycles, and the epoch and quota generation bits are 0. From release
1.1, ``ERR_COUNT`` is 0 and ``ERR_LOG`` is 0 (not valid) from the reset on.

The first flit may be sent in the cycle after the mesh stop receives its first credit.

Tag state and replacement
-------------------------

Each set holds 12 ways. Each way has a valid state (S, E or M, or I for invalid), a
30-bit tag, an owner partition and a 2-bit age. A tag compare uses valid ways only.

Lookups (``RD``, ``WR``, ``INV``) are handled one at a time in request order, as if
atomically. On a hit:

- ``RD`` keeps the state and sets the age to 0.
- ``WR`` sets the state to M and the age to 0.
- ``INV`` sets the state to I. The way's tag, owner and age are then irrelevant.

A hit whose age is already 0 and whose state does not change needs no tag write. Other
``RD`` hits, and ``WR`` hits on a line already in M, change only the age. Such an age
update is buffered and written when the macro is idle. When the way's buffer is full
the update is lost: the age stays as it was, the response has the age-update-dropped
flag, and the dropped-age count adds one. A dropped update changes nothing else. Every
other change (``WR`` on a line not in M, ``INV``, a fill) is always applied.

On a miss of ``RD`` or ``WR`` by partition p, with c(q) the valid ways of the set owned
by q and Q(q) the active quota of q, the way is chosen by the first rule that applies:

1. If Q(p) = 0 and c(p) = 0, nothing is allocated. The response has the not-allocated
   flag and no bank command is sent.
2. If a way is invalid, the lowest-numbered invalid way is taken.
3. If c(p) < Q(p), the oldest way among those owned by partitions q with c(q) > Q(q)
   is taken, or the oldest way of the set if no partition is over its quota.
4. Otherwise the oldest way owned by p is taken.

Oldest means the highest age, and the lowest way number among equal ages. The new line
gets tag, owner p, age 2 and state E (``RD``) or M (``WR``). When a valid victim had an
age a below 3, every other valid way of the set then has its age raised by 3 - a,
saturating at 3. Taking an invalid way ages nothing. An ``INV`` miss changes nothing.

A tag word with a parity error in any of the 12 ways of the set makes the request an
error. The response has the error flag, and its hit, way, state and victim fields and
the not-allocated flag are zero. Nothing in the set changes, no age update is buffered
and no bank command is sent. Since the word is never rewritten by such a request, every
later lookup of that set is an error too, until a reset. Configuration register
``ERR_INJECT`` lets a test create such a word. It inverts the parity of one fill's word,
and a set with a bad word takes no more fills, so ``ERR_INJECT`` makes at most one bad
way in a set.

From release 1.1, each such request is also logged. ``ERR_COUNT`` counts the requests
answered with the error flag because of a parity error, and ``ERR_LOG`` holds the set
and the failing ways of the first of them in request order. From release 1.2 the log
also holds that request's partition ID, taken together with the set and ways. Like them,
it reads 0 while the log is empty (after a reset and after a clear), and later parity
errors leave it alone. Firmware reads the log, clears it by writing 0, and then sees the
next failing set. Only lookups (``RD``, ``WR``, ``INV``) read a set, so only they are
logged and counted. A configuration error and a reserved opcode are neither.

Utility monitor
---------------

Set s is sampled for partition p when s[5:0] equals p's sample offset. Each partition
has 32 sampled sets, and each (p, s[10:6]) has one shadow entry of 12 slots. A slot
holds a 16-bit partial tag (tag bits [15:0]) and a recency from 0 (newest) to 11, and
the valid slots of an entry have distinct recencies 0 to n-1.

An ``RD`` or ``WR`` lookup by p to a set sampled for p is a sample, whatever the tag
outcome and including requests with the error flag. A sample is either taken or
skipped. The block skips a sample when its monitor write-back buffer has no room, and
then sets the sample-skipped flag in the response; the monitor and counters are left as
they were, and the skipped-sample count adds one. A taken sample does this:

- If a valid slot holds the partial tag at recency r, hit counter (p, r) adds one
  (saturating at 65,535), that slot gets recency 0, and each valid slot with a recency
  below r adds one.
- Otherwise the lowest-numbered invalid slot, or, if all are valid, the slot at
  recency 11, gets the partial tag with recency 0, and every other valid slot adds one
  to its recency. No counter changes.

Room in the write-back buffer follows a fixed rule. The buffer has two places, each
holding one updated shadow entry until it is written to the monitor's store. Cycles here
are counted where lookups pass the monitor, in request order and at most one a cycle. On
an idle block they pass it with the spacing of their flits, except behind the same-set
hold. Under load the spacing is free, and the model follows the flag.

- At the end of each cycle that follows a cycle without a taken sample, the entry in the
  lower place in use is written back, which frees the place.
- At the end of the second cycle after a taken sample, its entry goes into the place
  that holds the same entry, and keeps it even if that entry was just written back.
  Otherwise it goes into the lower free place, counting one freed at that moment.
- A sample is skipped exactly when a sample was taken in the cycle before it and the
  places in use, plus one if a sample was taken two cycles before it, come to two or
  more.

So samples of one shadow entry share a place, and a sample that follows a cycle without
a taken sample is always taken. For example, with samples of entries E, E, X, Y, E and X
in cycles 0, 2, 3, 4, 5 and 6 of an idle block, only Y is skipped.

Writing a partition's sample offset empties all 32 of its shadow entries and frees their
places in the write-back buffer. A shadow entry whose parity check fails when it is read
is treated as empty; the bench cannot make such an entry, since ``ERR_INJECT`` reaches
only the tag words.

Epochs and the allocator
------------------------

The epoch counter counts cycles, and starts from zero when initialization ends. When
it reaches the epoch length an epoch ends: the block copies the 96 hit counters to a
snapshot and halves every counter (a right shift), latches the fixed-quota settings,
toggles the epoch bit, and starts the allocator. Writing ``EPOCH_LEN`` restarts the
count of the current epoch, with no epoch end. Every lookup's response carries the epoch
bit as it stood when the lookup passed the monitor's update point, which requests pass
in request order. So a request whose response shows the old bit came before the epoch
end, and its counter increment (if any) is in the snapshot.

An accepted ``EPOCH_LEN`` write has one place in that order too. When its response shows
the old bit, the write came first, and the next end follows one new epoch length after
it. When it shows the new bit, the end came first and stands, and the write restarts
the count of the new epoch, so again the next end follows one new length after the
write. Either way every request behind the write shows the write's bit until that next
end (release 1.5).

The allocator finds new quotas from the snapshot. Partitions with a latched fixed
quota keep that value. With F the sum of the fixed quotas, the balance starts at
12 - F. Each partition without a fixed quota, in order 0 to 7, gets one way while the
balance is above zero. Then, while the balance is above zero, one round runs:

- With U(p, n) the sum of snapshot counters (p, 0) to (p, n-1), and a(p) the ways given
  to p so far, every non-fixed partition p in order 0 to 7 and every k from 1 to the
  balance in order is a candidate with gain g = U(p, a(p) + k) - U(p, a(p)).
- The first candidate is the best so far. A later candidate (g, k) replaces the best
  (g', k') only if g x k' > g' x k, so ties go to the lower partition and then the lower k.
- The best partition gets k more ways and the balance falls by k.

If no partition is non-fixed the balance is left unused. The new quotas are installed
together when the run ends, and the quota generation bit toggles. Every lookup uses the
quotas that stood when it passed the victim search, and its response carries the
generation bit that stood then. A configuration request or reserved opcode carries both
bits as they stood when it took effect, in request order. A run takes at most about
1,300 cycles, so it always ends before the next epoch.

Configuration registers
-----------------------

``CFG_WR`` and ``CFG_RD`` take effect in request order: every earlier request is
finished first and no later one has started. A write of a read-only or unknown address,
or of an illegal value, changes nothing and answers with the error flag. A read of an
unknown address answers with the error flag and data 0.

=============  ===========  ======  ==========================================================
Address        Name         Access  Content
=============  ===========  ======  ==========================================================
0x00           EPOCH_LEN    RW      epoch length in cycles; values below 4,096 are refused
0x01           EPOCH_COUNT  RO      epoch ends since reset, wrapping at 2^32
0x02           QUOTA_GEN    RO      quota installs since reset, wrapping at 2^32
0x03           DROP_COUNT   RO      dropped age updates since reset, saturating at 2^32-1
0x04           SKIP_COUNT   RO      skipped samples since reset, saturating at 2^32-1
0x05           ERR_INJECT   RW      bit 0: the next fill writes its new word with the parity
                                    bit inverted; cleared by that fill
0x06           ERR_COUNT    RO      bits [15:0]: requests answered with the error flag
                                    because of a tag parity error since reset, saturating
                                    at 65,535 (release 1.1)
0x07           ERR_LOG      RW      bit 31 valid, bits [27:16] the ways whose tag words
                                    failed parity (way w at bit 16+w), bits [10:0] the set,
                                    of the first such request in request order since reset
                                    or since the last accepted write (release 1.1), and
                                    bits [30:28] that request's partition ID (release 1.2)
0x08 + p       OFFSET[p]    RW      bits [5:0]: sample offset of partition p
0x10 + p       FIXED[p]     RW      bit 4 enable, bits [3:0] fixed quota of partition p
0x18 + p       QUOTA[p]     RO      bits [3:0]: active quota of partition p
0x80 + 16p+r   HITS[p][r]   RO      bits [15:0]: hit counter (p, r), r from 0 to 11
=============  ===========  ======  ==========================================================

A ``FIXED`` write is refused when its quota field is above 12, enabled or not, or when
the sum of the enabled quotas in the ``FIXED`` registers, with this write in place, would
exceed 12. An accepted ``FIXED`` write is latched at the next epoch end and so changes the
active quotas only at the install of that epoch's allocator run. A write made while a
run is going on misses that run. A write ignores the bits that its register does not
use, except for ``ERR_LOG``. Reads return zeros in unused bits.

An ``ERR_LOG`` write of 0 clears the register, valid bit included, and is accepted when
the log is already empty. Any other value is refused with the error flag and changes
nothing. The ways field counts every way whose stored word fails parity, whether its
state is valid or not. Once valid, the log keeps its first
request, and later parity errors only add to ``ERR_COUNT``. A write to ``ERR_COUNT`` is
refused like any write to a read-only register.

Where requests meet
-------------------

The block behaves as if every request were handled alone, in request order, as the
sections above say. The cases below are where the hardware overlaps requests, and each
is held to that rule.

==========================================  ===============================================
Case                                        Outcome
==========================================  ===============================================
two lookups to one set, back to back        the second sees the first's result: its hit,
                                            the line it installed, its victim and aging
two lookups to one line, back to back       the second hits the line the first installed
a fill against a pending age update         the age update is kept if it came first and
                                            lost to nothing; the tag word in the macro
                                            always equals the model's
a state write (``WR``, ``INV``) after a     the state write wins; the buffered age update
buffered age update of the same line        never brings the old state back
a lookup against a pending age update       the lookup sees the updated age
two samples of one shadow entry             applied in request order
configuration against lookups               in request order, as if none overlapped
epoch end against lookups                   ordered by the epoch bit in each response
an ``EPOCH_LEN`` write against the epoch    ordered by the write's epoch bit, and no end
end                                         follows within one new length (release 1.5)
quota install against lookups               ordered by the generation bit in each response
a sample-offset write against samples       samples before it are applied, then emptied
age-buffer room                             free in timing; the flag in the response says
                                            what happened, and the model follows it
write-back buffer room                      as the rule in Utility monitor gives, and
                                            shown by the flag in the response
a parity-error lookup, then an ``ERR_LOG``  the read returns the lookup's set and ways
or ``ERR_COUNT`` read right behind it       and the count that includes it (release 1.1),
                                            and the lookup's partition (release 1.2)
a parity-error lookup, then an ``ERR_LOG``  the lookup is logged first and the clear
clear right behind it                       empties the log, so the next parity error is
                                            the one logged (release 1.1), and the partition
                                            reads 0 until then (release 1.2)
an ``ERR_LOG`` clear, then a parity-error   the clear comes first and the lookup is
lookup right behind it                      logged (release 1.1), with its partition
                                            (release 1.2)
==========================================  ===============================================

Latency and throughput
----------------------

The pipeline takes one tag operation per cycle: a lookup, or a write (a fill, or a
state write of a ``WR`` or ``INV`` hit). A lookup that finds the request queue empty,
with no configuration request or reserved opcode in flight, ``bank_ready`` high and
response credits available, has its bank command on the port 7 cycles after its flit
was on ``req_flit``. It takes 8 when it follows a lookup to the same set in the cycle
before, or when the fill buffer is full, counting a place for each lookup issued in the
four cycles before it (five places in all), and a waiting write takes its slot. For
example, when an ``RD`` miss on an idle block is followed in the next five cycles by
``RD`` hits to five other sets, the fifth hit takes 8 cycles while only the miss's fill
waits.

A sustained stream with one fill per three lookups reaches about 0.75 lookups per
cycle.

The 2 MB derivative
-------------------

The 2 MB derivative (``giglio_llc_2m``, release 1.4) has the same ports, links, flits,
bank commands and timing as the block, and every rule above holds with 12 ways read as
16. A response's way field and ``bank_way`` already carry 4 bits, so they name ways 0 to
15. What differs is listed here.

After initialization every set is invalid in all 16 ways and every partition's quota is
16. A tag word with a parity error in any of the 16 ways of the set makes the request an
error. A miss that ages the set writes all 16 ways.

Each shadow entry has 16 slots. A slot holds a 10-bit partial tag (tag bits [9:0]) and a
recency from 0 (newest) to 15, and a taken sample that finds no match with all slots
valid replaces the slot at recency 15. Two tags that agree in bits [9:0] are the same
partial tag, so a sample of one after the other counts a hit. The epoch end copies the
128 hit counters, and the allocator's balance starts at 16 - F, with k from 1 to the
balance. A run takes at most about 2,250 cycles, so it still ends before the next epoch.

Four registers are laid out for 16 ways. The others keep the block's layout.

=============  ===========  ======  ==========================================================
Address        Name         Access  Content at 16 ways
=============  ===========  ======  ==========================================================
0x07           ERR_LOG      RW      bit 31 valid, bits [30:28] the partition ID, bits [27:12]
                                    the ways whose tag words failed parity (way w at bit
                                    12+w), bits [10:0] the set; bit 11 reads 0
0x10 + p       FIXED[p]     RW      bit 5 enable, bits [4:0] fixed quota of partition p
0x18 + p       QUOTA[p]     RO      bits [4:0]: active quota of partition p
0x80 + 16p+r   HITS[p][r]   RO      bits [15:0]: hit counter (p, r), r from 0 to 15
=============  ===========  ======  ==========================================================

With the enable at bit 5, a fixed quota of 16 is written as 0x30 and cannot be read as
an enabled quota of 0. A ``FIXED`` write is refused when its quota field is above 16,
enabled or not, or when the sum of the enabled quotas in the ``FIXED`` registers, with
this write in place, would exceed 16. The 128 counters fill addresses 0x80 to 0xFF, so
every address there reads a counter. ``ERR_LOG`` logs a parity error in any of the 16
ways, and its clear and its order against lookups are the block's.
