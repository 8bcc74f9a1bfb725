source flow/setup.tcl
source flow/corners.tcl
read_db $level_dir/4_place.odb
suppress_message STA 1111
suppress_message STA 1140
read_corners {SS FF}
read_sdc $sdc_dir/${level}_func.sdc

# TIMING SETUP
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# PLACED LOOP
estimate_parasitics -placement
report_loop_slack place

# PORT BUFFERS
# buffer_ports leaves out the scan enable and the test mode, which case analysis holds, and the
# scan outputs that the chains reached after it. Each gets a buffer of its own here, and the
# scan enable and the test mode their fan-out trees from repair_design with the case analysis
# lifted for the repair.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] != "SIGNAL" || [$bterm getName] == "clk"} {
    continue
  }
  set iterms [$net getITerms]
  set buffered 0
  foreach iterm $iterms {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] && ([$iterm isOutputSignal] || [llength $iterms] == 1)} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer port_$name]
  set inner [odb::dbNet_create $block port_${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  if {[$bterm getIoType] == "INPUT"} {
    foreach iterm $iterms {
      $iterm connect $inner
    }
  } else {
    $bterm connect $inner
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "[$bterm getName] buffered"
}
set held_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $held_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $held_ports
detailed_placement

if {[info exists clock_tree_script]} {
  source $clock_tree_script
} else {
# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the registers.
# Their clock pins come off the net for the build and go onto the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      dict lappend macro_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}
puts "clock pins of [dict size $macro_clock_pins] macros off the tree"

# CLOCK TREE
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load

# CLOCK BUFFERS ON STRAPS
# The macro halos cut the core's M5 straps, so a rail can run on for some microns past its last
# strap. A clock buffer at such an end gave over 1% of supply drop, so every clock buffer is
# moved onto the nearest strap of its row before legalisation.
set straps {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] != "M5"} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set over_macro 0
    foreach macro [dict keys $macro_clock_pins] {
      set outline [$macro getBBox]
      if {$x > [$outline xMin] && $x < [$outline xMax] && [$box yMax] > [$outline yMin] && [$box yMin] < [$outline yMax]} {
        set over_macro 1
      }
    }
    if {!$over_macro} {
      lappend straps [list $x [$box yMin] [$box yMax]]
    }
  }
}

proc place_on_strap {inst} {
  global straps
  lassign [$inst getLocation] x y
  set middle [expr {$x + [[$inst getMaster] getWidth] / 2}]
  set best_distance 1e30
  foreach strap $straps {
    lassign $strap strap_x low high
    if {$y >= $low && $y <= $high && abs($strap_x - $middle) < $best_distance} {
      set best_distance [expr {abs($strap_x - $middle)}]
      set x [expr {$strap_x - [[$inst getMaster] getWidth] / 2}]
    }
  }
  $inst setLocation [expr {int($x)}] $y
}

# MACROS ON THE REGISTER TREE
# Each macro clock pin gets a buffer of its own beside it, driven from the net that feeds the
# leaf buffer of the nearest register, so that it is clocked with the registers. The pin loads
# the clock with 25 fF, so its buffer is larger than a leaf buffer.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend leaves [$inst findITerm CLK]
  }
}
foreach iterm [concat {*}[dict values $macro_clock_pins]] {
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign [$leaf getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  foreach driver [[$best getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_buffer [$driver getInst]
    }
  }
  set name [string map {. _ [ _ ] _ \\ {}} [$macro getName]]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_macro_buffer] clock_${name}]
  set net [odb::dbNet_create $block clock_${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # beside the pin, outside the halo
  set box [$macro getBBox]
  set halo [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $halo - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "[$macro getName]/[[$iterm getMTerm] getName] clocked by [$buffer getName] beside [$leaf_buffer getName]"
}

foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match clock_* [$inst getName]]} {
    place_on_strap $inst
  }
}
detailed_placement
repair_clock_nets

# INSERTION DELAY
# The top balances its registers against this block's clock pin plus the target, so buffers are
# added at the clock port until the slow corner meets the target. The first one is always there,
# so that the tree does not see the driver outside.
set ::clock_tree_built 1
read_sdc $sdc_dir/${level}_func.sdc
estimate_parasitics -placement
set target [dict get $clock_latency_target SS]
set clock_port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [expr {[ord::dbu_to_microns [$port_box yMax]] + 1.0}]
set latency [mean_clock_arrival clk SS]
puts [format "clock latency %.1f ps at SS as built" $latency]
for {set pad 0} {$pad == 0 || ($pad < 8 && $target - $latency > $clock_latency_tolerance)} {incr pad} {
  insert_buffer -buffer_cell $clock_pad_buffer -net [$clock_port_net getName] \
    -location [list $port_x $port_y] -buffer_name clock_pad_$pad -net_name clock_pad_net_$pad
  place_on_strap [[lindex [$clock_port_net getITerms] 0] getInst]
  read_sdc $sdc_dir/${level}_func.sdc
  estimate_parasitics -placement
  set latency [mean_clock_arrival clk SS]
  puts [format "clock latency %.1f ps at SS after pad %d" $latency $pad]
}
dict for {corner target} $clock_latency_target {
  set latency [mean_clock_arrival clk $corner]
  puts [format "clock latency %.1f ps at %s against a target of %s" $latency $corner $target]
  if {abs($latency - $target) > $clock_latency_tolerance} {
    puts "ERROR: the tree misses its insertion delay target at $corner"
    exit 1
  }
}
report_clock_latency -digits 1

}

# TIMING REPAIR
# The setup margin sizes the weak gates that repair to zero would leave on the density loop.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 5_cts
report_loop_slack cts

write_db $level_dir/5_cts.odb
