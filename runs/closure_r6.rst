===========================
Runs slice-r6 and top-r6
===========================

Runs slice-r6 and top-r6 rebuilt the base design from an empty build folder
with one ``make signoff`` on 8 threads, in a clean clone at commit 4eee5fc.
They are the uninterrupted rebuild that runs slice-r5 and top-r5 were not.

1 Interruption
==============

The run was stopped once. At the top's stage ``5_4_eco_fast`` the kernel
killed its router for lack of memory::

    Out of memory: Killed process 12518 (openroad.bin) total-vm:25241616kB, anon-rss:24810876kB

Four DRC checks (``drt::check_drc``) of the ECO 1 databases, started beside
the run, had taken about 24 GB each. They were stopped, and ``make signoff``
was started again in the same clone and build folder. The stages before
``5_4_eco_fast`` were kept by their content stamps, and that stage ran again
whole. No input of the run changed in between.

2 Results
=========

``signoff run --record`` ended::

    SIGNOFF PASS sae_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sae_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The figures that it wrote to ``runs/signoff.csv`` equal those of runs
slice-r5 and top-r5 in every digit (the file did not change), so the target
table of the README holds for both pairs of runs. The slice's stage
``5_eco`` also read the same slack as slice-r5 (+4.8 ps setup at SS, +8.1 ps
hold at FF).

The own checks of ``scripts/signoff.sh`` ran after sign-off. The table below
gives their results.

============================================  ======================
Step                                          Result
============================================  ======================
Four-state reset simulation                   passed
Scan shift, slice and top                     passed
Flat timing                                   passed
Layout figures, slice and top                 passed
Idle power                                    passed
IR split                                      passed
Planted faults of each own check              each failed as it must
============================================  ======================

``scripts/signoff.sh`` ended ``15 passed, 0 failed``.
