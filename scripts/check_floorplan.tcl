set out $::env(OUT)
set failures 0

proc result {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc utilisation {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}
}

# UTILISATION
# Cells and macros over the core, at the floorplan and after placement and repair.
read_db $out/placed.odb
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $out/floorplan.odb
set start [utilisation [[$start_db getChip] getBlock]]
result utilisation [expr {abs($start - 53.0) <= 3.0}] [format "%.1f%% at the floorplan, target 53%%" $start]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set placed [utilisation $block]
result utilisation_placed [expr {$placed <= 62.0}] [format "%.1f%% after placement, at most 62%%" $placed]

# MACROS
# R0 or MY put the pins at the bottom, MX or R180 at the top. The macro must back onto the core edge
# opposite its pins and sit on the manufacturing grid.
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macro_count [expr {[llength $macros] == 4}] "[llength $macros] SRAMs"
set halo_boxes {}
set halo [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  result macro_grid/$name [expr {$x % $grid == 0 && $y % $grid == 0}] "origin [microns $x] [microns $y]"
  if {$orient in {R0 MY}} {
    set backed [expr {[$box yMax] == [$core yMax]}]
    lappend halo_boxes [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]
  } elseif {$orient in {MX R180}} {
    set backed [expr {[$box yMin] == [$core yMin]}]
    lappend halo_boxes [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]]
  } else {
    set backed 0
  }
  result macro_orientation/$name $backed "$orient, backed onto the core edge away from its pins"
}

# KEEP-OUTS
# No cell in front of an SRAM's pins, and only repair buffers and ties in the soft blockages.
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_boxes [corners [$blockage getBBox]]
  }
}
result soft_blockages [expr {[llength $soft_boxes] >= 2}] "[llength $soft_boxes] soft blockages"
set in_halo 0
set in_soft 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [corners [$inst getBBox]]
  foreach halo_box $halo_boxes {
    if {[overlaps $box $halo_box]} {
      incr in_halo
    }
  }
  if {[regexp {^sg13g2_(buf_|inv_|tie)} [$master getName]]} continue
  foreach soft_box $soft_boxes {
    if {[overlaps $box $soft_box]} {
      incr in_soft
    }
  }
}
result keep_out_halo [expr {$in_halo == 0}] "$in_halo cells within 10 um of an SRAM pin edge"
result keep_out_soft [expr {$in_soft == 0}] "$in_soft logic cells in soft blockages"

# PINS
# Signal pins on the bottom edge, in its right half, no higher than Metal5. Supply pins on TopMetal1.
set wrong_side 0
set signal_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        lappend supply_layers $layer
        continue
      }
      incr signal_pins
      if {[$box yMin] != [$die yMin] || [$box xMin] < [$die xMax] / 2 || $layer ni {Metal2 Metal3 Metal4 Metal5}} {
        incr wrong_side
        puts "  [$bterm getName] on $layer at [microns [$box xMin]] [microns [$box yMin]]"
      }
    }
  }
}
result pin_side [expr {$signal_pins > 0 && $wrong_side == 0}] "$wrong_side of $signal_pins signal pins off the bottom edge's right half"
set supply_layers [lsort -unique $supply_layers]
result supply_pins [expr {$supply_layers eq "TopMetal1"}] "supply pins on $supply_layers"

# SUPPLIES
# Every cell's and macro's supply pins on VDD or VSS.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      incr floating
    }
  }
}
result supplies [expr {$floating == 0}] "$floating supply pins off VDD and VSS"

# ROUTING LAYERS
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result routing_layers [expr {$top_layer eq "Metal5"}] "signals routed up to $top_layer"

# SCAN CHAINS
# Each chain is followed from scan_in through SCD and Q, across any buffers, to scan_out.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc next_scan_input {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return $iterm
      }
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return 0
}

proc driven_by_port {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && [[$inst getMaster] findMTerm SCD] eq "NULL"
      && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
result scan_replaced [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops flops left without scan"

set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ok 1
  while {[set iterm [next_scan_input $net]] ne ""} {
    set inst [$iterm getInst]
    if {![driven_by_port [[$inst findITerm SCE] getNet] scan_en]} {
      set ok 0
    }
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$length > $scan_flops} {
      set ok 0
      break
    }
  }
  set ends [reaches_port $net "scan_out\[$chain\]"]
  result scan_chain_$chain [expr {$ok && $ends && $length > 0}] "$length flops, ends at scan_out\[$chain\]: $ends"
  incr chained $length
  lappend lengths $length
}
result scan_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_balance [expr {$spread <= 1}] "chain lengths $lengths"

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
