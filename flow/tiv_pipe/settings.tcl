# ----------------------------------------------------------------------
# settings.tcl: layout settings of the pipe partition
# ----------------------------------------------------------------------

set partition_names     {}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Core from the netlist: cells as scan flops, taps and macros over the
# core at the target utilization, in the planned 122 by 150 um shape. The
# band is judged on the placed DEF.
set target_utilization  0.53
set utilization_band    {0.530 0.552}
set core_aspect         1.23
set core_margin         1.08
set core_width_grid     0.432
set core_height_grid    2.16

set site                asap7sc7p5t
set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25
set macro_row_halo      1.0

# SRAM band
set sram_pattern        *u_way*
set sram_gap            8.0
set sram_grid           2.16
set revision_b_depth    32.0
set capture_pin_span    17.0
set capture_pin_margin  1.08
set maintenance_floor   8.0

# Pins
set pin_layers_horizontal {M2 M4}
set pin_layers_vertical   {M3 M5}
set pin_groups {
  clock       {clk rst_n}                                              bottom centre
  header      {hdr_*}                                                  bottom column
  verdict     {vdt_*}                                                  top    edge
  capture     {cap_*}                                                  right  capture
  maintenance {mnt_*}                                                  right  maintenance
  scan        {scan_*}                                                 left   edge
}
set clock_pin_span      4.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set grid_pin_layer      M5
set rail_width          0.018
set rail_pitch          0.54
set m4_strap_width      0.024
set m4_strap_pitch      10.8
set m4_strap_offset     5.544
set m4_strap_spacing    5.352
set m5_strap_width      0.12
set m5_strap_pitch      5.4
set m5_strap_offset     1.2
set sram_strap_shift    1.35

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set routing_layers      M2-M5
set clock_layers        M4-M5
set supply_top_layer    M5
set place_density       0.40

# Scan: chains of each clock port, by location
set scan_domains        {clk {0 1 2 3}}
set scan_partition_chains {}
set scan_band_height    5.4
set scan_band_axis      y
set scan_end_avoid      *.meta*
set scan_port_buffer    BUFx2_ASAP7_75t_R
set max_fanout          32

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Clusters after global placement, each within spare_radius of every
# free point of the core; the contents and the radius are derived in the
# plan. Gates of one to four inputs and a flop, all LVT.
set spare_radius        40.0
set spare_step          5.0
set spare_halo          2.0
set spare_clock         clk
set spare_tie           TIELOx1_ASAP7_75t_L
set spare_cluster {
  INVx1_ASAP7_75t_L    18
  AND4x1_ASAP7_75t_L   13
  NAND2x1_ASAP7_75t_L  9
  NOR2x1_ASAP7_75t_L   6
  NAND3x1_ASAP7_75t_L  4
  NOR3x1_ASAP7_75t_L   4
  OAI22x1_ASAP7_75t_L  4
  AOI22x1_ASAP7_75t_L  3
  OR4x1_ASAP7_75t_L    3
  AO22x1_ASAP7_75t_L   2
  BUFx4_ASAP7_75t_L    2
}
set spare_flops         {DFFHQNx1_ASAP7_75t_L 1}
set spare_glue_radius   20.0
set spare_glue {
  INVx1_ASAP7_75t_L    2
  NAND2x1_ASAP7_75t_L  2
  AND4x1_ASAP7_75t_L   2
  NOR2x1_ASAP7_75t_L   1
  NAND3x1_ASAP7_75t_L  1
  NOR3x1_ASAP7_75t_L   1
  AOI22x1_ASAP7_75t_L  1
  OAI22x1_ASAP7_75t_L  1
}

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------

set clock_wire_layer       M5
set clock_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer      BUFx16f_ASAP7_75t_SL
set clock_cluster_size     24
set clock_cluster_diameter 15
set clock_max_skew         30
set hold_buffers           {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin            5
set route_setup_margin     30
set eco_setup_margin       30
set eco_hold_margin        8
set swap_hold_margin       6.5

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

set fill_cells             {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set decap_cells {
  DECAPx10_ASAP7_75t_R  DECAPx6_ASAP7_75t_R  DECAPx4_ASAP7_75t_R  DECAPx2_ASAP7_75t_R  DECAPx1_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L  DECAPx6_ASAP7_75t_L  DECAPx4_ASAP7_75t_L  DECAPx2_ASAP7_75t_L  DECAPx1_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
}
