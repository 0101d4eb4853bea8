# =============================================================================
# slice_settings.tcl
# Floorplan, grid, scan and placement figures of sae_slice
# =============================================================================

set design             sae_slice

# -----------------------------------------------------------------------------
# Core and die
# -----------------------------------------------------------------------------

# Standard cells with scan flops plus the eight SRAMs fill 45% of the core,
# which is 1.4 times as wide as it is tall.
set target_utilization 0.45
set aspect_ratio       1.4
set core_width         144.1
set core_height        102.9
set core_margin        1.08
set row_height         0.27
set site_width         0.054

# -----------------------------------------------------------------------------
# SRAM row
# -----------------------------------------------------------------------------

# Eight SRAMs stand in one row along the top edge, away from the spine. Each
# pair faces a channel that holds the read and write registers of its lanes.
set sram_count         8
set sram_channel       18.0
set sram_halo_x        1.0
set sram_halo_y        2.0
set sram_track_pitch   0.048
set sram_name_pattern  {gen_sram\[([0-9]+)\]\.u_sram\.u_macro}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Pins sit on the bottom edge, which faces the spine, in its right half,
# which is nearest the die centre. The order runs from the left: ingress,
# eviction, control, scan, then the clock nearest the centre.
set pin_layer          M5
set pin_pitch          0.096
set pin_group_gap      1.0
set pin_corner_gap     2.0
set pin_groups {
    ingress    {in_valid in_last in_index* in_data* in_credit}
    eviction   {ev_grant ev_count* ev_valid ev_last ev_index* ev_data*}
    control    {rst_n drain_req drain_done busy hit_event miss_event}
    scan       {scan_en scan_in* scan_out*}
    clock      {clk}
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chain_count   8
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24

# No chain may end on the first stage of a synchronizer.
set sync_first_stage_pattern {*meta_q*}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density      0.60
set tap_distance       25
