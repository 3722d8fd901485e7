# The kit's rules are nominal and give the typical corner. The slow and fast files take its capacitance
# times 1.12 and 0.88, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/final_typ.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/final_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.7857 -gndc_factor 0.7857
write_spef $out/final_fast.spef
