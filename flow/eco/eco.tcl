# ==========================================================================
# eco.tcl
# Timing repair on the routed database
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ==========================================================================
# Routed timing
# ==========================================================================

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc report_state {title} {
  puts $title
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

extract 5_4_eco_before
report_state "Before the ECO"

# ==========================================================================
# Repair
# ==========================================================================

# Setup is repaired by threshold swaps alone, which keep every footprint
# and every wire. Hold and electrical repair insert buffers, and their
# number is bounded so that the route that follows stays small.
proc cell_state {inst} {
  set master [$inst getMaster]
  list [$master getWidth] [$master getHeight] {*}[$inst getLocation] [$inst getOrient]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

global_route -start_incremental

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -skip_last_gasp \
  -max_iterations 200 -verbose
repair_design -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT) -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] new or resized cells"

# No change
# The database is written as it was read, fillers and wires included.
if {![llength $changed]} {
  puts "ECO: nothing to place or route"
  report_state "After the ECO"
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# ==========================================================================
# Placement of the changed cells
# ==========================================================================

remove_fillers

set changed_names [dict create]
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $changed_names [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

# ==========================================================================
# Route
# ==========================================================================

# The global router takes the wires off the nets of changed cells itself
# and frees their tracks. Wires destroyed ahead of it stay counted as use,
# and on overflow it rips up kept nets in the congested cells too, so it
# runs first and may leave overflow to the detailed router.
global_route -end_incremental -allow_congestion -verbose

# Kept nets beside a new cell stopped the router when a pin lost its
# access points (DRT-1231, a scan enable 5.7 um from a new buffer), so the
# nets of every cell within 6 um of a changed one lose their wires too.
# Areas are filed in 1 um bins of y.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {6 * $dbu}]
set areas [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] \
    [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
  for {set bin [expr {[lindex $area 2] / $dbu}]} {$bin <= [lindex $area 3] / $dbu} {incr bin} {
    dict lappend areas $bin $area
  }
}
set touched [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  for {set bin [expr {[$box yMin] / $dbu}]} {$bin <= [$box yMax] / $dbu && !$near} {incr bin} {
    if {![dict exists $areas $bin]} continue
    foreach area [dict get $areas $bin] {
      lassign $area x0 x1 y0 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

# ==========================================================================
# Fill and write
# ==========================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract 5_4_eco_after
report_state "After the ECO"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
