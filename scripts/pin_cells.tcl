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
# From each signal port but the clock: the delay cells and the port buffer in the order met from the pin,
# then the register behind them where there is exactly one.
set table [open $table_file w]
puts $table "# port direction {{role master x y orient} ...} {register master x y orient}"
set ports 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set chain {}
  set register {}
  if {[$bterm getIoType] eq "INPUT"} {
    while {1} {
      set next [loads $net]
      if {[llength $next] != 1} break
      set inst [[lindex $next 0] getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_dlygate* $master] && [lsearch -index 0 $chain port_buffer] < 0} {
        lappend chain [cell_entry hold $inst]
      } elseif {[string match sg13g2_buf_* $master] && [lsearch -index 0 $chain port_buffer] < 0} {
        lappend chain [cell_entry port_buffer $inst]
      } elseif {[string match sg13g2_dlygate* $master]} {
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
      set from [driver $net]
      if {$from eq ""} break
      set inst [$from getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] && [llength $chain] == 0} {
        lappend chain [cell_entry port_buffer $inst]
      } elseif {[string match sg13g2_dlygate* $master] && [llength $chain] > 0} {
        lappend chain [cell_entry hold $inst]
      } else {
        if {[is_register $inst] && [llength $chain] > 0} {
          set register [cell_entry [$inst getName] $inst]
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
  incr ports
}
close $table
puts "pin cells: $ports ports in $table_file"
