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
