First whole sign-off run
========================

Run: ``signoff run signoff/giglio_llc.toml -j 8 --out build/signoff/full1`` on the routed
layout of 01:05 UTC (netlist of 00:53, queue depth 16, the layout flow of commit
1629e7c). 38 minutes.

Verdict: SIGNOFF FAIL, 26 checks passed, 3 failed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 4 of 14802 registers' next states differ from the RTL:
            u_request.req_credit, u_request.credit_pending, u_request.head, u_request.tail
    FAIL  exceptions   2 of 3 items passed
            fail reasons: 4 of 5 exceptions have no reason ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for giglio_llc
    figures: setup_slack_ns=0.079 hold_slack_ns=0.0076 power_mw=81.9 cell_area_um2=11795

Diagnosis and what followed:

- ``rtl``: the layout was built from the 16-entry netlist, and the RTL had meanwhile
  been set to 8 entries (commit 8f62b34). The request-queue registers are exactly the
  ones that differ. A rebuild from the current RTL follows.
- ``exceptions``: the reasons of the reset's ``set_max_delay`` and ``set_false_path``
  were comments on the lines above, which the check did not take. Each now has
  ``-comment`` (commit after 1629e7c), and the early run passes exceptions (3 of 3).
- ``record``: runs/signoff.csv is written by the next whole run with ``--record``.
