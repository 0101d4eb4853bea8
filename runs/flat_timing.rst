======================================
Flat timing against the top's sign-off
======================================

Flat timing (``scripts/flat_timing.sh``) reads both final netlists of run
top-r4 and slice-r4 with each copy's SPEF and the top's SDC in OpenSTA. In
shift mode at SS it read a hold slack of -10.5 ps on the AXI4-Lite input
paths into ``u_axil_slave``, where the top's sign-off read -5.1 ps on the same
path. The worst path of each was ``axil_bready`` into
``u_axil_slave.bvalid_q$_SDFFE_PP0P_/D``.

1 Cause
=======

The two reports agree cell for cell on the data path and on the capture clock
(470.6 ps at the capture pin, 482.4 ps required). They differ only in the
reference pin of the input delay, which ``at_mean_arrival`` chooses while the
SDC is read, as the register whose clock arrival lies nearest the mean.

.. list-table::
   :header-rows: 1

   * - Session
     - Registers in the mean
     - Reference pin
     - Early arrival (ps)
   * - Sign-off, shift, SS
     - 5,111 of the top
     - ``u_writeback.gen_capture[3].data_q[110]$_DFF_P_/CLK``
     - 416.2
   * - Flat timing before
     - 367 ungated registers of the top
     - ``u_drain.port_valid_q$_SDFF_PP0_/CLK``
     - 410.8
   * - Flat timing, gates open, slices counted
     - 5,115 of the top and 23,976 of the slices
     - ``u_slice_0/u_queue.gen_entry[6].data_q[108]_reg/CLK``
     - 430.4

Parasitics were already read before the SDC in both sessions. Flat timing
read the kit's clock-gate Liberty, whose CLK to GCLK arc carries a condition
that is false while ``scan_en`` is held at 1, and opened the gates only after
the SDC. While the SDC was read, every gated clock was therefore stopped and
the mean was taken over the 367 ungated registers. With the gates open, the
mean would still have counted the slices' registers and the SRAM clock pins,
which the top's sign-off leaves out because it sees the slices and SRAMs as
macros. The input delay then started 5.4 ps early, which is the whole
difference.

2 Fix
=====

The script now opens the gates for shift before the SDC, and holds the
slices' clock entries and the top's SRAM clock pins at 0 by case analysis
while the SDC is read. It releases them before any path is timed and prints
the reference pin of each clock in its report. In func and in shift the
references are now those of the top's sign-off (``core_clk``
``u_ingress.gen_entry[1].index_q[0]$_DFF_P_/CLK``, ``axi_clk``
``u_axil_slave.write_data_q[0]$_DFF_P_/CLK``).

3 Results
=========

Both runs were made at SS on copies of the final netlists and SPEF of runs
top-r4 and slice-r4, with ``--corners slow``. The figures are given in the
following table.

===============================  ===============  ===============  ================
Figure at SS                     Before           After            Top's sign-off
===============================  ===============  ===============  ================
Shift hold WNS, top only         -10.5 ps         -5.1 ps          -5.1 ps
Shift hold TNS, top only         -123.9 ps        -22.7 ps         not reported
Shift hold failing endpoints     22               13               not reported
Func setup WNS, all paths        +8.3 ps          -0.2 ps          +1.9 ps
Func setup at ``scan_out[16]``   +21.8 ps         -0.2 ps          +1.9 ps
===============================  ===============  ===============  ================

The shift hold miss is the one listed for the top's sign-off, and it now reads
the same in both. Before the fix the func references lay later, because the
slices' registers pulled the mean up, so the outputs looked 20 ps better than
the top's sign-off found them. The func setup miss after the fix is ``scan_out[16]``, from
``u_slice_1/in_data_q[58]_reg`` down the slice's chain. The top's sign-off
reads +1.9 ps on the same path, because it times the slice through the
slice's Liberty view, whose arc from ``clk`` to ``scan_out[0]`` is 566.7 ps.
The 2.1 ps between them lies inside the slice and belongs with the
``scan_out`` ports in func, which are still open.

Not run: the FF and TT corners, and the planted faults of the script after
the change.
