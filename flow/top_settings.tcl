# =============================================================================
# top_settings.tcl
# Floorplan, grid, scan and placement figures of sae_top
# =============================================================================

set design             sae_top
set slice_master       sae_slice

# -----------------------------------------------------------------------------
# Core and die
# -----------------------------------------------------------------------------

# The die is two slices wide plus the gap between them, and two slices tall
# plus the spine. Both margins keep the slices one row pitch off the die edge.
set core_margin        1.08
set row_height         0.27
set site_width         0.054
set spine_height       64.0
# The gap leaves two M4 tracks of room, because place_macro may move an east
# slice by a track to put its pins on track.
set slice_gap          11.76

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------

# Each slice's pin cluster lies on its bottom edge, right half, in its own R0
# frame. These orientations turn every cluster toward the spine and the die
# centre.
set slice_places {
    u_slice_0  north  west  R0
    u_slice_1  north  east  MY
    u_slice_2  south  west  MX
    u_slice_3  south  east  R180
}

# -----------------------------------------------------------------------------
# Writeback SRAMs
# -----------------------------------------------------------------------------

# Two standing pairs in the eastern third of the spine. Each pair faces its
# pins into a channel that holds the write and read registers of its bits.
# The drain stage sits between the eastern pair and the east edge.
set wb_sram_pattern    {gen_wb_sram\[([0-9]+)\]\.u_sram\.u_macro}
set wb_sram_count      4
set wb_sram_channel    12.0
set wb_pair_gap        10.0
set wb_east_room       24.0
set sram_track_pitch   0.048

# Rows stop this far from every slice and SRAM.
set macro_halo_x       2.0
set macro_halo_y       2.0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# East and west pins are on M4 and north and south pins on M3, which carry
# no supply straps at the top. Pins take every second track.
set pin_layer_horizontal  M4
set pin_layer_vertical    M3
set pin_length            0.5
set pin_tracks            2

# Each interface is one ordered run of pins, centred on its side's span.
set pin_interfaces {
    ingress  west   spine  {in_valid in_ready in_last in_index* in_data*}
    drain    east   spine  {out_valid out_ready out_last out_index* out_data*}
    axi      north  gap    {axil_awvalid axil_awready axil_awaddr* axil_wvalid axil_wready
                            axil_wdata* axil_wstrb* axil_bvalid axil_bready axil_bresp*
                            axil_arvalid axil_arready axil_araddr* axil_rvalid axil_rready
                            axil_rdata* axil_rresp* axil_phase axil_rst_n}
    test     south  gap    {scan_in* rst_n clk scan_en scan_out*}
}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# Spine rails and straps follow the platform's pattern. M7 straps cross every
# slice's M6 supply pins, and the M8 and M9 mesh spans the die and is fed on M9.
# Sign-off's static drop takes each slice's power at one node near its centre.
# With the mesh at a 21.6 um pitch that node read 2.10% on VDD and 2.07% on
# VSS in run r14 (die 306.5 x 276.2 um), against the top's share of 2.0%. The
# same routed database with the grid rebuilt at a 10.8 um mesh pitch read
# 1.56% and 1.48%. M8 and M9 carry no signal at the top.
set m7_strap_width     0.544
set m7_strap_spacing   0.128
set m7_strap_pitch     10.8
set m7_strap_offset    2.0
set mesh_width         1.6
set mesh_spacing       0.8
set mesh_pitch         10.8
set mesh_offset        4.0

# Via arrays at the kit's cut spacing: V6 and V7 need 78 nm, V8 114 nm.
set cut_pitch_v6       {0.078 0.078}
set cut_pitch_v7       {0.078 0.078}
set cut_pitch_v8       {0.114 0.114}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The top's own flops form chains 0 to 7. Chains 8 to 39 belong to the slices
# and pass straight through their ports.
set scan_chain_count   8
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set sync_first_stage_pattern {*_sync.meta_q*}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set max_signal_layer_top M7
set place_density      0.55
set tap_distance       25
