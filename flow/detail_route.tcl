source flow/setup.tcl
# The pin wires' copy and route run in a session of their own, which the first starts (PIN WIRES below).
set pin_wire_session [info exists ::env(PIN_WIRE_SESSION)]
read_db [expr {$pin_wire_session ? "$out/routed_first.odb" : "$out/grt.odb"}]
set block [ord::get_db_block]
if {$design eq "sova_partition"} {
  set top_layer Metal5
} else {
  set top_layer TopMetal1
}
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer

proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend found $iterm
    }
  }
  return $found
}
proc chain_nets {bterm} {
  set net [$bterm getNet]
  set nets {}
  while {$net ne "NULL"} {
    lappend nets $net
    if {[$bterm getIoType] eq "INPUT"} {
      set next [chain_loads $net]
      if {[llength $next] != 1} break
      set inst [[lindex $next 0] getInst]
      if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]
          && ![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
      set net [[$inst findITerm X] getNet]
    } else {
      set from [net_driver $net]
      if {$from eq ""} break
      set inst [$from getInst]
      if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]
          && ![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
      set net [[$inst findITerm A] getNet]
    }
  }
  return $nets
}
if {!$pin_wire_session} {

  # DECAP
  # Decap cells go in ahead of the router, which then keeps its wires clear of them, and take half of the
  # free row space, where the IR drop is worst. The other half is left to antenna diodes and ECO cells.
  # They are locked, so that removing fill or legalizing later leaves them in place. Their capacitance at
  # the typical corner is from scripts/decap_capacitance.sh.
  set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set decap_master [[ord::get_db] findMaster sg13g2_decap_8]
  set decap_target [expr {0.5 * ($row_area - $cell_area) / ([$decap_master getWidth] * [$decap_master getHeight]) \
    * [lindex $decap_cells 1]}]
  set_pdnsim_net_voltage -net VDD -voltage 1.08
  analyze_power_grid -net VDD -corner slow
  insert_decap -target_cap $decap_target -cells $decap_cells
  set decaps 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      incr decaps
    }
  }
  puts "decap: $decaps cells, [format %.1f $decap_target] pF asked"
  # The placer keeps the rows it read before the decap went in until it reads the database again, and
  # filler placement would then fill over the decap (81,419 overlaps), so the placement is checked first.
  check_placement

  # FILLER
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  check_placement
  global_connect

  # PIN GUIDES
  # Where the design's settings name a table of another layout's pin guides, each net of a port's pin chain,
  # from the port inward through the single-load delay cells and buffers, routes within that layout's
  # global route guides, so that the pins' wires keep their length and layers. A net whose pins the copied
  # guides do not all cover keeps its own.
  proc covered {box guides} {
    foreach guide $guides {
      lassign $guide layer via x_min y_min x_max y_max
      if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
        return 1
      }
    }
    return 0
  }
  set guide_file [setting pin_guides ""]
  if {$guide_file ne ""} {
    set tech [[ord::get_db] getTech]
    set table [open $guide_file]
    set copied {}
    foreach line [split [read $table] \n] {
      if {[lindex $line 0] eq "guides"} {
        dict set copied [lindex $line 1] [lindex $line 2] [lindex $line 3]
      }
    }
    close $table
    set replaced 0
    set kept {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {[$bterm getSigType] ne "SIGNAL" || $port eq "clk" || [$bterm getNet] eq "NULL"} continue
      set index 0
      foreach net [chain_nets $bterm] {
        if {![dict exists $copied $port $index] || ![llength [dict get $copied $port $index]]} {
          lappend kept "$port/$index"
          incr index
          continue
        }
        set guides [dict get $copied $port $index]
        set boxes {}
        foreach iterm [$net getITerms] {
          lappend boxes [$iterm getBBox]
        }
        foreach other [$net getBTerms] {
          lappend boxes [$other getBBox]
        }
        set whole 1
        foreach box $boxes {
          if {![covered $box $guides]} {
            set whole 0
          }
        }
        if {!$whole} {
          lappend kept "$port/$index"
          incr index
          continue
        }
        foreach guide [$net getGuides] {
          odb::dbGuide_destroy $guide
        }
        foreach guide $guides {
          lassign $guide layer via x_min y_min x_max y_max congested jumper term
          set via_layer [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}]
          set new [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
            [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
          $new setIsJumper $jumper
          $new setIsConnectedToTerm $term
        }
        incr replaced
        incr index
      }
    }
    puts "pin guides: $replaced nets route within $guide_file, [llength $kept] keep their own\
      ([join [lrange $kept 0 9] {, }])"
  }

  # DETAILED ROUTE
  detailed_route \
    -output_drc $out/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

  # PIN WIRES
  # Where the design's settings name a table of another layout's pin wires, each net of a port's pin chain
  # whose pins are that layout's takes its wire, the nets within spacing of it lose theirs, and the router
  # routes them again around it (flow/pin_wires.tcl). The guides bound the route but not its track or its
  # neighbours, which left smp_bus_data[16]'s pin net at 127 fF against 85 fF (lp9). The copy and the
  # route run in a second session, from the database that this one writes: routed again in the session that
  # routed first, 154 of 250 copied wires changed (lp10's first run), and 16 of 230 in a session of their
  # own (a trial on lp9's routed database).
  set wire_file [setting pin_wires ""]
  if {$wire_file ne ""} {
    write_db $out/routed_first.odb
    exec env PIN_WIRE_SESSION=1 openroad -no_init -no_splash -exit flow/detail_route.tcl >@stdout 2>@stderr
    exit
  }
} else {
  source flow/pin_wires.tcl
  remove_fillers
  set copied_wires [copy_pin_wires [setting pin_wires ""] chain_nets]
  # Where the settings name layers for it, the tracks beside the copied wires' straight runs of 10 um or
  # more on those layers stay empty while the nets around them are routed again, but for 1 um at each end,
  # in pieces of 4 um, where the table's layout had no other wire (flow/pin_wires.tcl, KEEP-OUTS).
  set keepouts {}
  if {[llength [setting pin_wire_keepout_layers {}]]} {
    set keepouts [pin_wire_keepouts $copied_wires [setting pin_wire_keepout_layers {}] 10000 1000 4000 \
      [setting pin_wires ""]]
  }
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route \
    -output_drc $out/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  pin_wires_kept $copied_wires
}

# ANTENNAS
# Each repair reroutes the nets that it touched.
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $out/route_antennas_$round.rpt] == 0} break
  remove_fillers
  repair_routed_antennas
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route \
    -output_drc $out/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
}
check_antennas -report_file $out/route_antennas.rpt
# The keep-outs stay in the routed database for the ECO's routes, which take them out (flow/eco.tcl).

write_db $out/routed.odb
