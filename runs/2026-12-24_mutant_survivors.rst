Mutant survivors 101, 104 and 107
=================================

The mutant check of the second whole sign-off (run record "Whole sign-off run on the
8-entry layout") caught 30 of 30 mutants over all modules but only 17 of the 20 in
control logic. The three that survived are settled here. Mutant 101 is now caught by a
new directed case, and 104 and 107 are proved to change nothing that a port or a macro
pin can show.

======  =====================================  ================================================
Mutant  Place                                  Change
======  =====================================  ================================================
101     ``rtl/umon_writeback_buffer.v:70``     ``slot_entry_0 == insert_entry`` stuck at 0, so
                                               ``insert_match[0]`` is never true
104     ``rtl/way_slice.v:440``, way 2         the condition ``issue_fill`` of the head's
                                               blocker clear stuck at 1
107     ``rtl/way_slice.v:440``, way 7         the same as 104
======  =====================================  ================================================

Mutant 101
----------

With the compare stuck, a sample of an entry whose earlier update still waits in slot 0
does not overwrite it. When a read holds the macro port in that clock, slot 0 cannot
drain, and the new update goes into slot 1, so the buffer holds the entry twice. The
room rule never lets a third sample of the entry in while both copies wait, so no lookup
ever ORs the two words. What remains is one place too many in use, which skips a later
sample that the design takes. The reference model copies the skip flag from the
response and the interface left write-back room free, so no run could see it.

We wrote the room rule that the RTL implements into "Giglio-LLC interface, Utility
monitor": two places, one per waiting entry, a write-back after each clock without a
taken sample, and a skip exactly when a sample was taken in the clock before and the
places in use, plus a sample two clocks before, come to two.

The new case ``writeback_share`` (monitor run) sends samples of entries E, E, X, Y, E and
X of partition 5 in cycles 0, 2, 3, 4, 5 and 6 of an idle block, to lines already resident
at age 0, and states the skip flag of each response and a bank latency of 7. Only Y may be
skipped. On the design all six flags are as stated. On the mutant (the RTL with
``tests/mutants/101_writeback_insert_match.patch``) the last sample is skipped::

    writeback_share: RD txn=29 part=5 set=0x285 tag=0x09a0e1b7 answered ... skip=1 ...,
        the case requires bits 0100000000000000 to be 0000000000000000
    BENCH FAIL

Mutants 104 and 107
-------------------

The reasoning held against the RTL. A blocker bit is set only for a valid fill slot whose
mask has this way. While that slot is valid the fill buffer is not empty, so after
initialization every clock issues either a lookup or the head fill, and when the slot is
at the head its fill writes this way. The way is then never free, so no entry drains in a
clock where the two versions of the bit differ. Two registers do see the difference:
``drain_match``, which only a drain uses in the next clock, and ``slot_set``, which takes
``drain_set`` only when the way is free.

The equivalence check did not decide either mutant. In mode ``reset`` (both designs from
reset, ``scan_en`` held at 0, ``rst_n`` low for 4 clocks, both clocks named) it ended
with exit 2 on the whole block after 15 minutes of a 20-minute budget. On the unit of the
way slice with its real fill buffer, issue control, request pipe and initialization it
ended the same way after 8 minutes::

    block:  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
            used up its share at 872 s; no-proof no relation between the registers was found
    unit:   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was
            found
            diagnosis: no trace: runs made paired registers differ, but no port showed it

The same unit job on the variant with every blocker bit cleared (below) also ended with
exit 2. The 20 blocker bits really differ between the designs, so the check needs an
invariant that ties them to the fill buffer's valid and head bits, and its search for a
relation finds none. A miter of the two units under ABC's ``pdr`` was still open after 50
minutes.

They were settled by model checking instead. ``tests/mutants/way_slice_shadow.patch``
keeps the mutant's blocker bits and its ``drain_match`` beside the design's own, updated
by the mutated line, and asserts that they give the same ready entries in every clock
where the way is free, and the same ``drain_match`` after each drain. Blocker bits reach
nothing else, so while the assertions hold the mutant takes exactly the design's steps,
and its outputs and macro pins never differ. ABC's ``pdr`` proved both assertions on the
unit (``tests/mutants/way_slice_unit.v``, 253 registers in the cone of the assertions),
from any power-up, with ``rst`` held for 4 clocks and free afterwards, and with the real
2,048-clock initialization. A slice whose bits are never cleared, which is not
equivalent, fails in 15 clocks.

Our first choice of a bad input, ``fill_head`` replaced by all ones, was proved
equivalent as well. It clears every blocker bit whenever any fill issues, which could
only show if two fills of other ways waited ahead of the blocking fill when the entry was
made, with a lookup issuing in every clock until then. Issue keeps at most five fill
reservations for waiting fills and lookups in flight together, so that state is never
reached.

Command: ``make mutant-proofs MUTANT_DIR=build/mutants_work/proofs`` (and
``make mutant-eqcheck MUTANT=104_way_slice_issue_fill MUTANT_SCOPE=unit`` for the
equivalence check).

==============  ===========  ==================  ======  ===========================================
Item            Way, rule    Initialization      Time    Result
==============  ===========  ==================  ======  ===========================================
104             2, mutant    real                67 s    Property proved, invariant of 4,075 clauses
107             7, mutant    real                59 s    Property proved, invariant of 4,075 clauses
all_heads       2, all ones  real                15 s    Property proved, invariant of 2,001 clauses
never_cleared   2, no clear  ends at any clock   0.2 s   Output 1 ... was asserted in frame 15
==============  ===========  ==================  ======  ===========================================

The target passed (exit 0, 2 minutes 24 seconds), since every item came out as expected.
Each invariant was checked again by the solver (``Verification of invariant with 4075
clauses was successful``).

The proof covers the unit, and it carries to the block. The unit holds the slice and every
module that drives its slot and fill inputs, connected as in the block, and none of them
reads a slice output. Each other input of the unit is a port, and in the block it is
driven by some other logic. ``fill_form`` is the one exception. The unit ANDs it with
``v1_lookup``, which changes nothing in the block, where it is the OR of the victim
search's ``alloc`` and ``state_write`` and both contain ``v1_lookup``. A free input only
widens the behaviours covered, so whatever the rest of the block drives, the mutant's
slice shows the same outputs, and by induction over clocks so does the block.

Limits: the proof is functional mode only (``scan_en`` at 0), takes each clock gate as an
enable on ``clk`` (exact while the gate's latch holds its enable from the low phase),
and lets the tag macro return any data in every clock. The shadow's update line was
checked by reading against the mutant's, and the step from the assertions to equal
outputs is the argument above, not a tool's. The bad input ran only with initialization
that may end in any clock. With the real one its trace is longer than 2,048 clocks, and
BMC was stopped after about 20 minutes at clock 2,052. The equivalence check itself
never passed.

Coverage gaps
-------------

Hit-counter saturation: the new test ``saturation`` raises the epoch length to 160,000
clocks, drives counter (6, 1) with 65,698 hits at recency 1 (two tags of one sampled set
in turn) and reads it as 65,535. Partitions 0 to 5 are fixed at 9 ways in all, so
partitions 6 and 7 (with 998 hits at recency 1) compete for the last way. The epoch then
ends after 4,096 clocks, the quotas match the reference model with 2 ways for partition 6
and 1 for 7, and the halved counter reads 32,767. RTL whose counter wraps fails the test
at the first ``HITS`` read. The bench is held to twelve runs, so the test follows the
monitor test in its run (``+test=monitor +saturation``). That run took 3.3 s and all
twelve 5.8 s (2.5 s before), against the bound of 40 s.

The default item of the bank command case (``rtl/bank_queue.v``) is unreachable.
``v2_lookup`` comes from ``issue_lookup``, which issue raises only for opcodes below 3, and
``v2_op`` is the opcode issued with it, so a lookup in V2 never carries code 3. A comment
at the item says so.

``signoff run signoff/giglio_llc.toml --only design,bench,coverage``:

==========  ==================  ==================
Coverage    Before              After
==========  ==================  ==================
lines       821 of 823, 99.76%  821 of 823, 99.76%
branches    316 of 318, 99.37%  317 of 318, 99.69%
==========  ==================  ==================

The two lines and the branch left are the bank command default item.

Mutant check after the change
-----------------------------

``signoff run signoff/giglio_llc.toml --only design,bench,mutants`` drew the same mutants
and passed in 5 minutes 39 seconds::

    PASS  mutants      2 of 2 items passed, 336 s
    all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    101,control,caught,"test=monitor,saturation", ...

==========================  ==========  ==========
Control mutants             Before      After
==========================  ==========  ==========
caught                      17 of 20    18 of 20
survivors                   101, 104,   104, 107
                            107
==========================  ==========  ==========

Open
----

The check's own proof still gives up on 104 and 107 after its minute, so they stay in
its list of survivors although the proof above settles them. The bank command default
item stays uncovered, and an exclusion in the sign-off configuration would take its
reason from this record.
