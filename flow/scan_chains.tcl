set block [ord::get_db_block]
set chain_count 8
set band_height 20.0

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan chains: no port $name"
  }
  return [$bterm getNet]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bands of the given height, bottom to top or top to bottom, each read the other way from the last.
proc serpentine {flops upward} {
  set banded {}
  foreach flop $flops {
    lassign $flop x y inst
    lappend banded [list [expr {int(floor($y / $::band_height))}] $x $inst]
  }
  set order [expr {$upward ? "-increasing" : "-decreasing"}]
  set result {}
  set bands [lsort -unique -integer $order [lmap item $banded {lindex $item 0}]]
  set forward 1
  foreach band $bands {
    set members [lsearch -all -inline -index 0 -integer $banded $band]
    set direction [expr {$forward ? "-increasing" : "-decreasing"}]
    foreach item [lsort -real -index 1 $direction $members] {
      lappend result [lindex $item 2]
    }
    set forward [expr {!$forward}]
  }
  return $result
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] eq "NULL"} continue
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  lappend flops [list {*}[center $inst] $inst]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan chains: only $flop_count scan flops"
}

# SCAN ENABLE
set enable_net [port_net scan_en]
foreach flop $flops {
  set iterm [[lindex $flop 2] findITerm SCE]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $enable_net
}

# CHAINS
# Strips of equal flop count from left to right. Each chain climbs the left half of its strip and comes
# back down the right half, so both of its ends lie near the pin edge.
set strips {}
set sorted [lsort -real -index 0 $flops]
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $sorted $first $last]
  set half [expr {[llength $strip] / 2}]
  lappend orders [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $strip $half end] 0]]
}

# Where the design's settings name a table of another layout's pin cells, each chain starts and ends on
# the flops that faced its scan ports there, so that the ports keep their paths.
set pin_cell_table [setting pin_cells ""]
if {$pin_cell_table ne ""} {
  set ends {}
  set table [open $pin_cell_table]
  foreach line [split [read $table] \n] {
    if {$line eq "" || [string match #* $line] || [lindex $line 0] eq "register"} continue
    lassign $line port direction chain register
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> side number] && $register ne ""} {
      set inst [$block findInst [lindex $register 0]]
      if {$inst eq "NULL"} {
        error "scan chains: [lindex $register 0] is not in the netlist"
      }
      dict set ends $number $side $inst
    }
  }
  close $table
  set forced [concat {*}[lmap {number sides} $ends {dict values $sides}]]
  set kept {}
  foreach order $orders {
    lappend kept [lmap inst $order {
      if {$inst in $forced} continue
      set inst
    }]
  }
  set orders $kept
  foreach {number sides} $ends {
    set order [lindex $orders $number]
    if {[dict exists $sides in]} {
      set order [linsert $order 0 [dict get $sides in]]
    }
    if {[dict exists $sides out] && [dict get $sides out] ne [lindex $order 0]} {
      lappend order [dict get $sides out]
    }
    lset orders $number $order
  }
  puts "scan chains: ends of [dict size $ends] chains taken from $pin_cell_table"
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $orders $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set iterm [$inst findITerm SCD]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $previous
    set previous [output_net $inst]
  }

  # The port keeps its buffer, which is moved from the tie cell to the chain's last flop.
  set out_net [port_net "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[$driver getMTerm] getName] ne "X"} {
    error "scan chains: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  puts "scan chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Tie cells left without a load go.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      set loaded 1
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}
