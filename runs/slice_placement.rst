======================
Slice first placements
======================

The first placement of the real slice at eight lanes (run slice-p1) met setup
at SS with +0.025 ns on a 146.0 x 104.2 um core at 45.3%. Before it, a run with
scan enable free in the flow's constraints left the placer to buffer the
8,000-pin scan enable net, which it did with a chain of about 60 buffers, about
5 ns long. The flow now keeps the placer off that net and builds a three-level
tree by location after placement (512, 32 and 2 buffers, +80 ps).

The second run (slice-p2) used the RTL with the new eviction count and gave
-0.017 ns. Its worst path runs from ``u_control.op_cycle_q`` to the first adder
stage of lane 5: about 290 ps of it is buffering of the one flop that selects
the operands of every lane, and the rest is exponent compare, swap, alignment
and the sticky OR in one stage. The lookup path, from the queue's read pointer
through the head-index mux and tag compare to the read index enable, is next.
Both are listed as RTL changes to consider if the clock tree costs more slack.

The floorplan check (``scripts/check_floorplan.tcl``) passes on the placed
slice and fails on a copy with one SRAM turned to R180, as it should.
