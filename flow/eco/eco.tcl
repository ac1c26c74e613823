# ==========================================================================
# eco.tcl
# Clock balance and timing repair on the routed database
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The incremental global route uses the route stage's layers.
source $::env(KETOU_ROOT)/flow/route/pre_global_route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ==========================================================================
# Routed timing
# ==========================================================================

proc report_state {title} {
  puts $title
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# The resizer estimates the nets that it changes from its parasitics
# source. Placement estimates are made first, so that Steiner trees can
# stand in for a changed net, and the extracted parasitics then replace
# them on every net.
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
report_state "Before the ECO"

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

global_route -start_incremental

# ==========================================================================
# Clock balance with routed wires
# ==========================================================================

# Both corners are loaded: the late arrival is the slow corner's and the
# early one the fast corner's.
suppress_message STA 101
source $::env(KETOU_ROOT)/flow/eco/clock_balance.tcl
unsuppress_message STA 101

# ==========================================================================
# Repair
# ==========================================================================

# repair_timing takes the detailed route as its parasitics source on a
# routed design and estimates a changed net from its global route, which
# after detailed route need not reach every pin. Buffering there builds
# trees from those routes and stopped with RSZ-0074 in run r17, so
# repair_design runs first, on the extracted parasitics, with Steiner
# trees for the nets that it makes. In run r19 it ran after the setup
# repair and left two nets of 56 and 65 loads at 357 ps, which it no
# longer read as violations. Setup is then repaired by moves that keep
# every net (threshold swap, upsizing, pin swap).
proc try {title script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "ECO: $title stopped: $message"
  }
}

est::set_parasitics_src placement
try "electrical repair" {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
}
try "setup repair" {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap,sizeup,swap \
    -skip_last_gasp -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose
}
try "hold repair" {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
    -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT) -verbose
}

proc changed_cells {} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name] || [dict get $::before $name] ne [cell_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}
set changed [changed_cells]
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
set changed [changed_cells]
puts "ECO: [llength $changed] cells new, resized or moved after legalization"
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

# ==========================================================================
# Route
# ==========================================================================

global_route -end_incremental -allow_congestion -verbose

source $::env(KETOU_ROOT)/flow/eco/eco_nets.tcl

# The nets of changed cells, and the nets whose wires on the lower layers
# cross a changed cell, lose their wires, so that no kept wire covers a
# new pin.
set touched [eco_nets $changed]

# Nets named in the detailed route's last violations are routed again too.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set drc_nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $name $net
      dict set drc_nets $name 1
    }
  }
  close $channel
  puts "ECO: [dict size $drc_nets] nets named in the route's violations"
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
foreach {name flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend route_args $flag $::env($name)
  }
}

# A kept net whose pin loses its access points beside a new cell stops
# the router (DRT-1231). That net loses its wires too, and the route is
# run again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  if {$attempt > 3 || ![regexp {Pin (\S+)/\S+ does not have} $message -> inst_name]} {
    error "ECO: detailed route stopped: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: detailed route stopped on an unknown cell: $message"
  }
  puts "ECO: $message; the nets of $inst_name lose their wires"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# ==========================================================================
# Fill and write
# ==========================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# Extraction comes after the database is written (see eco_extract.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
report_state "After the ECO"
