# Clock-tree probe of the top, for the front-end branch's records: worst setup paths with their clock
# paths, paths that cross the branch's edge, clock arrivals by unit, skew and clock-pin slew.
# Run from the project's root: DESIGN=weever_demod OUT=<folder> THREADS=4 PARTITION_VIEWS=<views>
#   PROBE_DB=<odb> [PARASITICS=placement|global_route|spef SPEF=<prefix>] openroad -exit scripts/tree_probe.tcl
# It writes setup_paths.rpt, edge_paths.rpt, gated_paths.rpt, hold_paths.rpt, arrivals.txt and slew.txt under OUT;
# scripts/tree_paths.py reads them.
source flow/setup.tcl
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
switch $parasitics {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  spef {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(SPEF)_$corner.spef
    }
  }
  default { error "unknown PARASITICS $parasitics" }
}
puts "parasitics: $parasitics"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
set block [ord::get_db_block]

# Branch membership, as flow/clock_branch_weever_demod.tcl draws it, by register name.
proc branch_side {name} {
  if {[string match u_front_end.u_distributor.* $name]} { return main }
  if {[string match u_front_end.* $name]} { return branch }
  if {[regexp {^u_registers\.(timing_step|loop_gains|g_interp\[\d+\]\.phase_coef)} $name]} { return branch }
  return main
}
set sides {branch {} main {}}
set f [open $::env(OUT)/arrivals.txt w]
foreach pin [get_pins -hierarchical */CLK] {
  set inst [$pin instance]
  set cell [get_full_name [$inst liberty_cell]]
  set name [get_full_name $inst]
  set slew [get_property $pin slew_max]
  set arrival [get_property $pin arrival_max_rise]
  set odb_inst [sta::sta_to_db_inst $inst]
  lassign [$odb_inst getLocation] x y
  puts $f [format "%s %s %s %s %.1f %.1f" $name $cell $arrival $slew [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {[string match sg13g2_*df* $cell] && ![string match u_apb* $name]} {
    dict lappend sides [branch_side $name] $inst
  }
}
foreach pin [get_pins -of_objects [get_cells u_partition_*] -filter "name == clk"] {
  puts $f [format "%s partition %s %s 0 0" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
close $f

report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 3 > $::env(OUT)/setup_paths.rpt
report_checks -path_delay max -corner slow -from [dict get $sides branch] -to [dict get $sides main] \
  -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -digits 3 > $::env(OUT)/edge_paths.rpt
report_checks -path_delay max -corner slow -from [dict get $sides main] -to [dict get $sides branch] \
  -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -digits 3 >> $::env(OUT)/edge_paths.rpt
set gated [get_cells -quiet {u_registers.timing_step* u_registers.loop_gains*}]
set loops [get_cells -quiet {u_front_end.u_timing_loop_filter.* u_front_end.u_carrier_loop_filter.*}]
report_checks -path_delay max -corner slow -from $gated -to $loops -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 3 > $::env(OUT)/gated_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 3 > $::env(OUT)/hold_paths.rpt
report_clock_skew > $::env(OUT)/skew.rpt
