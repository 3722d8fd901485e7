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
source flow/scan_walk.tcl
write_scan_chains $design $out/${design}_scan_chains.txt build/sova_partition/sova_partition_scan_chains.txt

# PARASITICS
source flow/final_parasitics.tcl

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
