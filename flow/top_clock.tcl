# PLANNED TREE
# The tree follows the plan's Clocking section. A root buffer at the clk pin drives a trunk of
# placed buffers that halves its terminals again and again: the partition gates, the strip gate,
# the readout and results gates, and the root of each region of the top's ungated registers. The
# strip gate drives a trunk of its own to the strip's regions. The tree builder then builds only
# the leaf trees under the region roots, the readout and results gates and the ctrl_clk pin, and
# every group is padded at its root to the latest one.
set block [ord::get_db_block]
source flow/top_clock_balance.tcl

# ROW CROSSINGS
# The scan enable and test mode trees are built after the placement's crossing repeaters.
source flow/row_crossings.tcl
puts "[buffer_row_crossings] nets built since placement cross the tile row with a repeater"
detailed_placement

proc output_net {cell} {
  get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# FREE SPACE
# Trunk buffers cannot stand over a partition or in the notch of the core, so each planned point
# moves to the nearest row site outside the partitions' halos.
set partition_boxes {}
set partition_legs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partition_boxes [list \
      [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo - 1}] [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo - 1}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo + 1}] [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo + 1}]]
    set margin [expr {$macro_halo + $trunk_clearance}]
    lappend partition_legs [list \
      [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
  }
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [expr {[ord::dbu_to_microns [$box xMax]] - 2}] [ord::dbu_to_microns [$box yMax]]]
}

proc is_free {x y} {
  global partition_boxes row_boxes
  foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  foreach box $row_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc free_point {x y} {
  for {set radius 0} {$radius < 200} {incr radius} {
    foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
      set px [expr {$x + $dx * $radius}]
      set py [expr {$y + $dy * $radius}]
      if {[is_free $px $py]} {
        return [list [expr {round($px * 1000) / 1000.0}] [expr {round($py * 1000) / 1000.0}]]
      }
    }
  }
  error "no free site near $x $y"
}

# TILE ROW
# No trunk wire may cross a tile, whose layers the top cannot use below M7, so a chain to the
# north of the row climbs through the channel between two tiles or at an end of the row.
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "obw_tile"} {
    set box [$inst getBBox]
    lappend tile_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set tile_boxes [lsort -real -index 0 $tile_boxes]
set row_top [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 3}]]
set core_box [$block getCoreArea]
set channels {}
set left [ord::dbu_to_microns [$core_box xMin]]
foreach box $tile_boxes {
  lappend channels [expr {($left + [lindex $box 0]) / 2}]
  set left [lindex $box 2]
}
lappend channels [expr {($left + [ord::dbu_to_microns [$core_box xMax]]) / 2}]

# In the compact outline a region root can stand just north of the searcher, inside the band that
# new buffers keep clear, so its legs are tested against the halo alone.
proc crosses_partition {x0 x1 y} {
  global partition_legs
  foreach box $partition_legs {
    lassign $box bx0 by0 bx1 by1
    if {$y > $by0 && $y < $by1 && max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1} {
      return 1
    }
  }
  return 0
}

# The channel nearest to a terminal north of the row whose last leg, along the terminal's row,
# passes no partition.
proc channel_for {x y} {
  global channels
  set best ""
  foreach channel $channels {
    if {[crosses_partition $channel $x $y]} {
      continue
    }
    if {$best eq "" || abs($channel - $x) < abs($best - $x)} {
      set best $channel
    }
  }
  if {$best eq ""} {
    error "no channel reaches $x $y"
  }
  return $best
}

# TRUNK
# A chain of buffers carries the pins along a path of points, a repeater every trunk_step of
# length. With a branch the last buffer stands at the end, otherwise the pins' own cells end the
# chain. Returns the net that then drives the pins.
set trunk_count 0
proc chain {net pins path branch} {
  global clock_trunk_buffer clock_branch_buffer trunk_step trunk_count
  set legs {}
  set length 0.0
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    set leg [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    lappend legs [list $start $end $leg]
    set length [expr {$length + $leg}]
  }
  set steps [expr {int(ceil($length / $trunk_step))}]
  set count [expr {$branch ? max($steps, 1) : $steps - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * ($branch ? double($step) / $count : double($step) / $steps)}]
    foreach leg $legs {
      lassign $leg start end size
      if {$along <= $size || $leg eq [lindex $legs end]} {
        set fraction [expr {$size > 0 ? min(1.0, $along / $size) : 1.0}]
        set x [expr {[lindex $start 0] + $fraction * ([lindex $end 0] - [lindex $start 0])}]
        set y [expr {[lindex $start 1] + $fraction * ([lindex $end 1] - [lindex $start 1])}]
        break
      }
      set along [expr {$along - $size}]
    }
    set cell [expr {$branch && $step == $count ? $clock_branch_buffer : $clock_trunk_buffer}]
    set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [free_point $x $y] \
      -buffer_name clock_trunk -net_name clock_trunk_net]
    set net [output_net $buffer]
    incr trunk_count
  }
  return $net
}

# The trunk is a spine along the south edge, a buffer every trunk_step either way from its
# source, and each terminal takes a chain of its own from the spine buffer nearest to where it
# leaves the spine. A spine keeps a terminal's delay close to its distance, and the pads then
# even it out.
proc build_trunk {net from terminals} {
  global trunk_step clock_branch_buffer trunk_count row_top
  lassign $from x0 y0
  set taps [dict create 0 [list $net $x0]]
  set spans {}
  foreach terminal $terminals {
    lassign $terminal pins x y
    set leave [expr {$y > $row_top ? [channel_for $x $y] : $x}]
    set offset [expr {int(round(($leave - $x0) / $trunk_step))}]
    dict lappend spans $offset [list $pins $x $y $leave]
  }
  foreach side {1 -1} {
    set last 0
    dict for {offset members} $spans {
      if {$offset * $side > $last * $side} {
        set last $offset
      }
    }
    set tap_net $net
    for {set step $side} {$step * $side <= $last * $side} {incr step $side} {
      set pins {}
      dict for {offset members} $spans {
        if {$offset * $side >= $step * $side} {
          foreach terminal $members {
            lappend pins {*}[lindex $terminal 0]
          }
        }
      }
      set point [free_point [expr {$x0 + $step * $trunk_step}] $y0]
      set buffer [insert_buffer -buffer_cell $clock_branch_buffer -net $tap_net -load_pins $pins \
        -location $point -buffer_name clock_spine -net_name clock_spine_net]
      incr trunk_count
      set tap_net [output_net $buffer]
      dict set taps $step [list $tap_net [lindex $point 0]]
    }
  }
  dict for {offset members} $spans {
    lassign [dict get $taps $offset] tap_net tap_x
    foreach terminal $members {
      lassign $terminal pins x y leave
      if {$y > $row_top} {
        set path [list [list $tap_x $y0] [list $leave $y0] [list $leave $y] [list $x $y]]
      } else {
        set path [list [list $tap_x $y0] [list $x $y]]
      }
      chain $tap_net $pins $path 0
    }
  }
}

proc terminals_of {net} {
  set terminals {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [pin_xy $pin] x y
    lappend terminals [list [list $pin] $x $y]
  }
  return $terminals
}

# REGIONS
# Registers of one group are binned into squares of region_size, and a bin with few registers
# joins a full one within region_size or else stays a region of its own. The input stage keeps
# regions of its own, so that the registers behind the FFT pins share their branches.
# With region_row_split the registers under the tile row keep regions of their own too. In the
# compact outline placement drew sample registers up the channels between tiles, and a square
# that held them with the strip's had its centre over a tile: the tree builder stood the leaf
# buffers in the channel, 50 um from strip registers, whose clock slew then read 82 ps at TT
# against 60 (outline-3).
set row_bottom [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 1}]]
proc make_regions {net pins prefix} {
  global region_size region_minimum region_maximum clock_region_buffer region_row_split row_bottom
  set bins {}
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set key "[expr {int($x / $region_size)}] [expr {int($y / $region_size)}]"
    if {[string match u_framer.input_* [get_full_name $pin]]} {
      set key "input $key"
    } elseif {$region_row_split && $y < $row_bottom} {
      set key "strip $key"
    }
    dict lappend bins $key $pin
  }

  # A bin of more than region_maximum registers is cut in two across its longer side.
  foreach key [dict keys $bins] {
    set members [dict get $bins $key]
    if {[llength $members] <= $region_maximum} {
      continue
    }
    set points [lmap pin $members {list $pin {*}[pin_xy $pin]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    dict set bins $key [lrange $sorted 0 $half-1]
    dict set bins "$key half" [lrange $sorted $half end]
  }
  set small {}
  dict for {key members} $bins {
    if {[lindex $key 0] ne "input" && [llength $members] < $region_minimum} {
      lappend small $key
    }
  }
  foreach key $small {
    if {[dict size $bins] <= 1} {
      break
    }
    lassign [centre [dict get $bins $key]] x y
    set best ""
    set best_distance 1e30
    dict for {other members} $bins {
      if {$other eq $key || [lindex $other 0] eq "input" || $other in $small ||
          ([lindex $other 0] eq "strip") != ([lindex $key 0] eq "strip")} {
        continue
      }
      lassign [centre $members] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne "" && $best_distance < $region_size} {
      dict set bins $best [concat [dict get $bins $best] [dict get $bins $key]]
      set bins [dict remove $bins $key]
    }
  }
  set index 0
  set nets {}
  dict for {key members} $bins {
    set point [free_point {*}[centre $members]]
    set buffer [insert_buffer -buffer_cell $clock_region_buffer -net $net -load_pins $members \
      -location $point -buffer_name clock_region_${prefix}_$index -net_name clock_region_${prefix}_net_$index]
    lappend nets [get_full_name [output_net $buffer]]
    puts [format "region %s %d (%s): %d registers at %.1f %.1f" $prefix $index $key [llength $members] {*}$point]
    incr index
  }
  return $nets
}

# GROUPS
set clock_net [get_nets clk]
set gate_pins {}
set core_pins {}
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend gate_pins $pin
  } else {
    lappend core_pins $pin
  }
}

# The strip gate moves to the clk pin, since its registers span the die.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_point [free_point [ord::dbu_to_microns [$port_box xCenter]] [expr {[ord::dbu_to_microns [$port_box yMax]] + 2}]]
set leaf_nets {}
set strip_net ""
foreach pin $gate_pins {
  set gate [get_cells -of_objects $pin]
  set output [output_net $gate]
  set loads [get_cells -of_objects [get_pins -of_objects $output -filter "direction == input"]]
  if {[get_property [lindex $loads 0] ref_name] in $block_masters} {
    continue
  }
  if {[string match *strip* [get_full_name $gate]]} {
    set strip_net $output
    place_inst -name [get_full_name $gate] -location [free_point [expr {[lindex $root_point 0] + 3}] [lindex $root_point 1]] -status PLACED
  } else {
    lappend leaf_nets [get_full_name $output]
  }
}
if {$strip_net eq ""} {
  error "no strip clock gate"
}
set ctrl_net [get_nets -of_objects [lindex [all_registers -clock ctrl_clk -clock_pins] 0]]
# In the compact outline the bus registers stand under the north pins and the settings registers
# in the trace channel next to their loads, with the searcher between them. Given the pin's net,
# the tree builder moved the pin's buffer to the middle of its registers and built every branch
# in the trace channel, so the bus registers' clock ran 100 um south and back, and its routed
# latency led every group by about 100 ps (outline-3). There the ctrl_clk registers get regions
# as the core's do, the pin's buffer stays at the pin, and a far region root gets a chain from
# it.
if {$ctrl_clk_regions} {
  set ctrl_buffer [get_cells -of_objects [get_pins -of_objects $ctrl_net -filter "direction == output"]]
  set ctrl_input [get_nets -of_objects [get_pins -of_objects $ctrl_buffer -filter "direction == input"]]
  if {[llength [get_ports -quiet -of_objects $ctrl_input]] != 1 || ![string match BUF* [get_property $ctrl_buffer ref_name]]} {
    error "ctrl_clk's register net is not driven by the pin's buffer"
  }
  set pin_box [[lindex [[$block findBTerm ctrl_clk] getBPins] 0] getBBox]
  set ctrl_point [free_point [ord::dbu_to_microns [$pin_box xCenter]] [expr {[ord::dbu_to_microns [$pin_box yMin]] - 2}]]
  place_inst -name [get_full_name $ctrl_buffer] -location $ctrl_point -status PLACED
  set ctrl_regions [make_regions $ctrl_net [get_pins -of_objects $ctrl_net -filter "direction == input"] control]
  foreach terminal [terminals_of $ctrl_net] {
    lassign $terminal pins x y
    if {abs($x - [lindex $ctrl_point 0]) + abs($y - [lindex $ctrl_point 1]) > $trunk_step / 2} {
      # A straight leg over a partition has no place for its repeaters, and the router took it
      # round the searcher on M4 to M6, 80 ps later than its estimate (outline-4). Such a chain
      # runs east of the partition, through the logic column, with its repeaters on the way.
      lassign $ctrl_point px py
      set path [list $ctrl_point [list $x $y]]
      foreach box $partition_legs {
        lassign $box bx0 by0 bx1 by1
        if {$px > $bx0 && $px < $bx1 && min($py, $y) < $by1 && max($py, $y) > $by0} {
          set column [expr {($bx1 + [ord::dbu_to_microns [$core_box xMax]]) / 2}]
          set path [list $ctrl_point [list $column $py] [list $column $y] [list $x $y]]
          break
        }
      }
      chain $ctrl_net $pins $path 0
      puts "ctrl_clk chain to [get_full_name $pins] along $path"
    }
  }
  lappend leaf_nets {*}$ctrl_regions
} else {
  lappend leaf_nets [get_full_name $ctrl_net]
}

set strip_regions [make_regions $strip_net [get_pins -of_objects $strip_net -filter "direction == input"] strip]
set core_regions [make_regions $clock_net $core_pins core]
lappend leaf_nets {*}$strip_regions {*}$core_regions

# Trunks
set root [insert_buffer -buffer_cell $clock_root_buffer -net $clock_net \
  -load_pins [get_pins -of_objects $clock_net -filter "direction == input"] -location $root_point \
  -buffer_name clock_root -net_name clock_root_net]
build_trunk [output_net $root] $root_point [terminals_of [output_net $root]]
set strip_gate [get_cells -of_objects [get_pins -of_objects $strip_net -filter "direction == output"]]
set strip_point [free_point {*}[pin_xy [get_pins -of_objects $strip_gate -filter "direction == output"]]]
set strip_root [insert_buffer -buffer_cell $clock_root_buffer -net $strip_net \
  -load_pins [get_pins -of_objects $strip_net -filter "direction == input"] -location $strip_point \
  -buffer_name clock_strip_root -net_name clock_strip_root_net]
build_trunk [output_net $strip_root] $strip_point [terminals_of [output_net $strip_root]]
puts "$trunk_count trunk buffers"
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
  }
}
detailed_placement

# LEAF TREES
clock_tree_synthesis \
  -clk_nets $leaf_nets \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets \
  -dont_use_dummy_load
detailed_placement

# BALANCE
# Leaves are padded to the latest leaf of their group, then the groups at their roots, on the
# placement's estimate. The routed database is balanced again at the roots on its extracted
# parasitics.
set ::clock_tree_built 1
read_sdc $sdc_dir/${level}_func.sdc
estimate_parasitics -placement
find_clock_groups
set pad_count 0
report_groups built

for {set round 0} {$round < 3 && [balance_leaves [dict keys $groups]]} {incr round} {
  detailed_placement
  read_sdc $sdc_dir/${level}_func.sdc
  estimate_parasitics -placement
}
puts "$pad_count pad buffers on the leaves"
report_groups leaves

for {set round 0} {$round < 4 && [balance_groups]} {incr round} {
  detailed_placement
  read_sdc $sdc_dir/${level}_func.sdc
  estimate_parasitics -placement
}
puts "$pad_count pad buffers"
report_groups balanced
report_clock_latency -digits 1
