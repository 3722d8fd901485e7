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
    if {$line eq "" || [string match #* $line] || [lindex $line 0] in {register successor}} continue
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

  # Where the settings ask for it, each output register is followed by the flop that followed it in the
  # other layout, so that the register's output net keeps its loads and its length (lp10: soft_bit[1]'s
  # register drove a flop 159 um away, against 17 um there, and the pin's path lost 0.18 ns). Pairs that
  # follow on from each other go as one run, behind its first register; a run that ends on a chain's last
  # flop goes, first register and all, to the end of that chain. A pair whose flop starts a chain is left.
  if {[setting scan_successors 0]} {
    set starts [lmap {number sides} $ends {expr {[dict exists $sides in] ? [dict get $sides in] : [continue]}}]
    set finishes {}
    foreach {number sides} $ends {
      if {[dict exists $sides out]} {
        dict set finishes [dict get $sides out] $number
      }
    }
    set successors {}
    foreach line [pin_cell_lines $pin_cell_table successor] {
      lassign $line - name next_name
      set inst [$block findInst $name]
      set next [$block findInst $next_name]
      if {$inst eq "NULL" || $next eq "NULL"} {
        error "scan chains: successor pair $name, $next_name is not in the netlist"
      }
      if {$next in $starts || [dict exists $finishes $inst]} continue
      dict set successors $inst $next
    }
    set followed {}
    dict for {inst next} $successors {
      dict set followed $next 1
    }
    set runs {}
    dict for {inst next} $successors {
      if {[dict exists $followed $inst]} continue
      set run [list $inst]
      while {[dict exists $successors [lindex $run end]]} {
        set next [dict get $successors [lindex $run end]]
        if {$next in $run} break
        lappend run $next
        if {[dict exists $finishes $next]} break
      }
      lappend runs $run
    }
    set moved 0
    set pairs 0
    foreach run $runs {
      set last [lindex $run end]
      if {[dict exists $finishes $last]} {
        if {[lindex $run 0] in $starts} {
          set run [lrange $run 0 end-1]
          set last [lindex $run end]
        }
      }
      if {[llength $run] < 2} continue
      if {[dict exists $finishes $last]} {
        set moving $run
      } else {
        set moving [lrange $run 1 end]
      }
      set orders [lmap order $orders {lmap inst $order {expr {$inst in $moving ? [continue] : $inst}}}]
      if {[dict exists $finishes $last]} {
        set number [dict get $finishes $last]
        lset orders $number [concat [lindex $orders $number] $run]
      } else {
        set head [lindex $run 0]
        for {set chain 0} {$chain < $chain_count} {incr chain} {
          set at [lsearch -exact [lindex $orders $chain] $head]
          if {$at >= 0} {
            lset orders $chain [linsert [lindex $orders $chain] [expr {$at + 1}] {*}$moving]
            break
          }
        }
      }
      incr moved [llength $moving]
      incr pairs [expr {[llength $run] - 1}]
    }
    # Each pair is checked in the orders as they stand.
    set kept 0
    dict for {inst next} $successors {
      foreach order $orders {
        set at [lsearch -exact $order $inst]
        if {$at >= 0} {
          incr kept [expr {[lindex $order [expr {$at + 1}]] eq $next}]
          break
        }
      }
    }
    puts "scan chains: $kept of [dict size $successors] output registers keep their successors from\
      $pin_cell_table ([llength $runs] runs, $moved flops moved)"
  }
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
