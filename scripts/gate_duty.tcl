yosys -import
package require json

source build/kit/kit.tcl
set out $::env(OUT)
set spec [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $spec top]

# CELLS AND MACROS
read_liberty -lib $kit_cell_lib(slow)
foreach macro $kit_macros {
  read_liberty -lib $kit_macro_lib($macro,slow)
}

# RTL
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach dir [dict get $spec inc] {
  lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}[dict get $spec files]
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Same steps as flow/synth.tcl up to its rename, so the pass sees the same enables.
synth -flatten -noabc -top $top
delete t:\$print
chformal -remove
splitnets
yosys rename -wire t:*DFF*
setattr -set rtl_gate 1 t:sg13g2_slgcp_1
design -save generic

# CLOCK GATES
proc cells {selection} {
  set names {}
  foreach line [split [string trim [tee -q -s result.string select -list {*}$selection]] "\n"] {
    if {$line ne ""} {
      lappend names [lindex [split $line /] end]
    }
  }
  return $names
}

foreach size $::env(MIN_NET_SIZES) {
  design -load generic
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $size

  # New gates get plain names so that they can be selected, then test_mode on SCE as planned.
  yosys rename -enumerate -pattern clock_gate_% t:sg13g2_slgcp_1 a:rtl_gate %d
  yosys cd $top
  foreach cell [cells "t:sg13g2_slgcp_1 a:rtl_gate %d"] {
    connect -port $cell SCE test_mode
  }

  # Each gate carries a number for its duty counter in simulation.
  set number 0
  foreach cell [cells t:sg13g2_slgcp_1] {
    setparam -set ID $number $cell
    incr number
  }
  yosys cd ..

  file mkdir $out/n$size
  tee -q -o $out/n$size/stat.txt stat
  write_json $out/n$size/gated.json
  write_verilog -noattr $out/n$size/gated.v
}
