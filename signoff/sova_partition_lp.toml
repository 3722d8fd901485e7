include = "signoff/sova_partition_lp.limits.toml"
design = "designs/sova_partition_lp.json"

# Release 1.4: the partition with its power lowered in the implementation alone, from the same RTL, bench
# and cases. The cell keeps the name sova_partition.

[files]
synth = "build/sova_partition_lp/synth.v"
odb = "build/sova_partition_lp/final.odb"
gds = "build/sova_partition_lp/final.gds"

# DROP-IN
# Against release 1.3's partition, so that it can replace it under release 1.3's top.
[frozen]
start = "build/sova_partition/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in replacement for release 1.3's partition: the same ports, pin shapes, pin order and outline"

# CORNERS
# The kit's standard-cell Liberty, revision 0.1.4, which the flow, the views and the hand-off read too.
# Without these entries sign-off reads the flow platform's copy, revision 0.1.3.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.1, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["flow/sdc/sova_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sova_partition_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops at the floorplan and are stitched after global placement; the RTL ties scan_out low"
