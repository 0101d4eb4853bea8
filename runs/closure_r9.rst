=========
Run r9
=========

Run r9 is one ``make signoff`` (``signoff run --record``, the sign-off bars)
of both revisions in a clean clone of commit e233d97, with an empty build
folder. The clone lay beside the locked limits, so sign-off's ``lock`` check
compared them. The run names are slice-r9 and top-r9 for the base revision
and slice-eco1-r5 and top-eco2-r6 for the ECO revision. The commits after
the release commit 339f04d change only records and documents, so the run
used the sources of release run r8.

The target ran in its eleven parts (``scripts/signoff.sh``). It began at
12:27 and ended at 16:58 UTC, after 271 minutes, with::

    sign-off parts: all 11 passed

The flows ran at their pinned thread counts: 8 for each level and 4 for
each ECO. The times (UTC) were these.

=======================================  ===============
Step                                     Time
=======================================  ===============
Slice flow, views, ECO synthesis         12:27 to 13:44
Top flow (8 threads)                     13:44 to 15:27
ECO 1 flow (4 threads)                   13:44 to 14:14
Slice's parts                            13:44 to 13:55
ECO 1's parts                            14:14 to 14:24
ECO 2 flow (4 threads)                   15:27 to 16:14
Top's parts and IR split                 15:27 to 16:15
Planted faults                           16:15 to 16:33
ECO 2's parts and IR split               16:14 to 16:58
=======================================  ===============

1 Databases
===========

Each ``6_final.odb`` and ``6_final.v`` of the slice, the top and both ECO
levels equals that of release run r8 byte for byte, compared with
``sha256sum``, and so those of runs r6, r7, slice-eco1-r3 and top-eco2-r4.

2 Sign-off
==========

The four sign-off runs ended::

    SIGNOFF PASS sae_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sae_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS sae_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sae_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a recording run: each run wrote its row of
``runs/signoff.csv``. The file the run wrote equals the committed one byte
for byte (``git status`` in the clone showed no change), so the figures of
runs r6 and r8 stand as recorded. ``signoff/pending`` holds no row.

3 Own checks and planted faults
===============================

Every part passed. The following table gives the own checks' results from
the parts' logs (``build/signoff_checks/``).

==============================================  =============================
Check                                           Result
==============================================  =============================
Four-state reset simulation, base and ECO       passed
Scan shift, slice and top, base and ECO         passed (131, 632, 141, 503 s)
Flat timing, base and ECO                       passed (616 and 511 s)
Layout figures, slice and top, base and ECO     passed
Idle power, base                                8.23% at SS, 3.23% at TT
Idle power, ECO                                 8.35% at SS, 3.26% at TT
IR split, base                                  2.273% VDD, 2.274% VSS
IR split, ECO                                   2.276% VDD, 2.277% VSS
Planted faults                                  6 passed, 0 failed
==============================================  =============================

Flat timing of the base revision read func setup +8.4 ps at SS (inside a
slice, ``u_slice_2`` lane 2 align stage), as in run r8.
