# ROUNDS
# Each round is a session of its own: ECO_ROUND=1 reads the routed database, later rounds the
# previous round's, each with the parasitics extracted at its end. The clock groups are balanced
# in the first round only; later rounds repair what the extraction of the new wires shows.
source flow/setup.tcl
source flow/corners.tcl
set round $::env(ECO_ROUND)
set last_round $::env(ECO_ROUNDS)
set input [expr {$round == 1 ? "6_route" : "7_eco_[expr {$round - 1}]"}]
set output [expr {$round == $last_round ? "7_eco" : "7_eco_$round"}]
set log $level_dir/logs/7_eco_$round.log
read_db $level_dir/$input.odb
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

# ROUTED PARASITICS
read_spef -corner SS $level_dir/$input.spef
read_spef -corner FF $level_dir/$input.spef

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_pins [sta::max_slew_violation_count]
puts [format "round %d reads %s: setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  $round $input $setup_slack $hold_slack $slew_pins]
set balance [expr {$round == 1 && [info exists clock_eco_script]}]
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_pins == 0 && !$balance} {
  puts "no violation on $input, so no repair in round $round"
  foreach suffix {odb spef} {
    file copy -force $level_dir/$input.$suffix $level_dir/$output.$suffix
    file mtime $level_dir/$output.$suffix [clock seconds]
  }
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
# Changed nets are timed on their incremental global routes. Buffer removal stays off: on a
# routed top it tried to remove a buffer of a 12-pin net whose pins lie within a few microns,
# whose tree the resizer could not build from the global route (RSZ-0074), and without the
# incremental route it crashed on the same move.
global_route -start_incremental
if {$balance} {
  source $clock_eco_script
}

# SLEW ON THE EXTRACTED WIRES
# The resizer's design repair judges slew on estimated wires, which on a routed database are wire
# load models (EST-0027), so it passed the pins that the extraction of closure-4's top put over the
# limit: a BUFx2 driving a tile's input 130 um away (337.0 ps at its output), a BUFx3 driving three
# tiles (323.9 ps) and a BUFx5 whose 109 um wire reaches a strip register (321.7 ps). While a pin
# is over the limit, every pin and port over the limit less the margin is read here on the
# extracted parasitics, and its net's driver is sized up to the smallest buffer or inverter of its
# flavour that brings the whole net under that target, else to the size with the least slew. A net
# that no size brings under the limit gets a repeater: beside a driver that could not be sized (an
# input port, a block's output, a logic cell), else halfway between the driver and its far loads.
# Nets whose drivers change are routed again below, so the next extraction judges the change.
set slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 30}]

proc slew_pins_over {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  set lines 0
  foreach line [split $text "\n"] {
    if {[string match {*VIOLATED*} $line]} {
      incr lines
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
        lappend pins $name
      }
    }
  }
  if {$lines != [llength $pins] || $lines != [sta::max_slew_violation_count]} {
    error "slew report: $lines lines, [llength $pins] read, [sta::max_slew_violation_count] violations"
  }
  return $pins
}

proc net_worst_slew {net} {
  set worst 0
  foreach pin [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc object_location {name} {
  global block
  set unit [$block getDbUnitsPerMicron]
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  } else {
    set box [[sta::sta_to_db_port [get_ports $name]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

# Over a partition this extraction sees the block's abstract, not the wires inside it under the
# top's M7 route: a net from the trace channel over the searcher to the control logic read 269.9
# ps here and 347.4 ps at sign-off (outline-3). With eco_partition_slew_ratio, a net whose pins
# lie on both sides of a partition (their box overlaps the partition's, less 5 um at each edge) is
# held to the limit over that ratio.
proc nets_over_partitions {target} {
  global block
  set inset [expr {5 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
  }
  set found {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$db_net getTermBBox]
    set over 0
    foreach partition $boxes {
      lassign $partition x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set over 1
        break
      }
    }
    if {!$over} {
      continue
    }
    set pins {}
    foreach pin [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]] {
      if {[get_property $pin slew_max] > $target} {
        lappend pins [get_full_name $pin]
      }
    }
    if {[llength $pins]} {
      lappend found $net $pins
    }
  }
  return $found
}

proc repair_slew {margin} {
  global block round eco_partition_slew_ratio
  set limit 320.0
  set over_target [expr {[info exists eco_partition_slew_ratio] ? $limit / $eco_partition_slew_ratio : 0}]
  set over_nets [expr {$over_target > 0 ? [nets_over_partitions $over_target] : {}}]
  if {![llength [slew_pins_over]] && ![llength $over_nets]} {
    return
  }
  # The limit is the libraries' default of 320 ps, which the design's setting keeps for the rest
  # of the round, so that ports are held to it too; the target keeps the margin for the new route.
  set target [expr {$limit - $margin}]
  set_max_transition $target [current_design]
  set drivers {}
  foreach name [slew_pins_over] {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -of_objects $pin]
    } else {
      set net [get_nets [get_full_name [get_ports $name]]]
    }
    set driver [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
      [get_ports -quiet -of_objects $net -filter "direction == input"]]
    if {[llength $driver] != 1} {
      puts "slew: $name has no single driver, left as it is"
      continue
    }
    dict lappend drivers [get_full_name $driver] $name
  }
  set targets {}
  foreach {net pins} $over_nets {
    set driver [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
      [get_ports -quiet -of_objects $net -filter "direction == input"]]
    if {[llength $driver] != 1} {
      continue
    }
    set driver_name [get_full_name $driver]
    dict set targets $driver_name $over_target
    if {![dict exists $drivers $driver_name]} {
      dict set drivers $driver_name $pins
    }
  }
  if {[dict size $targets]} {
    puts [format "slew: %d nets over a partition held to %.1f ps" [dict size $targets] $over_target]
  }
  set sized 0
  set repeaters 0
  dict for {driver_name names} $drivers {
    set driver [get_pins -quiet $driver_name]
    if {[llength $driver]} {
      set net [get_nets -of_objects $driver]
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
    } else {
      set net [get_nets $driver_name]
      set master ""
    }
    set net_name [get_full_name $net]
    set before [net_worst_slew $net]
    set best $master
    set best_slew $before
    set sizable [regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> kind size fast flavour]
    if {$sizable} {
      set sizes [lsort -real -index 0 [lmap candidate [get_lib_cells ${kind}x*_ASAP7_75t_$flavour] {
        set candidate_name [get_name $candidate]
        if {![regexp "^${kind}x(\\d+)(f?)_" $candidate_name -> candidate_size] \
            || $candidate_size <= $size || [string match *p* $candidate_name]} {
          continue
        }
        list $candidate_size $candidate_name
      }]]
      foreach candidate $sizes {
        replace_cell $cell [lindex $candidate 1]
        set slew [net_worst_slew $net]
        if {$slew < $best_slew} {
          set best [lindex $candidate 1]
          set best_slew $slew
        }
        if {$slew <= ([dict exists $targets $driver_name] ? min($target, [dict get $targets $driver_name]) : $target)} {
          break
        }
      }
      replace_cell $cell $best
    }
    if {$best ne $master} {
      incr sized
      puts [format "slew: %s %s -> %s, worst pin of its net %.1f -> %.1f ps" \
        [get_full_name $cell] $master $best $before $best_slew]
    }
    if {$best_slew <= $limit} {
      continue
    }

    # REPEATER
    set far [lsearch -all -inline -not -exact $names $driver_name]
    lassign [object_location $driver_name] driver_x driver_y
    if {!$sizable} {
      set x $driver_x
      set y $driver_y
    } else {
      set x 0.0
      set y 0.0
      foreach load $far {
        lassign [object_location $load] load_x load_y
        set x [expr {$x + ($driver_x + $load_x) / 2 / [llength $far]}]
        set y [expr {$y + ($driver_y + $load_y) / 2 / [llength $far]}]
      }
    }
    set loads [lmap name $far {expr {[llength [get_pins -quiet $name]] ? $name : [continue]}}]
    if {$master eq "" || ![llength $loads]} {
      # A net driven by a port, or whose far loads are ports, is buffered whole.
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net -location [list $x $y] \
        -buffer_name slew_repeater_${round}_ -net_name slew_repeater_${round}_net_
    } else {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $loads] -location [list $x $y] \
        -buffer_name slew_repeater_${round}_ -net_name slew_repeater_${round}_net_
    }
    incr repeaters
    puts [format "slew: repeater on %s at (%.1f, %.1f) for %d of its loads, %.1f ps after sizing" \
      $net_name $x $y [llength $far] $best_slew]
  }
  set_max_transition $limit [current_design]
  puts "slew: $sized drivers sized up, $repeaters repeaters, [sta::max_slew_violation_count] pins over the limit on the wires read"
}
repair_slew $slew_margin
# In the compact outline's second round the resizer stopped with RSZ-0074: it could not build a
# net's tree from the global routes read back from the round before (outline-4). The setup
# repair then runs again without new buffers, which leaves sizing, pin swaps and cloning.
set setup_options [list -setup -setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}] \
  -repair_tns 100 -skip_buffer_removal]
if {[catch {repair_timing {*}$setup_options} message]} {
  puts "setup repair stopped ($message); again without buffering"
  repair_timing {*}$setup_options -skip_buffering
}
repair_timing -hold -hold_margin 5

# HOLD ON THE EXTRACTED WIRES
# A hold buffer that repair_timing inserts and then takes out again leaves its net timed on an
# estimate with about twice the extracted wire capacitance, so the endpoint reads fixed with no
# cell added (u_framer.input_data[92]_reg/SI of the top in every round of signoff-4). Nets whose
# pins are unchanged therefore take their extracted parasitics back. Changed nets then carry pin
# capacitance only, which errs on the safe side for hold.
proc read_unchanged_parasitics {spef unchanged_spef} {
  global block pins_before
  set kept {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || ![dict exists $pins_before [$net getName]]} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    if {[dict get $pins_before [$net getName]] eq $pins} {
      dict set kept [$net getName] 1
    }
  }
  set names {}
  set in [open $spef]
  set out [open $unchanged_spef w]
  set copy 1
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set copy [dict exists $kept [dict get $names [lindex $line 1]]]
    } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    }
    if {$copy} {
      puts $out $line
    }
  }
  close $in
  close $out
  read_spef -corner SS $unchanged_spef
  read_spef -corner FF $unchanged_spef
}

# The repair's verdict is wrong only behind a net that it restored and left without wire. Each
# endpoint under zero there gets delay cells at its pin up to the repair's margin. The resizer's
# dont-use list bars the delay cells, which insert_buffer takes by name. It appends a number to
# the names given.
set unchanged_spef $level_dir/reports/7_unchanged_$round.spef
read_unchanged_parasitics $level_dir/$input.spef $unchanged_spef
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "hold on the extracted wires of unchanged nets: %.1f ps" $hold_slack]
set restored {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || ![dict exists $pins_before [$net getName]]} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  if {[dict get $pins_before [$net getName]] eq $pins} {
    lappend restored {*}[get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
  }
}
puts "[llength $restored] nets restored by the repair"
set delay_cells 0
set mending {}
while {[llength $restored] && $delay_cells < 40} {
  set path [lindex [find_timing_paths -path_delay min -through $restored -sort_by_slack] 0]
  if {$path eq ""} {
    break
  }
  set hold_slack [sta::time_sta_ui [get_property $path slack]]
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {$hold_slack >= 5 || ($hold_slack >= 0 && ![dict exists $mending $name])} {
    break
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    puts "no delay cell for the port $name"
    break
  }
  dict set mending $name 1
  set unit [$block getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
    -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
    -buffer_name hold_delay_${round}_ -net_name hold_delay_${round}_net_
  incr delay_cells
  read_unchanged_parasitics $level_dir/$input.spef $unchanged_spef
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "delay cell at %s, hold %.1f ps" $name $hold_slack]
}
puts "$delay_cells delay cells for hold"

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

# Every net whose pins changed or whose cells moved or were resized is routed again.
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
    set now [list [[[$iterm getInst] getMaster] getName] {*}[[$iterm getInst] getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] != $now} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
# The resizer has already taken the wires off every net it edited, and off a net whose buffer it
# took out again, so this count holds only the nets of resized cells that kept theirs. The
# router takes every net without a wire.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "$rerouted nets to route again, $unrouted nets without wires"
global_route -end_incremental -congestion_report_file $level_dir/reports/7_congestion_$round.rpt

# A pin that has lost its access point to a cell placed in this round (DRT-1231) stops the
# router. The wires of every net so named go too, and the router runs again.
for {set attempt 0} {1} {incr attempt} {
  set routed [catch {
    detailed_route -output_drc $level_dir/reports/7_route_drc_$round.rpt \
      -output_maze $level_dir/logs/7_maze_$round.log -verbose 1
  } message]
  if {!$routed} {
    break
  }
  set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [exec cat $log]]]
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
check_antennas -report_file $level_dir/reports/7_antenna_$round.rpt

report_design_area
write_db $level_dir/$output.odb

# PARASITICS
# Extraction drops the router's patches, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/$output.spef
read_spef -corner SS $level_dir/$output.spef
read_spef -corner FF $level_dir/$output.spef
puts "round $round ends:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
