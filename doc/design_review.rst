===================================================
Sparse-Gradient Scatter-Add Engine: Design Review
===================================================

1 Findings
==========

The architecture plan was reviewed against the requirements before any design
work. Concrete cases were worked through it step by step, and its area, pin,
timing, clock and power budgets were recomputed. Only faults shown with a
failing case were reported, and the plan was then fixed. The findings are
listed in the following table. Bench runs are runs of the testbench
``tb/sae_tb.sv`` selected by ``+test``. An entry marked not yet run names
coverage that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Rows in rotation with hits and misses alternating make two slices evict
       in phase. A two-beat eviction buffer accepts a victim read only when
       empty, so a miss row takes 20 cycles and the engine runs at 5.0 cycles
       a row (4.63 in blocks of four).
     - high
     - Eviction buffer of four beats, with a victim read launched only
       against free space that counts reads in flight (six beats with
       largest-backlog grants after finding T4).
     - ``+test=workload`` (``cycles_per_row`` 4.000 at ``LANES`` = 4),
       ``+test=evict_storm``, ``make model``
   * - R2
     - With a one-row queue behind the in-order router, rows A and B to slice
       0 followed by C to slice 1 lose 3 cycles. Indices in pairs run at 5.5
       cycles a row, and a random spread at 6.8 with half hitting.
     - high
     - Input queue of two rows (8 beats) with credits. The workload is
       defined in rotation with a written hit pattern and a phase of pairs,
       and a random-spread run reports its own figure.
     - ``+test=workload``, ``+test=random_spread``
       (``cycles_per_row_random`` 6.159 at ``LANES`` = 4, recorded only)
   * - R3
     - After traffic ends every slice root gate closes. A drain start then
       sends ``drain_req`` that no slice register clocks, so ``drain_done``
       never comes and ``in_ready`` stays 0. The gate also closes before a
       slice sees the end of its reset.
     - high
     - The gate is also open from drain start until ``drain_done`` is
       captured, during any reset and four cycles after it, and for every
       command into a slice.
     - ``+test=gate_idle``, ``+test=drain``, ``+test=resets``
   * - R4
     - A drain start after beats 0 and 1 of a missing row drops ``in_ready``
       in mid-row. The victim's writeback row never completes and the drain
       never ends, or the slot drains without beats 2 and 3. Rows still in
       the ingress and router registers could be staged after their slice
       has drained.
     - high
     - The drain takes effect at a row boundary, and ``drain_req`` leaves only
       when the ingress stage, router and boundary registers are empty.
     - ``+test=drain``, ``make model``
   * - R5
     - Both resets held 16 cycles with the divider toggle held at 0 close the
       AXI clock gate, so ``axi_clk`` has no edge in reset and the AXI
       outputs stay X.
     - medium
     - The toggle is held at 1 during a joint reset, and the AXI domain's
       reset is released at least two core cycles after the divider restarts.
     - ``scripts/reset_xcheck.sh`` (four-state reset simulation),
       ``+test=resets``
   * - R6
     - Counters on ``axi_clk`` miss row events in one divider phase, a
       one-cycle framing error can be missed, a two-cycle write strobe acts
       twice, and a write during a core reset is answered and lost. Four
       slices can report hits in one cycle.
     - medium
     - Counters, sticky flags and control registers are on ``core_clk`` and
       add 0 to 4 events a cycle. The slave reads them as levels, turns each
       write into one core strobe and accepts nothing during the core reset.
     - ``+test=registers``, ``+test=workload``, ``+test=resets``
   * - R7
     - With the ECO 2 threshold at 16, a row paused after beat 1 allocates a
       writeback row for its victim, the free count falls to 15 and
       ``in_ready`` drops in mid-row. The victim's row never completes.
     - medium
     - The threshold acts only at a row boundary, and the specification
       states that 17 to 31 stop the ingress.
     - ECO 2 revision bench, thresholds 0, 1, 16 and 17 with a row paused in
       mid-row (not yet run)
   * - R8
     - A registered valid and ready across the slice boundary makes a loop of
       3 to 4 cycles per eviction beat, while a slice with only misses needs a
       beat every 2 cycles. The engine falls to one row in 6 to 8 cycles. A
       FIFO per stream would add about 3,400 registers.
     - high
     - The top pulls evictions by grant against a published beat count at a
       fixed latency, and the ingress uses credits.
     - ``+test=workload``, ``+test=evict_storm``, ``make model``
   * - R9
     - The SRAM's typical view gives 1.345 pJ per clock edge, about 4.8 mW an
       SRAM with free-running clocks, and sign-off adds 2.5 mW on top. The 36
       SRAMs count 160 to 250 mW against the 90 mW of the IR split, and the
       top's drop reaches 2.1 to 4.4% against its 2.0%.
     - high
     - SRAM clocks gated by pending accesses, a run-time copy of the view
       without its placeholder power groups so that each SRAM counts 2.5 mW,
       and bumps fed as pad areas.
     - sign-off power and IR checks at both levels (run top-r4: the top's
       drop is 1.91% VDD and 1.87% VSS against 2.0%; run slice-r4: the
       slice's 0.40% against 1.0%, after slice-r3's 1.47% at two hot spots
       was traced to the SRAM clock drivers and mended),
       ``scripts/ir_split.py``
   * - R10
     - With per-slice router stages at the centre, a cut just east of the
       router carries about 1,140 wires against about 1,100 tracks in a 50 um
       spine, and the writeback SRAMs block M4 over 33.6 um of it.
     - medium
     - One ingress bus along the spine with each slice's output stage at its
       pins, a spine of about 64 um, and the writeback SRAMs in the eastern
       third.
     - the flow's global route of the top, with no overflow (runs top-r1,
       top-r2 and top-r4, 0 overflow, 0 router markers)
   * - R11
     - The top's ingress, router and capture stages run free at idle, about
       3,100 registers and 3.4 mW at the slow corner, and SLVT leakage adds
       about 1.9 mW. Idle comes to about 5.7 mW against 15% of about 34 mW.
     - medium
     - Every data bank is gated on its valid bits, SLVT is kept out of logic
       that runs at idle, and both figures are measured at the slow corner.
     - ``scripts/idle_power.sh`` on the final netlists (run top-r1 with
       slice-r3: 8.33% at SS and 3.28% at TT, against 15%)
   * - B1
     - The SRAMs' 50 ps hold time needs about 5 buffers on each of about 544
       SRAM input nets, about 2,700 cells a slice, which the size table left
       out.
     - low
     - Added to the size table.
     - sign-off hold timing of the slice at the fast corner (run slice-r4:
       +7.2 ps, with the SRAM inputs' hold paths among the timed endpoints)
   * - B2
     - ECO 1 changes about 24 cells in each of 8 lanes, about 200 a slice,
       which the plan had not counted against the 1% ceiling of about 300.
     - low
     - None needed. The count is within the ceiling and stated in the
       specification.
     - ECO 1 sign-off, frozen-instance limit (not yet run)

2 Cases Found Later
===================

A later reading of the plan found four further cases, and the testbench found
one on the first RTL. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - An AXI4-Lite master clocked by ``clk`` cannot know the divider phase.
       It sees a ready for two core cycles and cannot tell at which edge the
       handshake took place.
     - high
     - Output ``axil_phase``, 1 in core cycles that end with an ``axi_clk``
       edge. The master acts only at those edges.
     - ``+test=registers``
   * - L2
     - The slice root gate can close on an accepted beat before ``busy``
       rises, because ``busy`` reaches the top two cycles after the command.
     - high
     - The gate is held open four cycles after each command, and ``busy``
       covers pending work, input capture registers and pulse outputs.
     - ``+test=gate_idle``
   * - L3
     - A core reset in mid-row leaves the sender at a later beat while the
       block restarts at beat 0, so every later row is misaligned.
     - medium
     - The specification settles it. The sender abandons a cut row and
       restarts at beat 0.
     - ``+test=resets``
   * - L4
     - Write data accepted while the core is in reset is answered and lost.
     - medium
     - The slave accepts AW and W only together and never during the core
       reset.
     - ``+test=resets``
   * - L5
     - The workload ran at 4.164 cycles a row on the first RTL (8 lanes).
       With rows in rotation and alternating hits, two slices each launch a
       victim read every 4 cycles, so a read's buffer space must be free
       again within 8 cycles. Beats were counted once in the buffer and
       their space freed one edge after the grant capture, a loop of 8
       cycles, and 9 when two slices competed for the writeback port.
     - high
     - ``ev_count`` steps by 2 at the edge after each victim read is
       launched, and a captured grant frees its space in the same cycle.
       The loop is 5 to 6 cycles and the buffer stays at four beats.
     - ``+test=workload`` (4.000, was 4.164), ``make model``

3 Review of the Changes
=======================

The changes made to the plan during the first two design passes were reviewed
again in the same way: ``axil_phase``, AW and W taken together, the eviction
count published at read launch, the longer core reset, four lanes and the ECO
rules. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C6
     - The AXI reset cleared the readies and the rest of the slave at the same
       ``axi_clk`` edge. With the valids raised before it, a ready set at edge
       P (or P+1 in the other divider phase) completed the handshake at P+2
       (or P+3), where the pending and response registers took the reset. The
       write gave no strobe and no B response, and a read gave no R
       response. A read taken at P or P+1 also lost its R response.
     - medium
     - The readies are cleared from the synchronizer output, two core cycles
       ahead of the slave's other registers, as for the core reset. A read
       response loads in preference to the first reset edge and is cleared
       at the next. Every handshake then gives one strobe for a write and
       presents its response.
     - ``+test=resets``, whose scan of six alignments also runs alone as
       ``+test=axi_reset_edge`` (on the RTL before the fix, 12 failed checks:
       writes taken at P+2 and P+3 without effect or response, reads taken
       at P to P+3 without response)
   * - C7
     - The interface specification gave edge P+2 as the last AXI handshake
       before a core reset. When P+3 is an ``axi_clk`` edge, a ready set at
       P+1 is still 1 in cycle P+2 and AW and W are taken at P+3, which a
       testbench written from the interface would report as an error.
     - low
     - None needed in the RTL. The interface specification gives P+2 or
       P+3, whichever is an ``axi_clk`` edge. The write is cleared with the
       core state and answered.
     - ``+test=resets``, whose scan also runs alone as
       ``+test=core_reset_edge`` (last handshake at P+2 and at P+3 in the two
       phases, each answered, no drain after the reset)
   * - C8
     - The interface specification stated that ``HITS`` plus ``MISSES``
       equals ``ROWS_IN``. A ``COUNT_CLEAR`` that lands between a row's beat
       3 and its lookup leaves ``MISSES`` at 1 and ``ROWS_IN`` at 0, and a
       clear in a row paused after beat 0 leaves the opposite.
     - low
     - None needed in the RTL. The rule holds for the counts since the core
       reset or since a clear that reached the counters while the engine was
       idle, and the split of a row in flight by a clear is specified.
     - ``+test=registers``, whose scan also runs alone as
       ``+test=count_clear``, with each counter checked at every clear edge
       from A3 to A3+7 and around A0+7 of a paused row (the sums differ
       after 7 of 25 clears in mid-row, as specified)
   * - C9
     - The specification gave 48 cycles as the longest time for a slice root
       gate to close after the last beat. With 11 beats queued for one slice
       (skid buffer, bus stage and 8 credits) the bound is 52 cycles, inside
       the 64-cycle rule but above the quoted figure.
     - low
     - None needed in the RTL. The specification derives the 52 cycles.
     - gate-idle testbench ``tests/gate_idle_tb.sv``, one slice with its
       queue full and the last beat taken in each phase of the slice's beat
       rate (at most 48 cycles, against 52 and the rule's 64)

4 Review of Release 1.1
=======================

Release 1.1 was read again as a block handed off for tapeout, after its four
configurations had passed sign-off. The findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Neither level holds a spare gate or register. A fix found after the
       base layers are made cannot be done in metal alone, and both ECOs
       add cells on every layer.
     - high
     - Spare clusters in both levels, placed after global placement at the
       hotspots and on a grid (specification, section 15.1), and ECO 3 as a
       metal-only change on them.
     - the spare map (``scripts/spare_map.sh``, a step of the slice's and
       the top's own checks, with a planted fault), sign-off of both bases
       with the spares, and the ECO 3 sign-off with ``base_layers`` frozen
   * - T2
     - A new ECO wire may run beside a held clock root at the kit's spacing,
       where the root's non-default rule asks for double spacing. Neither
       the router with the rule off nor sign-off's routing check judges it.
       Release 1.1's ECO databases hold 3 such places (ECO 1) and 14 (ECO 2),
       all on M3 at 18 of the rule's 36 nm.
     - medium
     - The ECO route routes every net with such a wire again beside a
       keep-out along the root, until none is left, and the clock wiring
       report fails on any place that is left.
     - the clock wiring report of each ECO (``scripts/eco_wiring.py``) and
       its fixtures in CI, which include a place at single spacing
   * - T3
     - The README's ECO revision section gave release 1.0's figures and said
       that release 1.1's route had not passed sign-off, while its status
       section declared release 1.1.
     - low
     - The section gives release 1.1's figures from its run.
     - README, section ECO revision
   * - T4
     - The rate was measured only on three placements that line the misses
       up across the slices. With a full tag array, rows in rotation and the
       misses placed otherwise, three or four slices evict in one window and
       offer up to 2 beats a cycle to a port that takes one. The four-beat
       buffers fill, a slice stalls, and with 4 lanes it never catches up:
       five misses in twenty rows ran at 4.252 cycles a row, blocks of eight
       at 4.439 and blocks of four in shuffled slice order at 4.45.
     - high
     - Six-beat eviction buffers and grants to the slice with the most beats
       waiting (specification, sections 3.3, 4.2 and 5). Eight beats with
       round-robin grants also held the rate but do not fit the slice's die
       area limit at 45% utilization. The specification claims 4.0 only for
       the placements measured to hold it, and blocks of eight at exactly
       half hits only when they start with no beat waiting.
     - ``+test=workload`` (six placements, 4.445 before the change, 4.000
       after), ``rate_study`` figures in the specification, section 5
   * - T5
     - The floorplan check in CI accepted a slice utilization within 3
       points of 45%, where the specification allows 1.5.
     - low
     - The check uses the specification's band.
     - ``make slice-check-floorplan`` (failed at 49.2% on an eight-beat
       buffer trial)
   * - T6
     - Review of the change for T4: with grants to the largest backlog, a
       slice with few beats waiting is not granted while the others keep
       missing. With slices 0 to 2 missing on every row and slice 3 missing
       once, slice 3's last four beats waited 2,324 cycles over 400 rows,
       and its row left only after the ingress stopped. No beat was lost.
     - medium
     - A slice eligible for 31 cycles without a grant takes the next grant
       (specification, section 4.2). The review's further cases (counters
       and pointers at their bounds, no free writeback row, drain, resets,
       ``LANES`` = 8) found no fault, and it corrected two statements of
       the eviction buffer's depth (interface, section 8.3, and the
       pipeline model).
     - ``+test=evict_storm`` (a row of a slice that stops missing leaves
       within a bound), ``make model``

5 Checked and Found Sound
=========================

The review also worked through the following and found no fault: the data
layouts from ingress beat to staging word, eviction beat, writeback word and
drain beat, the reread at R+8 after the write at R+6 for back-to-back rows of
one index and for stalled miss rows (at the 4 lanes as built, the reread at
R+16 follows the last write at R+8), the LRU choice against a row in flight,
the lookup path (about 280 ps of slack at the slow corner, including about
170 ps of fan-out to the eight SRAMs), the port budgets, the half-period slice
boundaries and the longest wires (each with more than 300 ps to spare), the
pin counts of every edge, the slice area (44.6% of 143 x 102 um) and the scan
shift time (chains of about 740 flops in 7.4 us). These are exercised by
``+test=same_index``, ``+test=numerics``, ``+test=random +seed=1`` and
``+test=random +seed=2``, and by sign-off timing.
