# =============================================================================
# flat_timing.tcl - setup, hold and clock arrival of the flat hierarchy
# =============================================================================
source $::env(PROJECT_DIR)/flow/scripts/libraries.tcl

set top    $::env(FLAT_TOP)
set name   $::env(CORNER_NAME)
set mode   $::env(MODE)
set corner [dict get {slow SS fast FF} $name]
set blocks [expr {$top eq "engine" ? {slice pair_switch} : {}}]

# OpenSTA gives pins no instance property
proc pin_instance {pin} {
  if {[catch {get_property $pin instance} instance]} {
    set instance [$pin instance]
  }
  return $instance
}

set revision [expr {[info exists ::env(FLAT_REVISION)] ? $::env(FLAT_REVISION) : "base"}]

proc final_file {level extension} {
  return $::env(BUILD_DIR)/$level/$::revision/final/$level.$extension
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
# No LEF and no partition view is read, so every partition links as its own
# routed netlist below the top
read_corner_libraries $corner
foreach level [concat $blocks $top] {
  read_verilog [final_file $level v]
}
link_design $top

read_spef [final_file $top spef]
set copies {}
foreach block $blocks {
  foreach instance [get_cells * -filter "ref_name == $block"] {
    set path [get_full_name $instance]
    read_spef -path $path [final_file $block spef]
    dict set copies $path $block
  }
  if {![llength [dict keys [dict filter $copies value $block]]]} {
    puts "FAIL: $top has no instance of $block"
    exit 1
  }
}
with_output_to_variable annotation {report_parasitic_annotation}
puts -nonewline $annotation

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/${top}_$mode.sdc
set_propagated_clock [all_clocks]

# The top SDC names no SRAM, so the derates of the SRAMs' typical-only views
# are taken from the partition SDCs of the same mode
foreach block $blocks {
  set constraints [open $::env(PROJECT_DIR)/constraints/${block}_$mode.sdc]
  foreach line [split [read $constraints] \n] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
      eval $line
    }
  }
  close $constraints
}

# -----------------------------------------------------------------------------
# Setup and hold
# -----------------------------------------------------------------------------
puts "flat timing of $top ($revision revision), corner $name ($corner libraries), mode $mode"
report_units
report_tns -max -digits 2
report_wns -max -digits 2
report_worst_slack -max -digits 2
report_tns -min -digits 2
report_wns -min -digits 2
report_worst_slack -min -digits 2

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 2
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 2
report_checks -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1 -format end
report_checks -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1 -format end
report_clock_latency -clocks core_clk -digits 2
report_clock_skew -setup -digits 2
report_clock_skew -hold -digits 2

# -----------------------------------------------------------------------------
# Core clock arrival
# -----------------------------------------------------------------------------
# Early and late arrival of the active edge at every register and macro
# clock pin, from the clock's rise at the clk port, one line a pin
set clock      [get_clocks core_clk]
set fall_time  [expr {[get_property $clock period] / 2.0}]
set fall_pins  {}
foreach pin [all_registers -fall_clock $clock -clock_pins -edge_triggered] {
  dict set fall_pins [get_full_name $pin] 1
}

proc clock_arrival {pin edge offset} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set mark [expr {$edge eq "fall" ? "v" : "^"}]
  foreach line [split $text \n] {
    if {![regexp "^\\(core_clk \\$mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
      continue
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        return [format "%.3f %.3f" [expr {$early - $offset}] [expr {$late - $offset}]]
      }
    }
  }
  return ""
}

# Top registers on the north and east core clock ports
set port_registers {}
if {$top eq "engine"} {
  set port_inputs  [get_ports {host_tvalid host_tlast host_tdata* dense_tready peer*_tvalid peer*_tlast peer*_tdata* egress_tready}]
  set port_outputs [get_ports {host_tready dense_tvalid dense_tlast dense_tdata* peer*_tready egress_tvalid egress_tlast egress_tdata*}]
  foreach pin [get_fanout -from $port_inputs -endpoints_only] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [pin_instance $pin]] 1
    }
  }
  foreach pin [get_fanin -to $port_outputs -startpoints_only] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [pin_instance $pin]] 1
    }
  }
}

set arrival_file [open clock_arrival_${name}_$mode.txt w]
puts $arrival_file "# generated by flow/scripts/flat_timing.tcl: core_clk arrival at register and macro clock pins"
puts $arrival_file "# top $top corner $name mode $mode unit ps"
puts $arrival_file "# kind partition early late pin"
puts $arrival_file "port - [clock_arrival [get_ports clk] rise 0] clk"
set missing 0
foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
  set full_name [get_full_name $pin]
  set instance  [pin_instance $pin]
  set cell_name [get_full_name $instance]

  set partition -
  if {![llength $blocks]} {
    set partition $top
  }
  foreach path [dict keys $copies] {
    if {[string first $path/ $full_name] == 0} {
      set partition $path
    }
  }

  set kind register
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    set kind macro
  } elseif {$partition eq "-" && [dict exists $port_registers $cell_name]} {
    set kind port_register
  }

  set arrival [expr {[dict exists $fall_pins $full_name] ? [clock_arrival $pin fall $fall_time] : [clock_arrival $pin rise 0]}]
  if {$arrival eq ""} {
    puts "no core_clk arrival at $full_name"
    incr missing
    continue
  }
  puts $arrival_file "$kind $partition $arrival $full_name"
}
close $arrival_file

# -----------------------------------------------------------------------------
# Slack against the open-item list
# -----------------------------------------------------------------------------
# Negative slack fails unless signoff/pending lists it as open
proc worst_slack_of {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  if {[regexp {worst slack \S+ (\S+)} $text -> slack] && [string is double -strict $slack]} {
    return $slack
  }
  return ""
}

set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "$::env(PROJECT_DIR)/signoff/pending"}]
set listed {}
if {[file exists $pending_file]} {
  set pending [open $pending_file]
  foreach line [split [read $pending] \n] {
    if {[regexp {^(\S+)} $line -> key]} {
      dict set listed $key 1
    }
  }
  close $pending
}

set prefix [expr {$top eq "engine" ? "flat" : "flat-$top"}]
set status 0
if {$missing} {
  puts "FAIL: $missing clock pins of core_clk have no arrival"
  set status 1
}

# A net whose loads are not all joined to its driver is timed without part
# of its wire, which happens where the top and a partition SPEF do not meet
set key $prefix-parasitics-$name-$mode
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "$key: FAIL, no count of partially annotated drivers"
  set status 1
} elseif {$partial == 0} {
  if {[dict exists $listed $key]} {
    puts "$key: FAIL, every driver reaches its loads but $key is listed as open: remove the row"
    set status 1
  } else {
    puts "$key: PASS, every driver reaches its loads through the SPEF"
  }
} elseif {[dict exists $listed $key]} {
  puts "$key: OPEN, $partial drivers reach only some of their loads, listed as $key"
} else {
  puts "$key: FAIL, $partial drivers reach only some of their loads and no $key row in $pending_file"
  set status 1
}
foreach {check side} {setup max hold min} {
  set key    $prefix-$check-$name-$mode
  set slack  [worst_slack_of $side]
  if {$slack eq ""} {
    puts "$key: FAIL, no $check slack was reported"
    set status 1
  } elseif {$slack >= 0} {
    if {[dict exists $listed $key]} {
      puts "$key: FAIL, worst slack $slack ps is met but $key is listed as open: remove the row"
      set status 1
    } else {
      puts "$key: PASS, worst slack $slack ps"
    }
  } elseif {[dict exists $listed $key]} {
    puts "$key: OPEN, worst slack $slack ps, listed as $key"
  } else {
    puts "$key: FAIL, worst slack $slack ps and no $key row in $pending_file"
    set status 1
  }
}
exit $status
