===============================
Release run r8
===============================

Run r8 is one ``make release`` (``make signoff`` with ``signoff run
--release``) of both revisions in a clean clone of commit 339f04d, with an
empty build folder. The clone lay beside the locked limits, so sign-off's
``lock`` check compared them, and ``record`` compared every main figure with
the committed ``runs/signoff.csv``. The run names are slice-r8 and top-r8 for
the base revision and slice-eco1-r4 and top-eco2-r5 for the ECO revision.

The target ran in its eleven parts (``scripts/signoff.sh``), each started by
make once its databases were built. It began at 06:53 and ended at
11:06 UTC, after 254 minutes; run r7 had taken over six hours without reaching its end.

The times (UTC) were these. The flows ran at their pinned thread counts: 8
for each level and 4 for each ECO.

=======================================  ===============
Step                                     Time
=======================================  ===============
Slice flow, views, ECO synthesis         06:53 to 08:12
Top flow (8 threads)                     08:12 to 09:51
ECO 1 flow (4 threads)                   08:12 to 08:41
Slice's parts                            08:12 to 08:21
ECO 1's parts                            08:41 to 08:51
ECO 2 flow (4 threads)                   09:51 to 10:29
Top's parts and IR split                 09:51 to 10:31
Planted faults                           10:31 to 10:47
ECO 2's parts and IR split               10:29 to 11:06
=======================================  ===============

1 Databases
===========

The following databases equal those of run r7 (and so those of runs r6,
slice-eco1-r3 and top-eco2-r4) byte for byte, compared with ``sha256sum``:
``6_final.odb``, ``6_final.def`` and ``6_final.v`` of the slice, the top's
``6_final.odb`` and ``6_final.v``, and the ECO revision's ``6_final.odb`` and
``6_final.v`` at both levels. The GDS files differ in their bytes only
because each stream carries the time at which it was written.

2 Sign-off at the release bars
==============================

::

    SIGNOFF PASS sae_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL sae_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sae_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL sae_top_eco2 (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

Both top-level configurations fail one check, the same one::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

At a release only the main testbench counts, and it catches 25 of the 30
mutants of the default draw. The five survivors (4, 11, 18, 21 and 23) are
those of the earlier rounds; ``runs/mutants.rst`` traces each of them and
records five rounds of tests. The control draw passes (18 of 20, 90%
against 70%). Every other check passes at both levels, ``lock`` and
``record`` among them: the release figures lie within 2% of the record, and
equal its rows to the digits that it keeps (six significant digits), as a
comparison of each ``report.json`` with ``runs/signoff.csv`` showed. The
table gives the main figures.

==================  ============  ===========  ==============  ============
Figure              sae_slice     sae_top      sae_slice_eco1  sae_top_eco2
==================  ============  ===========  ==============  ============
Setup at SS         +4.8 ps       +14.2 ps     +4.9 ps         +26.3 ps
Hold at FF          +8.1 ps       +5.2 ps      +6.8 ps         +4.9 ps
Power (mW)          27.736        129.619      27.7804         129.81
Cell area (um2)     4,655.3       3,215.3      4,680.4         3,225.5
Wire length (um)    203,409       280,578      204,711         282,455
ECO cells           -             -            264 of 290      85 of 165
==================  ============  ===========  ==============  ============

3 Own checks and planted faults
===============================

Every own check passed on both revisions, and every planted fault failed
its check as it must.

====================  ======================================================  ==========
Part                  Steps                                                   Result
====================  ======================================================  ==========
slice-signoff         sign-off of ``sae_slice``                               passed
slice-checks          reset simulation, scan shift and layout figures         3 passed
top-signoff           sign-off of ``sae_top``                                 failed (mutants)
top-checks            scan shift, flat timing, layout figures, idle power     4 passed
ir                    IR split                                                passed
eco-slice-signoff     sign-off of ``sae_slice_eco1``                          passed
eco-slice-checks      reset simulation, scan shift and layout figures, ECO    3 passed
eco-top-signoff       sign-off of ``sae_top_eco2``                            failed (mutants)
eco-top-checks        scan shift, flat timing, layout figures, idle power     4 passed
eco-ir                IR split, ECO                                           passed
faults                six planted faults                                      6 passed
====================  ======================================================  ==========

The figures of the own checks were these.

- Scan shift: all 40 chains flushed at gate level, 29,055 flops in the base
  revision and 29,063 in the ECO revision (chain 3 at 647).
- Flat timing, six sessions each: base func setup +8.4 ps at SS and hold
  +5.2 ps at FF; ECO func setup +5.1 ps at SS and hold +4.9 ps at FF.
- Idle power: base 8.23% of sustained power at SS and 3.23% at TT (limit
  15%); ECO 8.35% at SS and 3.26% at TT.
- IR split: base 2.273% VDD and 2.274% VSS, ECO 2.276% and 2.277% (limit
  3.0% per rail).

4 Hand-off
==========

After the release run, ``make -j4 handoff`` in the same clone built the
hand-off folders of both levels and both revisions in 26 minutes, with exit
status 0 and no flow stage built again (every stage's content stamp held).
Each of ``build/handoff/sae_slice_base``, ``sae_top_base``,
``sae_slice_eco`` and ``sae_top_eco`` lists 24 files in its manifest, none
missing. The netlists in them equal the signed databases' (for example the
ECO top's ``sae_top.v``, SHA-256 be221e65...).

5 Summary
=========

The summary of ``make release`` (exit status 2) was::

    === sign-off parts
    part slice-signoff: 1 passed, 0 failed
    part slice-checks: 3 passed, 0 failed
    part eco-slice-signoff: 1 passed, 0 failed
    part eco-slice-checks: 3 passed, 0 failed
    part top-signoff: FAILED, exit 1, 0 passed, 1 failed (see build/signoff_checks/part_top-signoff.log)
        failed: sae_top sign-off
    part top-checks: 4 passed, 0 failed
    part ir: 1 passed, 0 failed
    part faults: 6 passed, 0 failed
    part eco-top-signoff: FAILED, exit 1, 0 passed, 1 failed (see build/signoff_checks/part_eco-top-signoff.log)
        failed: sae_top_eco2 sign-off
    part eco-top-checks: 4 passed, 0 failed
    part eco-ir: 1 passed, 0 failed
    sign-off parts: 2 of 11 failed or did not run

The release therefore goes on with the mutant check listed as missed at
both top-level configurations, and the design is not signed off at the
release bars.

After the run, both top-level configurations were run again on the same
build at the sign-off bars, where the second testbench counts too, each in
a folder of its own (``signoff run signoff/NAME.toml -j 4 --out
build/signoff_bars/NAME``)::

    PASS  mutants      2 of 2 items passed
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS sae_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS sae_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

So every level of both revisions of run r8 is signed off at the sign-off
bars, and the release bars' mutant check is the one item between the
databases and a release sign-off.
