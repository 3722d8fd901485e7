set block [ord::get_db_block]
set chain_count 8

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan chains: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The port that a clock pin's net comes from, through clock gates and buffers.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# LOCKUP LATCHES
# A latch open while the clock is low holds each chain's bit for half a cycle where it enters each
# partition, so a partition clocked later than the flops before it still takes the right bit.
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
[$tie findITerm L_HI] connect $tie_net
set clock_net [port_net clk]
set latches 0

proc add_latch {input output box} {
  set inst [odb::dbInst_create $::block $::latch_master "scan_lockup_$::latches"]
  incr ::latches
  [$inst findITerm D] connect $input
  [$inst findITerm GATE_N] connect $::clock_net
  [$inst findITerm RESET_B] connect $::tie_net
  [$inst findITerm Q] connect $output
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc latch_into {input iterm} {
  set net [odb::dbNet_create $::block "scan_lockup_${::latches}_q"]
  $iterm disconnect
  $iterm connect $net
  add_latch $input $net [$iterm getBBox]
}

# SCAN FLOPS
# A synchronizer's first stage never ends a segment, so no chain hands a possibly metastable bit across.
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set item [list {*}[center $inst] $inst]
  if {$port eq "clk"} {
    lappend core_flops $item
  } elseif {$port eq "pclk"} {
    lappend apb_flops $item
  } else {
    error "scan chains: [$inst getName] is clocked from neither clk nor pclk"
  }
}
puts "scan flops: [llength $core_flops] on clk, [llength $apb_flops] on pclk"

# Synchronizers and reset synchronizers both name their flops stage.
proc first_stage {inst} {
  regexp {\.stage\\?\[0\\?\]} [$inst getName]
}

proc safe_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $order $index]]} break
  }
  if {$index < 0} {
    error "scan chains: a segment holds only synchronizer first stages"
  }
  set keep [lindex $order $index]
  concat [lreplace $order $index $index] [list $keep]
}

proc stitch {input order} {
  set enable [port_net scan_en]
  set previous $input
  foreach inst $order {
    foreach pin {SCD SCE} net [list $previous $enable] {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    set previous [output_net $inst Q]
  }
  return $previous
}

# TOP SEGMENTS
# Bands of equal flop count from south to north, one a chain. Each segment runs from the west pins to the
# die centre through the band's west half, then comes back from the east end, so it ends near the
# partitions' scan pins, which sit at the centre.
set partitions {}
for {set index 0} {$index < 4} {incr index} {
  set inst [$block findInst "u_partition_$index"]
  if {$inst eq "NULL"} {
    error "scan chains: no u_partition_$index"
  }
  lappend partitions $inst
}
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set by_height [lsort -real -index 1 $core_flops]
set flop_count [llength $by_height]
set chain_file [open $out/scan_segments.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $by_height [expr {$chain * $flop_count / $chain_count}] \
    [expr {($chain + 1) * $flop_count / $chain_count - 1}]]
  set west {}
  set east {}
  foreach item $band {
    if {[lindex $item 0] < $middle} {
      lappend west $item
    } else {
      lappend east $item
    }
  }
  set order [concat [lmap item [lsort -real -index 0 -increasing $west] {lindex $item 2}] \
    [lmap item [lsort -real -index 0 -decreasing $east] {lindex $item 2}]]
  set order [safe_end $order]

  # Into the first partition
  set input [port_net "scan_in\[$chain\]"]
  set partition_pin [[lindex $partitions 0] findITerm "scan_in\[$chain\]"]
  latch_into [stitch $input $order] $partition_pin

  # Partition to partition
  for {set index 1} {$index < 4} {incr index} {
    set pin [[lindex $partitions $index] findITerm "scan_in\[$chain\]"]
    latch_into [$pin getNet] $pin
  }

  # The last partition drives scan_out directly, because a latch there would launch on the falling
  # edge and miss the port's functional budget.
  set last_pin [[lindex $partitions 3] findITerm "scan_out\[$chain\]"]
  if {[$last_pin getNet] ne [[$block findBTerm "scan_out\[$chain\]"] getNet]} {
    error "scan chains: scan_out\[$chain\] is not driven by u_partition_3"
  }

  puts $chain_file "segment $chain [llength $order]"
  puts "scan chain $chain: [llength $order] top flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# APB CHAIN
# Chain 8 holds the pclk flops, west to east. Synthesis drives its port from a tie cell through a
# buffer, and the buffer is moved from the tie cell to the chain's last flop, as in the partition.
set order [safe_end [lmap item [lsort -real -index 0 $apb_flops] {lindex $item 2}]]
set end_net [stitch [port_net "scan_in\[8\]"] $order]
set driver ""
foreach iterm [[port_net "scan_out\[8\]"] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  }
}
if {$driver eq "" || [[$driver getMTerm] getName] ne "X"} {
  error "scan chains: scan_out\[8\] is not driven by a buffer"
}
set buffer_input [[$driver getInst] findITerm A]
set tie_net [$buffer_input getNet]
$buffer_input disconnect
$buffer_input connect $end_net
foreach iterm [$tie_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $inst
  }
}
puts $chain_file "segment 8 [llength $order]"
close $chain_file
puts "scan chain 8: [llength $order] pclk flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
puts "lockup latches: $latches"
