source flow/setup.tcl
read_db $out/routed.odb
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
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
# Unchanged cells are locked, so only new and resized cells move. Their nets lose their wires and are
# routed again. On a routed database the resizer's changes crash the global router's net tracking
# (GRT addDirtyNet) unless it follows them from the start, and then buffer moves find no global routes
# (RSZ-0074) and buffer removal crashes, so setup repair only sizes gates up.
set positions {}
foreach inst [$block getInsts] {
  dict set positions [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# The partition's ports sit at its edge registers and its paths keep their margin, so only the top
# takes these repairs.
proc reach {net driver} {
  set driver_box [$driver getBBox]
  set reach 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set reach [expr {max($reach, abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin]))}]
  }
  return $reach
}

if {$design eq "weever_demod"} {
  # PORT BUFFERS
  # Placement legalizes the north pins' buffers up to 800 um below their pins, after the step that sizes
  # them had measured them beside the pins (run t06: apb_prdata buffers at 1,172 fF against 300), so a
  # port buffer that is still weak and far from its pin is sized up here.
  set port_buffer [[ord::get_db] findMaster sg13g2_buf_8]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    set pin_box [$bterm getBBox]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} continue
      set box [$inst getBBox]
      if {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin]) > [ord::microns_to_dbu 200]} {
        $inst swapMaster $port_buffer
        puts "eco: [$inst getName] sized for the wire to [$bterm getName]"
      }
    }
  }

  # TEST MODE
  # buffer_ports skips an input under case analysis, so test_mode reaches its 48 loads straight from the
  # pin (run t08: 4.67 ns of slew at global route). A buf_16 at the loads' centre drives them, and a diode
  # beside it guards the long wire from the pin, which has no other gate.
  set net [[$block findBTerm test_mode] getNet]
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + [$box xMin]}]
    set y [expr {$y + [$box yMin]}]
    incr loads
  }
  if {$loads == 0} {
    error "test_mode has no load"
  }
  set location [list [ord::dbu_to_microns [expr {$x / $loads}]] [ord::dbu_to_microns [expr {$y / $loads}]]]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets test_mode] -location $location \
    -buffer_name eco_test_mode -net_name eco_test_mode_net
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] eco_test_mode_diode]
  $diode setLocation {*}[lmap value $location {ord::microns_to_dbu $value}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts "eco: eco_test_mode drives the $loads loads of test_mode from $location"

  # WEAK DRIVERS
  # A gate of the smallest sizes that drives a wire of over 100 um, on a path within 0.3 ns of failing, gets
  # a buffer beside it (run t06: an a221oi_1, which has no larger size, took 1.25 ns into 60 fF of wire).
  set weak {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_.*_[12]$} $master] || [string match sg13g2_buf_* $master]} continue
    if {[reach $net $driver] <= [ord::microns_to_dbu 100]} continue
    set pins [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {[llength $pins] != 1 || [get_property $pins slack_max] >= 0.3} continue
    set box [$driver getBBox]
    dict set weak [$net getName] [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }

  # A RAM output pin allows 64 fF, so a RAM output with a wire of over 100 um gets a buffer beside the pin
  # as well (run t06: 70 fF on a reorder RAM's B_DOUT[2]).
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach driver [$inst getITerms] {
      set net [$driver getNet]
      if {![$driver isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[reach $net $driver] > [ord::microns_to_dbu 100]} {
        set box [$driver getBBox]
        dict set weak [$net getName] [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      }
    }
  }

  set index 0
  dict for {name location} $weak {
    set nets [get_nets -quiet $name]
    if {[llength $nets] != 1} {
      puts "eco: no buffer on $name, which the timer does not find by that name"
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net $nets -location $location \
      -buffer_name eco_drive_$index -net_name eco_drive_net_$index
    puts "eco: eco_drive_$index on $name at $location"
    incr index
  }
}

repair_timing -setup -setup_margin 0.02 -repair_tns 100 -sequence sizeup
repair_timing -hold -hold_margin 0.05

proc changed_cells {positions} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $positions $name] &&
        [dict get $positions $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    lappend changed $inst
  }
  return $changed
}

set touched [changed_cells $positions]
puts "eco: [llength $touched] cells added or resized"

if {[llength $touched] > 0} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $touched $inst] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {1000 1000}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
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
  global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

  # Rerouted nets can break an antenna rule again, so the routing stage's rounds are repeated. At the top
  # the first round's reroute stopped on DRT-0206 (checkConnectivity on pclk), so the top keeps its
  # first route, and its antenna nets are reported.
  set rounds [expr {$design eq "sova_partition" ? 3 : 0}]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[check_antennas -report_file $out/eco_antennas_$round.rpt] == 0} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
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

write_db $out/eco.odb
