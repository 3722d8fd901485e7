# Each chain is followed from its scan_in port through buffers, lockup latches and partitions to its
# scan_out port, and its flop count goes to the chain file that the shift simulation checks against. A
# partition adds the length of its own chain of the same number.

# The chain's next element behind a net, through any buffers that repair put in: a scan_out port, a
# partition's scan_in, a lockup latch or a scan flop. Functional loads behind buffers are passed over.
proc chain_targets {net chain depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      lappend found [list port ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master eq "sova_partition" && $pin eq "scan_in\[$chain\]"} {
      lappend found [list partition [[$inst findITerm "scan_out\[$chain\]"] getNet]]
    } elseif {$pin eq "SCD"} {
      lappend found [list flop [[$inst findITerm Q] getNet]]
    } elseif {[string match sg13g2_dllrq_* $master] && $pin eq "D"} {
      lappend found [list latch [[$inst findITerm Q] getNet]]
    } elseif {$depth < 8 && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_targets $output $chain [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc walk_chain {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  for {set steps 0} {$steps < 100000} {incr steps} {
    set targets [chain_targets $net $chain 0]
    if {[llength $targets] != 1} {
      error "scan chain $chain: [llength $targets] successors behind net [$net getName]"
    }
    lassign [lindex $targets 0] kind next
    switch $kind {
      port { return $flops }
      partition { incr flops [dict get $::partition_chain $chain] }
      flop { incr flops }
    }
    if {$next eq "NULL"} {
      error "scan chain $chain breaks behind net [$net getName]"
    }
    set net $next
  }
  error "scan chain $chain does not end"
}

proc write_scan_chains {design chain_path partition_chain_path} {
  set ::partition_chain {}
  if {$design eq "weever_demod"} {
    set chain_file [open $partition_chain_path]
    foreach line [split [read $chain_file] \n] {
      if {[regexp {^chain (\d+) (\d+)$} $line -> chain length]} {
        dict set ::partition_chain $chain $length
      }
    }
    close $chain_file
  }

  set chain_file [open $chain_path w]
  set chain_count [expr {$design eq "weever_demod" ? 9 : 8}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [walk_chain $chain]
    puts $chain_file "chain $chain $length"
    puts "scan chain $chain: $length flops"
  }
  close $chain_file
}
