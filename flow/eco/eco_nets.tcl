# ==========================================================================
# eco_nets.tcl
# Nets that an ECO must route again
# ==========================================================================

# eco_nets cells
# Returns a dict of net name to dbNet: the signal nets of the given cells,
# and the signal nets whose wires or vias on M1 and M2 (the pin and first
# routing layers) lie over one of the cells. Cell boxes are filed in 2 um
# bins of x.
proc eco_nets {cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin_size [expr {2 * $dbu}]
  set bloat [expr {int(0.02 * $dbu)}]
  set low_layers {M1 M2}

  set nets [dict create]
  set bins [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
      [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
    for {set bin [expr {[lindex $area 0] / $bin_size}]} {$bin <= [lindex $area 2] / $bin_size} {incr bin} {
      dict lappend bins $bin $area
    }
  }
  set own [dict size $nets]

  set decoder [odb::dbWireDecoder]
  set crossing 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[wire_crosses $decoder $wire $bins $bin_size $low_layers]} {
      dict set nets [$net getName] $net
      incr crossing
    }
  }
  puts "ECO: $own nets of changed cells, $crossing nets with wires over them"
  return $nets
}

# True if a box {x0 y0 x1 y1} meets one of the filed cell boxes
proc box_hits {box bins bin_size} {
  lassign $box x0 y0 x1 y1
  for {set bin [expr {$x0 / $bin_size}]} {$bin <= $x1 / $bin_size} {incr bin} {
    if {![dict exists $bins $bin]} continue
    foreach area [dict get $bins $bin] {
      lassign $area ax0 ay0 ax1 ay1
      if {$x1 >= $ax0 && $x0 <= $ax1 && $y1 >= $ay0 && $y0 <= $ay1} {
        return 1
      }
    }
  }
  return 0
}

# Walks a wire's paths: segments between points, vias at a point, and
# patches relative to a point, each on its layer.
proc wire_crosses {decoder wire bins bin_size low_layers} {
  $decoder begin $wire
  set layer ""
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set point {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set next [lrange [$decoder getPoint] 0 1]
      if {[llength $point] && [lsearch -exact $low_layers $layer] >= 0} {
        lassign $point x0 y0
        lassign $next x1 y1
        set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        if {[box_hits $box $bins $bin_size]} { return 1 }
      }
      set point $next
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      if {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {[llength $point] && [lsearch -exact $low_layers $bottom] >= 0} {
        lassign $point x y
        if {[box_hits [list $x $y $x $y] $bins $bin_size]} { return 1 }
      }
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # A patch lies within a few tracks of its point; its offsets are
      # not readable from Tcl.
      if {[llength $point] && [lsearch -exact $low_layers $layer] >= 0} {
        lassign $point x y
        set reach [expr {int(0.1 * [[ord::get_db_block] getDbUnitsPerMicron])}]
        set box [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
        if {[box_hits $box $bins $bin_size]} { return 1 }
      }
    }
  }
  return 0
}
