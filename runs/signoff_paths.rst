==================================
Worst paths of the signed-off runs
==================================

Both levels were signed off in runs slice-r5 and top-r5 (commit e680713,
``make signoff`` in a clean clone). The following table gives the worst path
of each mode, corner and check, read from sign-off's timing reports
(``build/signoff/LEVEL/timing/MODE/CORNER/``). Shift-mode setup is at the
10 ns scan period. Paths through an SRAM rest on its typical-only view and
are estimates.

=========  =====  ======  =====  ==========  ===============================================================
Level      Mode   Corner  Check  Slack (ps)  Start and end
=========  =====  ======  =====  ==========  ===============================================================
sae_slice  func   SS      setup        +4.8  ``u_control.op_cycle_q[0]_reg`` to ``gen_lane[2].u_add.align_small_q[0]_reg``
sae_slice  func   SS      hold        +27.1  ``u_queue.gen_entry[0].data_q[172]_reg`` to ``u_queue.gen_entry[3].data_q[172]_reg``
sae_slice  func   TT      setup      +203.1  ``drain_req`` to ``busy_q_reg``
sae_slice  func   TT      hold        +15.2  ``u_queue.gen_entry[0].data_q[172]_reg`` to ``u_queue.gen_entry[3].data_q[172]_reg``
sae_slice  func   FF      setup      +285.3  ``drain_req`` to ``busy_q_reg``
sae_slice  func   FF      hold         +8.1  ``gen_lane[3].u_add.round_sum_q[1]_reg`` to ``gen_sram[7].u_sram.u_macro``
sae_slice  shift  SS      setup     +8627.1  ``u_control.op_cycle_q[0]_reg`` to ``gen_lane[2].u_add.align_small_q[0]_reg``
sae_slice  shift  SS      hold        +27.1  ``u_queue.gen_entry[0].data_q[172]_reg`` to ``u_queue.gen_entry[3].data_q[172]_reg``
sae_slice  shift  TT      setup     +8825.4  ``drain_req`` to ``busy_q_reg``
sae_slice  shift  TT      hold        +15.2  ``u_queue.gen_entry[0].data_q[172]_reg`` to ``u_queue.gen_entry[3].data_q[172]_reg``
sae_slice  shift  FF      setup     +8907.6  ``drain_req`` to ``busy_q_reg``
sae_slice  shift  FF      hold         +8.1  ``gen_lane[3].u_add.round_sum_q[1]_reg`` to ``gen_sram[7].u_sram.u_macro``
sae_top    func   SS      setup       +14.2  ``u_clocking.axil_phase_q$_DFF_P_`` to ``axil_phase``
sae_top    func   SS      hold        +14.3  ``scan_in[4]`` to ``u_writeback.gen_capture[3].data_q[148]$_DFF_P_``
sae_top    func   TT      setup       +43.2  ``u_clocking.axil_phase_q$_DFF_P_`` to ``axil_phase``
sae_top    func   TT      hold        +12.4  ``u_writeback.write_valid_q$_SDFF_PP0_`` to ``u_writeback.write_address_q[6]$_DFF_P_``
sae_top    func   FF      setup       +62.5  ``u_clocking.axil_phase_q$_DFF_P_`` to ``axil_phase``
sae_top    func   FF      hold         +5.2  ``u_writeback.gen_capture[1].data_q[56]$_DFF_P_`` to ``u_writeback.write_data_q[56]$_DFF_P_``
sae_top    shift  SS      setup      +526.9  ``rst_n`` to ``u_clocking.u_core_sync.meta_q$_DFF_P_``
sae_top    shift  SS      hold        +14.3  ``scan_in[4]`` to ``u_writeback.gen_capture[3].data_q[148]$_DFF_P_``
sae_top    shift  TT      setup      +667.0  ``rst_n`` to ``u_clocking.u_core_sync.meta_q$_DFF_P_``
sae_top    shift  TT      hold        +12.4  ``u_writeback.write_valid_q$_SDFF_PP0_`` to ``u_writeback.write_address_q[6]$_DFF_P_``
sae_top    shift  FF      setup      +746.9  ``rst_n`` to ``u_clocking.u_core_sync.meta_q$_DFF_P_``
sae_top    shift  FF      hold         +5.2  ``u_writeback.gen_capture[1].data_q[56]$_DFF_P_`` to ``u_writeback.write_data_q[56]$_DFF_P_``
=========  =====  ======  =====  ==========  ===============================================================

The top's worst setup path at SS is ``axil_phase``, whose register was given
its SLVT twin after routing (``runs/top_route.rst``, run top-r5):

.. code-block:: text

   Startpoint: u_clocking.axil_phase_q$_DFF_P_
   Endpoint: axil_phase (output port clocked by axi_clk)
   1.6252 ^ u_clocking.axil_phase_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   1.6801 v axil_phase (out)              data arrival time
   -0.0667  clock uncertainty
   -0.8900  output external delay
   1.6943   data required time
   0.0142   slack (MET)

The slice's worst setup path at SS runs from ``u_control.op_cycle_q[0]``
into lane 2's alignment stage (+4.8 ps), and its worst hold at FF ends at an
SRAM input of ``gen_sram[7]`` (+8.1 ps). The top's worst hold in both modes
at FF ends at a writeback buffer ``write_data_q`` pin (+5.2 ps), one of the
endpoints that the hold patch at FF mended.
