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
