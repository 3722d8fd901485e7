source flow/setup.tcl
# The routed database, or at the top the one that the partitions' pin diodes were added to (ECO_START).
read_db $out/[expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "routed"}].odb

# The kit's rules are nominal. The slow and fast corners take their capacitance times 1.12 and 0.88, as
# sign-off does. Extraction changes the router's wires, so this session writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/routed_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.7857 -gndc_factor 0.7857
write_spef $out/routed_fast.spef
