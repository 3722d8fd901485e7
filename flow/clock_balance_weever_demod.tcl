proc fe_branch_sink {name} {
  if {[string match u_front_end.u_distributor.* $name]} { return 0 }
  if {[string match u_front_end.* $name]} { return 1 }
  return [regexp {^u_registers\.(u_timing_step_gate|u_loop_gains_gate|g_interp\\?\[\d+\\?\]\.u_gate)\.} $name]
}

proc fe_centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
}

# CLOCK ARRIVALS
# Mean arrival at the slow corner, placement parasitics: the branch's registers, the main tree's, the
# partitions' clock pins, and each gate's registers.
proc fe_arrivals {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sums {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [$pin instance]
    if {![string match sg13g2_*df* [get_full_name [$inst liberty_cell]]]} continue
    set name [get_full_name $inst]
    if {[string match u_apb* $name]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set odb_name [[sta::sta_to_db_inst $inst] getName]
    if {[dict exists $::fe_gated_members $odb_name]} {
      set group [dict get $::fe_gated_members $odb_name]
    } elseif {[fe_branch_sink $name]} {
      set group branch
    } else {
      set group main
    }
    dict lappend sums $group $arrival
  }
  foreach pin [get_pins u_partition_*/clk] {
    dict lappend sums partitions [get_property $pin arrival_max_rise]
  }
  set means {}
  dict for {group values} $sums {
    dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# The registers below each gate, through the buffers of its tree.
proc fe_gated_registers {} {
  set ::fe_gated_members {}
  foreach name $::fe_gated_nets {
    set nets [list [$::block findNet $name]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        } else {
          dict set ::fe_gated_members [$inst getName] $name
        }
      }
    }
  }
}

# A chain of count buf_16 in front of the input pin iterm, evenly along the line from (x, y) to the pin's
# cell.
proc fe_chain {iterm count name from} {
  set block $::block
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set driver_net [$iterm getNet]
  lassign $from from_x from_y
  lassign [[$iterm getInst] getLocation] to_x to_y
  set chain {}
  for {set i 0} {$i < $count} {incr i} {
    set f [expr {double($i) / $count}]
    set inst [odb::dbInst_create $block $master ${name}_$i]
    set net [odb::dbNet_create $block ${name}_${i}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $driver_net
    [$inst findITerm X] connect $net
    $inst setLocation [expr {int($from_x + $f * ($to_x - $from_x))}] [expr {int($from_y + $f * ($to_y - $from_y))}]
    $inst setPlacementStatus PLACED
    lappend chain $inst
    set driver_net $net
  }
  if {$count > 0} {
    $iterm disconnect
    $iterm connect $driver_net
  }
  return $chain
}

proc fe_chain_remove {chain iterm} {
  if {[llength $chain] == 0} return
  set source [[[lindex $chain 0] findITerm A] getNet]
  foreach inst $chain {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  $iterm disconnect
  $iterm connect $source
}

# BALANCE
# Chains of buf_16 set the latencies. Each is common to every register behind it, so the derates on it
# cancel (CRPR). In order, each against a figure that the earlier steps have settled:
# - the main register tree's root, so that its registers stay 1.608 ns after the partitions' clock pins,
#   as in t10, and the distributor and the reorder keep their balance with the partitions' flops;
# - clkfe_root, fed from the clock pin's net, to clock the branch at the main tree's mean;
# - each gate of the register block, whose gated net is a tree of its own that the tree builder does not
#   balance (a2: those registers 0.8 ns before the branch's), to the branch's mean.
# A chain is set again from the delay that its last change gave, until it is within 0.06 ns or the best
# length is found.
proc balance_step {groups target_of pins origins} {
  upvar chains chains counts counts
  set steps {}
  set best {}
  set counts_before {}
  set means_before {}
  set counts_next {}
  foreach group $groups {
    dict set steps $group 0.1
  }
  for {set round 1} {$round <= 4} {incr round} {
    set means [fe_arrivals]
    set changed 0
    foreach group $groups {
      set target [apply $target_of $means]
      set gap [expr {$target - [dict get $means $group]}]
      set count [dict get $counts $group]
      if {![dict exists $best $group] || abs($gap) < [lindex [dict get $best $group] 1]} {
        dict set best $group [list $count [expr {abs($gap)}]]
      }
      if {[dict exists $counts_before $group] && [dict get $counts_before $group] != $count} {
        set moved [expr {[dict get $means $group] - [dict get $means_before $group]}]
        set step [expr {$moved / ($count - [dict get $counts_before $group])}]
        if {$step > 0.02} {
          dict set steps $group $step
        }
      }
      puts [format "clock balance: %s, %d buffers, %.3f ns against %.3f ns" $group $count [dict get $means $group] $target]
      if {abs($gap) <= 0.06} continue
      set next [expr {max(0, $count + int(round($gap / [dict get $steps $group])))}]
      if {$round == 4 || $next == $count} {
        set next [lindex [dict get $best $group] 0]
      }
      if {$next == $count} continue
      dict set counts_next $group $next
      incr changed
    }
    set counts_before $counts
    set means_before $means
    if {$changed == 0} break
    dict for {group next} $counts_next {
      set pin [dict get $pins $group]
      fe_chain_remove [dict get $chains $group] $pin
      set name [expr {$group eq "main" ? "clkmain_chain" : ($group eq "branch" ? "clkfe_chain" : "clkgate_chain_[lsearch -exact $::fe_gated_nets $group]")}]
      dict set chains $group [fe_chain $pin $next $name [dict get $origins $group]]
      dict set counts $group $next
    }
    set counts_next {}
    global_connect
    move_off_macros
    detailed_placement -max_displacement {500 100}
  }
}

proc balance_branch {} {
  set block $::block
  set clock_net [[$block findBTerm clk] getNet]
  set root [$block findInst clkfe_root]
  set main_root ""
  set main_net [$block findNet clk_regs]
  if {$main_net ne "NULL"} {
    foreach iterm [$main_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set main_root [[$iterm getInst] findITerm A]
      }
    }
  }
  if {$main_root eq ""} {
    error "clock balance: no buffer drives the main register tree's root net clk_regs"
  }
  set from [[$main_root getInst] getLocation]
  [$root findITerm A] connect $clock_net
  set ::fe_gated_nets {}
  set pins [dict create main $main_root branch [$root findITerm A]]
  set origins [dict create main $from branch $from]
  foreach inst [$block getInsts] {
    if {![fe_branch_sink [$inst getName]] || ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set name [[[$inst findITerm GCLK] getNet] getName]
    lappend ::fe_gated_nets $name
    lassign [$inst getLocation] x y
    dict set pins $name [$inst findITerm CLK]
    dict set origins $name [list [expr {$x - 10000}] $y]
  }
  if {[llength $::fe_gated_nets] != 18} {
    error "clock balance: [llength $::fe_gated_nets] gates in the branch, 18 expected"
  }
  fe_gated_registers
  set chains {}
  set counts {}
  dict for {group pin} $pins {
    dict set chains $group {}
    dict set counts $group 0
  }
  balance_step main {{means} {expr {[dict get $means partitions] + 1.608}}} $pins $origins
  balance_step branch {{means} {dict get $means main}} $pins $origins
  balance_step $::fe_gated_nets {{means} {dict get $means branch}} $pins $origins
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts "clock balance: $total chain buffers (main [dict get $counts main], branch [dict get $counts branch],\
    gates [expr {$total - [dict get $counts main] - [dict get $counts branch]}])"
}
