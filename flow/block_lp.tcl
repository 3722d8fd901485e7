source build/kit/kit.tcl
set out $::env(OUT)
set start $::env(START)
set_thread_count $::env(THREADS)

# LIBRARY
# The changed top's design is read from its DEF over the new partition's abstract, so that the database
# holds that abstract alone and is a layout of its own, not a copy of the changed top's.
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach macro $kit_macros {
  read_lef $kit_macro_lef($macro)
}
read_lef $::env(PARTITION_LEF)
read_def $start/final.def
set block [ord::get_db_block]

# CHECKS
# Every partition instance takes the new abstract, and each of its pins still meets the net it met.
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "sova_partition"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
  incr partitions
}
if {$partitions != 4} {
  error "expected 4 partitions, found $partitions"
}
global_connect
puts "block: [$block getName] from $start/final.def, $partitions partitions on the new abstract"

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out/final_pg.v

# SCAN CHAINS
# The top's chains run through the new partition's, whose lengths may differ.
source flow/scan_walk.tcl
write_scan_chains weever_demod $out/weever_demod_scan_chains.txt $::env(PARTITION_CHAINS)

# PARASITICS
source flow/final_parasitics.tcl
