# Release 1.3's new paths at one corner, on a top netlist and its parasitics, with the partitions by their
# timing views: the loop flags, the limit bits, the read data they reach, and the worst paths of the mode.
set corner $::env(CORNER)
set mode $::env(MODE)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set plan $::env(PLAN)
set report $::env(REPORT)
array set view_corner {slow_1p08V_125C slow typ_1p20V_25C typ fast_1p32V_m40C fast}
set short $view_corner($corner)

# LIBRARIES
source build/kit/kit.tcl
read_liberty $kit_cell_lib($short)
foreach macro $kit_macros {
  read_liberty $kit_macro_lib($macro,$short)
}
read_liberty $::env(PARTITION_VIEWS)/sova_partition_$short.lib

# DESIGN
read_verilog $netlist
link_design weever_demod
read_spef $spef
# The constraints that sign-off wrote for this mode and corner, port budgets and case analysis included.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# NEW PATHS
# In func the spare flops' and the rewired read-data bits' D pins, in shift the scan links into and out
# of each spare flop, by the plan's names.
set endpoints {}
if {$plan ne ""} {
  set file [open $plan]
  set text [read $file]
  close $file
  if {$mode eq "func"} {
    foreach {match name} [regexp -all -inline {"(spare_\d+_sdfrbpq_1)"} $text] {
      if {[lsearch $endpoints $name/D] < 0} {
        lappend endpoints $name/D
      }
    }
    foreach bit {0 1 2} {
      lappend endpoints "u_registers.read_data\\\[$bit\\\]\$_DFFE_PP_/D"
    }
  } else {
    foreach {match name following} [regexp -all -inline {"flop": "(spare_\d+_sdfrbpq_1)",\s*"after": "[^"]*",\s*"before": "([^"]*)"} $text] {
      lappend endpoints $name/SCD [string map {[ \\[ ] \\]} $following]/SCD
    }
  }
}
if {$plan ne "" && [llength $endpoints] == 0} {
  error "no endpoint read from $plan"
}

set out [open $report w]
puts $out "corner $corner mode $mode"
foreach endpoint $endpoints {
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] != 1} {
    close $out
    error "no pin $endpoint"
  }
  foreach delay {max min} {
    set paths [find_timing_paths -to $pins -path_delay $delay]
    if {[llength $paths] == 0} {
      close $out
      error "no $delay path to $endpoint"
    }
    set path [lindex $paths 0]
    puts $out [format "%-4s %-48s from %-60s slack %8.3f" $delay $endpoint \
      [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  }
}
close $out
sta::redirect_file_append_begin $report
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -format end -digits 3
sta::redirect_file_end
