source build/kit/kit.tcl
set design $::env(DESIGN)
set out $::env(OUT)
set_thread_count $::env(THREADS)

# FLOW SETTINGS
# A design file's flow settings override the defaults below, which are those of the partition and top.
set flow_settings {}
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
proc setting {name default} {
  if {[dict exists $::flow_settings $name]} {
    return [dict get $::flow_settings $name]
  }
  return $default
}

# TIMING VIEWS
# Both corners carry the SRAMs' own Liberty, so repair sees the macros at each.
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $kit_cell_lib($corner)
  foreach macro $kit_macros {
    read_liberty -corner $corner $kit_macro_lib($macro,$corner)
  }
}

# PARTITION VIEWS
# The top times the partition by its views, one corner each, from the routed partition or, for a quick
# check of the top's floorplan, from the placed one.
set partition_views $::env(PARTITION_VIEWS)
set partition_lef $partition_views/sova_partition.lef
if {$design eq "weever_demod"} {
  foreach corner {slow fast} {
    read_liberty -corner $corner $partition_views/sova_partition_$corner.lib
  }
}

# A constraint that names nothing stops the stage, rather than leaving a path unconstrained. The test
# controls stay free in the flow.
proc read_constraints {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

  # The top's estimates take the capacitance per um of each layer that a fit against sign-off's extraction
  # of the routed top gave (scripts/rc_correlation.py on run t06e: Metal5 0.19 fF/um where the platform
  # has 0.086, Metal2 and Metal3 below it), times 1.12 at the slow corner and 0.88 at the fast one, as
  # sign-off scales its extraction. Resistance stays the platform's. Placement, which knows no layers,
  # takes the fit's mean over the routed length (0.171 fF/um).
  if {$::design eq "weever_demod"} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
      foreach {layer resistance capacitance} {
        Metal2 2.53519E-03 1.384E-04 Metal3 1.54329E-03 1.628E-04 Metal4 6.31424E-04 1.719E-04
        Metal5 6.84051E-04 1.905E-04 TopMetal1 1.28049E-05 1.139E-04
      } {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
          -capacitance [expr {$scale * $capacitance}]
      }
      set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {$scale * 1.707E-04}]
    }
    # The platform gives each via 2 ohm; the technology LEF, which extraction reads, and the fit give 20.
    foreach {via resistance} {Via1 2.0E-2 Via2 2.0E-2 Via3 2.0E-2 Via4 2.0E-2 TopVia1 4.0E-3 TopVia2 2.2E-3} {
      set_layer_rc -via $via -resistance $resistance
    }
  }
  set ::flow_test_controls_free 1
  # The port budgets' reference pin in force is the one that this reading picks.
  array unset ::clock_arrival::chosen
  utl::teeStringBegin
  read_sdc flow/sdc/${::design}_func.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {not found} $messages]} {
    error "flow/sdc/${::design}_func.sdc names an object that does not exist"
  }
}

# PORT BUDGETS
# Where the design's settings name ports and a table of another layout's slacks through them, each of those
# input ports gets a later input arrival, by that layout's slack less a margin, so that repair takes any
# loss beyond the margin as a miss. The port budgets follow each layout's own mean clock arrival; the new
# tree's mean stays within the latency window of the old one's, and lp8's, once extracted, was 0.055 ns
# earlier, which makes the top see a little more loss on an input than the partition does. The estimate
# before extraction runs about 0.2 ns high (lp9), so no shift is counted, and the margin allows for it.
# Called once the tree is built and the constraints are read.
proc apply_port_budgets {} {
  set ports [setting port_budgets {}]
  if {![llength $ports]} {
    return
  }
  set table_file [setting port_budget_table ""]
  set margin [setting port_budget_margin 0.05]
  set table [open $table_file]
  set slacks {}
  foreach line [split [read $table] \n] {
    if {[lindex $line 0] eq "slack"} {
      dict set slacks [lindex $line 1] [lindex $line 2]
    }
  }
  close $table
  # The reference pin stays the one that the constraints named, since OpenSTA can't swap it.
  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1 || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
    error "port budgets: the constraints name [llength $chosen] reference pins of a built tree, not 1"
  }
  set reference $::clock_arrival::chosen([lindex $chosen 0])
  set outside [list -clock clk -reference_pin $reference]
  # Arrivals are read only once timing is up to date.
  sta::worst_slack_cmd max
  foreach port $ports {
    if {![dict exists $slacks $port]} {
      error "port budgets: $table_file gives no slack for $port"
    }
    set object [get_ports $port]
    if {[get_property $object direction] ne "input"} {
      error "port budgets: $port is not an input"
    }
    # The delay in force is the port's arrival less its reference pin's, both at the slow corner.
    set delay [expr {[get_property [sta::get_port_pin_error port $object] arrival_max_rise]
                     - [get_property $reference arrival_max_rise]}]
    if {![string is double -strict $delay] || abs($delay) > 1e3} {
      error "port budgets: no arrival at $port or its reference pin"
    }
    set extra [expr {[dict get $slacks $port] - $margin}]
    if {$extra > 0} {
      set_input_delay {*}$outside -max [expr {$delay + $extra}] $object
    }
    puts [format "port budget: %s input delay %.3f + %.3f ns (slack %.3f, margin %.3f)" \
      $port $delay [expr {max($extra, 0)}] [dict get $slacks $port] $margin]
  }
}

# ANTENNAS ON ROUTED NETS
# One round of diode repair. A net that the flow keeps as it is, such as a pin chain's, takes its diode all
# the same (lp9: ODB-0373 on a pin net routed within release 1.3's guides).
proc repair_routed_antennas {} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept $net
    }
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  foreach net $kept {
    $net setDoNotTouch 1
  }
}

# REPAIR CELLS OVER MACROS
# Repair at global route buffers long wires along their routes, and a route that crosses a partition on
# TopMetal1 puts its buffers over the partition, where no row lies and legalization may fail (run t07:
# DPL-0036 on wire34258). Each placed standard cell whose centre lies over a macro or its 6 um halo moves
# straight out to the nearest edge that stays in the core, so that it lands in the channel or spine
# beside the route.
proc move_off_macros {} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu 6.0]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {$cx <= $x0 || $cx >= $x1 || $cy <= $y0 || $cy >= $y1} continue
      # Candidate lower-left corners just outside each edge, nearest first, inside the core.
      set candidates [list \
        [list [expr {$cx - $x0}] [expr {$x0 - $width}] [$box yMin]] \
        [list [expr {$x1 - $cx}] $x1 [$box yMin]] \
        [list [expr {$cy - $y0}] [$box xMin] [expr {$y0 - $height}]] \
        [list [expr {$y1 - $cy}] [$box xMin] $y1]]
      set target ""
      foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y
        if {$x >= [$core xMin] && $x + $width <= [$core xMax] && $y >= [$core yMin] && $y + $height <= [$core yMax]} {
          set target [list $x $y]
          break
        }
      }
      if {$target eq ""} {
        error "[$inst getName] lies over a macro with no edge inside the core"
      }
      $inst setLocation {*}$target
      lappend moved [$inst getName]
      break
    }
  }
  puts "cells moved off macros: [llength $moved][expr {[llength $moved] > 0 ? " ([join [lrange $moved 0 9] {, }])" : ""}]"
  return [llength $moved]
}

# The pin that drives net, or "" (of several, the last).
proc net_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  return $driver
}

# PIN CELL TABLE
# The lines of one kind (register, successor) in a table of another layout's pin cells
# (scripts/pin_cells.tcl).
proc pin_cell_lines {table_file kind} {
  set table [open $table_file]
  set lines {}
  foreach line [split [read $table] \n] {
    if {[lindex $line 0] eq $kind} {
      lappend lines $line
    }
  }
  close $table
  return $lines
}

# HOLD REPAIR
# Hold repair stops (RSZ-3009, insert_buffer failed) where the only load that it could delay on a violating
# path is a kept (dont_touch) cell: lp11's first run stopped at global route on scan_out[4], whose register
# drives release 1.3's port buffer, kept, and other logic on the same net. Where the settings name pin
# cells, each output port that a register reaches through kept cells alone is left out of hold repair, by
# a false path for hold to the port that holds while repair runs and is taken out after it: repair could
# change nothing on such a path but the register's output net, which also carries the register's other
# loads. Sign-off and the flow's reports time these ports' hold as before. Keeping the nets that drive kept
# cells instead (lp11) moved the hold cells of the output registers' other loads behind their placement
# buffers, 100 um and more away, and scan_out[2] and scan_out[3] lost 0.15 and 0.12 ns of setup.
proc repair_hold {margin} {
  set ports {}
  if {[setting pin_cells ""] ne ""} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
      set net [$bterm getNet]
      set kept 0
      while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
          set kept 1
          break
        }
        if {![$inst isDoNotTouch] || [$inst findITerm A] eq "NULL"} break
        set net [[$inst findITerm A] getNet]
      }
      if {$kept} {
        lappend ports [$bterm getName]
      }
    }
    foreach port $ports {
      set_false_path -hold -to [get_ports $port]
    }
    puts "hold repair: [llength $ports] output ports behind kept cells alone left out ([join [lrange $ports 0 9] {, }])"
  }
  repair_timing -hold -hold_margin $margin
  foreach port $ports {
    unset_path_exceptions -hold -to [get_ports $port]
  }
}
