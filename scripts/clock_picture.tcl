# Writes the top's clock nets as driver-to-load segments, for scripts/clock_picture.py.
# DESIGN=weever_demod OUT=<folder> PROBE_DB=<odb> openroad -exit scripts/clock_picture.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set out [open $::env(OUT)/clock_segments.txt w]
proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
proc side {name} {
  if {[string match clkfe_chain* $name] || [string match clkmain_chain* $name] || [string match clkgate_chain* $name]} {
    return chain
  }
  if {[string match *clk_fe* $name] || [string match clkfe_* $name] || [string match *phase_clk* $name] ||
      [string match *timing_step_clk* $name] || [string match *loop_gains_clk* $name]} {
    return branch
  }
  return main
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set group [side [$net getName]]
  if {$group eq "main" && [string match clkfe* [[$driver getInst] getName]]} {
    set group branch
  }
  lassign [centre $driver] x0 y0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre $iterm] x1 y1
    set master [[$iterm getInst] getMaster]
    set kind [expr {[$master isBlock] ? "macro" : ([string match sg13g2_buf_* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]] ? "buffer" : "sink")}]
    puts $out "$group $kind $x0 $y0 $x1 $y1"
  }
}
close $out
set box [$block getDieArea]
set out [open $::env(OUT)/clock_die.txt w]
puts $out "[expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set b [$inst getBBox]
    puts $out "macro [expr {[$b xMin] / 1000.0}] [expr {[$b yMin] / 1000.0}] [expr {[$b xMax] / 1000.0}] [expr {[$b yMax] / 1000.0}]"
  }
}
close $out
