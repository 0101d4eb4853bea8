==========
Lane count
==========

The slice's lane count is set by its parameter ``LANES`` (4 or 8), and the
plan sets it to the value whose first synthesis comes nearest 27,000 cells a
slice. Both values were synthesized with the flow's own script
(``flow/slice_synth.tcl``, SS Liberty, scan-ready flops, SRAMs as black boxes).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - Area with SRAMs (um2)
   * - 8
     - 31,129
     - 6,547
     - 6,366
   * - 4
     - 26,160
     - 5,985
     - 5,753

Four lanes come within 840 cells of the planned figure, eight lanes 4,129
over it, so the slice takes four lanes. At four lanes a slice takes a row
every 16 cycles, which meets the engine's 4-cycle rate only when indices are
spread evenly. The bench's workload has that spread and gave
``FIGURE cycles_per_row 4.000`` at four lanes. The random spread, which is
recorded only, rose from 4.628 cycles a row at eight lanes to 6.159.

The slice core was then set to 142.0 x 101.4 um (1.40:1), the narrowest that
still holds the row of eight SRAMs with their channels. Placed at SS it has
WNS -0.006 ns, TNS -0.006 ns and 44.3% of the core filled (run slice-p3).
