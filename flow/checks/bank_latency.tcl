# ==========================================================================
# bank_latency.tcl
# Register stages of every line bank's read path
# ==========================================================================

# Stages are counted on connectivity alone. Names only pick the anchors
# (read-address registers, bank SRAMs, u_encoder). bank_table.tcl sources
# this file on its own loaded design and reads ::bank_edges afterwards.

if {![info exists bank_report_channel]} {
  set bank_report_channel stdout
}

if {[ord::get_db_block] eq "NULL"} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach lib [concat [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_2*] \
                      [glob $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_2*] \
                      $::env(KETOU_SRAM_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(CHECK_DB)
}

# ==========================================================================
# Register graph
# ==========================================================================

# Scan pins carry the shift path, and a clock gate's enable is no stage.
proc data_pins {cell} {
  set ref [get_property $cell ref_name]
  if {[string match ICG* $ref]} {
    return {}
  }
  if {[string match fakeram* $ref]} {
    return [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0 && name !~ wd_in*"]
  }
  get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0 && name != SI && name != SE"
}

proc output_pins {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}

proc cell_name {pin} {
  get_full_name [get_cells -of_objects $pin]
}

# Registers and SRAMs one stage before some pins of cell owner
proc registers_before {pins owner} {
  set found {}
  if {[llength $pins]} {
    foreach pin [get_fanin -to $pins -flat -startpoints_only -trace_arcs all] {
      if {[get_property $pin is_register_clock] && [cell_name $pin] ne $owner} {
        lappend found [cell_name $pin]
      }
    }
  }
  lsort -unique $found
}

# A register that holds its own value feeds itself, and that loop is no
# stage.
proc predecessors {name} {
  if {[dict exists $::predecessor_memo $name]} {
    return [dict get $::predecessor_memo $name]
  }
  set found [registers_before [data_pins [get_cells $name]] $name]
  dict set ::predecessor_memo $name $found
  return $found
}

proc successors {name} {
  if {[dict exists $::successor_memo $name]} {
    return [dict get $::successor_memo $name]
  }
  set found {}
  foreach pin [get_fanout -from [output_pins [get_cells $name]] -flat -endpoints_only -trace_arcs all] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact [data_pins $cell] $pin] < 0} continue
    if {[get_full_name $cell] ne $name} {
      lappend found [get_full_name $cell]
    }
  }
  set found [lsort -unique $found]
  dict set ::successor_memo $name $found
  return $found
}

set predecessor_memo [dict create]
set successor_memo   [dict create]

# Layers of a walk from the SRAM. A cell is in every layer at which some
# path reaches it, so the layers that hold a target give every path length
# up to the depth limit. Targets end a path.
proc walk {start step is_target depth} {
  set layers [list [list $start]]
  set edges [dict create]
  for {set level 1} {$level <= $depth} {incr level} {
    set next {}
    foreach name [lindex $layers end] {
      if {$level > 1 && [{*}$is_target $name]} continue
      foreach other [{*}$step $name] {
        if {$other eq $start} continue
        dict lappend edges $name $other
        lappend next $other
      }
    }
    lappend layers [lsort -unique $next]
  }
  list $layers $edges
}

# Stage counts from one SRAM input back to a read-address register. Every
# path up to depth near is counted, and past it the search goes on only
# until the first register is found, up to depth far. Targets end a path,
# and a path through the SRAM itself is dropped.
proc input_lengths {sram pin near far} {
  set layer [registers_before $pin $sram]
  set lengths {}
  for {set level 1} {$level <= $far && [llength $layer]} {incr level} {
    if {$level > $near && [llength $lengths]} break
    set next {}
    foreach name $layer {
      if {[is_read_address $name]} {
        lappend lengths $level
        continue
      }
      foreach other [predecessors $name] {
        if {$other ne $sram} { lappend next $other }
      }
    }
    set layer [lsort -unique $next]
  }
  lsort -integer -unique $lengths
}

# Cells of the walk from which a target is reached
proc on_path {layers edges is_target} {
  set marked [dict create]
  foreach layer $layers {
    foreach name $layer {
      if {[{*}$is_target $name]} { dict set marked $name 1 }
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name others} $edges {
      if {[dict exists $marked $name]} continue
      foreach other $others {
        if {[dict exists $marked $other]} {
          dict set marked $name 1
          set changed 1
          break
        }
      }
    }
  }
  dict keys $marked
}

# ==========================================================================
# Anchors
# ==========================================================================

set read_address_cells [lmap cell [get_cells -filter "ref_name !~ ICG*"] {
  set name [get_full_name $cell]
  if {![regexp {^u_read_xbar\.read_(address|enable)\[} $name]} continue
  set name
}]
set read_address_cells [lsort $read_address_cells]

proc is_read_address {name} {
  expr {[lsearch -exact -sorted $::read_address_cells $name] >= 0}
}

proc in_encoder {name} {
  string match u_encoder.* $name
}

# An encoder input register sits outside u_encoder and feeds it.
proc is_encoder_input {name} {
  if {[in_encoder $name]} {
    return 0
  }
  foreach other [successors $name] {
    if {[in_encoder $other]} {
      return 1
    }
  }
  return 0
}

set banks {}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  if {[regexp {^(u_bank_[yc][0-9])\.} [get_full_name $cell] -> bank]} {
    dict set banks $bank [get_full_name $cell]
  }
}

set failures {}
if {[llength $read_address_cells] == 0} {
  lappend failures "no read-address register in u_read_xbar"
}
if {[dict size $banks] != 12} {
  lappend failures "[dict size $banks] bank SRAMs found, 12 expected"
}
if {[llength [get_cells -quiet u_encoder.*]] == 0} {
  lappend failures "no cell in u_encoder"
}

# ==========================================================================
# Trace
# ==========================================================================

# The write crossbar, the lanes and the frame control close loops from the
# bank registers back to the read-address registers, seven stages and more
# from the SRAM. Paths longer than five stages are therefore not judged once
# a shorter one is found. An input with none within five is searched on to
# ten stages, and it fails with its first length or as unreached.
set front_depth  5
set search_depth 10
set back_depth   6
set planned_front 2
set planned_back  3

# Register names grouped by bus, e.g. u_bank_y0.read_data[0:63]
proc summary {names} {
  set buses [dict create]
  foreach name [lsort -dictionary $names] {
    regsub {\$_[A-Z0-9_]+_$} $name "" name
    if {[regexp {^(.*)\[([0-9]+)\](.*)$} $name -> head bit tail]} {
      dict lappend buses "$head\[%s\]$tail" $bit
    } else {
      dict lappend buses $name {}
    }
  }
  set parts {}
  dict for {bus bits} $buses {
    if {[lindex $bits 0] eq ""} {
      lappend parts $bus
      continue
    }
    set bits [lsort -integer -unique $bits]
    set ranges {}
    set first [lindex $bits 0]
    set last $first
    foreach bit [lrange $bits 1 end] {
      if {$bit == $last + 1} {
        set last $bit
        continue
      }
      lappend ranges [expr {$first == $last ? $first : "$first:$last"}]
      set first $bit
      set last $bit
    }
    lappend ranges [expr {$first == $last ? $first : "$first:$last"}]
    lappend parts [format $bus [join $ranges ,]]
  }
  join $parts " "
}

set bank_edges [dict create]
set signatures [dict create]

foreach bank [lsort [dict keys $banks]] {
  set sram [dict get $banks $bank]

  # Read address to SRAM
  lassign [walk $sram predecessors is_read_address $front_depth] front_layers front_edges
  set front_path [on_path $front_layers $front_edges is_read_address]

  # Read address to each read input
  set inputs [dict create]
  set front_lengths {}
  foreach pin [data_pins [get_cells $sram]] {
    set lengths [input_lengths $sram $pin $front_depth $search_depth]
    dict lappend inputs [expr {[llength $lengths] ? [join $lengths /] : "none"}] [get_property $pin lib_pin_name]
    lappend front_lengths {*}$lengths
  }
  set front_lengths [lsort -integer -unique $front_lengths]
  if {[dict size $inputs] == 0} {
    lappend failures "$bank: no read input on $sram"
  }

  # SRAM to encoder input
  lassign [walk $sram successors is_encoder_input $back_depth] back_layers back_edges
  set back_path [on_path $back_layers $back_edges is_encoder_input]
  set back_lengths {}
  for {set level 1} {$level <= $back_depth} {incr level} {
    foreach name [lindex $back_layers $level] {
      if {[is_encoder_input $name]} { lappend back_lengths $level }
    }
  }
  set back_lengths [lsort -integer -unique $back_lengths]

  # Cells on the path, by edge
  set edges [dict create]
  for {set level 0} {$level <= $front_depth} {incr level} {
    set edge [expr {$planned_front - $level}]
    foreach name [lindex $front_layers $level] {
      if {[lsearch -exact $front_path $name] >= 0} { dict lappend edges $edge $name }
    }
  }
  for {set level 1} {$level <= $back_depth} {incr level} {
    set edge [expr {$planned_front + $level}]
    foreach name [lindex $back_layers $level] {
      if {[lsearch -exact $back_path $name] >= 0} { dict lappend edges $edge $name }
    }
  }

  puts $bank_report_channel "$bank"
  foreach edge [lsort -integer [dict keys $edges]] {
    set names [lsort -unique [dict get $edges $edge]]
    dict set edges $edge $names
    puts $bank_report_channel [format "  edge %2d  %4d  %s" $edge [llength $names] [summary $names]]
  }
  dict for {lengths pins} $inputs {
    puts $bank_report_channel [format "  read address to %s: %s stage(s)" [summary $pins] \
      [expr {$lengths eq "none" ? "none within $search_depth" : $lengths}]]
  }
  puts $bank_report_channel [format "  read address to SRAM: %s stage(s), SRAM to encoder input: %s stage(s)" \
    [expr {[llength $front_lengths] ? [join $front_lengths /] : "no path"}] \
    [expr {[llength $back_lengths] ? [join $back_lengths /] : "no path"}]]

  dict for {lengths pins} $inputs {
    if {$lengths eq "none"} {
      lappend failures "$bank [summary $pins]: no read-address register within $search_depth stages"
    } elseif {$lengths ne $planned_front} {
      lappend failures "$bank [summary $pins]: $lengths stage(s) from the read-address register, $planned_front expected"
    }
  }
  if {$back_lengths ne [list $planned_back]} {
    set found [expr {[llength $back_lengths] ? [join $back_lengths /] : "none"}]
    lappend failures "$bank: $found stages from SRAM to encoder input, $planned_back expected"
  }
  dict set bank_edges $bank $edges

  # Structure: cells at each edge, and how many of them sit in the bank
  set signature {}
  foreach edge [lsort -integer [dict keys $edges]] {
    set names [dict get $edges $edge]
    set inside [llength [lsearch -all -glob $names $bank.*]]
    lappend signature "$edge:[llength $names]/$inside"
  }
  dict set signatures $bank $signature
}

# ==========================================================================
# Verdict
# ==========================================================================

set reference [lindex [dict keys $signatures] 0]
puts $bank_report_channel ""
puts $bank_report_channel "Structure per bank (edge:cells/cells inside the bank)"
dict for {bank signature} $signatures {
  puts $bank_report_channel [format "  %-10s %s" $bank $signature]
  if {$signature ne [dict get $signatures $reference]} {
    lappend failures "$bank differs in structure from $reference"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts $bank_report_channel "FAIL $failure"
  }
  puts $bank_report_channel "bank_latency: [llength $failures] failure(s)"
  exit 1
}
puts $bank_report_channel "bank_latency: pass, [dict size $banks] banks at $planned_front + $planned_back = [expr {$planned_front + $planned_back}] stages"
