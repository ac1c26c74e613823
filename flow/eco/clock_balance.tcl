# ==========================================================================
# clock_balance.tcl
# cfg_clk insertion and SRAM clock lead with routed wires
# ==========================================================================

# The tree stage balances cfg_clk to core_clk and sets each SRAM's clock
# lead with placement estimates. With routed wires core_clk came out 36.5
# to 39.0 ps later than cfg_clk and one SRAM lead 1.9 ps short at the fast
# corner (run r17). This part measures both again on the extracted
# database and corrects them: delay buffers ahead of the cfg_clk tree, and
# the size of an SRAM's own clock buffer. It runs inside the ECO stage with
# both corners loaded: a late arrival is the slow corner's and an early
# arrival the fast corner's.

set eco_balance_target 10.0
set eco_lead_min 60.0
set eco_lead_max 150.0
set eco_lead_guard 3.0

# The constraints derate every late delay by 1.05 and every early one by
# 0.95 (buffers only on these clock paths). Arrivals are divided by them,
# so that a figure here is the corner's own, as the clock report's
# midway arrival in a session of one corner is.
set eco_derate {max 1.05 min 0.95}

proc eco_arrival {pin side} {
  expr {[get_property $pin arrival_${side}_rise] / [dict get $::eco_derate $side]}
}

proc eco_port_net {port} {
  get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]
}

proc eco_root_pin {port} {
  lindex [get_pins -of_objects [eco_port_net $port] -filter "direction == input"] 0
}

proc eco_is_buffer {cell} {
  set ref [get_property $cell ref_name]
  expr {[string match BUF* $ref] || [string match INV* $ref]}
}

proc eco_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register clock pins of one clock, clock gates left out
proc eco_clock_registers {clock} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK -filter "is_register_clock"] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq $clock} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean insertion delay from the clock's first cell, {late early}
proc eco_insertion {port registers} {
  set root [eco_root_pin $port]
  set result {}
  foreach side {max min} {
    set root_time [eco_arrival $root $side]
    lappend result [expr {[eco_mean [lmap pin $registers { eco_arrival $pin $side }]] - $root_time}]
  }
  return $result
}

# cfg_clk insertion less core_clk insertion, {slow fast}
proc eco_cfg_offset {} {
  lassign [eco_insertion cfg_clk $::eco_cfg_registers] cfg_late cfg_early
  lassign [eco_insertion core_clk $::eco_core_registers] core_late core_early
  list [expr {$cfg_late - $core_late}] [expr {$cfg_early - $core_early}]
}

# ==========================================================================
# cfg_clk
# ==========================================================================

set eco_core_registers [eco_clock_registers core_clk]
set eco_cfg_registers  [eco_clock_registers cfg_clk]
lassign [eco_cfg_offset] offset_slow offset_fast
puts [format "ECO clock: cfg_clk less core_clk insertion %.1f ps slow, %.1f ps fast" $offset_slow $offset_fast]

# One delay buffer is measured, and the chain is sized by its delay so
# that the mean offset of the two corners comes nearest zero.
set eco_delay_count 0
proc eco_add_delay {} {
  set root [eco_root_pin cfg_clk]
  set iterm [sta::sta_to_db_pin $root]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [insert_buffer -net [get_full_name [eco_port_net cfg_clk]] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name cfg_clk_eco_delay_$::eco_delay_count]
  incr ::eco_delay_count
  # The resizer appends a number to the name that it is given.
  return [get_full_name $buffer]
}

set mean_offset [expr {($offset_slow + $offset_fast) / 2.0}]
if {$mean_offset < -$eco_balance_target} {
  set first [eco_add_delay]
  set step_slow [expr {[eco_arrival [get_pins $first/Y] max] - [eco_arrival [get_pins $first/A] max]}]
  set step_fast [expr {[eco_arrival [get_pins $first/Y] min] - [eco_arrival [get_pins $first/A] min]}]
  set step [expr {($step_slow + $step_fast) / 2.0}]
  set count [expr {int(round(-$mean_offset / $step))}]
  puts [format "ECO clock: delay buffer %.1f ps slow, %.1f ps fast; %d buffers" $step_slow $step_fast $count]
  for {set i 1} {$i < $count} {incr i} {
    eco_add_delay
  }
  lassign [eco_cfg_offset] offset_slow offset_fast
  puts [format "ECO clock: %d delay buffers; cfg_clk less core_clk insertion %.1f ps slow, %.1f ps fast" \
    $eco_delay_count $offset_slow $offset_fast]
} else {
  puts "ECO clock: cfg_clk needs no delay"
}

# ==========================================================================
# SRAM clock lead
# ==========================================================================

proc eco_source_clock_pin {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} { return "" }
  set cell [get_cells -quiet -of_objects $driver]
  if {$cell eq ""} { return "" }
  if {[eco_is_buffer $cell]} {
    return [eco_source_clock_pin [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
}

# Lead over the earliest and the latest feeding register at each corner:
# {first_slow last_slow first_fast last_fast}
proc eco_sram_lead {clock_pin feeders} {
  set result {}
  foreach side {max min} {
    set sram_time [eco_arrival $clock_pin $side]
    set times [lsort -real [lmap pin $feeders { eco_arrival $pin $side }]]
    lappend result [expr {[lindex $times 0] - $sram_time}] [expr {[lindex $times end] - $sram_time}]
  }
  return $result
}

proc eco_lead_margin {lead} {
  lassign $lead first_slow last_slow first_fast last_fast
  tcl::mathfunc::min [expr {$first_slow - $::eco_lead_min}] [expr {$first_fast - $::eco_lead_min}] \
    [expr {$::eco_lead_max - $last_slow}] [expr {$::eco_lead_max - $last_fast}]
}

# Buffers that may drive an SRAM's clock pin, from the weakest
set eco_sram_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

puts [format "%-30s %-22s %-22s %9s %9s" SRAM Buffer "New buffer" "Margin" "New"]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set sram [get_full_name $cell]
  set clock_pin [get_pins $sram/clk]
  set feeders {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input && name != clk"] {
    set feeder [eco_source_clock_pin $pin]
    if {$feeder ne "" && [lsearch -exact $feeders $feeder] < 0} {
      lappend feeders $feeder
    }
  }
  if {![llength $feeders]} {
    error "ECO clock: $sram has no feeding register"
  }
  set margin [eco_lead_margin [eco_sram_lead $clock_pin $feeders]]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
  set driver_name [get_full_name $driver]
  set master [get_property $driver ref_name]
  set best_master $master
  set best_margin $margin
  if {$margin < $eco_lead_guard && [lsearch -exact $eco_sram_buffers $master] >= 0} {
    foreach candidate $eco_sram_buffers {
      if {$candidate eq $master} continue
      replace_cell $driver_name $candidate
      set candidate_margin [eco_lead_margin [eco_sram_lead $clock_pin $feeders]]
      if {$candidate_margin > $best_margin} {
        set best_margin $candidate_margin
        set best_master $candidate
      }
    }
    replace_cell $driver_name $best_master
  }
  puts [format "%-30s %-22s %-22s %9.1f %9.1f" $sram $master $best_master $margin $best_margin]
}
