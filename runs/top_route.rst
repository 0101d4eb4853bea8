======================
Top route and sign-off
======================

Run top-r1 (commit c12bdc2) took the top to GDS against the views of slice
run slice-r3. The clock tree stage found ``axil_phase``'s register 67.6 ps after the mean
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

Second routed run
=================

Run top-r2 (commit 970ea47 from the clock tree on, on top-r1's placement)
hangs a port register that no nearby leaf can serve on an earlier net of
its domain and pads it up to the mean. ``axil_phase``'s register went from
+67.6 ps to +6.7 ps, on a tap before slice 0's delay buffers, behind 12
delay buffers.

.. list-table::
   :header-rows: 1

   * - Point of top-r2
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - Tree, after the one-corner repairs
     - +9.9
     - +14.0
     - +9.5
   * - Global route, repaired
     - +1.8
     - +10.0
     - +9.8
   * - Detailed route, extracted
     - -33
     - -16
     - -8.0
   * - After the repair stage at FF, then at SS
     - +5.4
     - +14.7
     - -2.4

The repair stage at FF added hold buffers on 717 touched nets but left two
scan inputs in ``u_ingress`` at -2.4 ps. Flat timing of the whole design
(``scripts/flat_timing.sh``, both netlists with each copy's SPEF) gave
+3.5 ps setup at SS, the same -2.4 ps hold at FF, and these mean clock
arrivals at SS.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Mean (ps)
     - Spread (ps)
     - Offset from the top (ps)
   * - top, ``core_clk``
     - 5,050
     - 469.6
     - 108.0
     -
   * - u_slice_0
     - 5,986
     - 483.4
     - 42.2
     - +13.9
   * - u_slice_1
     - 5,986
     - 469.1
     - 42.2
     - -0.4
   * - u_slice_2
     - 5,986
     - 510.6
     - 41.7
     - +41.0
   * - u_slice_3
     - 5,986
     - 473.5
     - 41.7
     - +3.9

The sign-off run of top-r2 (``signoff run signoff/sae_top.toml -j 8 --out
build/signoff_top``) passed structure, crossings, slack at SS and TT, port
skew, LVS, IR drop, equivalence, power and mutants. Its misses, each in
``signoff/pending``: hold at FF as above; clock-pin slew of 252.5 ps at TT
at ``u_regs.misses_q[28]`` and one other register, which hang straight on a
level-2 tree buffer once the tree step has removed the builder's delay
buffer that drove each alone; data slew of 0.3435 ns against 0.32 at seven
pins, which the repair after routing does not cover; gate-level
simulation, where the slices enter as RTL and the evict buffer's
assertions read their random state before the first reset; and the
slice's open IR drop. The check ``levels`` was not judged in that run,
because the configuration then named the slice's netlist, which made
sign-off take the slice for a black box. The entry is gone, so the next
run judges it, and the slice's open IR drop keeps it open. The top's own
IR drop was 1.14% on VDD and 1.73% on VSS against its 2.0% share, and
DRC passed (24 minutes of the 40-minute run).

Not done in this run: a leaf buffer for each register that a removed
delay buffer drove (written and set aside, not built), slew repair in the
repair stage, and a second hold round at FF. The assertions' guard (wait
for a first reset) changes the slice's synthesized netlist, so it waits
for the slice's rebuild together with the grid fix for its IR drop.

The own checks on top-r2: the scan shift simulation flushed all 40 chains
(638 to 749 flops, 29,055 in all) at gate level, and the layout figures
passed (die 302.3 x 273.5 um, aspect 1.105, channels 11.664 um, SLVT 1.8%
at the top and 6.5% for the whole design). The idle-power check ran on
top-r1's netlists: 8.33% at SS and 3.28% at TT, against 15%.

Repair after routing, trial 3
=============================

Trial 3 (``build/top_dev``, top-r2's placement, slice-r3's views; its
``axil_phase`` register untapped, see ``runs/top_cts.rst``) ran the new
repair stages after routing, one corner a session:

- At SS, ``repair_design -slew_margin 10`` and setup repair: 24 slew
  violations found and 24 buffers inserted (RSZ-0034, RSZ-0038); setup
  stayed at -59.6 ps on the ``axil_phase`` output, which repair could not
  buffer (RSZ-0075 on ``axil_phase_q/QN``).
- At FF, the hold patch: 41 endpoints under 6 ps of hold slack took 42
  BUFx2 RVT buffers; after the level was routed again (0 markers) hold at
  FF read +5.0 ps, from -5.8 ps before.

Before that, ``repair_timing -hold`` had been tried by hand on top-r2's
routed database at FF with its extracted parasitics loaded, with and without
``global_route -start_incremental``. Both inserted up to 42 buffers, read
-22.1 ps from the tenth iteration on where the extraction read -8.0 ps, and
ended with no change and RSZ-0064: the nets that repair splits lose their
extracted parasitics. That is why the top's hold after routing is patched
by script.

Run top-r4
==========

Run top-r4 (commit 7a72a11, slice-r4's views, ``make top-final`` on 8
threads) rebuilt the top from its floorplan, since the slice's views had
changed. Two earlier starts of its clock tree were stopped and mended before
it (commits 9b89a72 and 7a72a11, ``runs/top_cts.rst``), and run top-r3 before
them was stopped in its repair after routing, with the same misses as below
plus ``axil_phase``. Figures, one corner a session:

.. list-table::
   :header-rows: 1

   * - Point, top-r4
     - Setup at SS (ps)
     - Hold (ps)
   * - After the one-corner repairs
     - +12.2
     - +14.2 (SS), +9.0 (FF)
   * - Global route, repaired
     - +7.9
     - +10.9 (SS), +9.7 (FF)
   * - Detailed route, extracted
     - -25.8
     - -22.6 (SS)
   * - Repair at SS (slew, setup, hold patch), routed again
     - -29.2
     - +5.9 (SS)
   * - Hold patch at FF, routed again
     - -30.0
     - +5.9 (FF)

No overflow at global route (16.0% of the resources used), no slew,
capacitance or fanout violation reported after it, 0 markers after each
routing. The repair at SS found 24 slew violations and inserted 23 buffers;
the hold patch at SS mended ``scan_in[5]`` and ``scan_in[6]`` into two SI
pins (-29.9 and -22.6 ps, 7 buffers), and at FF four endpoints took one
buffer each.

The setup misses left are three scan outputs in func mode, where the SDC
gives ``scan_out[*]`` half the core period: ``scan_out[16]`` -29.2 ps,
``scan_out[9]`` -6.8 ps and ``scan_out[17]`` -4.1 ps after the repair at SS.
Each comes from a slice's chain over 90 to 140 um of wire to a port on the
die's bottom edge; on ``scan_out[9]`` the stretch behind a BUFx3 took
82.8 ps with 255 ps of slew. ``repair_timing`` could not mend them
(RSZ-0062). The global route's estimate read +94 to +130 ps on the same
ports, so the routed wires fall far short of what the global router planned
for them; why was not found in this run. The section on shift-mode hold
below gives the cause: the flow's report took another reference register
than sign-off.

A stage that put BUFx12f repeaters along each such net, every 60 um, and
routed the level again was tried on this run's database (5 repeaters, 0
markers). It mended ``scan_out[16]`` (-12.9 ps) but left ``scan_out[17]`` at
-37.3 ps and ``scan_out[9]`` at -15.0 ps, worse than before, so it was taken
out again and the final stage reads the database of the hold patch at FF.
The misses stand in ``signoff/pending``.

Shift-mode hold at the AXI4-Lite inputs
=======================================

Sign-off of run top-r4 failed hold in shift mode only, on 28 endpoints fed by
AXI4-Lite inputs (-10.9 ps at FF, -6.4 ps at TT, -5.1 ps at SS). The worst
path, from sign-off's ``timing/shift/FF/hold.rpt``:

.. code-block:: text

   Startpoint: axil_bready (input port clocked by scan_clk)
   Endpoint: u_axil_slave.bvalid_q$_SDFFE_PP0P_
   0.2580   u_router.gen_stage[0].data_q[115]$_DFF_P_/CLK   (reference pin)
   0.2882   u_axil_slave.bvalid_q$_SDFFE_PP0P_/D            data arrival
   0.2872   u_axil_slave.bvalid_q$_SDFFE_PP0P_/CLK          capture clock
   0.2992   data required time (uncertainty 8 ps, library hold 4 ps)
   -0.0109  slack (VIOLATED)

The cause is the reference of the input delay. In func, the AXI4-Lite inputs
are budgeted against ``axi_clk``, whose mean arrival is taken over the AXI
registers themselves, so the input path needs only the hold margin. In shift,
every functional input is held by the tester against ``scan_clk``, whose mean
arrival is taken over all of the top's registers (258 ps at FF, a router
register). The AXI registers sit behind the AXI gate and its balancing
buffers and are clocked 29 ps after that mean (287 ps for ``bvalid_q``), while
the path from the pin through its input buffer and two gates takes 30 ps.
Every repair of the flow loaded func only, so no stage ever saw these paths.

The fix is in the flow: both SDCs can now load func and shift in one session
(``MODE="func shift"`` with ``SDC_SCAN_FREE``), with the functional clocks and
``scan_clk`` as logically exclusive groups on ``clk`` and, at the top, a copy
of ``scan_clk`` generated on the AXI gate so that the AXI registers stay in
shift. Read so on top-r4's routed database at FF, the worst hold is -10.9 ps
on the same path, as in sign-off, where func alone reads +6.2 ps. Every
repair stage after the tree and after routing then repairs both modes.

The flow's reports also read the constraints before the parasitics in some
sessions. ``at_mean_arrival`` chooses its reference register when the SDC is
read, so the top's final report took ``u_core_sync.sync_q`` (1557.7 ps) where
sign-off took ``u_ingress.gen_entry[1].index_q[0]`` (1589.6 ps) and showed
``scan_out[16]`` at -30.0 ps against sign-off's +1.9 ps. That is the whole of
the func-mode ``scan_out`` difference above; every session now reads the
constraints after its parasitics.

Run top-r5
==========

Run top-r5 (commits b2be02c to 25f387c, slice-r5's views, ``make signoff`` on
8 threads in the same clean clone as slice-r5) rebuilt the top from
synthesis, with the AXI reset change of design review row C6, the shared
flow procedures, and every repair after the tree and after routing timing
func and shift together. Figures, one corner a session, both modes:

.. list-table::
   :header-rows: 1

   * - Point, top-r5
     - Setup at SS (ps)
     - Hold (ps)
   * - After the repairs at placement (1,326 and 1,979 hold buffers)
     - +11.8
     - +7.9 (SS), +9.7 (FF)
   * - Global route, repaired
     - -0.3 (+3 in the stage's func summary)
     - +17.8 (SS), +9.9 (FF)
   * - Detailed route (func, references of the unrouted tree)
     - -5
     - -23 (SS, ``scan_in[5]``)
   * - Repair at SS (slew, setup, hold patch), routed again
     - -4.5 before, +2.8 after
     - -12.4 before, +8.1 after (SS)
   * - Hold patch at FF, routed again
     - -0.4 (``axil_phase``, final report)
     - -4.7 before, +5.2 after (FF)
   * - Threshold swap at SS (one cell)
     - +14.2
     - not changed by the stage

Global route used 15.9% of the resources with no overflow, and each of the
three detailed routings ended with 0 markers. The tree step left no loadless
buffer this time, and reported so (``loadless_buffers_removed 0``).

The hold patch at SS mended ``scan_in[5]`` and ``scan_in[2]`` into two SI
pins. At FF it found 56 endpoints under 6 ps, 45 of them the writeback
buffer's ``write_data_q`` SI pins. Each endpoint was listed once for each
clock that reaches it (``core_clk`` and ``scan_clk``), so it received its
buffers twice: 114 buffers where 57 would have served. The extra delay cost
no setup miss, but the patch should take each pin once.

After the patch at FF and its routing, the final report read
``axil_phase`` at -0.4 ps at SS. Its register sits at the end of the
ungated branch's delay chain, so the output's 188 ps inside the block start
late. A stage after the repair (``flow/top_vt_swap.tcl``) gives every cell
on a setup path within 3 ps at SS its SLVT twin, which has the same
footprint and pins, so the routing stands. It swapped ``axil_phase_q`` alone
(SDFHx1 LVT to SLVT), and the worst setup at SS went to +14.2 ps.

Stage times on 8 threads: tree 7.6 minutes, each repair before routing
under 2 minutes, detailed route 26 minutes, each repair after routing with
its routing 22 to 24 minutes, final stage under 2 minutes, 89 minutes from
synthesis to GDS.
