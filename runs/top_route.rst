=====================
Top route and sign-off
=====================

Run top-r1 took the top to GDS against the views of slice run slice-r3
(commit 970ea47 for the tree step, before the late-register tap). The
clock tree stage found ``axil_phase``'s register 67.6 ps after the mean
with no leaf within 40 um, and left it there. Every other register on a
port path ended within 25 ps of the mean.

.. list-table::
   :header-rows: 1

   * - Point of top-r1
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - Tree, after the one-corner repairs
     - -48.4
     - +14.0
     - +9.5
   * - Global route, repaired
     - -76.3
     - +10.0
     - +9.8
   * - Detailed route, extracted
     - -58
     - +10
     - -5.5
   * - After the repair stage at FF, then at SS
     - -59.6
     - +12.3
     - -0.2

Global routing had no overflow, and both routings ended with 0 markers.
The only setup miss at every step was ``axil_phase``, whose output has
one core period less the 890 ps budget.

First sign-off run of the top
=============================

``signoff run signoff/sae_top.toml -j 6 --out build/signoff_top_r1`` gave
these misses on top-r1. IR drop, LVS, equivalence with the RTL, the RTL
comparison, power, routing, parasitics, placement, bench and coverage
passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and action
   * - slack
     - -59.9 ps output setup at SS (``axil_phase``), -0.2 ps hold at FF
       (one scan input)
     - the late ``axil_phase`` register; the tree step now hangs a late
       port register on an earlier net and pads it (top-r2)
   * - clocks
     - port skew 55.6 to 64.4 ps against 55.55 (``axil_phase``); clock pin
       slew 238 ps at TT against 60, at 2 of 5,111 pins
     - the same register; the two pins hang straight on a level-2 tree
       buffer, where one of the builder's removed delay buffers had driven
       them
   * - electrical
     - 0.334 ns slew against 0.32 at 5 pins (a scan input among them)
     - long scan and data wires that the repair after routing does not
       cover, since it repairs timing only
   * - structure
     - constant BRESP and RRESP, 37 unread AXI inputs
     - by the interface's definition; now listed under ``[[allow]]``
   * - crossings
     - ``u_slice_*.ev_count[0]`` taken as asynchronous
     - the slices' constant bit; now a static ``[[crossing]]``
   * - gatesim
     - every run stopped at 1 ns on ``a_reservation_bound``
     - the slices entered simulation as RTL, whose assertion read the
       random state before reset; the slice's final netlist now stands in
