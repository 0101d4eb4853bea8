=====================
Top clock tree, trial
=====================

The top's clock tree was first tried on the top placed with the eight-lane
slice, against slice views written from the four-lane slice after its clock
tree (so the slice outline of the views and of the placement differ, and the
figures are indicative only). The official stage ``top-cts`` refuses slice
views that carry no insertion delay: against the ideal views of a placed
slice, the slice clock pin carried the whole unbuffered net (489 fF), the tree
builder added 767 delay buffers, and hold repair stopped at RSZ-0060.

The trial read the slice's insertion from its Liberty views (281.3 ps at SS,
177.9 ps at FF) and balanced each slice's root gate against the top's mean
register arrival (601.6 ps at SS, 365.3 ps at FF).

.. list-table::
   :header-rows: 1

   * - Slice offset (ps)
     - u_slice_0
     - u_slice_1
     - u_slice_2
     - u_slice_3
   * - SS
     - -6.8
     - +29.1
     - +0.2
     - +8.3
   * - FF
     - -16.5
     - +5.9
     - -18.5
     - -9.2

.. list-table::
   :header-rows: 1

   * - After the tree
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Hold TNS (ns)
   * - SS, before repair
     - -247
     -
     - -244
     -
   * - SS, after repair
     - -201
     - -0.218
     - -162
     - -0.551
   * - FF, after repair
     - +31
     - 0
     - -131
     - -3.865

The worst setup path is the ``axil_phase`` output, and the worst hold paths
are all between ``core_clk`` and ``axi_clk``. Three causes were found. With
``axi_clk`` defined, the tree builder finds no ``core_clk`` paths to the AXI
registers and delays the AXI gate's branch by about 400 ps, so the stage now
removes the generated clocks for the build and the constraints bring them back.
Its balancing of gated branches still leaves the AXI registers about 290 ps
early against the core registers at SS and puts about 225 ps of delay on the
register trunk. And with two corners loaded, ``axi_clk``'s latency up to its
gate mixes corners, so the crossing slacks of that session are not reliable
and part of the 2,274 hold buffers may be spurious.

Open: slice views written from the slice's own tree, the top placed again
against the four-lane outline, the AXI and gated branches balanced by hand
after the tree, and the crossings judged with one corner loaded. Routing and
the final stage of the top have not run.

Second trial: branch balance and one corner a session
=====================================================

The second trial (run top-t2, on the top placed against the slice views of
run slice-r2) measured the corner mixing first. With both corners loaded,
the AXI registers read these mean arrivals, under ``core_clk`` with the
generated clock removed and under ``axi_clk`` once the SDC was read again.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` (ps)
     - ``axi_clk`` (ps)
   * - SS
     - 596.0
     - 521.8
   * - FF
     - 362.2
     - 446.2

The same pins at SS in a session of one corner gave 592 ps under both
clocks, so every repair and report of the top now loads one corner
(``flow/top_repair.tcl``): design rules, setup and hold at SS, hold at FF,
then setup at SS again. The tree step itself changed in four ways.

- A BUFx16f at the clock port drives the wire to the die's centre. The port
  had driven it bare (95 ps, 129 ps of slew at SS).
- A BUFx12 at each slice's clock pin. The ICGx1 root gate drove the pin
  over its channel with 269 ps of slew.
- The builder's 27 delay buffers are removed, and every branch (each gate's
  registers, each subtree of ungated registers) is padded to the latest one.
  The builder had left the ungated registers 88 ps after the mean, with the
  ``axil_phase`` register among them.
- Each register on a port path that lies more than 25 ps from the mean
  moves to a nearby leaf of its own gate's domain or gets delay buffers.
  Of 932 such registers 15 were padded and ``axil_phase`` stayed at
  +30.2 ps, for want of an earlier leaf within 40 um.

.. list-table::
   :header-rows: 1

   * - Step of top-t2
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - Tree, before repair
     - -109.3
     - -68.8
     - -29.8
   * - After the one-corner repairs
     - +0.2
     - +13.8
     - +9.0
   * - Global route, repaired
     - -4.2
     - +13.9
     - +9.6
   * - Detailed route, extracted
     - -45
     - -40
     - not read

After the tree, the top's mean arrival was 501.3 ps at SS and the four
slices lay 9.7, 6.8, 7.3 and -1.7 ps from it. The routed figures come from
a two-corner-free session at SS, and the repair stage after routing
(``flow/eco_repair.tcl``, fast corner first) is there for them.

Trials 3 and 4, and the clock pins of run top-r2
================================================

Run top-r2's sign-off missed the clock pin slew at two registers (TT,
limit 60 ps): ``u_regs.misses_q[28]`` read 252.5 ps and
``u_clocking.u_core_sync.meta_q`` 103.7 ps. In top-r2's final database the
first hangs on the level-2 net of ``clkbuf_2_3_0_clk_regs`` (16 loads,
119 um from its driver), and the second on a net driven from the die's
centre, 137 um away, since the register sits at ``rst_n``'s pin; no other
register lay more than 42 um from its net's driver.

Trial 3 (``build/top_dev``, top-r2's placement and slice-r3's views) gave a
leaf buffer only to registers that a removed builder delay buffer had
driven. There were none, so it added nothing. It also kept the port
registers off the slices' delay chains, and ``axil_phase_q`` then found no
earlier net within reach and stayed 67.6 ps late; setup after the tree's
repairs read -49.5 ps at SS on the ``axil_phase`` output. That exclusion was
dropped again. The trial went on through routing to try the repair stages
after routing (``runs/top_route.rst``).

The tree step now gives a BUFx4 leaf buffer to every register on a tree net
that also feeds tree buffers, and to every register more than 60 um from its
leaf net's driver. Trial 4 (``build/top_dev2``, the same inputs) found four
(``misses_q[28]``, ``meta_q``, ``u_ingress.write_pointer_q`` and
``u_router.gen_stage[2].last_q``). With the 10% slew margin of
``repair_design`` it read, in one-corner sessions:

.. list-table::
   :header-rows: 1

   * - Step of trial 4
     - Setup at SS (ps)
     - Hold (ps)
   * - After the one-corner repairs
     - +9.9
     - +14.0 (SS), +9.5 (FF)
   * - Global route, repaired
     - +0.2
     - +10.0 (SS), +10.0 (FF)

with no slew, capacitance or fanout violation reported at SS after global
route, where trial 3 had reported eleven clock leaf inputs over 320 ps.

Script rewrite
==============

The tree stage's script was rewritten as a sequence of tool commands in one
section per step, with procedures kept only where the same work is done more
than once (21 procedures before, 14 after). The commands, their arguments and
their order are unchanged. To check that, the stage was run twice in a
scratch folder on 8 threads from the ``3_place.odb`` of run top-r6, once with
the script before the rewrite and once with the rewrite, and each result was
compared with the ``4_1_tree.odb`` of run top-r6.

=========================  ========  ===========================  ==========================
Script                     Time      ``4_1_tree.odb``             DEF, reports and log
=========================  ========  ===========================  ==========================
Before the rewrite         383 s     byte-identical to top-r6     identical
Rewrite                    366 s     byte-identical to top-r6     identical
=========================  ========  ===========================  ==========================

The reports compared were ``cts.txt``, ``cts_slow_latency.txt`` and
``cts_fast_latency.txt``. Because the tree stage's database is unchanged, the
later top stages are unchanged too. The offsets that the report gives for
each slice are quoted in the specification's clocking section; ``u_slice_1``
ends 13.7 ps early at SS, outside the 8 ps tolerance of the tree's steps,
because a last delay buffer that overshoots is taken out again.
