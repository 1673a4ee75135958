Mutant pre-run fails on the RTL as Yosys reads it
=================================================

Run: ``signoff run signoff/giglio_llc.toml --only coverage,mutants`` on commit 408a69d's
RTL (65eb9ba), out folder ``build/signoff/mut1``.

Coverage passed (3 of 3 items). The mutant check stopped before drawing any mutant,
because its run with no mutant on failed::

    ERROR mutants      0 of 1 items passed, 66 s
            error run: with no mutant on, run test=random,seed=1 of giglio_llc_tb does
            not pass on the RTL as Yosys reads it: BENCH FAIL

    response mismatch for CFG_RD txn=166 addr=0x0a
        expected ... data=0x00000007 ...
        seen     ... data=0x00000000 ...

Diagnosis
---------

The RTL itself passes all twelve runs from zero and random starts. The mutant flow reads
the RTL with Yosys's SystemVerilog front end, which turns a write to an indexed
part-select at a register index (``offset_value[6*part +: 6] <= ...`` in ``umon_config``,
and ``ways[4*part +: 4] <= ...`` in ``way_allocator``) into a shift with a negative,
variable offset. Yosys writes it as a select that reaches below bit 0, which is legal
Verilog, and Verilator evaluates such a select wrongly (it prints SELRANGE and then shifts
the field the wrong way). Every partition other than 0 then reads its offset, and later
its quota, as 0. Six of the twelve runs failed in that flow, all with the same cause.
Clock-gate races and uninitialized registers were ruled out: the failures were identical
from zero and from two random starts.

Fix
---

Both writes became a mask and merge of the whole register, the form that
``fixed_value`` already used. The logic is the same, and the Yosys-read RTL then passed
all twelve runs from three start states (36 of 36, against 18 of 36 before).

==========================  ==========  =========
Yosys-read RTL, 36 runs     Before      After
==========================  ==========  =========
passing                     18          36
SELRANGE warnings           2           0
==========================  ==========  =========

Any new part-select write at a register index can bring the fault back; a SELRANGE
warning in the mutant flow's ``bench0/build.log`` is its sign.
