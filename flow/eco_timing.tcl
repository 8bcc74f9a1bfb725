source flow/setup.tcl
source flow/corners.tcl
read_db $level_dir/6_route.odb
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

# ROUTED PARASITICS
read_spef -corner SS $level_dir/6_route.spef
read_spef -corner FF $level_dir/6_route.spef

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack >= 0 && $hold_slack >= 0 && ![info exists clock_eco_script]} {
  puts "no violation on the routed database, so no repair round"
  file copy -force $level_dir/6_route.odb $level_dir/7_eco.odb
  file mtime $level_dir/7_eco.odb [clock seconds]
  exit
}

# CELLS AND NETS BEFORE
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
}

# REPAIR
global_route -start_incremental
if {[info exists clock_eco_script]} {
  source $clock_eco_script
}
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5

# Only new and resized cells move in legalisation, so that the routes of the others stand.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend moved $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock] \
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
puts "[llength $moved] cells added or resized"

# Every net whose pins changed or whose cells moved is routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  set changed [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] != $pins}]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $before $name] || [lrange [dict get $before $name] 1 2] != [[$iterm getInst] getLocation]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "$rerouted nets to route again"
global_route -end_incremental -congestion_report_file $level_dir/reports/7_congestion.rpt

# A pin that has lost its access point to a cell placed in this round (DRT-1231) stops the
# router. The wires of every net so named go too, and the router runs again.
for {set attempt 0} {1} {incr attempt} {
  set routed [catch {
    detailed_route -output_drc $level_dir/reports/7_route_drc.rpt \
      -output_maze $level_dir/logs/7_maze.log -verbose 1
  } message]
  if {!$routed} {
    break
  }
  set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [exec cat $level_dir/logs/7_eco.log]]]
  set cleared 0
  foreach said $pins {
    regexp {Pin (\S+) does} $said -> pin
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      puts "routing again without the wire of [[$iterm getNet] getName], for $pin"
      odb::dbWire_destroy [[$iterm getNet] getWire]
      incr cleared
    }
  }
  if {$attempt >= 3 || !$cleared} {
    error $message
  }
}
check_antennas -report_file $level_dir/reports/7_antenna.rpt

report_design_area
write_db $level_dir/7_eco.odb
