set design obw_top
set macro_lefs [list $build/tile/views/obw_tile.lef $build/searcher/views/obw_searcher.lef]
set macro_libs [list $build/tile/views/obw_tile_%CORNER%.lib $build/searcher/views/obw_searcher_%CORNER%.lib]
set sram_masters {}
set block_masters {obw_tile obw_searcher}

# FLOORPLAN
set core_margin 2.16
set macro_halo 2.0
set tile_channel 10.0
set west_margin 20.0   ;# input stage beside the FFT pins
set east_margin 8.0
set strip_height 16.0
set trace_channel 12.0
set north_margin 10.0
# TOP_OUTLINE=compact stands the searcher above tile 3, with the readout, results and control
# logic in a column east of it, and steps the die in west of the searcher.
set top_outline [expr {[info exists ::env(TOP_OUTLINE)] ? $::env(TOP_OUTLINE) : "released"}]
set logic_column 26.0

# PINS
set pin_sides {
  west {rst_n fft_* test_mode scan_en scan_in*}
  north {ctrl_clk ctrl_rst_n ctl_*}
  east {rdo_* res_* scan_out*}
  south {clk}
}
set pin_layers {west M4 north M5 east M4 south M5}
set pin_positions {clk {south 0.5} ctrl_clk {north 0.4}}
if {$top_outline eq "compact"} {
  # The clock pin stands east of the middle, so that the moved searcher's branch and tile 0's
  # come out alike.
  set pin_positions {clk {south 0.65} ctrl_clk {north 0.4}}
}
set pin_spans {east {0.4 1.0}}
# A partition's own scan ports stand at its pins, so that no chain end crosses the die.
set partition_pin_ports {scan_in* scan_out*}
set partition_pin_sides {obw_tile south obw_searcher north}

# POWER
set tap_distance 25
set supply_pin_layer M7
set top_strap_pitch 5.4   ;# um; a tile's M6 pin then ends within one pitch of its last via

# PLACEMENT
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.5
set crossing_buffer BUFx6f_ASAP7_75t_L

# SCAN
set scan_chains {clk {20 27} ctrl_clk {28 29}}
set scan_chain_count TOP_SCAN_CHAINS

# CLOCK TREE
set clock_tree_script flow/top_clock.tcl
set clock_eco_script flow/top_clock_eco.tcl
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_branch_buffer BUFx24_ASAP7_75t_L
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_region_buffer BUFx12_ASAP7_75t_L
set trunk_step 60               ;# um between trunk repeaters
set trunk_clearance [expr {$top_outline eq "compact" ? 0 : 1}]   ;# um beyond a halo that a trunk leg keeps
set ctrl_clk_regions [expr {$top_outline eq "compact"}]   ;# ctrl_clk registers in regions fed from the pin
set region_row_split [expr {$top_outline eq "compact"}]   ;# registers under the tile row get regions of their own
set region_size 60              ;# um
set region_minimum 24           ;# registers
set region_maximum 150          ;# registers
set clock_cluster_size 16
set clock_cluster_diameter 20    ;# um
set clock_pad_buffer BUFx4f_ASAP7_75t_L
set clock_pad_step 20           ;# ps at SS, a little over one pad buffer
set clock_balance_tolerance 12  ;# ps, over half a pad step
set clock_pad_ratio 0.57        ;# a pad's delay at FF over its delay at SS

# TIMING REPAIR
set setup_margin 20
set hold_margin 10
set eco_setup_margin 20   ;# ps; the reset reaches the far end of the strip with little to spare
# A net over a partition is held to the slew limit over this ratio in the ECO rounds (outline-3
# read 347.4 ps at sign-off where the flow's extraction read 269.9 ps, 1.29 times less).
if {$top_outline eq "compact"} {
  set eco_partition_slew_ratio 1.35
  # No route on M2 to M6 between the notch's edge and the searcher (flow/routing_keepouts.tcl).
  set routing_keepouts {{obw_searcher west {M2 M3 M4 M5 M6}}}
}

# ROUTING
set routing_adjustment 0.25
