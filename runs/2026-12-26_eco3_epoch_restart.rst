ECO 3: the epoch bit of an EPOCH_LEN write in the end cycle
============================================================

The fault
---------

An accepted ``EPOCH_LEN`` write restarts the count of the current epoch with no end,
and each response shows by its epoch bit where its request stood against an end. On the
delivered RTL a write whose monitor access falls in the end cycle broke that. With the
block idle, ``bank_ready`` high and the epoch bit at 0, counting from the first flit:

==============  ===============================================================
Cycle           Flit
==============  ===============================================================
w               ``CFG_WR EPOCH_LEN`` = 4,096 (accepted, the count restarts)
w+4,081 to      ``RD`` hits of other sets, one a cycle
w+4,091
w+4,092         ``CFG_WR EPOCH_LEN`` = 5,000 (accepted)
w+4,093 on      ``RD`` hits, one a cycle
==============  ===============================================================

The second write answered with epoch bit 0 and the ``RD`` right behind it with 1.
``EPOCH_COUNT`` counted the end, the snapshot, halving and allocator run took place, and
the next end came 5,000 cycles after the write. The write was answered as if before the
end but acted after it. A write one cycle earlier restarted the count with no end, and
one a cycle later showed the new bit.

``umon_epoch`` decides the end a cycle ahead into ``epoch_end``, which leaves a register
for its fan-out, and a restart in the end cycle lets that end stand. ``umon_config``
answered every access with ``cfg_epoch <= epoch_bit``, the bit from before an end in
that cycle, while a lookup passing in the same cycle gets ``epoch_bit ^ epoch_end``. The
reads and the other writes that can land in the end cycle act as before the end and
agree with their bit; the accepted ``EPOCH_LEN`` write is the one whose effect comes
after it. Releases 1.0 to 1.4 and the derivative's copy all have the same two modules.

The fix
-------

The configuration block takes ``epoch_end`` and answers with
``epoch_bit ^ (epoch_end & epoch_restart)``, so the write in the end cycle carries the
new bit: the end came first and stands, the write restarts the count of the new epoch,
and the next end follows one new length after it. Cancelling the end would also meet
the rule, but it puts the write's decode in front of ``epoch_end``'s fan-out (snapshot,
the halving of 96 counters, the allocator's start, the epoch count), which is why that
register exists.

Tests
-----

The quota run of the block's and the derivative's benches gained the cases of
"Giglio-LLC specification", ECO 3, Tests. Run in the sign-off's simulator on the copies
before and after the RTL patch (``signoff run ... --only design,bench``):

==============================  ======================  ======================
Bench                           Release RTL             With ECO 3
==============================  ======================  ======================
block (release 1.2's copy)      11 of 12 runs pass      12 of 12 runs pass
derivative (16 ways)            11 of 12 runs pass      12 of 12 runs pass
==============================  ======================  ======================

The failing run on the release RTL is the quota run, at the first failing case::

    74234000 ps: epoch_len_write_end+0: CFG_WR txn=212 addr=0x00 data=0x00001010 answered ... epoch=1 gen=1 top=0, the case requires bits 0220000000000000 to be 0000000000000000
    74235000 ps: epoch end seen 1 cycles after the last one, epoch length 4112

(the second line seen with the simulator told to go on after the first error; the
derivative fails at the same case). Every other case passed on the release RTL, the 84
accesses around an end and an install among them, so no other configuration access
meets an end or an install out of order. Three broken copies of the RTL, made for the
purpose and not kept (``FIXED`` reaching the allocator a cycle late, every access in the
end cycle answered with the new bit, the generation bit taken a cycle early), each fail
that sweep. The quota run takes about 7 s in the block's bench and 10 s in the
derivative's, against 0.3 s and 1 s before.

Layouts
-------

The patch tool's first pass on release 1.2 found seven changed register inputs and three
new registers: ECO 2 put the three partition registers into spare flops, whose names the
tool did not match with the RTL's. Reading the spare flops' registers from ECO 2's
mapping report left one changed input, as on the other two layouts. The first stage on
the grade let repair buffer seven nets, three of them over 100 um from the patch, which
this extraction reads over the slew limit although the layout signed off; repair now
works on the patch's nets only, and the grade took no buffer. The stage's own timing
report on release 1.2 read -21.0 ps of setup slack, where the same database read afresh
gives +103.4 ps before derates and the sign-off +49.1 ps, so the stage no longer
reports timing.

The three layouts took the patch as below (``build/KEY/patch/patch.rpt`` and
``build/KEY/stage/changes.rpt``); the router left no violation in any of them:

=======================  =====================================  =======  =============
Layout                   Cells added                            Removed  Nets rerouted
=======================  =====================================  =======  =============
release 1.2              AND3x1, OA22x2                         1 AND2   9
1.0 GHz grade            AND3x1, OA22x2                         1 AND2   9
2 MB derivative          2 AND2x2, INVx1, AO332x1, 4 repair     1 AND2   17
                         buffers
=======================  =====================================  =======  =============

One ``make`` call of a picture target without ``THREADS=8`` (the target was later
dropped), made while release 1.2's sign-off ran, redid the ECO 3 stage at four threads,
since the stage's digest held the thread count, and rewrote the final layout under the
running sign-off. That run was
stopped, the stage was redone at eight threads (DEF and netlist byte for byte those of
the first eight-thread stage) and signed off again from the start; the stage now keeps
to eight threads whatever ``THREADS`` is. A later agreement run started with
``THREADS=4`` redid ECO 1's stage the same way, since its digest holds the thread count
too, before it was stopped; ECO 1's layout then came out byte for byte as its release
run at eight threads, and all five released layouts still match their checksums.

Sign-off
--------

Record runs in the working build, with ``SIGNOFF_FLAGS=--record``, so the record check
writes the configurations' first rows of ``runs/signoff.csv`` and is not compared:

=======================  ===========  ============  ===========================  ==========
Configuration            Started      Report        Verdict                      Threads
=======================  ===========  ============  ===========================  ==========
giglio_llc_1ghz_eco3     09:23        10:38:59      PASS, 29 checks              4
giglio_llc_eco3          10:10        11:43:50      PASS, 29 checks              4
giglio_llc_2m_eco3       12:03        12:57:34      PASS, 29 checks              8
=======================  ===========  ============  ===========================  ==========

The grade's and release 1.2's ran side by side, the derivative's alone, with not
applicable: antenna, rebuilt, levels, faults and record. The frozen checks passed 6 of 6
items on each, with the removed cell as the only exception::

    SIGNOFF PASS giglio_llc_1ghz_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS giglio_llc_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS giglio_llc_2m_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before and after, by the sign-off command (the release figures from ``runs/signoff.csv``):

=========================  ==============  ==============  ===============  ==============
Layout                     Setup (SS)      Hold (FF)       Power (TT)       Cells added,
                                                                            removed
=========================  ==============  ==============  ===============  ==============
release 1.2                +49.1 ps        +7.9 ps         82.3 mW          --
ECO 3 on release 1.2       +49.1 ps        +7.9 ps         82.3 mW          2, 1
1.0 GHz grade              +47.5 ps        +4.9 ps         87.8 mW          --
ECO 3 on the grade         +47.5 ps        +4.9 ps         87.8 mW          2, 1
2 MB derivative            +120.4 ps       +5.8 ps         107.4 mW         --
ECO 3 on the derivative    +120.4 ps       +5.5 ps         107.4 mW         8, 1
=========================  ==============  ==============  ===============  ==============

The derivative's tightest hold is the same path as before the ECO (``req_flit[27]`` into
``u_request.last_tag1[1]``), 0.3 ps lower. Each sign-off ran the copy's twelve bench
runs, with coverage (99.8% of lines and 99.7% of branches on each copy) and mutants (30
of 30 caught on each; 18 of 20 control mutants on the block's copies, with the survivors
104 and 107, and 19 of 20 on the derivative's, with 107, the same line and change; all
are proved equivalent by ``make mutant-proofs`` and ``make mutant-proofs-2m``, rerun
after the sign-offs: 104, 107 and all_heads proved and never_cleared failing in frame 15,
on the block's RTL and on the derivative's copy).

The own checks passed on each layout, and every bad input failed as it should:

=======================  ===========  ==================================================
Layout                   Own checks   Bad inputs
=======================  ===========  ==================================================
release 1.2              17 of 17     15 own and the patch proof's
1.0 GHz grade            19 of 19     16 own (the arrival check's loaded clock root
                                      among them) and the patch proof's
2 MB derivative          17 of 17     15 own (the macro count and the moved bus pin
                                      among them) and the patch proof's
=======================  ===========  ==================================================

The grade's arrival check reads 283.7 ps (SS) and 170.0 ps (FF) at every register against
release 1.2's 281.0 and 167.3 ps, as before the ECO. The views' agreement runs: the
grade's 7 of 9 pass, with the same two listed misses as release 1.3 (the slow model's
``req_valid`` setup and hold 5.9 ps from the flat views), and its three bad inputs fail;
release 1.2's 5 of 9 pass, with the four listed misses that release 1.1 has (the timing
model's hold at ``req_flit`` 8.1 ps from the flat views at SS and 5.5 ps at FF, at
``req_valid`` 5.4 ps at SS), and its three bad inputs fail; the derivative's 7 of 9 pass,
with the two listed misses of release 1.4 (the slow model's ``req_valid`` hold 72.1 ps
against 77.3 ps flat), and its three bad inputs fail.

After the runs, two more bad inputs were tried on the ECO's own checks. The patch on
release 1.2 with a spare flop that the layout does not hold as a register's instance
fails its register names, and ``make eco3-patch-selftest`` now runs that case beside the
proof's. A patch that also moves the grade's epoch register by one site makes the stage
fail at its placement check, with no database written; that case was run by hand and is
not in the build.

Peak memory from ``runs/memory_by_stream.sh``: the grade's stream 19,681 MiB, release
1.2's 20,207 MiB in its second run (21,806 MiB in the stopped one), the derivative's
25,770 MiB, and the machine 34,879 MiB in use with the grade's and release 1.2's
first run side by side, while CI ran as well.

Layouts from a fresh clone
--------------------------

A fresh clone of ``678623b`` with an empty build folder rebuilt every layout with
``THREADS=8`` (13:32 to 14:12): release 1.0 and its views, ECO 1's layout and views and
ECO 2's layout in the order of ``make signoff``, then the grade's and the derivative's
layouts side by side, then the three ECO 3 layouts. All sixteen sums of
``runs/released_layouts.sha256`` matched, the three ECO 3 layouts' among them, and the
changed-digit bad input failed as it should::

    build/eco3/flow/final/giglio_llc.def: OK
    build/1ghz_eco3/flow/final/giglio_llc.def: OK
    build/2m_eco3/flow/final/giglio_llc_2m.def: OK
    ok    released_changed_digit: build/eco2/flow/final/giglio_llc.def: FAILED

No sign-off ran in that clone; the views of release 1.2, the grade and the derivative
were stopped or not built there to save time.

CI
--

``.ci/run`` in a fresh clone with an empty HOME, 15 passed and 0 failed each time, the
three new steps (``ci-eco3``, ``ci-1ghz-eco3``, ``ci-2m-eco3``) among them: ``e534d06``
in 891 s while the sign-offs ran, ``8407ef1`` in 889 s and ``678623b`` in 883 s.

Not run or not met
------------------

- No ``make signoff`` of release 1.5 from a fresh clone has run. The three record runs
  and the own checks ran in the working build; a fresh clone rebuilt all eight layouts
  byte for byte, without sign-off.
- ``make signoff-released`` was not run; the five earlier configurations were not signed
  off again, and their layouts match the checksums of their signed-off release runs.
- The epoch cases check their own timing in the bench; the model follows the bits and
  does not know where an end falls.
