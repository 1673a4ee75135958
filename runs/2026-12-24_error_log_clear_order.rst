Error log: a lookup right behind a clear
========================================

The interface's table "Where requests meet" has a row for an ``ERR_LOG`` clear with a
parity-error lookup right behind it: the clear comes first and the lookup is logged.
The parity run of ECO 1's bench (``eco/error_log_bench.patch``) tested a lookup two
flits behind a clear, with a read between them, but not one right behind it. This
record adds that case and probes how far apart the two are inside the block.

The new case
------------

``error_log_error_behind_clear`` sends, one flit a clock: a clear of ``ERR_LOG``, an
``RD`` of the set with the injected bad way 11, a read of ``ERR_LOG`` and a read of
``ERR_COUNT``. The read must return the looked-up set with way 11, and the count the
lookup. Before the clear the log holds another set (from ``error_log_first_of_two``),
so a lost clear and a clear that acts after the lookup both give a wrong read. The
later count in the run moves from 36 to 37.

Runs
----

All runs are the parity run alone (``+test=parity``) in the simulator that
``tools/README.rst`` names, on a copy of the RTL and bench with the three patches of
``eco/`` applied, on 2026-12-24 between 22:25 and 22:40 UTC.

======================================================  ==========
Copy                                                    Result
======================================================  ==========
patched RTL, patched bench with the new case            BENCH PASS
clear acts 1, 2, 3, 4 or 5 clocks late (a shift         BENCH PASS
register on the clear strobe)
clear acts 6 clocks late                                BENCH FAIL
clear acts 8, 10 or 12 clocks late                      BENCH FAIL
======================================================  ==========

With the clear six clocks late, the failing reads are in ``error_log_read_behind_error``,
``error_log_first_of_two``, ``error_log_error_behind_clear`` and four later reads of
the run.

What it shows
-------------

- The new case fails on a bad input (the clear six clocks late), as the older cases do.
- A lookup right behind a clear reaches V2 at least six clocks after the clear's access
  clock, as the specification says (section "ECO 1: the tag parity error log (release
  1.1)"). So a clear and an error lookup never meet in one clock at the ports, and which
  of the two would win inside the configuration block is not tested. A clear that acts
  up to five clocks late cannot be told from the design at the ports in these runs; it
  is a listed weakness in the README, not a survivor of a sign-off mutant draw.
- The release's RTL and the patches' RTL and model are unchanged.
