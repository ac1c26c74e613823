# ==========================================================================
# clock_report.tcl
# SRAM clock lead, skew and insertion delay
# ==========================================================================

# One corner per session, so every arrival below is that corner's own. It
# runs under the flow's environment, with these settings:
#   CLOCK_DB       database to read
#   CLOCK_SDC      constraints, read with the tree marked built
#   CLOCK_CORNER   slow, typical or fast
#   CLOCK_SPEF     extracted parasitics (optional)
#   CLOCK_LEAD_MIN, CLOCK_LEAD_MAX, CLOCK_SLEW_MAX, CLOCK_BALANCE_MAX
#                  windows in ps (optional, the defaults below)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner       [setting CLOCK_CORNER typical]
set lead_min     [setting CLOCK_LEAD_MIN 60.0]
set lead_max     [setting CLOCK_LEAD_MAX 150.0]
set slew_max     [setting CLOCK_SLEW_MAX 60.0]
set balance_max  [setting CLOCK_BALANCE_MAX 30.0]

# ==========================================================================
# Design
# ==========================================================================

set corner_libs [dict create \
  slow    $::env(WC_NLDM_LIB_FILES) \
  typical $::env(TC_NLDM_LIB_FILES) \
  fast    $::env(BC_NLDM_LIB_FILES)]
foreach lib [concat [dict get $corner_libs $corner] $::env(KETOU_SRAM_LIBS)] {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if {[setting CLOCK_SPEF ""] ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1

# ==========================================================================
# Arrivals
# ==========================================================================

# An arrival is taken midway between the early and the late path, so the
# derates cancel.
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc is_buffer {cell} {
  set ref [get_property $cell ref_name]
  expr {[string match BUF* $ref] || [string match INV* $ref]}
}

proc source_clock_pin {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} { return "" }
  set cell [get_cells -quiet -of_objects $driver]
  if {$cell eq ""} { return "" }
  if {[is_buffer $cell]} {
    return [source_clock_pin [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
}

proc root_pin {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] 0
}

suppress_message STA 101
set failures 0

# ==========================================================================
# Clocks
# ==========================================================================

# Registers only: clock gates sit ahead of their own trees by design, and
# the SRAMs are judged by their lead below.
set registers [dict create]
foreach pin [get_pins -hierarchical * -filter "is_register_clock"] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $ref] || [string match fakeram* $ref]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  dict lappend registers [get_name $clocks] $pin
}

puts ""
puts "Clocks at the $corner corner (ps)"
puts [format "%-10s %6s %9s %9s %9s %9s %9s" Clock Sinks Insertion Min Max Skew "Max slew"]
set insertion [dict create]
foreach clock [lsort [dict keys $registers]] {
  set pins [dict get $registers $clock]
  set root [arrival [root_pin $clock]]
  set times {}
  set slew 0.0
  set over 0
  foreach pin $pins {
    lappend times [expr {[arrival $pin] - $root}]
    set pin_slew [get_property $pin slew_max]
    set slew [expr {max($slew, $pin_slew)}]
    if {$pin_slew >= $slew_max} {
      incr over
    }
  }
  set times [lsort -real $times]
  dict set insertion $clock [mean $times]
  puts [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock [llength $pins] \
    [mean $times] [lindex $times 0] [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}] $slew]
  if {$corner eq "typical" && $slew >= $slew_max} {
    puts [format "FAIL %s clock pin slew %.1f ps, limit %.1f ps, %d pins over" $clock $slew $slew_max $over]
    incr failures
  }
}

set offset [expr {[dict get $insertion cfg_clk] - [dict get $insertion core_clk]}]
puts [format "cfg_clk insertion less core_clk insertion: %.1f ps (window +-%.1f ps)" $offset $balance_max]
if {abs($offset) > $balance_max} {
  puts "FAIL cfg_clk is not balanced to core_clk"
  incr failures
}

# ==========================================================================
# SRAM clock lead
# ==========================================================================

# The window holds for every feeding register, so the lead is judged over
# the earliest and the latest of them. The mean is listed for reference.
puts ""
puts "SRAM clock lead over the registers that feed it, $corner corner (ps)"
puts [format "%-30s %8s %9s %9s %9s %9s %9s %9s" SRAM Feeders "SRAM clk" Earliest Latest Mean "Lead min" "Lead max"]
foreach sram [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] { get_full_name $cell }]] {
  set clock_pin [get_pins $sram/clk]
  set feeders {}
  foreach pin [get_pins -of_objects [get_cells $sram] -filter "direction == input && name != clk"] {
    set feeder [source_clock_pin $pin]
    if {$feeder ne "" && [lsearch -exact $feeders $feeder] < 0} {
      lappend feeders $feeder
    }
  }
  if {![llength $feeders] || [get_property $clock_pin clocks] eq ""} {
    puts "FAIL $sram has no clock or no feeding register"
    incr failures
    continue
  }
  set sram_time [arrival $clock_pin]
  set times [lsort -real [lmap pin $feeders { arrival $pin }]]
  set lead_first [expr {[lindex $times 0] - $sram_time}]
  set lead_last  [expr {[lindex $times end] - $sram_time}]
  set verdict ""
  if {$lead_first < $lead_min || $lead_last > $lead_max} {
    set verdict "  FAIL outside $lead_min to $lead_max"
    incr failures
  }
  puts [format "%-30s %8d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f%s" $sram [llength $feeders] $sram_time \
    [lindex $times 0] [lindex $times end] [mean $times] $lead_first $lead_last $verdict]
}

unsuppress_message STA 101

puts ""
if {$failures} {
  puts "clock_report: $failures failure(s) at the $corner corner"
  exit 1
}
puts "clock_report: pass at the $corner corner"
exit 0
