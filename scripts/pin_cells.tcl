set start_db $::env(START_DB)
set table_file $::env(TABLE)
read_db $start_db
set block [ord::get_db_block]

proc is_register {inst} {
  expr {[[$inst getMaster] findMTerm Q] ne "NULL" && [[$inst getMaster] findMTerm CLK] ne "NULL"}
}
proc cell_entry {role inst} {
  lassign [$inst getLocation] x y
  list $role [[$inst getMaster] getName] $x $y [$inst getOrient]
}
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend found $iterm
    }
  }
  return $found
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CHAINS
# From each signal port but the clock: every cell met from the pin while each net has one load, in order,
# the delay cells ahead of the port buffer, the port buffer, and the delay cells and repair buffers behind
# it, then the register behind them where there is exactly one.
set table [open $table_file w]
puts $table "# port direction {{role master x y orient} ...} {register master x y orient}"
set ports 0
set successors {}
set chain_nets {}
set chain_net_names {}
# GUIDES names a second table: for each net met on the way, from the port's own net (0) inward, its global
# route guides, so that another layout with the same pin cells can route those nets as this one did.
set guide_table ""
if {[info exists ::env(GUIDES)]} {
  set guide_table [open $::env(GUIDES) w]
  puts $guide_table "# guides port index {{layer via_layer x_min y_min x_max y_max congested jumper connected_to_term} ...}"
}
# WIRES names a third table: for each of those nets, its pins and its routed wire, op by op, so that a
# layout whose net has the same pins can take the same wire. The router's patches (RECT) are read from the
# start database's DEF, which the flow writes from the same database, since the decoder can't return them
# here; the k-th patch of a net in the DEF is its wire's k-th RECT op.
set wire_table ""
if {[info exists ::env(WIRES)]} {
  # A net's pins are written as the layout that reads the table compares them (pin_wire_pins).
  source flow/pin_wires.tcl
  set wire_table [open $::env(WIRES) w]
  puts $wire_table "# wire port index {{pin} ...} {{op ...} ...}"
  set def_rects {}
  set def [open $::env(START_DEF)]
  set in_nets 0
  set def_net ""
  while {[gets $def line] >= 0} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
      continue
    }
    if {!$in_nets} continue
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set def_net $name
    }
    if {[regexp {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      dict lappend def_rects $def_net [list $x0 $y0 $x1 $y1]
    }
  }
  close $def
}
proc wire_entries {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set rects {}
  set def_name [$net getName]
  if {[dict exists $::def_rects $def_name]} {
    set rects [dict get $::def_rects $def_name]
  }
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    set id [$decoder getJunctionId]
    switch -- $op {
      0 {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      3 { lappend ops [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend ops [list point $id {*}[$decoder getPoint]] }
      5 { lappend ops [list point_ext $id {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via $id [[$decoder getVia] getName]] }
      7 { lappend ops [list tech_via $id [[$decoder getTechVia] getName]] }
      8 {
        if {![llength $rects]} { error "[$net getName]: more RECT ops than the DEF holds" }
        lappend ops [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      9 {
        set iterm [$decoder getITerm]
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        lappend ops [list iterm [[$inst getMaster] getName] [[$iterm getMTerm] getName] $x $y [$inst getOrient]]
      }
      10 { lappend ops [list bterm [[$decoder getBTerm] getName]] }
      11 { error "[$net getName]: a wire with a routing rule" }
      12 break
      default { error "[$net getName]: wire op $op" }
    }
  }
  if {[llength $rects]} { error "[$net getName]: [llength $rects] DEF patches left over" }
  return $ops
}
proc guide_entries {net} {
  set entries {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend entries [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "-" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] \
      [$guide isConnectedToTerm]]
  }
  return $entries
}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set chain {}
  set register {}
  set register_inst ""
  set nets {}
  if {[$bterm getIoType] eq "INPUT"} {
    while {1} {
      lappend nets $net
      set next [loads $net]
      if {[llength $next] != 1} break
      set inst [[lindex $next 0] getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_dlygate* $master] && [lsearch -index 0 $chain port_buffer] < 0} {
        lappend chain [cell_entry hold $inst]
      } elseif {[string match sg13g2_buf_* $master] && [lsearch -index 0 $chain port_buffer] < 0} {
        lappend chain [cell_entry port_buffer $inst]
      } elseif {[string match sg13g2_dlygate* $master] || [string match sg13g2_buf_* $master]} {
        lappend chain [cell_entry inner $inst]
      } else {
        if {[is_register $inst] && [lsearch -index 0 $chain port_buffer] >= 0} {
          set register [cell_entry [$inst getName] $inst]
        }
        break
      }
      set net [[$inst findITerm X] getNet]
    }
  } else {
    while {1} {
      lappend nets $net
      set from [driver $net]
      if {$from eq ""} break
      set inst [$from getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] && [llength $chain] == 0} {
        lappend chain [cell_entry port_buffer $inst]
      } elseif {([string match sg13g2_dlygate* $master] || [string match sg13g2_buf_* $master]) && [llength $chain] > 0} {
        lappend chain [cell_entry inner $inst]
      } else {
        if {[is_register $inst] && [llength $chain] > 0} {
          set register [cell_entry [$inst getName] $inst]
          set register_inst $inst
        }
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  if {[lsearch -index 0 $chain port_buffer] < 0} {
    error "[$bterm getName] has no port buffer"
  }
  puts $table [list [$bterm getName] [$bterm getIoType] $chain $register]
  # An output register's scan successor: the one flop whose scan input its output drives.
  if {$register_inst ne ""} {
    set next {}
    foreach iterm [[[$register_inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next [[$iterm getInst] getName]
      }
    }
    if {[llength $next] == 1} {
      lappend successors [list successor [$register_inst getName] [lindex $next 0]]
    }
  }
  if {$guide_table ne ""} {
    set index 0
    foreach net $nets {
      puts $guide_table [list guides [$bterm getName] $index [guide_entries $net]]
      incr index
    }
  }
  if {$wire_table ne ""} {
    set index 0
    foreach net $nets {
      puts $wire_table [list wire [$bterm getName] $index [pin_wire_pins $net] [wire_entries $net]]
      lappend chain_nets $net
      dict set chain_net_names [$net getName] 1
      incr index
    }
  }
  incr ports
}
# SUCCESSORS
# For each output register, the flop that follows it in its scan chain, which another layout's chains can
# keep (flow/scan_chains.tcl).
puts $table "# successor register flop"
foreach line $successors {
  puts $table $line
}
close $table
if {$guide_table ne ""} {
  close $guide_table
}
# NEIGHBOURS
# The wire table ends with the other nets' wires on Metal3 to Metal5 that come within a track of a chain
# net's wire, so that a layout that copies the chain nets' wires can tell where they had neighbours
# (flow/pin_wires.tcl, KEEP-OUTS).
if {$wire_table ne ""} {
  set neighbour_layers {Metal3 Metal4 Metal5}
  set tech [[ord::get_db] getTech]
  set bin 10000
  set chain_bins {}
  foreach net $chain_nets {
    foreach shape [pin_wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ni $neighbour_layers} continue
      set tech_layer [$tech findLayer $layer]
      set pitch [expr {max([$tech_layer getPitchX], [$tech_layer getPitchY])}]
      pin_wire_bin_add chain_bins $layer [list [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] [expr {$x1 + $pitch}] \
        [expr {$y1 + $pitch}]] $bin
    }
  }
  puts $wire_table "# neighbour layer x_min y_min x_max y_max"
  set neighbours 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $chain_net_names [$net getName]]} continue
    foreach shape [pin_wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer in $neighbour_layers && [pin_wire_bin_hit $chain_bins $layer [lrange $shape 1 4] $bin]} {
        puts $wire_table [list neighbour {*}$shape]
        incr neighbours
      }
    }
  }
  puts "pin wires: $neighbours shapes of other nets within a track of the chain nets' wires"
  close $wire_table
}
puts "pin cells: $ports ports in $table_file"

# BOUNDARY REGISTERS
# Where the start database's parasitics are given, each register within three cells of a signal port gets
# its clock arrival at the slow corner less the mean over all registers, which the port budgets follow.
if {[info exists ::env(SPEF)]} {
  source build/kit/kit.tcl
  read_liberty $kit_cell_lib(slow)
  foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit_macro_lib($macro,slow)
  }
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc flow/sdc/sova_partition_func.sdc
  set_propagated_clock [all_clocks]

  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict set arrivals [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[dict values $arrivals]]] / [dict size $arrivals]}]

  # Registers reached from an input, or reaching an output, through at most three cells.
  proc boundary_registers {net forward depth} {
    set found {}
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
      if {[is_register $inst]} {
        lappend found [$inst getName]
      } elseif {$depth < 3} {
        foreach next [$inst getITerms] {
          if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL" &&
              [[$next getNet] getSigType] eq "SIGNAL"} {
            lappend found {*}[boundary_registers [$next getNet] $forward [expr {$depth + 1}]]
          }
        }
      }
    }
    return $found
  }
  set boundary {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en test_mode} || [$bterm getNet] eq "NULL"} continue
    foreach name [boundary_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] 0] {
      set cell_name [get_full_name [get_cells [string map {\\ {}} $name]]]
      if {[dict exists $arrivals $cell_name] && ![dict exists $boundary $name]} {
        dict set boundary $name [expr {[dict get $arrivals $cell_name] - $mean}]
      }
    }
  }
  # SLACKS names a table of each signal port's worst setup slack at the slow corner, which another
  # layout's flow can hold a port to.
  if {[info exists ::env(SLACKS)]} {
    set slacks [open $::env(SLACKS) w]
    puts $slacks "# slack port ns"
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
      if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
      set ends [find_timing_paths -through [get_ports [$bterm getName]] -path_delay max]
      if {[llength $ends] != 1} continue
      set slack [get_property [lindex $ends 0] slack]
      if {[string is double -strict $slack] && abs($slack) < 1e3} {
        puts $slacks [list slack [$bterm getName] [format %.4f $slack]]
      }
    }
    close $slacks
  }

  set table [open $table_file a]
  puts $table "# register name arrival_less_mean master x y orient"
  dict for {name relative} $boundary {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $table [list register $name [format %.4f $relative] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  close $table
  puts "boundary registers: [dict size $boundary], mean arrival [format %.3f $mean] ns"
}
