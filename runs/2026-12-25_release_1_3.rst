Release 1.3 sign-off from a fresh clone
=======================================

Run: a fresh clone of commit 015ed42 in the project's workspace, with ``build/`` linked to
an empty folder, and one ``make signoff THREADS=8``, unattended, started on 2026-12-25 at
11:34:21 UTC. ``make`` rebuilds synthesis and the release 1.0 layout, ECO 1's layout on
it and ECO 2's on that, and the 1.0 GHz grade's layout from its own synthesis, with all
four sets of hand-off views; compares the three released layouts with the checksums of
the release 1.2 run; and then runs release 1.0's sign-off and then ECO 2's, beside ECO
1's and then the grade's, each followed by the project's own checks and bad inputs.
