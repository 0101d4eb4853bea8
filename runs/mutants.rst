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
