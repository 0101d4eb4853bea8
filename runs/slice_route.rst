==========================
Slice clock tree and route
==========================

The first back-end run took the eight-lane slice (run slice-p2's placement)
through the clock tree, repair and detailed routing (run slice-r1), to try the
scripts before the lane count was settled. The clock tree starts at the slice
clock pin. The tree builder put the 42 clock gates on a tree of their own and
the 871 register sinks on another, and the SRAM clock pins hang behind their
two gates on BUFx12 trees of eight sinks.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, LANES 8 (ps)
     - Insertion, LANES 4 (ps)
   * - SS
     - 273 to 376
     - 277 to 371
   * - FF
     - 162 to 238
     - 159 to 231

.. list-table::
   :header-rows: 1

   * - Point, LANES 8
     - Setup WNS / TNS at SS (ns)
     - Hold at FF (ns)
   * - After the tree and repair
     - +0.009 / 0
     - +0.009
   * - Global route, before repair
     - -0.100 / -1.97
     - +0.004
   * - Global route, after repair
     - -0.020 / -0.059
     - +0.008
   * - Detailed route, extracted
     - -0.002 / -0.002
     - +0.001

Global routing had no overflow (20.5% of the resources, M2 37%, M3 32%), and
detailed routing ended with 0 markers, 204,612 um of wire and 387,156 vias.
Hold repair after the tree added about 5,500 buffers (+5.5% of cell area).

Two findings follow for the four-lane run. Hold at FF fell to +1 ps after
routing, and flat timing across the levels is expected to be 4 to 6 ps worse
inside a slice, so the hold margin of the repair after the tree should rise
from 10 to about 20 ps. The insertion spread of 72 to 103 ps has not yet been
held to sign-off's rule for port registers (5% of the period or 30 ps of the
mean). Neither was changed before the four-lane route, which was started with
the same scripts.

A first try at the larger margin failed. With 20 ps in the repair after the
tree, the four-lane slice found 6,096 endpoints under the margin, inserted
9,005 hold buffers and stopped at the repair's buffer ceiling of 30% of the
cells::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 9005 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The margin went back to 10 ps. Most of those endpoints are likely scan shift
paths between neighbouring flops, which the flow times at the core period
with the scan enable free. The next try should read the hold endpoints by mode
before it raises the margin or the ceiling.

Repair on the routed slice
==========================

Run slice-r3 rebuilt the slice from global placement with the scan-enable
tree's new names (commit 9cad582), 15 ps of setup margin at the clock tree
and 10 ps at global route. Routing again cost a few picoseconds either way,
so a repair stage on the extracted database (``flow/eco_repair.tcl``) now
runs between routing and fill. It repaired 2 setup endpoints and added 40
hold buffers, all of them on SRAM write-data pins, and touched 176 nets.

The first try routed only the touched nets again. The detailed router met
guides that no longer matched untouched nets and stopped after a million
markers::

    Error: ev_data[53] 2 pin not visited #guides = 19
    Error: checkConnectivity break, net ev_data[53]

The stage now removes every signal wire and routes the whole slice again on
the new guides, which took about 25 minutes on 8 threads and ended with 0
markers.

.. list-table::
   :header-rows: 1

   * - Point, slice-r3
     - Setup WNS / TNS at SS (ns)
     - Hold at FF (ns)
   * - After the tree and repair
     - +0.017 / 0
     - +0.009
   * - Global route, before repair
     - -0.037 / -7.80
     - -0.005
   * - Global route, after repair
     - -0.005 / -0.051
     - +0.006
   * - Detailed route, extracted
     - -0.002 / -0.003
     - -0.003
   * - After the repair stage, routed again
     - +0.010 / 0
     - +0.008

The final stage gave +0.215 ns setup and +0.013 ns hold at TT, and the
slice has 33,132 cells with 4,642.7 um2 of standard-cell area in a
14,417.9 um2 core.

Run slice-r4
============

Run slice-r4 rebuilt the slice from synthesis (commit 59ad662, ``make
slice-final slice-views`` on 8 threads, about 65 minutes). Two inputs had
changed: both synthesis scripts define ``SYNTHESIS``, which keeps the
evict buffer's checks out of synthesis, and the clock step moves the drivers
of the SRAM clock pins under M5 straps (``runs/slice_signoff.rst``). The
first change left the logic as it was but gave ABC a different netlist to
map: 26,051 cells against 26,152, with the same flops, and the two netlists
differ in mapping throughout.

.. list-table::
   :header-rows: 1

   * - Point, slice-r4
     - Setup WNS / TNS at SS (ns)
     - Hold at FF (ns)
   * - After the tree and repair
     - +0.019 / 0
     - +0.008
   * - Global route, before repair
     - -0.052 / -12.0
     - -0.012
   * - Global route, after repair
     - -0.055 / -19.7
     - +0.007
   * - Detailed route, extracted
     - -0.049 / -13.4
     - +0.003
   * - After the repair stage, routed again
     - +0.006 / 0
     - +0.007

The worst path after routing ran from ``u_queue.read_pointer_q[2]`` to
``u_tags.tag_q[4][17]``, through ``place2450`` (BUFx10, fanout 57, 63.9 fF),
whose wire to ``place2448`` took 86 ps with 261 ps of slew. The repair at
global route read +10.5 ps at its own end and -55 ps once the touched nets
were routed globally again. The repair after routing touched 36 nets (3
resizes, 1 clone, 7 hold buffers), and the level routed again on new guides
read +5.6 ps at SS and +7.2 ps at FF when extracted, with 0 markers. The
run does not separate the share of the cells changed from that of the new
routing. No overflow at global route (21.8% of the resources used). The
final stage gave +0.197 ns setup and +0.013 ns hold at TT; the slice has
33,094 cells with 4,655.1 um2 of standard-cell area.

Run slice-r5: the shared procedures and both modes
==================================================

Run slice-r5 (commit 537ffb5, ``make slice-final slice-views`` on 8 threads
in a clean clone with an empty build folder) rebuilt the slice with the flow
scripts moved onto ``flow/procedures.tcl``, every repair after the tree and
after routing timing func and shift in one session (``MODE="func shift"``),
and each session reading its constraints after its parasitics. Through
detailed placement it repeats run slice-r4 exactly: ``synth.v`` and the
databases after floorplan, scan, global and detailed placement are
byte-identical to slice-r4's.

The following table compares the two runs from the clock tree on.

.. list-table::
   :header-rows: 1

   * - Point
     - slice-r4, setup at SS / hold at FF (ns)
     - slice-r5, setup at SS / hold at FF (ns)
   * - After the tree and repair
     - +0.019 / +0.008
     - +0.019 / +0.008
   * - Global route, after repair
     - -0.055 / +0.007
     - -0.055 / +0.007
   * - Detailed route, extracted
     - -0.049 / +0.003
     - -0.059 / +0.003
   * - Repair after routing, routed again
     - +0.006 / +0.007
     - +0.005 / +0.008
   * - Final stage (SS / TT / FF setup)
     - +0.006 / +0.197 / +0.281
     - +0.005 / +0.202 / +0.285
   * - Cells, standard-cell area
     - 33,094, 4,655.1 um2
     - 33,096, 4,655.3 um2

The tree stage found the same 3,813 hold endpoints, inserted the same 5,131
hold buffers, ended with the same 35,109 cells (4,706.5 um2) and the same
slack. The slice's shift mode has the same tree and the same port budgets as
func, so it adds no hold miss of its own. The two tree databases are not
byte-identical, and the difference was not traced. Detailed routing then read 10 ps less setup at SS
(-59 ps, 18.2 ns of TNS), and the repair after routing touched 48 nets
against 36; the level routed again on new guides ended at +4.8 ps at SS and
+8.1 ps at FF, with 0 router markers. The fast corner reads about 4 ps more
setup than before, because the final stage now reads the constraints after
the SPEF.
