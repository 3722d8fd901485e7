source build/kit/kit.tcl
set db $::env(DB)
set corner $::env(CORNER)
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "placement"}]
if {$corner ni {slow typ fast} || $estimate ni {placement global_routing}} {
  error "CORNER must be slow, typ or fast and ESTIMATE placement or global_routing"
}

# One corner a session, as sign-off times it.
read_liberty $kit_cell_lib($corner)
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit_macro_lib($macro,$corner)
}
read_db $db
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# The clock's wires are estimated on Metal4, as the tree builder sees them. On release 1.3's tree this gave
# arrivals within 45 ps of sign-off's at the slow corner, and the platform's clock estimate about 0.27 ns more.
set_wire_rc -clock -layer Metal4
set ::clock_tree_built 1
read_sdc flow/sdc/sova_partition_func.sdc
set_propagated_clock [all_clocks]
if {$estimate eq "global_routing"} {
  read_guides [file join [file dirname $db] route.guide]
}
estimate_parasitics -$estimate

# CLOCK ARRIVALS
# Registers behind a clock gate are counted apart from the rest, and the RAM clock pins on their own.
proc behind_gate {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 32} {incr depth} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set cell [get_property [get_cells -of_objects $drivers] ref_name]
    if {[string match sg13g2_slgcp_* $cell] || [string match sg13g2_lgcp_* $cell]} {
      return 1
    }
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [get_nets -of_objects $inputs]
  }
  return 0
}
set arrivals {registers {} "gated registers" {} "RAM clock pins" {}}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $cell]} {
    set kind "RAM clock pins"
  } elseif {[behind_gate $pin]} {
    set kind "gated registers"
  } else {
    set kind registers
  }
  dict lappend arrivals $kind [get_property $pin arrival_max_rise]
}
set all {}
foreach kind [dict keys $arrivals] {
  set values [dict get $arrivals $kind]
  if {[llength $values] == 0} continue
  lappend all {*}$values
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "tree_report %s %s %d: min %.3f mean %.3f max %.3f ns" $corner $kind [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# TIMING
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# POWER
# The workload's activity is not available before sign-off, so inputs toggle at 0.2 a cycle. The figure
# only compares attempts with one another.
if {$corner eq "typ"} {
  set_power_activity -input -activity 0.2
  report_power
}
