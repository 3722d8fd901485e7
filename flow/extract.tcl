source flow/setup.tcl
read_db $out/routed.odb

# The kit's rules give the typical corner, scaled by 11% each way for the slow and fast ones. Extraction
# changes the router's wires, so this session writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $out/routed_slow.spef
adjust_rc -res_factor 0.8018 -cc_factor 0.8018 -gndc_factor 0.8018
write_spef $out/routed_fast.spef
