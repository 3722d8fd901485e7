include = "signoff/weever_demod_lp.limits.toml"
design = "build/weever_demod_eco1/src/designs/weever_demod_eco1.json"

# Release 1.4: release 1.3's changed top with the low-power partition in place of release 1.3's. The
# design file, RTL, bench and cases are the patched copy of release 1.3.
[files]
synth = "build/weever_demod_eco1/synth.v"
odb = "build/weever_demod_lp/final.odb"
gds = "build/weever_demod_lp/final.gds"

# FROZEN
# Against release 1.3's changed top: only the partitions' views change.
[frozen]
start = "build/weever_demod_eco1/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
  "TopVia2", "TopMetal2"]
reason = "the partitions' layout and views are replaced by a drop-in of the same outline, pins and abstract, and the top's cells and wires stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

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

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# The partitions count with the low-power partition's own sign-off run.
[[macro]]
name = "sova_partition"
lef = "build/sova_partition_lp/views_final/sova_partition.lef"
gds = "build/sova_partition_lp/final.gds"
lib = { slow = "build/sova_partition_lp/views_final/sova_partition_slow.lib", typical = "build/sova_partition_lp/views_final/sova_partition_typ.lib", fast = "build/sova_partition_lp/views_final/sova_partition_fast.lib" }
report = "build/signoff/sova_partition_lp/report.json"

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 4.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["flow/sdc/weever_demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/weever_demod_shift.sdc"]

[[allow]]
what = "latch"
names = ["g_lockup*.scan_lockup", "scan_lockup_*"]
reason = "lockup latches hold each scan chain's bit for half a cycle between partitions, from the RTL, and where it leaves the last partition for the top's flops, from the flow"

# CROSSINGS
# The register handshake is the only path between clk and pclk. The request and acknowledge toggles take
# three stages, one more than the other side's reset flag, so a request that a reset clears is never seen
# before the flag that freezes its side.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request$*"]
stages = 3
reason = "request toggle of the register handshake, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.acknowledge$*"]
stages = 3
reason = "acknowledge toggle of the register handshake, into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.apb_active$*", "u_handshake.core_busy$*"]
reason = "each side's reset flag, seen by the other side"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_addr*", "u_apb_slave.request_wdata*", "u_apb_slave.request_write*"]
reason = "address, data and direction held from the request toggle until its acknowledge, taken in clk when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data*", "u_registers.read_error*"]
reason = "read data held from the acknowledge toggle until the next request, taken in pclk when the synchronized acknowledge changes"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset reaches only its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan shift test_mode takes each reset straight from its pin past the synchronizer, and both stay released"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave acts on apb_psel alone and answers it with apb_pready even when it missed the setup phase, so the enable is not needed"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow puts a lockup latch and the top's own scan flops between u_partition_3 and scan_out[7:0], and stitches chain 8 from scan_in[8] to scan_out[8], which the RTL ties low"
