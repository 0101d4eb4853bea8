=============================================
Sustained Rate with Evictions Bunched: Run r14
=============================================

1 Fault
=======

The workload run measured the rate on three placements of the hits that line
the misses up across the slices. With a full tag array, rows in rotation and
the misses placed otherwise, three or four slices launch victim reads in one
16-cycle window and offer up to 2 eviction beats a cycle to a writeback port
that writes one. The four-beat eviction buffers filled, a slice stalled, and
at 4 lanes a stalled slice never catches up, so the ingress lost the cycles
for good. The figures of the RTL before the change (``rate_study``, 2,000
rows after 32 of warm-up, seeds 1 to 4) were:

======================================  =====  =================
Placement                               Hits   Cycles a row
======================================  =====  =================
Five misses and fifteen hits            75%    4.252
Blocks of eight misses and eight hits   50%    4.439
Blocks of four, shuffled slice order    50%    4.453 to 4.458
Hits at random                          75%    4.031 to 4.060
Hits at random                          62.5%  4.165 to 4.227
Hits at random                          50%    4.546 to 4.628
Blocks of sixteen                       50%    5.223
======================================  =====  =================

2 Change
========

The workload run now measures six placements, and ``FIGURE cycles_per_row``
is the slowest (commit dfb1cc5, where it failed at 4.445). Three designs were
measured in the testbench before one was chosen (specification, section 5):

* Eight beats with round-robin grants held 4.000 on the fixed placements,
  but filled the 142.0 x 101.5 um core to 49.2% after global placement
  (``check_floorplan``: ``MISS: utilization 49.2%, target 45% within 1.5
  points``), and a core at 45% would need a die above the slice's limit of
  15,400 um2.
* Six beats with round-robin grants: 4.098 (five in twenty) and 4.189
  (blocks of eight).
* Six beats with grants to the slice with the most beats waiting: 4.000 on
  every fixed placement, as built (commit 1f4928a).

A review of the change found that largest-backlog grants alone starve a slice
that stops missing while the others keep missing (2,324 cycles over 400
rows). A slice eligible for 31 cycles without a grant now takes the next
grant (commit 62fd987). A limit of 15 cycles took blocks of eight to 4.094.
The ``evict_storm`` run checks the case at the ports (170 cycles from the
miss row to the victim's last beat, bound 300; 1,214 without the limit).

The slice core grew to 144.1 x 102.9 um (die 146.29 x 105.03 um, 15,365 um2)
for 45.5% after global placement, and the top's die to 306.50 x 276.21 um
(84,660 um2).

3 Run
=====

Run r14 is a build of this session in the dev folder, from an empty
``build/`` on a new machine, at commit fc7b8fe for the RTL and the flow. The
slice ran from synthesis to views, then ECO 1 and the top in parallel.

=========================================  ==================  ==================
Figure                                     r13                 r14
=========================================  ==================  ==================
Slice sign-off                             PASS, 28 checks     FAIL: electrical
Slice setup at SS                          +3.2 ps             +1.7 ps
Slice hold at FF                           +7.8 ps             +8.1 ps
Slice cells at synthesis                   26,051              28,065
Slice utilization after global placement   44.34%              45.48%
Slice SLVT share                           6.89%               7.09%
Slice chains                               8 of 750 to 751     8 of 821
Slice largest distance to a cluster        24.5 um             24.7 um
ECO 1 sign-off                             PASS, 29 checks     PASS, 29 checks
ECO 1 setup at SS / hold at FF             +3.2 / +4.7 ps      +1.6 / +6.6 ps
ECO 1 cells added or moved                 264                 175
=========================================  ==================  ==================

The slice's sign-off failed its electrical check at one pin::

    fail slew/func/SS: 1 pins over; worst _47951_/A 0.321 ns (at most 0.32)

The net is the inverted output of the scan flop ``in_data_q[66]_reg``
(``SDFHx1``), which drives an inverter and a buffer across the queue. The
slice's repair after routing ran setup and hold only. It now runs the
electrical repair first (``SLICE_ECO_STEPS``, stamped like the other stage
variables), which put two buffers on that net. In a copy of the build (the
same database up to ``5_route``), the stage ended at setup +7.6 ps and hold
+6.7 ps with no router marker.
Sign-off of that copy (run slice-r14b) gave ``SIGNOFF PASS sae_slice: 27
passed``, electrical 13 of 13, setup +7.6 ps and hold +6.7 ps. Its ``lock``
check was not applicable there, since the copy lies outside the project's
folder; in the dev build it passed. ``runs/signoff.csv`` holds slice-r14b's
figures for ``sae_slice``. The top, ECO 1 and ECO 2 of run r14 are built on
the slice of the dev build (slice-r14), whose views differ from slice-r14b's
by the two buffers and the new route, so they are not a consistent set with
the committed flow; the release run rebuilds every level from it.

4 Not Run
=========

Gate-level simulation of the mended top, the top's sign-off and own checks,
ECO 2 and ECO 3 were still running when this record was written; the README
gives their state. The slice-r14b copy ran sign-off only, not the slice's
own checks (those of slice-r14 passed: scan 8 chains of 821, layout figures,
spare map 24.7 um, four-state reset).
