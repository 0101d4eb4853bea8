=========================
Runs slice-r7 and top-r7
=========================

Runs slice-r7 and top-r7 are one ``make signoff`` of both revisions in a
clean clone at commit 98acdc1, with an empty build folder and 8 threads. It
was the first run of the new ``signoff`` target, which builds the top beside
ECO 1 and then ECO 2 beside the base revision's sign-off and own checks. It
ran without interruption until the session that started it ended, in the
ECO part's idle power step, which stopped the run. The ECO revision's IR
split and the planted faults never ran.

1 Databases
===========

Every base database equals the one of runs slice-r6 and top-r6 byte for byte.
The following were compared with ``sha256sum``.

==============  ==========================================================
Level           Databases compared
==============  ==========================================================
sae_slice       ``5_route.odb``, ``5_eco.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v``, the slow and fast views
sae_top         ``3_place.odb``, ``4_1_tree.odb``, ``4_cts.odb``, ``5_3_eco_slow.odb``, ``5_5_vt_swap.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v``
==============  ==========================================================

The commit holds the rewritten tree script of the top and the repair, swap
and final scripts that the ECO stages share with the base, so those changes
leave the base design as it was.

The ECO 1 database differed from that of run slice-eco1-r2, made in the
development folder from the same inputs. That difference led to the patch
fix of commit c74e239 (``runs/eco1.rst``, third run); the clone's ECO 1
equals run slice-eco1-r3 byte for byte, and its ECO 2 ``6_final.odb`` equals
run top-eco2-r4's.

2 Sign-off and own checks
=========================

The base part of ``scripts/signoff.sh`` ended the two sign-off runs with::

    SIGNOFF PASS sae_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sae_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

and the figures that they recorded equal the base rows of
``runs/signoff.csv`` in every digit. The following table gives every step and
how it ended.

============================================  ======================
Step                                          Result
============================================  ======================
sae_slice sign-off                            passed, 887 s
sae_top sign-off                              passed, 2,306 s
Four-state reset simulation                   passed
Scan shift, slice and top                     passed
Flat timing                                   passed, 574 s
Layout figures, slice and top                 passed
Idle power                                    passed, 1,775 s
IR split                                      passed
sae_slice_eco1 sign-off                       passed, 707 s
sae_top_eco2 sign-off                         passed, 1,875 s
Reset simulation, ECO                         passed
Scan shift, ECO slice and top                 passed
Flat timing, ECO                              passed, 635 s
Layout figures, ECO slice and top             passed
Idle power, ECO                               stopped with the session
IR split, ECO                                 not run
Planted faults                                not run
============================================  ======================

Both ECO sign-off runs ended in SIGNOFF PASS::

    SIGNOFF PASS sae_slice_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sae_top_eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

They count one check fewer than the development runs, because the clone
has no locked limits to compare (``lock`` not applicable).

The base part ended ``10 passed, 0 failed``. The ECO part's idle power step
was stopped with the session, and its IR split and the planted faults did
not run, so this run does not show one ``make signoff`` that passes in full.
The release run r8 (``runs/release_r8.rst``) repeats the whole target.
