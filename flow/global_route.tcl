source flow/setup.tcl
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ROUTING RESOURCES
# Metal2 carries most pin access, so it keeps the largest reserve. The partition stops at Metal5 and the
# top reaches TopMetal1.
if {$design eq "sova_partition"} {
  set top_layer Metal5
} else {
  set top_layer TopMetal1
}
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_layer 0.15

# BOUNDARY DIODES
# An abstract carries no antenna figures, so every input of a partition gets a diode at its first gate.
proc add_diode {iterm name} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create $::block $master $name]
  set box [[$iterm getInst] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  # A pin net that the flow keeps as it is takes its diode all the same.
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
}
set diodes 0
if {$design eq "sova_partition"} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        add_diode $iterm "port_diode_$diodes"
        incr diodes
      }
    }
  }
}

# At the top, every gate that a partition drives gets one too.
if {$design eq "weever_demod"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sova_partition"} continue
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
      foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sova_partition"} {
          add_diode $iterm "partition_diode_$diodes"
          incr diodes
        }
      }
    }
  }
}

# So does the first gate of each top input whose pin is over 200 um away, since the north pins' wires
# run down the channel between the partitions (run t05: a ratio of 859 on apb_pwdata[17]).
if {$design eq "weever_demod"} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} continue
    set pin_box [$bterm getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      if {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin]) > [ord::microns_to_dbu 200]} {
        add_diode $iterm "port_diode_$diodes"
        incr diodes
      }
    }
  }
}
puts "boundary diodes: $diodes"

# Where the settings name a table of another layout's pin wires, each port's diode takes the place of the
# nearest diode on the port's net there, and is fixed before legalization, so that no other cell keeps that
# place and the port's net can take that layout's wire (lp10: cfg_wdata[2], cfg_wdata[3] and smp_bus_data[25]
# kept their own wires, because other cells stood where their diodes had been).
if {$design eq "sova_partition" && [setting pin_wire_diodes 0]} {
  set places {}
  set table [open [setting pin_wires ""]]
  foreach line [split [read $table] \n] {
    if {[lindex $line 0] ne "wire" || [lindex $line 2] != 0} continue
    dict set places [lindex $line 1] [lsearch -all -inline -index 0 [lindex $line 3] sg13g2_antennanp]
  }
  close $table
  set fixed 0
  set blocked_count 0
  foreach bterm [$block getBTerms] {
    if {![dict exists $places [$bterm getName]]} continue
    set free [dict get $places [$bterm getName]]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![string match port_diode_* [$inst getName]] || ![llength $free]} continue
      lassign [$inst getLocation] x y
      set best 0
      set best_distance ""
      set index 0
      foreach pin $free {
        set distance [expr {abs([lindex $pin 2] - $x) + abs([lindex $pin 3] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $free $best] - - x y orient
      set free [lreplace $free $best $best]
      # A place that a fixed cell overlaps here is left to legalization.
      set x1 [expr {$x + [[$inst getMaster] getWidth]}]
      set y1 [expr {$y + [[$inst getMaster] getHeight]}]
      set blocked 0
      foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isFixed]} continue
        set box [$other getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        incr blocked_count
        continue
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "boundary diodes: $fixed fixed at the places of [setting pin_wires {}], $blocked_count left where fixed\
    cells stand"
}

# Repair buffers on wires across a partition can land far from a row, so legalization may move a cell
# up to 1 mm, as after placement.
detailed_placement -max_displacement {1000 1000}
global_connect

# CLOCK RULES
# At the top, repair's incremental reroute of a gated clock's root stopped on GRT-0183 (heap underflow,
# run t08), so the tree's root nets route without their double-spacing rule there.
if {$design eq "weever_demod"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "clock nets without their non-default rule: $cleared"
}

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
apply_port_budgets
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
repair_design
# At the top, setup repair strings chains of rebuffer cells, and removing them here crashes the global
# router (GlobalRouter::removeNet, run t06), so the top repairs without buffering at this stage. Its
# buffering was done after the clock tree.
if {$design eq "weever_demod"} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
} else {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
}
# At the top, a margin of 0.15 ns put 190 delay cells for output hold that already met by +0.057 ns into
# the east end's 45 um strip, and the incremental reroute then ran for 40 minutes without an end (run
# t10). The top keeps the ECO's margin here.
repair_hold [expr {$design eq "weever_demod" ? 0.05 : 0.15}]
global_route -start_incremental
move_off_macros
detailed_placement -max_displacement {1000 1000}
global_route -end_incremental -congestion_report_file $out/grt_congestion_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $out/grt_antennas.rpt
global_connect

# REPORTS
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $out/grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $out/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/grt_electrical.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_guides $out/route.guide
write_db $out/grt.odb
