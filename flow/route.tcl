source flow/setup.tcl
source flow/corners.tcl
read_db $level_dir/5_cts.odb
suppress_message STA 1111
suppress_message STA 1140
read_corners {SS FF}
set ::clock_tree_built 1
read_sdc $sdc_dir/${level}_func.sdc

# TIMING SETUP
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
source flow/routing_keepouts.tcl

# GLOBAL ROUTE
set reports $level_dir/reports
global_route -congestion_report_file $reports/6_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 6_global_route
write_db $level_dir/6_1_global_route.odb

# DETAILED ROUTE
detailed_route \
  -output_drc $reports/6_route_drc.rpt \
  -output_maze $level_dir/logs/6_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to be empty.
check_antennas -report_file $reports/6_antenna.rpt

if {![design_is_routed]} {
  puts "ERROR: the design has unrouted nets"
  exit 1
}
write_db $level_dir/6_route.odb

# PARASITICS
# Extraction drops the router's patches, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/6_route.spef
read_spef -corner SS $level_dir/6_route.spef
read_spef -corner FF $level_dir/6_route.spef
report_stage 6_route
report_loop_slack route
