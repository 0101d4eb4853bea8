=======
Mutants
=======

The first mutant run of the top (``signoff run signoff/sae_top.toml --only
coverage,mutants -j 6``, commit 6206e73 with the eviction-count change in the
working tree, 7.5 minutes) passed coverage and the control set and caught 22
of the 30 mutants drawn over all modules, against 85% required::

    FAIL  mutants      1 of 2 items passed, 448 s
            fail all: 73.333 % (at least 85), 22 of 30 caught

The survivors, each of which needs a better test, were these.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
   * - 4
     - ``sae_evict_buffer.sv`` line 162
     - reservation term of the slice's activity stuck at 0
   * - 6
     - ``sae_writeback.sv`` line 165
     - writeback empty flag stuck at 1
   * - 11
     - ``sae_clocking.sv`` line 118
     - post-reset hold count bit 1 inverted
   * - 18
     - ``sae_top.sv`` line 130
     - drain request term of slice 3's gate command stuck at 0
   * - 22
     - ``sae_slice_control.sv`` line 374
     - adder valid bit inverted in the slice's activity
   * - 23
     - ``sae_slice_control.sv`` line 355
     - reset of the hit event register lost
   * - 24
     - tag array of slice 2
     - LRU age write address constant bit 0 inverted
   * - 28
     - ``sae_fp32_add.sv`` line 207
     - subtract flag stuck at 0 in the result
   * - 98, 101, 106
     - router idle, adder leading-zero count
     - control set, which passed at 17 of 20

Coverage passed on the same run.

Second round
============

The bench then gained the reference model's vectors, an exact-cancellation
sweep through every normalization shift, drains with the drain stream stalled
and behind exhausted credits, LRU order after a reset and core resets in
mid-lookup. The draw moved with the new assertions in the RTL, so mutants are
numbered afresh.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control
   * - default
     - 25 of 30 (83.3%), one more proved equivalent
     - 90%
   * - ``--seed 2``
     - 25 of 30 (83.3%)
     - 95%

The survivors of the default draw were traced by hand, and none of them
changes an output within the specification's rules.

- 97, the leading-zero count of lane 2 in slice 3: the mutated input changes
  the count only for an aligned difference of exactly 1, which cannot occur,
  because the larger operand's hidden bit is at bit 26.
- 4 and 21, terms of the slice's activity: ``busy`` feeds only the slice's
  root clock gate, and every command already holds the gate open for four
  cycles after it.
- 11, the post-reset hold counter: the mutant counts longer, so the gate only
  stays open longer.
- 18, the drain request term of slice 3's gate: the drain wait flag is set at
  the same edge and keeps the gate open.
- 23, the lost reset of a slice's hit event register: the extra pulse can
  come only at the slice's first reset edge, while the top's counters are
  still in reset, unless the core reset is shorter than its 16-cycle minimum.
- 98, the router's idle term in the drain condition: a beat still in a router
  output register reaches the slice no later than the drain request, and the
  slice drains only with its input register and queue empty.

signoff could not prove these equivalent, so they still count, and the item
stays pending. The survivors of the second draw (1, 15, 17, 26, 30, 106) have
not been analysed; 1 (a victim index bit) and 30 (an adder input bit) look
reachable with directed data and are the next tests to write.

Third round
===========

The ``gate_idle`` run gained a check of the edge at which a lookup event
reaches its counter, from the table of event edges in the interface
specification, section 5. With the engine idle, each slice receives a lone
beat 0, taken at edge A, and beat 1 follows 30 cycles later, so that no
further command holds the slice root gate open. A register read is then
accepted at AXI edge A+5 or A+6, which returns the registers of cycle A+6 or
A+7, and ``MISSES`` or ``HITS`` must step exactly between the two. The sweep
makes 16 reads, a miss and a hit in every slice at each of the two edges, and
fails if it meets neither edge. The RTL meets the edge in all 16.

The check catches mutant 15 of the second draw, which holds the command hold
of the slice root gates at 0. The slice then misses the edge after the one
that captures beat 0, because the top sees ``busy`` only a cycle later, and
the event arrives at A+8::

    CHECK FAIL cycle 6877: slice 0 MISSES: read at edge A+6 gives 43, expected 44 (event due at edge A+7)

The same fault, planted by ``tests/faults/slice_gate_without_hold.patch``
(the hold term taken out of the root gate enable), fails only the
``gate_idle`` run, in all eight reads at A+6. The draws were run again with
these commands, and the results are given in the following table.

::

    signoff run signoff/sae_top.toml --only mutants --out build/mutants/default -j 2
    signoff run signoff/sae_top.toml --only mutants --seed 2 --out build/mutants/seed2 -j 2
    signoff run signoff/sae_top.toml --only design,bench,coverage --out build/mutants/bench -j 2

==============  ============  ==================  =============  ========
Draw            Second round  Third round         Control        Time
==============  ============  ==================  =============  ========
default         25 of 30      25 of 30 (83.3%)    18 of 20       764 s
``--seed 2``    25 of 30      26 of 30 (86.7%)    19 of 20       596 s
==============  ============  ==================  =============  ========

The bench and coverage still pass, and the twelve runs take about 4 s of
simulation. Gate-level runs of the new check were not made.

The other survivors of the second draw were traced, and none changes a port.

- 1, bit 21 of slice 1's victim index register stuck at 1: the register gives
  ``ev_index`` only for eviction beats 2 to 7 of a missing row. Beats 0 and 1
  take the index straight from the lookup, and the top writes its index table
  at beat 0 alone, so no port shows the mutant, whatever the data.
- 30, bit 2 of the staged operand stuck at 0 in the magnitude compare of
  lane 1 in slice 3: the other operand is a widened BF16 value, whose low 16
  bits are 0. Clearing bit 2 changes the compare only for such a value within
  3 below the staged one, whose bits 2:0 are 4 to 7, and no such value exists.
- 17, slice 0's command term inverted: with no command the hold is loaded in
  every cycle, so the slice 0 clock never stops. With commands the hold and
  ``busy`` keep the gate open as before.
- 26, reset value of slice 1's adder valid inverted: one stale word is written
  to the staging SRAMs in the first cycle after reset. Every slot is invalid
  then, and the next row in it starts from -0.0 without reading the word.
- 106, entry 1 of slice 2's eviction buffer clocked whenever the write pointer
  is at 1: the beats of a victim read are written in consecutive cycles, so
  the pointer stops only at even values, and at 1 the entry is written anyway.

The survivors of the default draw are those of the second round. For 11 the
earlier note is wrong: the mutated counter steps 4, 5, 6, 3, 0, which holds
the gate for the same four cycles as 4, 3, 2, 1, 0, so the mutant is
equivalent from every state that the core reset leaves.

Mutants 4, 17 and 21 change only when a slice clock runs. A probe of the four
slice root clocks was added to a copy of the bench for this trace and is not
kept, because the bench may not reach inside the design (item
``bench/inside`` of the design check). On the RTL, the last slice clock edge
came at most 48 cycles after the last ingress beat, cycle with ``out_valid``
at 1, AXI write or core reset, which is a full slice queue of 8 beats at 4
cycles each, the write at R+8 and the ``busy`` and hold cycles. Mutants 17 and
21 kept a slice clock running 168 to 462 cycles after that, in every run
tried, so a bound of 64 cycles would catch both. Mutant 4 closes the gate
earlier, which such a bound does not see. The specification lists the enable
conditions of the root gates (section 9) but states no bound after traffic
ends, and the default draw stays one mutant short of the bar.

Fourth round
============

The specification now bounds the closing of the slice root gates (section 9).
Once no ingress beat is taken, ``out_valid`` stays 0, no AXI write is accepted
and ``rst_n`` stays high for 64 core cycles, every slice clock has stopped. A
stopped slice clock restarts for the edge that captures the next command.

The bound is checked by a second testbench of ``sae_top``,
``tests/gate_idle_tb.sv``, which signoff runs as an ``[[extra_bench]]``. It
counts for coverage and mutants but not at a release, and the bench check runs
only the main bench. The design check reads only the main bench, so item
``bench/inside`` does not apply to it. A probe of ``dut.u_slice_0.clk`` would
still fail to build in the mutant runs, because signoff flattens ``sae_top``
in Yosys for them and the slice clock nets lose their names. The kit clock
gates keep theirs as escaped instance names
(``\u_clocking.u_slice_gate_0.u_icg``), so the bench binds a probe into every
``ICGx1_ASAP7_75t_R`` and counts the edges of the four root gates, found by
``u_slice_gate_`` in the instance name. The same probe was built against the
flattened design of the third round's mutant run and gave the same result as
on the RTL.

Otherwise the bench drives only the ports. It sends one row to each slice
alone, four rows back to back to each slice, 16 rows spread over the slices
with half of them hitting, and six rows into one set while the drain stream is
held for 40 cycles. It then starts a batch-end drain, writes two registers,
starts a drain with nothing staged, and applies a core reset of 16 cycles with
rows staged, followed by more rows and a drain. Each step ends with 100 idle
cycles. Every row on the drain stream is compared with its sum, and the
elements are whole numbers, so FP32 holds every sum exactly. A slice clock
must also stay stopped during another slice's row and during register writes.
On the RTL the slice clocks stopped at most 48 cycles after traffic ended, in
the back-to-back rows, and the run takes about 2,500 cycles.

The default draw now catches mutant 21, the align stage valid term of slice
0's activity inverted, which holds ``busy`` at 1 from reset on. Mutant 17 of
the second draw, slice 0's command term inverted, fails with the same line::

    BENCH FAIL edge 85: slice 0 clock edge 65 cycles after the last activity (edge 20), bound 64

The planted fault ``tests/faults/slice_gate_stays_open.patch`` lets the hold
counter count down only while the slice reports ``busy``. After a command
whose work ends within four cycles, such as the ``drain_req`` of a drain with
nothing staged, the counter stops above 0 and the gate stays open. All twelve
runs of the main bench pass with it, and the second bench fails::

    BENCH FAIL edge 1755: slice 0 clock edge 65 cycles after the last activity (edge 1690), bound 64

Its ``[[fault]]`` entry builds and runs the second bench with Verilator and
the project's clock gate model. With ``fails = "coverage"`` the failing run
put the coverage check in error instead of turning an item from pass to fail,
which the faults check does not count. The runs were made with these
commands, and the results are given in the following table.

::

    signoff run signoff/sae_top.toml --only design,bench,coverage --out build/extra_bench/bench -j 2
    signoff run signoff/sae_top.toml --only mutants --out build/extra_bench/default -j 2
    signoff run signoff/sae_top.toml --only mutants --seed 2 --out build/extra_bench/seed2 -j 2
    signoff run signoff/sae_top.toml --only faults --out build/extra_bench/faults -j 2

==============  ==================  ==================  =============  ========
Draw            Third round         Fourth round        Control        Time
==============  ==================  ==================  =============  ========
default         25 of 30 (83.3%)    26 of 30 (86.7%)    18 of 20       678 s
``--seed 2``    26 of 30 (86.7%)    27 of 30 (90.0%)    19 of 20       611 s
==============  ==================  ==================  =============  ========

Design, bench and coverage pass, with 610 of 612 lines and 267 of 268 branches
covered as before. The three faults pass. The survivors 4, 11, 18 and 23 of
the default draw, and 1, 26, 30 and 106 of the second, are those traced in the
third round. At a release only the main bench counts, and it alone still
catches 25 of 30 of the default draw. Signoff now reports that nothing fails
under the pending row of the top's mutants. The second bench was not run on
netlists.

Fifth round
===========

The main bench's watchdog now ends a run after 100,000 cycles with
``BENCH FAIL`` and ``$fatal``, where it stopped after 400,000 cycles with
``$finish``. The longest passing run takes 19,301 cycles in the base revision
(``resets``) and 45,492 in the ECO revision (``threshold``). Mutant 12 of the
default draw (the AXI4-Lite slave's read pending flag stuck at 1) had reached
the old watchdog only after its time limit and was counted as hung. It now
fails ``framing`` in about 4 s, and control mutants 91, 100, 106 and 107 also
turn from hung to caught. The draw was run once more::

    signoff run signoff/sae_top.toml --only mutants --out /var/cache/sae/scratch/mutants_top

    PASS  mutants  all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent); control 90 %, 18 of 20 caught
    note: all: 83.3% by the design's own bench alone, which is what binds at a release

Each survivor of the default draw (4, 11, 18, 23, and 97 and 98 of the
control set) was applied by hand to a copy of the RTL, at module level, and
all twelve runs of the main bench passed on each. The traces of the third
round hold: 11 is equivalent, 18 and 98 are redundant, 23 shows only inside a
core reset of 16 cycles or more, 97 needs an aligned difference of exactly 1,
and 4 changes only the slice clock. Mutant 21 changes only the slice clock
and is caught by the second bench alone. A further sweep of 40 reset offsets
across lookups found no port difference for 23, and a search of 2 million
adder cases found no aligned difference below 4 for 97.

The top's default draw therefore stays at 25 of 30 by the main bench, below
the release bar of 85%, after five rounds of tests. No test within the
specification's rules reaches the remaining survivors, and the draw and the
design are left as they are. The ECO revision's bench passes all twelve runs
with the new watchdog, and its patch applies without offsets.

Proof time of the survivors
===========================

In release run r8 the proof logs of all five survivors of the default draw
(``mutants/proofs/proofN.log`` for 4, 11, 18, 21 and 23) are empty: each
proof runs ABC's ``dprove`` under ``prlimit --cpu=20``, and none printed a
verdict within it. The configuration's ``patience`` (4 at the top) does not
change that limit: the proof commands read ``--cpu=20`` at the slice's
patience of 3, at the top's 4, and in a trial with a copy of the top's
configuration at 16 (``--only mutants``, stopped once its first proof
command was written, 2026-12-26). The overview of ``signoff help`` says that
``patience`` multiplies every tool's time-out, and ``signoff help function``
speaks of about a minute for a proof. Whether a longer proof would settle
any survivor was not tried, since the proofs are sign-off's own; the
committed configurations keep ``patience`` at 3 and 4.
