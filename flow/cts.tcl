source flow/setup.tcl
source flow/repair_setup.tcl
read_db [expr {$design eq "weever_demod" ? "$out/branch.odb" : "$out/placed.odb"}]
read_constraints
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# SRAM CLOCK PINS
# The tree builder would give the RAMs a tree of their own, balanced only by their Liberty, so their clock
# pins leave the net now and join the register tree once it is built.
set ram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![string match {[AB]_CLK} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no net on [[$iterm getMTerm] getName]"
    }
    lappend ram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "sram clock pins held out of the tree: [llength $ram_clock_pins]"

# CLOCK TREE
# The kit's Liberty allows a fanout of 8, clock nets included. At the top, the front-end branch's tree
# was built by flow/clock_branch_weever_demod.tcl, and here the main tree is built without it.
set_wire_rc -clock -layer Metal4
set tree_options [setting clock_tree_options {-root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -repair_clock_nets}]
if {$design eq "weever_demod"} {
  source flow/clock_balance_weever_demod.tcl
  clock_tree_synthesis {*}$tree_options -clk_nets {clk pclk}
  balance_branch
} else {
  clock_tree_synthesis {*}$tree_options
}

# ROOT DELAY
# Buffers that the design's settings list go in series behind the clock pin, ahead of every tree, so that
# a tree of weaker buffers reaches the flops as late as the tree that the top was balanced against.
set root_cells [setting clock_root_delay {}]
if {[llength $root_cells] > 0} {
  set net [[$block findBTerm clk] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set box [[[lindex $loads 0] getInst] getBBox]
  set index 0
  foreach master $root_cells {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_root_delay_$index]
    set output [odb::dbNet_create $block clock_root_delay_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net $output
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts "clock root delay: [join $root_cells {, }] ahead of [llength $loads] loads"
}

# RAM CLOCK PINS
# Each RAM clock pin goes to the nearest leaf net of its own clock that has a load to spare, and that the
# root reaches through buffers alone, so that no clock gate stops the RAM's clock.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_nets_below {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[clock_nets_below [$output getNet]]
      }
    }
  }
  return $found
}

proc leaf_nets {root_name} {
  set leaves {}
  foreach net [clock_nets_below [$::block findNet $root_name]] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm Q] ne "NULL"} {
        incr flops
      }
    }
    # At the top, a trunk net that also clocks a few registers takes no RAM (run t05: 266 ps of slew).
    if {$flops > 0 && ($::design ne "weever_demod" || [string match *leaf* [$net getName]])} {
      lappend leaves $net $driver
    }
  }
  return $leaves
}

set leaves_of {}
foreach pair $ram_clock_pins {
  lassign $pair iterm root_name
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [leaf_nets $root_name]
  }
  lassign [pin_center $iterm] pin_x pin_y
  set best ""
  set best_distance 0
  foreach {net driver} [dict get $leaves_of $root_name] {
    if {[llength [$net getITerms]] - 1 >= 8} continue
    lassign [pin_center $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name has a load to spare for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts "sram clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um from its buffer"
}

# CLOCK FANOUT
# The tree builder can leave a buffer over the kit's fanout limit of 8 (run t05: the pclk root drove 16
# buffers), so the loads of such a net are split by position between new buffers on the same net.
set clock_buffer [[ord::get_db] findMaster [setting clock_fanout_buffer sg13g2_buf_16]]
set splits 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [pin_center $a] 0] - [lindex [pin_center $b] 0]}
  }}} $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set name clkfan_$splits
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $group {
      lassign [pin_center $iterm] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $group]}]
      set y [expr {$y + $pin_y / [llength $group]}]
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr splits
  }
  puts "clock fanout: [$net getName] split from [llength $loads] loads into $groups branches"
}
global_connect

# TIMING REPAIR
# The port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
move_off_macros
detailed_placement -max_displacement {1000 1000}
estimate_parasitics -placement
apply_port_budgets

# BOUNDARY REGISTER CLOCKS
# Where the design's settings name a table of another layout's pin cells, each register near a port whose
# clock, against the mean of all registers, arrives earlier than it did in that layout by more than
# 40 ps goes behind buffers on its leaf, one sg13g2_buf_8 for each step of the table's delay. Its ports
# then keep their budgets, and hold repair adds no delay on their paths that the top would pay for.
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    dict set arrivals [get_full_name $cell] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}
set pin_cell_table [setting pin_cells ""]
if {$pin_cell_table ne "" && [setting boundary_clock_step 0] > 0} {
  set step [setting boundary_clock_step 0]
  set arrivals [register_arrivals]
  set mean [expr {[::tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set groups {}
  foreach line [pin_cell_lines $pin_cell_table register] {
    lassign $line - name relative
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "boundary clocks: register $name is not in the netlist"
    }
    set late [expr {$relative - ([dict get $arrivals [string map {\\ {}} $name]] - $mean)}]
    set stages [expr {$late > 0.04 ? max(1, int(round($late / $step))) : 0}]
    if {$stages > 0} {
      set clock_pin [$inst findITerm CLK]
      dict lappend groups [list [[$clock_pin getNet] getName] $stages] $clock_pin
    }
  }
  set buffers 0
  set moved 0
  foreach {key clock_pins} $groups {
    lassign $key net_name stages
    set net [$block findNet $net_name]
    set x 0
    set y 0
    foreach iterm $clock_pins {
      lassign [$iterm getAvgXY] ok pin_x pin_y
      set x [expr {$x + $pin_x / [llength $clock_pins]}]
      set y [expr {$y + $pin_y / [llength $clock_pins]}]
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] boundary_clock_$buffers]
      set output [odb::dbNet_create $block boundary_clock_${buffers}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
      incr buffers
    }
    foreach iterm $clock_pins {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  puts "boundary clocks: $moved registers behind $buffers buffers, mean arrival [format %.3f $mean] ns"
  global_connect
  detailed_placement -max_displacement {1000 1000}
  estimate_parasitics -placement
}

repair_setup 0.05
# The top repairs hold to 0.05 ns here, as at global route and in the ECO: with the front-end branch on a
# tree of its own, 0.15 ns took 707 delay cells (a6), beyond the room that the area bound leaves, and
# 0.05 took 177 (a7).
repair_hold [expr {$design eq "weever_demod" ? 0.05 : 0.15}]
move_off_macros
detailed_placement -max_displacement {1000 1000}
check_placement
global_connect

# REPORTS
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $out/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $out/cts_hold.rpt
report_clock_skew > $out/cts_skew.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $out/cts.odb
