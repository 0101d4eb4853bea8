==============
Sustained rate
==============

The first bench run on the complete RTL gave these lines from ``+test=workload``::

    workload phase 0: 555 cycles for 128 rows
    workload phase 1: 532 cycles for 128 rows
    workload phase 2: 512 cycles for 128 rows
    FIGURE cycles_per_row 4.164
    CHECK FAIL cycle 2142: sustained rate 4.164 cycles a row, 4.0 required

With rows in rotation and hits alternating, two slices miss on every row they
get and each must evict eight beats every 16 cycles. Together they load the
writeback write port at exactly 100%, so an unused grant slot is lost for good.
The eviction count counted beats only once they were in the buffer, and a
beat's space came back one edge after its grant was captured. The loop from one
victim read to the next took 8 cycles with one slice evicting and 9 when two
shared the port, against a budget of 8. A trace showed one empty grant slot
every 9 cycles.

The slice now publishes two beats in ``ev_count`` at the edge after each victim
read is launched, since the beats land in the buffer at fixed edges before any
grant can reach them, and a captured grant frees its space in the same cycle.
The buffer stays at four beats. Assertions check that a granted beat is present
and that the buffer never overflows, and the pipeline model was changed to the
new count and passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Phase 0, alternating (cycles for 128 rows)
     - 555
     - 512
   * - Phase 1, blocks of four
     - 532
     - 512
   * - Phase 2, pairs
     - 512
     - 512
   * - ``cycles_per_row``
     - 4.164
     - 4.000
   * - ``cycles_per_row_random`` (LANES 8)
     - 5.117
     - 4.628

An eight-beat buffer was tried in a scratch copy only and gave the same 4.000.
