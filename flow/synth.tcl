yosys -import
package require json

source build/kit/kit.tcl
set design $::env(DESIGN)
set out $::env(OUT)
set spec [json::json2dict [read [open $::env(DESIGN_JSON)]]]

# CELLS AND MACROS
# The macro list leaves out the withdrawn SRAM, so a reference to it stops at hierarchy -check.
read_liberty -lib $kit_cell_lib(slow)
foreach macro $kit_macros {
  read_liberty -lib $kit_macro_lib($macro,slow)
}

# RTL
set slang_args [list --top [dict get $spec top] -D SYNTHESIS --ignore-assertions]
foreach dir [dict get $spec inc] {
  lappend slang_args -I $dir
}
if {[info exists ::env(MF_TAPS)] && $::env(MF_TAPS) ne ""} {
  lappend slang_args -D WEEVER_MF_TAPS=$::env(MF_TAPS)
}
foreach module [split [string trim [expr {[info exists ::env(HARD_BLOCKS)] ? $::env(HARD_BLOCKS) : ""}]]] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[dict get $spec files]
hierarchy -check -top [dict get $spec top]

# GENERIC SYNTHESIS
synth -flatten -noabc -top [dict get $spec top]
delete t:\$print
chformal -remove

# Registers keep their RTL names, which the equivalence proofs rely on.
splitnets
yosys rename -wire t:*DFF*

# CLOCK GATES
# Only a design file's flow settings ask for them. Each bank of flops that shares an enable gets a gate,
# whose test enable is joined to test_mode, so that every flop is clocked in scan.
set clock_gate_min_flops 0
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
  if {[dict exists $flow_settings clock_gate_min_flops]} {
    set clock_gate_min_flops [dict get $flow_settings clock_gate_min_flops]
  }
}
if {$clock_gate_min_flops > 0} {
  set rtl_gates [split [string trim [tee -q -s result.string select -list t:sg13g2_slgcp_1]] "\n"]
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $clock_gate_min_flops
  set inserted 0
  foreach cell [split [string trim [tee -q -s result.string select -list t:sg13g2_slgcp_1]] "\n"] {
    if {$cell in $rtl_gates} continue
    connect -port [lindex [split $cell /] end] SCE test_mode
    incr inserted
  }
  puts "clock gates inserted: $inserted"
}

# MAPPING
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $kit_cell_lib(slow) {*}$dont_use_args
opt

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
setundef -zero
abc -script flow/abc.script -liberty $kit_cell_lib(slow) {*}$dont_use_args \
  -constr $out/abc.constr -D $::env(PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# REPORTS AND NETLIST
set stat_args [list -liberty $kit_cell_lib(slow)]
foreach macro $kit_macros {
  lappend stat_args -liberty $kit_macro_lib($macro,slow)
}
tee -o $out/synth_stat.txt stat {*}$stat_args

# ABC's buffers are removed at the floorplan, so the count leaves them out.
proc count {selection} {
  llength [split [string trim [tee -q -s result.string select -list $selection]] "\n"]
}
set all [count t:*]
set buffers [count t:sg13g2_buf_*]
set macros [count t:RM_*]
set report [open $out/synth_cells.txt w]
puts $report "cells $all"
puts $report "abc_buffers $buffers"
puts $report "macros $macros"
puts $report "cells_without_buffers [expr {$all - $buffers}]"
close $report
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
