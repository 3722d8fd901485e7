source flow/setup.tcl
read_db $out/eco.odb
set block [ord::get_db_block]
global_connect

# DATABASE AND NETLIST
# Both are written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out/final_pg.v

# SCAN CHAINS
# Each chain is followed from its scan_in port through buffers, lockup latches and partitions to its
# scan_out port, and its flop count goes to the chain file that the shift simulation checks against.
set partition_chain {}
if {$design eq "weever_demod"} {
  set chain_file [open build/sova_partition/sova_partition_scan_chains.txt]
  foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain (\d+) (\d+)$} $line -> chain length]} {
      dict set partition_chain $chain $length
    }
  }
  close $chain_file
}

# The chain's next element behind a net, through any buffers that repair put in: a scan_out port, a
# partition's scan_in, a lockup latch or a scan flop. Functional loads behind buffers are passed over.
proc chain_targets {net chain depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      lappend found [list port ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master eq "sova_partition" && $pin eq "scan_in\[$chain\]"} {
      lappend found [list partition [[$inst findITerm "scan_out\[$chain\]"] getNet]]
    } elseif {$pin eq "SCD"} {
      lappend found [list flop [[$inst findITerm Q] getNet]]
    } elseif {[string match sg13g2_dllrq_* $master] && $pin eq "D"} {
      lappend found [list latch [[$inst findITerm Q] getNet]]
    } elseif {$depth < 8 && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_targets $output $chain [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc walk_chain {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  for {set steps 0} {$steps < 100000} {incr steps} {
    set targets [chain_targets $net $chain 0]
    if {[llength $targets] != 1} {
      error "scan chain $chain: [llength $targets] successors behind net [$net getName]"
    }
    lassign [lindex $targets 0] kind next
    switch $kind {
      port { return $flops }
      partition { incr flops [dict get $::partition_chain $chain] }
      flop { incr flops }
    }
    if {$next eq "NULL"} {
      error "scan chain $chain breaks behind net [$net getName]"
    }
    set net $next
  }
  error "scan chain $chain does not end"
}

set chain_file [open $out/${design}_scan_chains.txt w]
set chain_count [expr {$design eq "weever_demod" ? 9 : 8}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [walk_chain $chain]
  puts $chain_file "chain $chain $length"
  puts "scan chain $chain: $length flops"
}
close $chain_file

# PARASITICS
# The kit's rules are nominal and give the typical corner. The slow and fast files take its capacitance
# times 1.12 and 0.88, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/final_typ.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/final_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.7857 -gndc_factor 0.7857
write_spef $out/final_fast.spef

# TIMING
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $out/final_$corner.spef
}
read_constraints
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $out/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $out/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
