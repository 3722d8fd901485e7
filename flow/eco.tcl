source flow/setup.tcl
source flow/eco_common.tcl
# The routed database, or at the top the one that the partitions' pin diodes were added to (ECO_START).
read_db $out/[expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "routed"}].odb
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
if {$design eq "sova_partition"} {
  set top_layer Metal5
} else {
  set top_layer TopMetal1
}
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer

# EXTRACTED PARASITICS
# The routed wires come from an extraction of their own, so repair sees what sign-off will see.
foreach corner {slow fast} {
  read_spef -corner $corner $out/routed_$corner.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
apply_port_budgets
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
# Unchanged cells are locked, so only new and resized cells move. Their nets lose their wires and are
# routed again. On a routed database the resizer's changes crash the global router's net tracking
# (GRT addDirtyNet) unless it follows them from the start, and then buffer moves find no global routes
# (RSZ-0074) and buffer removal crashes, so setup repair only sizes gates up.
set positions {}
foreach inst [$block getInsts] {
  dict set positions [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# The top's ECO changes nothing but what repair asks for: every other slew and capacitance of t08's routed
# top met its limit, and rerouting the north APB nets left shorts on the partitions' obstructions.
# Setup misses left after routing are mended by sizing cells up in place, at both levels. Sizing adds no
# cell and moves none far, so the reroute touches only the resized cells' nets (run t08g: 3 cells and 10
# nets at the top, from -0.098 to +0.053 ns). Buffering stays out of the top's ECO, because rerouting the
# north APB nets left shorts on the partitions' obstructions (run t08).
# ELECTRICAL LIMITS
# At the top, the extracted wires can leave a few pins just over Liberty's slew or capacitance limit (run
# t11: one SRAM input at 0.613 ns against 0.595, three drivers at up to 309.6 fF against 300), which the
# estimates at global route did not show. Buffers from repair_design landed over the limit again once
# routed, so each driver of such a pin is sized up one step instead (x2 to x4 and so on).
proc next_size {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem drive]} {
    return ""
  }
  foreach step {2 4 8 16} {
    set bigger [[ord::get_db] findMaster $stem[expr {$drive * $step}]]
    if {$bigger ne "NULL"} {
      return $bigger
    }
  }
  return ""
}
if {$design eq "weever_demod"} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [sta::sta_to_db_inst [get_cells $name]]
    }
    set bigger [next_size [$inst getMaster]]
    if {$bigger eq ""} {
      error "eco: no larger cell for $name ([[$inst getMaster] getName]), over its slew or capacitance limit"
    }
    puts "eco: $name sized from [[$inst getMaster] getName] to [$bigger getName] for a slew or capacitance limit"
    replace_cell $name [$bigger getName]
  }
}
# The design's settings can widen the hold margin, because a hold buffer that legalization moves and the
# router joins can lose part of its delay.
# CLOCK FLOOR
# The tree builder leaves a few registers on shallow leaves, which the routed wires put up to 0.19 ns
# ahead of the mean at the slow corner (lp6) and which set the earliest arrival. Where the design's
# settings give a floor, every register further ahead of the mean than that goes behind one more buffer
# on its leaf.
set floor [setting eco_clock_floor 0]
if {$floor > 0} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set mean [expr {[::tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set groups {}
  dict for {pin_name arrival} $arrivals {
    if {$arrival >= $mean - $floor} continue
    set pin [get_pins $pin_name]
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set floor_buffers 0
  foreach {net_name clock_pins} $groups {
    lassign [[lindex $clock_pins 0] getAvgXY] ok x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_floor_$floor_buffers]
    set output [odb::dbNet_create $block clock_floor_${floor_buffers}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $clock_pins {
      $iterm disconnect
      $iterm connect $output
    }
    incr floor_buffers
  }
  puts "eco: [llength [concat {*}[dict values $groups]]] registers more than $floor ns ahead of the mean\
    arrival [format %.3f $mean] ns behind $floor_buffers buffers"
  global_connect
}

# MACRO OUTPUTS
# A RAM output whose routed net is over the pin's capacitance limit drives a buffer beside the pin that
# takes all of the net's loads (the low-power partition: B_DOUT[30] at 70.4 fF against 64, to a register
# that placement drew 295 um away).
if {$design eq "sova_partition"} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  set macro_buffers 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} continue
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] ok x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name macro_output_$macro_buffers
    puts "eco: $pin_name over its capacitance limit drives macro_output_$macro_buffers"
    incr macro_buffers
  }
  if {$macro_buffers > 0} {
    move_off_macros
  }
}
# PORT DELAYS
# A port budget bounds the loss of setup slack through its port, not the gain, and repair builds a tree
# that then reaches its loads early: lp9's reset tree gained 0.25 ns of recovery at the slow corner and
# lost as much of removal, against release 1.3. For each port that the design's settings name, a cell
# behind the port's buffer takes back the gain at the slow corner above eco_port_delay_keep: of the
# candidates, the one that leaves the gain nearest that figure, so that recovery and removal both stay
# within the boundary's 0.1 ns of release 1.3's.
proc port_setup_slack {port} {
  set ends [find_timing_paths -through [get_ports $port] -path_delay max]
  if {[llength $ends] != 1} {
    error "port delays: no path through $port"
  }
  return [get_property [lindex $ends 0] slack]
}
# Puts a master_name cell at (x, y) between driven and loads; returns the cell and its output net.
proc insert_port_delay {name master_name x y driven loads} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $driven
  [$cell findITerm X] connect $output
  return [list $cell $output]
}
set delay_ports [setting eco_port_delays {}]
if {[llength $delay_ports]} {
  set keep [setting eco_port_delay_keep 0.06]
  set margin [setting port_budget_margin 0.05]
  set port_delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  foreach port $delay_ports {
    if {[lsearch -exact [setting port_budgets {}] $port] < 0} {
      error "port delays: $port has no port budget"
    }
    # With the budget in force, the slack less the margin is the gain against release 1.3.
    set gain [expr {[port_setup_slack $port] - $margin}]
    set net [[$block findBTerm $port] getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      error "port delays: $port has no port buffer"
    }
    set driven [[$buffer findITerm X] getNet]
    set loads [lmap iterm [$driven getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    puts [format "port delay: %s gains %.3f ns at the slow corner, keep %.3f" $port $gain $keep]
    if {$gain <= $keep} continue
    lassign [$buffer getLocation] x y
    set best ""
    foreach master_name $port_delay_cells {
      lassign [insert_port_delay port_delay_$port $master_name $x $y $driven $loads] cell output
      set left [expr {[port_setup_slack $port] - $margin}]
      puts [format "port delay: %s behind %s leaves %.3f ns" $port $master_name $left]
      if {$best eq "" || abs($left - $keep) < abs([lindex $best 1] - $keep)} {
        set best [list $master_name $left]
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
    }
    lassign $best master_name left
    if {abs($left - $keep) >= abs($gain - $keep)} continue
    insert_port_delay port_delay_$port $master_name $x $y $driven $loads
    puts [format "eco: %s behind port_delay_%s (%s), gain %.3f ns left" $port $port $master_name $left]
  }
  global_connect
}

repair_timing -setup -setup_margin 0.02 -repair_tns 100 -sequence sizeup
repair_hold [setting eco_hold_margin 0.05]

proc changed_cells {positions} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $positions $name] &&
        [dict get $positions $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
      continue
    }
    lappend changed $inst
  }
  return $changed
}

set touched [changed_cells $positions]
set eco_unplaced $touched
puts "eco: [llength $touched] cells added or resized"

if {[llength $touched] > 0} {
  if {$design eq "weever_demod"} {
    # At the top, decap fills half of the free row space, so the legalizer found room only far away: the
    # test_mode buffer 585 um off, and two resized cells 226 and 239 um off (run t10). Each cell that the
    # ECO adds or resizes therefore takes room cleared in its own row or a row beside it, decap taken out,
    # within 20 um of where repair put it. A resize with no such room is undone; an added cell with none,
    # or any cell that lands further away, stops the stage.
    set undone 0
    foreach inst $touched {
      set name [$inst getName]
      set resized [dict exists $positions $name]
      lassign [$inst getLocation] want_x want_y
      if {$resized} {
        lassign [lindex [dict get $positions $name] 0] want_x want_y
      }
      set placed [eco_place_near $inst $want_x $want_y 20.0]
      if {$placed ne ""} {
        lassign $placed distance cleared
        puts [format "eco: %s %s (%s) at %.2f %.2f, %.2f um from where repair put it, %d decap cells cleared" \
          [expr {$resized ? "kept" : "added"}] $name [[$inst getMaster] getName] \
          [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]] \
          [ord::dbu_to_microns $distance] $cleared]
      } elseif {$resized} {
        lassign [dict get $positions $name] location master orient
        puts "eco: undone $name ([[$inst getMaster] getName] back to $master), no room within 20 um"
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        incr undone
      } else {
        error "eco: no room within 20 um for the added cell $name at\
          [ord::dbu_to_microns $want_x] [ord::dbu_to_microns $want_y]"
      }
    }
    puts "eco: $undone resizes undone for lack of room within 20 um"
    check_placement
  } else {
    # Unchanged cells are locked around the legalization, so only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $touched $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement -max_displacement {1000 1000}
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }

  # Every net on a cell that was added, resized or moved loses its wires.
  set touched [changed_cells $positions]
  puts "eco: [llength $touched] cells added, resized or moved"
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $nets] nets to route again"
  # The incremental reroute of the top's 253 nets stopped on GRT-0232 after 25 minutes of maze routing
  # (run t08), so it keeps its overflow, which the report lists, and the detailed router resolves it.
  global_route -end_incremental -allow_congestion -congestion_report_file $out/eco_congestion.rpt
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement

  eco_detailed_route $out/eco_drc.rpt

  # Rerouted nets can break an antenna rule again, so the routing stage's rounds are repeated. At the top
  # the first round's reroute stopped on DRT-0206 (checkConnectivity on pclk), so the top keeps its
  # first route, and its antenna nets are reported.
  set rounds [expr {$design eq "sova_partition" ? 3 : 0}]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[check_antennas -report_file $out/eco_antennas_$round.rpt] == 0} break
    remove_fillers
    repair_routed_antennas
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  }
  check_antennas -report_file $out/eco_antennas.rpt
} else {
  global_route -end_incremental
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}

# The detailed route's keep-outs beside the copied pin wires (flow/pin_wires.tcl, KEEP-OUTS) hold while the
# ECO reroutes the nets that it changed, since lp12's ECO put a net with a new hold buffer, bus_data[23],
# beside scan_in[3]'s copied wire for 177 um, where the detailed route had kept the track empty (22 fF
# against 4 fF of coupling in release 1.3, 0.2 ns of setup lost through the pin). The layout keeps no
# blockage: flows without keep-outs have none, and every one goes here.
if {[llength [setting pin_wire_keepout_layers {}]]} {
  source flow/pin_wires.tcl
  pin_wire_keepouts_remove [[ord::get_db_block] getObstructions]
}

write_db $out/eco.odb
