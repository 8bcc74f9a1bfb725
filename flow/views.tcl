source flow/setup.tcl
read_db $level_dir/final.odb
set view $::env(VIEW)
set views $level_dir/views

# ABSTRACT
if {$view == "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# TIMING MODEL
# One corner a session. The SDC's driving cells are skipped, because write_timing_model
# would count them into every arc. The clock arcs carry the built tree's latency.
read_libraries $view
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_dir/${level}_func.sdc
read_spef $level_dir/final.spef
set_clock_latency -source 0 [all_clocks]
report_clock_latency -digits 1
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib

# SLEW LIMIT
# write_timing_model writes no slew limit, so a top could drive the block's inputs, and load its
# outputs, at any slew without a check seeing it (553.7 ps at u_tile0/slot_reference[1] of
# closure-4's top). The view carries the 320 ps limit of the kit's cells behind every pin: the
# library's default, which the timers apply to outputs, and each input's own limit.
set file $views/${design}_$view.lib
set in [open $file]
set text [read $in]
close $in
if {[regsub {\n  time_unit +: "1ps";\n} $text "&  default_max_transition : 320.0;\n" text] != 1} {
  error "no time unit of 1ps in $file"
}
if {![regsub -all {\n( +)direction : input;\n} $text "&\\1max_transition : 320.0;\n" text]} {
  error "no input pin in $file"
}
set out [open $file w]
puts -nonewline $out $text
close $out
