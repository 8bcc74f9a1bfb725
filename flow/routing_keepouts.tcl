# ROUTING KEEP-OUTS
# routing_keepouts lists {master side layers} entries: between each instance of the master and the
# die's edge on that side, across the instance's span, the global router gets no capacity on the
# layers named, up to the instance's first obstruction on them. In the compact outline the 4.2 um
# between the notch's edge and the searcher's west edge, where no cell can stand, and the
# searcher's own 2.16 um margin carried nets from the trace channel to the control logic 100 um
# north on M2 and M3: sized up to BUFx24, their drivers still read 276 to 306 ps of slew on the
# extraction (outline-4). Kept out of M2 to M6 there, such nets climb on M7.
proc apply_routing_keepouts {} {
  global routing_keepouts
  if {![info exists routing_keepouts]} {
    return
  }
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set die {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend die [list [$point x] [$point y]]
  }
  foreach keepout $routing_keepouts {
    lassign $keepout master side layers
    if {$side ne "west"} {
      error "routing keep-out: side $side is not handled"
    }
    set found 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set box [$inst getBBox]
      # The die's nearest upright edge west of the instance that spans its height.
      set edge ""
      foreach start $die end [concat [lrange $die 1 end] [lrange $die 0 0]] {
        lassign $start x0 y0
        lassign $end x1 y1
        if {$x0 != $x1 || $x0 >= [$box xMin] || min($y0, $y1) >= [$box yMax] || max($y0, $y1) <= [$box yMin]} {
          continue
        }
        if {$edge eq "" || $x0 > $edge} {
          set edge $x0
        }
      }
      if {$edge eq ""} {
        error "routing keep-out: no die edge west of [$inst getName]"
      }
      # The block's abstract leaves its own core margin free of obstructions, and routes took
      # that too (outline-4), so the keep-out reaches the first obstruction on its layers.
      if {[$inst getOrient] ne "R0"} {
        error "routing keep-out: [$inst getName] is not in R0"
      }
      set inner ""
      foreach obstruction [[$inst getMaster] getObstructions] {
        if {[[$obstruction getTechLayer] getName] in $layers && ($inner eq "" || [$obstruction xMin] < $inner)} {
          set inner [$obstruction xMin]
        }
      }
      if {$inner eq ""} {
        error "routing keep-out: [$inst getName] has no obstruction on $layers"
      }
      set region [list [expr {double($edge) / $unit}] [expr {double([$box yMin]) / $unit}] \
        [expr {double([$box xMin] + $inner) / $unit}] [expr {double([$box yMax]) / $unit}]]
      foreach layer $layers {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
      }
      puts [format "routing keep-out on %s from %.3f %.3f to %.3f %.3f" $layers {*}$region]
      incr found
    }
    if {!$found} {
      error "routing keep-out: no instance of $master"
    }
  }
}
apply_routing_keepouts
