===========
Run records
===========

1 Runs
======

Every run that decided something is listed below, with the commit whose
sources it used. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
derates and the specification's uncertainty. Before the clock tree, clocks are
ideal and hold is only indicative. Overflow is the global router's congestion
estimate, and area is standard-cell area without SRAMs or slices.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - slice-p1
     - e7755cd
     - sae_slice, LANES 8
     - placement
     - +0.025
     - 0
     - +0.011
     - not run
     - not run
     - 4,841
   * - top-p1
     - e7755cd
     - sae_top
     - placement
     - -0.0545
     - -0.148
     - +0.010
     - 0
     - not run
     - 2,823
   * - slice-p2
     - 6fb39d9
     - sae_slice, LANES 8
     - placement
     - -0.017
     - -0.044
     - +0.011
     - not run
     - not run
     - 4,904
   * - top-p2
     - 6206e73
     - sae_top
     - placement
     - +0.012
     - 0
     - +0.009
     - 0
     - not run
     - 2,827
   * - slice-r1
     - 6fb39d9
     - sae_slice, LANES 8
     - detailed route
     - -0.002
     - -0.002
     - +0.001 (FF)
     - 0
     - 0 markers
     - 5,502
   * - slice-p3
     - 165e385
     - sae_slice, LANES 4
     - placement
     - -0.006
     - -0.006
     - +0.011
     - not run
     - not run
     - 4,141
   * - top-p3
     - cd68b07
     - sae_top, LANES 4 slice views
     - placement
     - +0.009
     - 0
     - +0.010
     - 0
     - not run
     - 2,817
   * - slice-r2
     - cd68b07
     - sae_slice, LANES 4
     - GDS
     - -0.011
     - -0.015
     - -0.003 (FF)
     - 0
     - 0 markers
     - 4,638
   * - slice-r3
     - c12bdc2
     - sae_slice, LANES 4
     - GDS, repaired after routing
     - +0.010
     - 0
     - +0.008 (FF)
     - 0
     - 0 markers
     - 4,643
   * - top-t2
     - a3ca732
     - sae_top, slice-r2 views
     - detailed route (trial)
     - -0.045
     - -0.126
     - -0.040 (SS)
     - 0
     - 0 markers, DRC passed
     - 3,229
   * - top-r1
     - c12bdc2
     - sae_top, slice-r3 views
     - GDS
     - -0.060
     - -0.060
     - -0.0002 (FF)
     - 0
     - 0 markers
     - 3,230
   * - top-r2
     - 970ea47
     - sae_top, slice-r3 views
     - GDS
     - +0.0079
     - 0
     - -0.0024 (FF)
     - 0
     - 0 markers, DRC passed
     - 3,221
   * - slice-r4
     - 59ad662
     - sae_slice, LANES 4
     - GDS, repaired after routing
     - +0.006
     - 0
     - +0.007 (FF)
     - 0
     - 0 markers
     - 4,655
   * - top-r3
     - 1e7f139
     - sae_top, slice-r4 views
     - detailed route, stopped in repair
     - -0.018
     - -0.042
     - -0.023 (SS)
     - 0
     - 0 markers, DRC passed
     - 3,229
   * - top-r4
     - 7a72a11
     - sae_top, slice-r4 views
     - GDS, sign-off FAIL on shift hold only
     - +0.0019 (sign-off)
     - 0
     - -0.0109 (FF, shift)
     - 0
     - 0 markers, DRC passed
     - 3,275
   * - slice-r5
     - 537ffb5
     - sae_slice, LANES 4
     - GDS, SIGNOFF PASS
     - +0.0048 (sign-off)
     - 0
     - +0.0081 (FF)
     - 0
     - 0 markers, DRC passed
     - 4,655
   * - top-r5
     - e680713
     - sae_top, slice-r5 views
     - GDS, SIGNOFF PASS
     - +0.0142 (sign-off)
     - 0
     - +0.0052 (FF, both modes)
     - 0
     - 0 markers, DRC passed
     - 3,215
   * - slice-r6
     - 4eee5fc
     - sae_slice, LANES 4
     - GDS, SIGNOFF PASS
     - +0.0048 (sign-off)
     - 0
     - +0.0081 (FF)
     - 0
     - 0 markers, DRC passed
     - 4,655
   * - top-r6
     - 4eee5fc
     - sae_top, slice-r6 views
     - GDS, SIGNOFF PASS
     - +0.0142 (sign-off)
     - 0
     - +0.0052 (FF, both modes)
     - 0
     - 0 markers, DRC passed
     - 3,215
   * - slice-r7
     - 98acdc1
     - sae_slice, LANES 4, clean clone
     - GDS, SIGNOFF PASS (same database as slice-r6)
     - +0.0048 (sign-off)
     - 0
     - +0.0081 (FF)
     - 0
     - 0 markers, DRC passed
     - 4,655
   * - top-r7
     - 98acdc1
     - sae_top, slice-r7 views, clean clone
     - GDS, SIGNOFF PASS (same database as top-r6)
     - +0.0142 (sign-off)
     - 0
     - +0.0052 (FF, both modes)
     - 0
     - 0 markers, DRC passed
     - 3,215
   * - slice-eco1-r1
     - aec104c
     - sae_slice with ECO 1, on slice-r6
     - GDS, SIGNOFF PASS
     - +0.0042 (sign-off)
     - 0
     - +0.0065 (FF, both modes)
     - not run (incremental)
     - 0 markers, DRC passed
     - 4,680
   * - top-eco2-r1
     - aec104c
     - sae_top with ECO 2, on top-r6, slice-eco1-r1 views
     - GDS, sign-off FAIL (slack, clocks)
     - +0.0186 (flow)
     - 0
     - -0.0031 (FF, both modes)
     - not run (incremental)
     - 0 markers, DRC passed
     - 3,229
   * - top-eco2-r2
     - 5d8dbd3
     - sae_top with ECO 2, from top-eco2-r1 after its threshold swap
     - GDS, sign-off FAIL (clocks)
     - +0.019 (flow)
     - 0
     - +0.0050 (FF, both modes, flow)
     - not run (incremental)
     - 0 markers, DRC passed
     - 3,230
   * - slice-eco1-r2
     - 98acdc1
     - sae_slice with ECO 1, stages run again on slice-r6
     - GDS, SIGNOFF PASS
     - +0.0042 (sign-off)
     - 0
     - +0.0065 (FF, both modes)
     - not run (incremental)
     - 0 markers, DRC passed
     - 4,680
   * - top-eco2-r3
     - 98acdc1
     - sae_top with ECO 2, on top-r6, slice-eco1-r2 views
     - GDS, SIGNOFF PASS
     - +0.0263 (sign-off)
     - 0
     - +0.0049 (FF, both modes)
     - not run (incremental)
     - 0 markers, DRC passed
     - 3,226
   * - slice-eco1-r3
     - c74e239
     - sae_slice with ECO 1, patch in database order, on slice-r6
     - GDS, SIGNOFF PASS
     - +0.0049 (sign-off)
     - 0
     - +0.0068 (FF, both modes)
     - not run (incremental)
     - 0 markers, DRC passed
     - 4,680
   * - top-eco2-r4
     - c74e239
     - sae_top with ECO 2, on top-r6, slice-eco1-r3 views
     - GDS, SIGNOFF PASS
     - +0.0263 (sign-off)
     - 0
     - +0.0049 (FF, both modes)
     - not run (incremental)
     - 0 markers, DRC passed
     - 3,226
   * - slice-r8
     - 339f04d
     - sae_slice, release run, clean clone
     - GDS, SIGNOFF PASS at the release bars (same database as slice-r6)
     - +0.0048 (sign-off)
     - 0
     - +0.0081 (FF)
     - 0
     - 0 markers, DRC passed
     - 4,655
   * - top-r8
     - 339f04d
     - sae_top, slice-r8 views, release run
     - GDS, SIGNOFF FAIL at the release bars (mutants only; same database as top-r6)
     - +0.0142 (sign-off)
     - 0
     - +0.0052 (FF, both modes)
     - 0
     - 0 markers, DRC passed
     - 3,215
   * - slice-eco1-r4
     - 339f04d
     - sae_slice with ECO 1, on slice-r8, release run
     - GDS, SIGNOFF PASS at the release bars (same database as slice-eco1-r3)
     - +0.0049 (sign-off)
     - 0
     - +0.0068 (FF, both modes)
     - not run (incremental)
     - 0 markers, DRC passed
     - 4,680
   * - top-eco2-r5
     - 339f04d
     - sae_top with ECO 2, on top-r8, slice-eco1-r4 views, release run
     - GDS, SIGNOFF FAIL at the release bars (mutants only; same database as top-eco2-r4)
     - +0.0263 (sign-off)
     - 0
     - +0.0049 (FF, both modes)
     - not run (incremental)
     - 0 markers, DRC passed
     - 3,226
   * - slice-r9
     - e233d97
     - sae_slice, one make signoff, clean clone
     - GDS, SIGNOFF PASS (same database as slice-r6 and slice-r8)
     - +0.0048 (sign-off)
     - 0
     - +0.0081 (FF)
     - 0
     - 0 markers, DRC passed
     - 4,655
   * - top-r9
     - e233d97
     - sae_top, slice-r9 views, one make signoff
     - GDS, SIGNOFF PASS (same database as top-r6 and top-r8)
     - +0.0142 (sign-off)
     - 0
     - +0.0052 (FF, both modes)
     - 0
     - 0 markers, DRC passed
     - 3,215
   * - slice-eco1-r5
     - e233d97
     - sae_slice with ECO 1, on slice-r9, one make signoff
     - GDS, SIGNOFF PASS (same database as slice-eco1-r3)
     - +0.0049 (sign-off)
     - 0
     - +0.0068 (FF, both modes)
     - not run (incremental)
     - 0 markers, DRC passed
     - 4,680
   * - top-eco2-r6
     - e233d97
     - sae_top with ECO 2, on top-r9, slice-eco1-r5 views, one make signoff
     - GDS, SIGNOFF PASS (same database as top-eco2-r4)
     - +0.0263 (sign-off)
     - 0
     - +0.0049 (FF, both modes)
     - not run (incremental)
     - 0 markers, DRC passed
     - 3,226
   * - slice-r10
     - cd996e5, then 6c3ca4e
     - sae_slice, run r10 (stopped in its ECO 1 route)
     - GDS, SIGNOFF PASS (same database as slice-r9)
     - +0.0048 (sign-off)
     - 0
     - +0.0081 (FF, both modes)
     - 0
     - 0 markers, DRC passed
     - 4,655
   * - slice-eco1-t1
     - 6ed6303 (dev build)
     - sae_slice with ECO 1, on slice-r9, every unchanged net held
     - GDS; routing, DRC, LVS and frozen failed
     - +0.0048 (sign-off)
     - 0
     - +0.0065 (sign-off)
     - not run (incremental)
     - 0 router markers; 73 routing rules, 9 DRC, 2 LVS shorts
     - 4,680
   * - slice-eco1-t2
     - 6c3ca4e (dev build)
     - sae_slice with ECO 1, on slice-r9, every unchanged net held, vias as rectangles
     - GDS; routing and DRC failed, LVS passed
     - not read
     - not read
     - not read
     - not run (incremental)
     - 0 router markers; 147 corner spacings, 24 DRC
     - not read
   * - slice-eco1-t3
     - 03fc5aa (dev build)
     - sae_slice with ECO 1, on slice-r9, unchanged clock nets held
     - detailed route, stopped after four iterations of its first round
     - not read
     - not read
     - not read
     - not run (incremental)
     - 1,604 router markers when stopped
     - not read
   * - slice-eco1-t4
     - fdee3dd (dev build)
     - sae_slice with ECO 1, on slice-r9, every unchanged net held, checker, keep-outs at every checker marker
     - detailed route, stopped in its second round
     - not read
     - not read
     - not read
     - not run (incremental)
     - round 1: 15 router, 158 checker markers; round 2 began at 756 router markers
     - not read
   * - slice-eco1-t5
     - fdee3dd (dev build)
     - sae_slice with ECO 1, on slice-r9, nets that checker markers name routed again
     - detailed route, stopped in its fourth round
     - not read
     - not read
     - not read
     - not run (incremental)
     - 158, 108, 93 checker markers after rounds 1 to 3
     - not read
   * - top-eco2-t5
     - fdee3dd (dev build)
     - sae_top with ECO 2, on top-r9, as slice-eco1-t5, with stubs
     - detailed route, stopped in its fourth round
     - not read
     - not read
     - not read
     - not run (incremental)
     - 43, 30, 23 checker markers after rounds 1 to 3
     - not read
   * - top-eco2-t6
     - fdee3dd (dev build)
     - sae_top with ECO 2, held nets regular with special wiring
     - detailed route, one round
     - not read
     - not read
     - not read
     - not run (incremental)
     - 0 router markers; 1,161 checker markers (897 shorts)
     - not read
   * - slice-eco1-t7
     - fdee3dd (dev build)
     - sae_slice with ECO 1, signal nets kept regular with guides over their wires
     - detailed route, stopped in its first iteration (every net routed again)
     - not read
     - not read
     - not read
     - not run (incremental)
     - 1,122 router markers at 80% of the first iteration
     - not read
   * - slice-eco1-t8
     - 03493d8 (dev build)
     - sae_slice with ECO 1, on slice-r9, the route stage of release 1.1
     - route stage
     - not read
     - not read
     - not read
     - not run (incremental)
     - 0 router, 0 checker markers after 3 rounds and 1 repair; 0 clock nets changed, 68 of 68 rule nets kept
     - not read
   * - top-eco2-t8
     - 03493d8 (dev build)
     - sae_top with ECO 2, on top-r9 and slice-eco1-t2's views, the route stage of release 1.1
     - first route stage
     - not read
     - not read
     - not read
     - not run (incremental)
     - 0 router, 0 checker markers after 2 rounds and 1 repair; 2 leaf nets changed by stubs only, 141 of 141 rule nets kept
     - not read
   * - slice-r11
     - 02fe170 (base), 1ffe32c (make signoff)
     - sae_slice, run r11, clean clone
     - GDS, SIGNOFF PASS (same database as slice-r9)
     - +0.0048 (sign-off)
     - 0
     - +0.0081 (FF)
     - 0
     - 0 markers, DRC passed
     - 4,655
   * - top-r11
     - 02fe170 (base), 1ffe32c (make signoff)
     - sae_top, run r11, slice-r11 views
     - GDS, SIGNOFF PASS (same database as top-r9)
     - +0.0142 (sign-off)
     - 0
     - +0.0052 (FF)
     - 0
     - 0 markers, DRC passed
     - 3,215
   * - slice-eco1-r6
     - 1ffe32c
     - sae_slice with ECO 1, on slice-r11, the route of release 1.1
     - GDS, SIGNOFF PASS; no clock net changed, 68 of 68 rule nets kept
     - +0.0048 (sign-off)
     - 0
     - +0.0065 (sign-off)
     - not run (incremental)
     - 0 router and 0 checker markers, DRC passed
     - 4,680
   * - top-eco2-r7
     - 1ffe32c
     - sae_top with ECO 2, on top-r11, slice-eco1-r6 views, the route of release 1.1
     - GDS, SIGNOFF PASS; 2 leaf nets changed by stubs only, 141 of 141 rule nets kept
     - +0.0224 (sign-off)
     - 0
     - +0.0053 (sign-off)
     - not run (incremental)
     - 0 router and 0 checker markers, DRC passed
     - 3,226
   * - slice-r12
     - 1b77078
     - sae_slice, run r12, clean clone, one make signoff
     - GDS, SIGNOFF PASS (same database as slice-r11 and slice-r9)
     - +0.0048 (sign-off)
     - 0
     - +0.0081 (FF)
     - 0
     - 0 markers, DRC passed
     - 4,655
   * - top-r12
     - 1b77078
     - sae_top, run r12, slice-r12 views
     - GDS, SIGNOFF PASS (same database as top-r11 and top-r9)
     - +0.0142 (sign-off)
     - 0
     - +0.0052 (FF)
     - 0
     - 0 markers, DRC passed
     - 3,215
   * - slice-eco1-r7
     - 1b77078
     - sae_slice with ECO 1, run r12, release 1.1
     - GDS, SIGNOFF PASS (same database as slice-eco1-r6); no clock net changed, 68 of 68 rule nets kept
     - +0.0048 (sign-off)
     - 0
     - +0.0065 (sign-off)
     - not run (incremental)
     - 0 router and 0 checker markers, DRC passed
     - 4,680
   * - top-eco2-r8
     - 1b77078
     - sae_top with ECO 2, run r12, release 1.1
     - GDS, SIGNOFF PASS (same database as top-eco2-r7); 2 leaf nets changed by stubs only, 141 of 141 rule nets kept
     - +0.0224 (sign-off)
     - 0
     - +0.0053 (sign-off)
     - not run (incremental)
     - 0 router and 0 checker markers, DRC passed
     - 3,226
   * - slice-r13
     - 31ef806
     - sae_slice with spare cells, run r13, dev build from global placement
     - GDS, SIGNOFF PASS (28 checks)
     - +0.0032 (sign-off)
     - 0
     - +0.0078 (FF)
     - 0
     - 0 markers, DRC passed
     - 4,697
   * - top-r13
     - 3636b08
     - sae_top with spare cells, run r13, slice-r13 views
     - GDS, SIGNOFF PASS (30 checks), with the last SS electrical repair
     - +0.0128 (sign-off)
     - 0
     - +0.0058 (FF)
     - 0
     - 0 markers, DRC passed
     - 3,225
   * - slice-eco1-r8
     - a2b997a
     - sae_slice with ECO 1, run r13, on slice-r13, the route that keeps new wires off the roots' rule spacing
     - GDS, SIGNOFF PASS (29 checks); no clock net changed, 68 of 68 rule nets kept, no new wire within a root's rule
       spacing
     - +0.0032 (sign-off)
     - 0
     - +0.0047 (sign-off)
     - not run (incremental)
     - 0 router and 0 checker markers, DRC passed
     - 4,723
   * - top-eco2-r9
     - a2b997a
     - sae_top with ECO 2, run r13, on the first top-r13 route (before the SS electrical repair)
     - route stage stopped: 1 router marker (a short with a clock-root keep-out on M2) after 6 rounds
     - not run
     - not run
     - not run
     - not run
     - 1 router marker
     - not run
   * - slice-r14
     - fc7b8fe
     - sae_slice, six-beat eviction buffer, run r14, dev build from synthesis on a new machine
     - GDS, SIGNOFF FAIL (electrical: one pin at 321 ps against 320 at SS; 27 other checks passed)
     - +0.0017 (sign-off)
     - 0
     - +0.0081 (FF)
     - 0
     - 0 markers, DRC passed
     - 5,114
   * - slice-r14b
     - fc7b8fe with the electrical repair in the slice's stage 5_eco
     - sae_slice, copy of slice-r14 from 5_route
     - GDS, SIGNOFF PASS (27 checks, lock not applicable in the copy)
     - +0.0076 (sign-off)
     - 0
     - +0.0067 (FF)
     - 0
     - 0 markers, DRC passed
     - 5,114
   * - slice-eco1-r14
     - fc7b8fe
     - sae_slice with ECO 1, run r14, on slice-r14
     - GDS, SIGNOFF PASS (29 checks)
     - +0.0016 (sign-off)
     - 0
     - +0.0066 (FF)
     - 0
     - 0 markers, DRC passed
     - 5,131
   * - slice-r15
     - 9723388 (slice-r14b's databases in the dev build)
     - sae_slice, run r15
     - GDS, SIGNOFF PASS (28 checks)
     - +0.0076 (sign-off)
     - 0
     - +0.0067 (FF)
     - 0
     - 0 markers, DRC passed
     - 5,114
   * - top-r15
     - e416f72
     - sae_top, run r15, on slice-r15
     - GDS, SIGNOFF PASS (30 checks)
     - +0.0131 (sign-off)
     - 0
     - +0.0061 (FF)
     - 0
     - 0 markers, DRC passed
     - 3,324
   * - slice-eco1-r15
     - f29b290; route stage with e2bd026's script and the top-only release of dd6f95e
     - sae_slice with ECO 1, run r15, on slice-r15
     - GDS, SIGNOFF PASS (29 checks)
     - +0.0045 (sign-off)
     - 0
     - +0.0066 (FF)
     - 0
     - 0 markers, DRC passed
     - 5,131
   * - top-eco2-r15
     - dd6f95e (copy of run r15's ECO 2 build)
     - sae_top with ECO 2, route stage only
     - route round 2 reached (round 1: 8 router markers, 66 checker markers); an earlier start stopped in round 1
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - slice-r16
     - cdf1651 (run r16, clean clone, no lock beside it)
     - sae_slice, run r16
     - GDS, SIGNOFF PASS (27 checks, lock N/A)
     - +0.0076 (sign-off)
     - 0
     - +0.0067 (FF)
     - 0
     - 0 markers, DRC passed
     - 5,114
   * - top-r16
     - cdf1651 to 5_route, 853fa5c after (run r16)
     - sae_top, run r16, on slice-r16
     - GDS, SIGNOFF PASS (29 checks, lock N/A)
     - +0.0131 (sign-off)
     - 0
     - +0.0061 (FF)
     - 0
     - 0 markers, DRC passed
     - 3,324
   * - slice-eco1-r16
     - 853fa5c (run r16)
     - sae_slice with ECO 1, on slice-r16
     - GDS, SIGNOFF PASS (28 checks, lock N/A)
     - +0.0049 (sign-off)
     - 0
     - +0.0066 (FF)
     - 0
     - 0 markers, DRC passed
     - 5,131
   * - top-eco2-r16
     - 853fa5c (run r16)
     - sae_top with ECO 2, on top-r16 and slice-eco1-r16
     - GDS, SIGNOFF FAIL (gatesim, equiv, rtl, frozen, slack)
     - -0.0046 (sign-off)
     - -0.0046
     - +0.0061 (FF)
     - 0
     - 0 markers, DRC passed
     - 3,335
   * - top-eco3-r16
     - 853fa5c (run r16)
     - sae_top with ECO 3, on top-eco2-r16
     - patch stopped: too few free INVx1 spares within 60 um
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - slice-r18
     - 39c3853 (run r18, clean clone beside the locked limits)
     - sae_slice, run r18
     - GDS, SIGNOFF PASS (28 checks, lock passed)
     - +0.0076 (sign-off)
     - 0
     - +0.0067 (FF)
     - 0
     - 0 markers, DRC passed
     - 5,114
   * - top-r18
     - 39c3853 (run r18)
     - sae_top, run r18, on slice-r18
     - GDS, SIGNOFF PASS (30 checks, lock passed)
     - +0.0131 (sign-off)
     - 0
     - +0.0061 (FF)
     - 0
     - 0 markers, DRC passed
     - 3,324
   * - slice-eco1-r18
     - 39c3853 (run r18)
     - sae_slice with ECO 1, on slice-r18
     - GDS, SIGNOFF PASS (29 checks, lock passed)
     - +0.0049 (sign-off)
     - 0
     - +0.0066 (FF)
     - 0
     - 0 markers, DRC passed
     - 5,131
   * - top-eco2-r18
     - 39c3853 (run r18)
     - sae_top with ECO 2, on top-r18 and slice-eco1-r18
     - GDS, SIGNOFF PASS (30 checks, lock passed)
     - +0.0160 (sign-off)
     - 0
     - +0.0061 (FF)
     - 0
     - 0 markers, DRC passed
     - 3,335
   * - top-eco3-r18
     - 39c3853 (run r18)
     - sae_top with ECO 3, on top-eco2-r18
     - patch stopped: too few free spares of a type within 60 um
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

The records of these runs and of the bench's decisions follow.

- ``lanes.rst``: the lane count from the first cell counts.
- ``sustained_rate.rst``: the workload at 4.164 cycles a row, and its fix.
- ``top_port_timing.rst``: the AXI4-Lite ready outputs at -0.0545 ns.
- ``slice_placement.rst``: the slice's first placements and the scan enable.
- ``mutants.rst``: the mutant runs.
- ``slice_route.rst``: the slice's first clock tree and route.
- ``top_cts.rst``: the two trials of the top's clock tree.
- ``top_route.rst``: the top's routed runs and their sign-off.
- ``slice_signoff.rst``: the first whole sign-off run of the slice.
- ``flat_timing.rst``: the reference register of flat timing's port budgets.
- ``eco1.rst``: runs slice-eco1-r1 to slice-eco1-r3, ECO 1 on the slice of run slice-r6.
- ``eco2.rst``: runs top-eco2-r1 to top-eco2-r4, ECO 2 on the top of run top-r6.
- ``closure_r6.rst``: runs slice-r6 and top-r6, the base rebuilt from an empty build folder.
- ``closure_r7.rst``: runs slice-r7 and top-r7, both revisions from an empty build folder with the new sign-off target.
- ``release_r8.rst``: release run r8 (slice-r8, top-r8, slice-eco1-r4, top-eco2-r5), ``make release`` from an empty build folder.
- ``closure_r9.rst``: run r9 (slice-r9, top-r9, slice-eco1-r5, top-eco2-r6), ``make signoff`` from an empty build folder, every part passed.
- ``eco_room.rst``: setup slack and placement density around the ECO cones.
- ``spares.rst``: run r13, the spare cells of both levels, the base signed off again, and what was left.
- ``rate_r14.rst``: run r14, the sustained rate with evictions bunched across the slices, the six-beat buffers and
  grant order, the slice's electrical miss and its repair.
- ``eco_release_1_1.rst``: the cause of release 1.0's markers with the clock roots' rule kept, the ECO route trials
  slice-eco1-t1 to t8 and top-eco2-t5 to t8 on the dev build, the stubs, the frozen exceptions, the clock
  wiring report, runs r10, r11 and r12 (release 1.1), and the release-mode runs on the builds of r11 and r12.
- ``signoff_paths.rst``: the worst paths of the signed-off runs slice-r5 and top-r5.
- ``r15.rst``: run r15, the top's grid, hold on paths from the slices and the ECO 2 route.
- ``r16.rst``: run r16, the first ``make signoff`` of the mended rate design, ECO 2's failed sign-off and its causes.
- ``r18.rst``: run r18, one ``make signoff`` of commit 39c3853 from a clean clone, all five configurations.

The routed pictures are ``sae_slice_final.png`` (slice-r18) and ``sae_top_final.png`` (top-r18, equal byte for
byte to top-r15's), the placed ones ``sae_slice_place.png`` and ``sae_top_place.png``, and the spare maps
``sae_slice_spares.png`` (run r14, slice-r14) and ``sae_top_spares.png`` (run r13).
