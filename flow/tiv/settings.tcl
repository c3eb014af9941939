# ----------------------------------------------------------------------
# settings.tcl: layout settings of the top level
# ----------------------------------------------------------------------

set partition_views     {build/tiv_pipe/views/tiv_pipe_slow.lib}
set partition_abstracts {build/tiv_pipe/views/tiv_pipe.lef}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Partitions in one row, west to east, flush with the port strips. The
# partition origins stay on a grid that keeps their pins on the top's
# tracks (M2 and M4 rows, M3 and M5 columns).
set partition_pattern   u_pipe*
set partition_count     4
set partition_grid_x    0.144
set partition_grid_y    2.16
set port_strip          4.0
set west_strip          6.0
set channel_width       12.0
set east_region_width   100.0
set core_margin         0.0

set site                asap7sc7p5t
set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25
set macro_row_halo      1.0

# Register stages held in a box of a channel: instance pattern, the
# partition whose east side the channel lies on, and the box's height.
# The placer closes a region to all other cells, repeaters included, so
# the box is kept short.
set channel_stages      {u_reg_stage_*_mid.* 1 24.0}

# Capture SRAMs against the east edge, pins to the west
set sram_pattern        *capture*
set sram_gap            8.0
set sram_grid           2.16

# Revision-B band over pipe 3 and the east region
set revision_b_layer    M6
set revision_b_depth    32.0
set partition_core_margin 1.08

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}
set west_end_span       6.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set grid_pin_layer      M9
set rail_width          0.018
set m5_strap_width      0.12
set m5_strap_pitch      5.4
set m5_strap_offset     1.2
set m8_strap_width      1.6
set m8_strap_pitch      10.0
set m8_strap_offset     2.0
set m8_via_rows         2
set m9_strap_width      1.6
set m9_strap_pitch      40.0
set m9_strap_offset     10.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set routing_layers      M2-M7
set clock_layers        M4-M7
set supply_top_layer    M9
set place_density       0.60
set max_fanout          32

# Scan: chains of each clock port, by location; the main-domain chains
# run through the partitions' chains of the same number first.
set scan_domains        {clk {0 1 2 3} ring_clk {4}}
set scan_partition_chains {0 1 2 3}
set scan_band_height    5.4
set scan_band_axis      x
set scan_end_avoid      *.meta*
set scan_port_buffer    BUFx2_ASAP7_75t_R
