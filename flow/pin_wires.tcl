# PIN WIRES
# Copies another layout's routed wires onto the nets of this layout's pin chains where their pins are the
# same, so that the wires from the pins to the first registers keep that layout's length, layers, tracks
# and neighbours' distance as well as its cells. The table comes from scripts/pin_cells.tcl (WIRES): for
# each port and each net of its chain, from the port's own net (0) inward, the net's pins (master, pin,
# location and orientation of each cell, and the port) and its wire, op by op.
#
# copy_pin_wires copies each wire whose net has exactly the table's pins, then takes the wires off every
# other net that comes within spacing of a copied shape, so that the router routes those nets anew around
# the copied wires. It returns the copied nets, each with a digest of its shapes for pin_wires_kept.

# The router's patches (RECT) are not among the path iterator's shapes, so they count neither here nor in
# pin_wires_kept.
proc pin_wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [[$via getBottomLayer] getName] {*}$box] [list [[$via getTopLayer] getName] {*}$box]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
      }
    }
  }
  return $shapes
}

proc pin_wire_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins [list [[$inst getMaster] getName] [[$iterm getMTerm] getName] $x $y [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list port [$bterm getName]]
  }
  return [lsort $pins]
}

# Writes ops onto net's new wire. Returns "" or the reason that it could not.
proc pin_wire_encode {net ops} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  # Every op's objects are looked up first, so that a wire is written whole or not at all.
  foreach op $ops {
    switch -- [lindex $op 0] {
      path - short - virtual {
        if {[$tech findLayer [lindex $op [expr {[lindex $op 0] eq "path" ? 1 : 2}]]] eq "NULL"} {
          return "no layer in $op"
        }
      }
      via {
        if {[$block findVia [lindex $op 2]] eq "NULL"} {
          return "no block via [lindex $op 2]"
        }
      }
      tech_via {
        if {[$tech findVia [lindex $op 2]] eq "NULL"} {
          return "no via [lindex $op 2]"
        }
      }
      iterm - bterm {
        return "a wire that names its pins"
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  foreach op $ops {
    set args [lrange $op 1 end]
    switch -- [lindex $op 0] {
      path {
        lassign $args layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $args value type
        $encoder newPath [dict get $ids $value] $type
      }
      short {
        lassign $args value layer type
        $encoder newPathShort [dict get $ids $value] [$tech findLayer $layer] $type
      }
      virtual {
        lassign $args value layer type
        $encoder newPathVirtualWire [dict get $ids $value] [$tech findLayer $layer] $type
      }
      point {
        lassign $args id x y
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $args id x y ext
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      via {
        lassign $args id name
        dict set ids $id [$encoder addVia [$block findVia $name]]
      }
      tech_via {
        lassign $args id name
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        $encoder addRect {*}$args
      }
    }
  }
  $encoder end
  return ""
}

# A diode on net at pin's master, place and orientation, or "" where a cell other than decap or fill
# stands there.
proc pin_wire_diode {net pin} {
  set block [ord::get_db_block]
  lassign $pin master_name mterm x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $x1 || [$box xMax] <= $x || [$box yMin] >= $y1 || [$box yMax] <= $y} continue
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      return ""
    }
  }
  set inst [odb::dbInst_create $block $master "pin_wire_diode_[incr ::pin_wire_diodes]"]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $mterm] connect $net
  return $inst
}
set ::pin_wire_diodes 0

# The cell on net that pin (master, pin, x, y, orientation) names, or "".
proc pin_wire_inst {net pin} {
  lassign $pin master_name mterm x y orient
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $master_name && [[$iterm getMTerm] getName] eq $mterm &&
        [$inst getLocation] eq [list $x $y] && [$inst getOrient] eq $orient} {
      return $inst
    }
  }
  return ""
}

# Whether inst could stand at pin's place and orientation with no cell under it but itself, decap, fill
# or a cell that moving (a dict of cells) names.
proc pin_wire_free {inst pin {moving {}}} {
  lassign $pin master_name mterm x y orient
  set master [$inst getMaster]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || [dict exists $moving $other]} continue
    set box [$other getBBox]
    if {[$box xMin] >= $x1 || [$box xMax] <= $x || [$box yMin] >= $y1 || [$box yMax] <= $y} continue
    set name [[$other getMaster] getName]
    if {![string match sg13g2_decap_* $name] && ![string match sg13g2_fill_* $name]} {
      return 0
    }
  }
  return 1
}

# Takes out the decap and fill cells under inst; returns how many decap cells went.
proc pin_wire_clear {inst} {
  set box [$inst getBBox]
  set decaps 0
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst} continue
    set name [[$other getMaster] getName]
    if {![string match sg13g2_decap_* $name] && ![string match sg13g2_fill_* $name]} continue
    set b [$other getBBox]
    if {[$b xMin] >= [$box xMax] || [$b xMax] <= [$box xMin] || [$b yMin] >= [$box yMax] || [$b yMax] <= [$box yMin]} continue
    if {[string match sg13g2_decap_* $name]} {
      incr decaps
    }
    odb::dbInst_destroy $other
  }
  return $decaps
}

# Each chain net that the table names, as {port index net pins ops}.
proc pin_wire_entries {copied_table chain_proc} {
  set entries {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $port eq "clk" || [$bterm getNet] eq "NULL"} continue
    set index 0
    foreach net [$chain_proc $bterm] {
      if {[dict exists $copied_table $port $index]} {
        lappend entries [list $port $index $net {*}[dict get $copied_table $port $index]]
      }
      incr index
    }
  }
  return $entries
}

# The pins that the table names and the net lacks, and those that the net has beyond them.
proc pin_wire_difference {mine pins} {
  list [lmap pin $pins {expr {$pin in $mine ? [continue] : $pin}}] [lmap pin $mine {expr {$pin in $pins ? [continue] : $pin}}]
}

# Boxes by layer in square bins: pin_wire_bin_add files a box under each bin that it touches, and
# pin_wire_bin_hit tells whether a box overlaps any box filed under its layer.
proc pin_wire_bin_add {varname layer box bin} {
  upvar $varname bins
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend bins $layer,$bx,$by $box
    }
  }
}
proc pin_wire_bin_hit {bins layer box bin} {
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins $layer,$bx,$by]} continue
      foreach other [dict get $bins $layer,$bx,$by] {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          return 1
        }
      }
    }
  }
  return 0
}

proc copy_pin_wires {table_file chain_proc} {
  set block [ord::get_db_block]
  set table [open $table_file]
  set copied_table {}
  foreach line [split [read $table] \n] {
    if {[lindex $line 0] eq "wire"} {
      dict set copied_table [lindex $line 1] [lindex $line 2] [lrange $line 3 4]
    }
  }
  close $table

  # DIODES
  # This layout's own diodes on a chain net may stand elsewhere than the other layout's. Where a net's
  # pins differ by its diodes alone, as many as the other layout had, each moves to that layout's place.
  # The moves are made together, so that a diode may take a place that another one leaves; a move whose
  # place holds any other cell but decap or fill is dropped, until the rest stand clear.
  set entries [pin_wire_entries $copied_table $chain_proc]
  set moves {}
  foreach entry $entries {
    lassign $entry port index net pins ops
    lassign [pin_wire_difference [pin_wire_pins $net] $pins] missing extra
    if {[llength $ops] && [llength $extra] && [llength $extra] == [llength $missing] &&
        [llength [lsearch -all -inline -not -index 0 [concat $extra $missing] sg13g2_antennanp]] == 0} {
      set net_moves {}
      foreach pin $extra want $missing {
        set inst [pin_wire_inst $net $pin]
        if {$inst eq ""} {
          set net_moves {}
          break
        }
        lappend net_moves [list $inst $want]
      }
      if {[llength $net_moves]} {
        dict set moves [$net getName] $net_moves
      }
    }
  }
  while {1} {
    set moving {}
    dict for {name net_moves} $moves {
      foreach move $net_moves {
        dict set moving [lindex $move 0] 1
      }
    }
    set dropped {}
    dict for {name net_moves} $moves {
      foreach move $net_moves {
        if {![pin_wire_free {*}$move $moving]} {
          lappend dropped $name
          break
        }
      }
    }
    if {![llength $dropped]} break
    foreach name $dropped {
      dict unset moves $name
    }
  }
  set moved 0
  set decaps 0
  dict for {name net_moves} $moves {
    foreach move $net_moves {
      lassign $move inst want
      lassign $want master_name mterm x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      incr moved
    }
  }
  dict for {name net_moves} $moves {
    foreach move $net_moves {
      incr decaps [pin_wire_clear [lindex $move 0]]
    }
  }

  set copied {}
  set other_pins 0
  set refused {}
  set diodes 0
  foreach entry $entries {
    lassign $entry port index net pins ops
    # The other layout's antenna repair may have added diodes to the net that this one, routed afresh,
    # has not (yet): each is placed as it was there, where no cell but decap or fill stands.
    set mine [pin_wire_pins $net]
    lassign [pin_wire_difference $mine $pins] missing extra
    if {[llength $ops] && ![llength $extra] && [llength $missing] &&
        [llength [lsearch -all -inline -not -index 0 $missing sg13g2_antennanp]] == 0} {
      set placed {}
      foreach pin $missing {
        set diode [pin_wire_diode $net $pin]
        if {$diode eq ""} {
          foreach inst $placed {
            odb::dbInst_destroy $inst
          }
          set placed {}
          break
        }
        lappend placed $diode
      }
      if {[llength $placed]} {
        incr diodes [llength $placed]
        foreach inst $placed {
          incr decaps [pin_wire_clear $inst]
        }
        set mine [pin_wire_pins $net]
      }
    }
    if {[llength $ops] && $mine eq $pins} {
      set reason [pin_wire_encode $net $ops]
      if {$reason eq ""} {
        dict set copied [$net getName] [pin_wire_shapes $net]
      } else {
        lappend refused "$port/$index: $reason"
      }
    } else {
      incr other_pins
    }
  }

  # Copied shapes by layer in bins of 10 um, each grown by 0.3 um, over Metal2 to Metal5's spacing.
  set bin 10000
  set grow 300
  set bins {}
  dict for {name shapes} $copied {
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      pin_wire_bin_add bins $layer [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] \
        [expr {$y1 + $grow}]] $bin
    }
  }
  set cleared {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $copied [$net getName]]} continue
    set hit 0
    foreach shape [pin_wire_shapes $net] {
      if {[pin_wire_bin_hit $bins [lindex $shape 0] [lrange $shape 1 4] $bin]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
  puts "pin wires: $diodes diodes added and $moved moved to their places in the table's layout, $decaps decap\
    cells taken out for them"
  puts "pin wires: [dict size $copied] nets take the wires of $table_file, $other_pins have other pins,\
    [llength $refused] refused ([join [lrange $refused 0 4] {, }]); [llength $cleared] other nets within\
    spacing lose their wires ([join [lrange $cleared 0 9] {, }])"
  return $copied
}

# The copied nets whose wire the router left as copied.
proc pin_wires_kept {copied} {
  set block [ord::get_db_block]
  set kept 0
  set changed {}
  dict for {name shapes} $copied {
    if {[lsort [pin_wire_shapes [$block findNet $name]]] eq [lsort $shapes]} {
      incr kept
    } else {
      lappend changed $name
    }
  }
  puts "pin wires: $kept of [dict size $copied] copied wires kept by the router, [llength $changed] changed\
    ([join [lrange $changed 0 9] {, }])"
  return $changed
}

# KEEP-OUTS
# A copied wire keeps the other layout's tracks but not its neighbours: the nets routed anew beside it may
# run along it for hundreds of microns (lp10: net742, behind cfg_wdata[3]'s port buffer, at 56 fF against
# 37 fF, 14 fF of it from one net beside it on Metal3 for most of its length). pin_wire_keepouts blocks the
# track on each side of every straight run of a copied wire on the given layers, in pieces, where no other
# shape, macro or blockage is within spacing, so that the nets routed around the copied wires take other
# tracks. The ends of each run stay open, for the vias there. It returns the blockages, which
# pin_wire_keepouts_remove takes out once the ECO's routes are made.
proc pin_wire_keepouts {copied layers min_run end_gap piece table_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  # Every shape on the layers but the copied wires', by layer in bins of 10 um.
  set bin 10000
  set taken {}
  # Each box is filed grown by its layer's spacing.
  proc pin_wire_keepout_bin {varname layer box bin grow} {
    upvar $varname taken
    lassign $box x0 y0 x1 y1
    pin_wire_bin_add taken $layer [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] \
      [expr {$y1 + $grow}]] $bin
  }
  set spacing {}
  foreach layer $layers {
    dict set spacing $layer [[$tech findLayer $layer] getSpacing]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          set layer [expr {[$sbox isVia] ? "" : [[$sbox getTechLayer] getName]}]
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set names [list $layer]
          }
          foreach name $names {
            if {$name in $layers} {
              pin_wire_keepout_bin taken $name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $bin \
                [dict get $spacing $name]
            }
          }
        }
      }
      continue
    }
    foreach shape [pin_wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer in $layers} {
        pin_wire_keepout_bin taken $layer [list $x0 $y0 $x1 $y1] $bin [dict get $spacing $layer]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in $layers} {
      pin_wire_keepout_bin taken $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $bin \
        [dict get $spacing $layer]
    }
  }
  # Where the table's layout had another net's wire beside a copied wire, the track stays open, so that a
  # copied wire keeps the neighbours that it had as well as it can (lp11, with every such track blocked:
  # smp_bus_data[22]'s copied net behind its port buffer read 55 fF against 84 fF there, and the pin's
  # hold slack fell by 0.11 ns).
  set table [open $table_file]
  set open_tracks 0
  foreach line [split [read $table] \n] {
    if {[lindex $line 0] ne "neighbour" || [lindex $line 1] ni $layers} continue
    pin_wire_bin_add taken [lindex $line 1] [lrange $line 2 5] $bin
    incr open_tracks
  }
  close $table
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] [expr {[$box xMax] + 1000}] \
        [expr {[$box yMax] + 1000}]]
    }
  }
  set keepouts {}
  set pieces 0
  set dropped 0
  dict for {name shapes} $copied {
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ni $layers} continue
      set tech_layer [$tech findLayer $layer]
      set width [$tech_layer getWidth]
      set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
      set pitch [expr {$horizontal ? [$tech_layer getPitchY] : [$tech_layer getPitchX]}]
      # A straight run along the layer's direction, at the layer's width.
      if {$horizontal ? ($y1 - $y0 != $width || $x1 - $x0 < $min_run) : ($x1 - $x0 != $width || $y1 - $y0 < $min_run)} continue
      set from [expr {($horizontal ? $x0 : $y0) + $end_gap}]
      set to [expr {($horizontal ? $x1 : $y1) - $end_gap}]
      set middle [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
      foreach side {-1 1} {
        set track [expr {$middle + $side * $pitch}]
        for {set start $from} {$start < $to} {incr start $piece} {
          set end [expr {min($start + $piece, $to)}]
          if {$horizontal} {
            set box [list $start [expr {$track - $width / 2}] $end [expr {$track + $width / 2}]]
          } else {
            set box [list [expr {$track - $width / 2}] $start [expr {$track + $width / 2}] $end]
          }
          lassign $box b0 c0 b1 c1
          set free [expr {![pin_wire_bin_hit $taken $layer $box $bin]}]
          foreach macro $macros {
            lassign $macro m0 n0 m1 n1
            if {$b0 < $m1 && $b1 > $m0 && $c0 < $n1 && $c1 > $n0} {
              set free 0
              break
            }
          }
          if {$free} {
            lappend keepouts [odb::dbObstruction_create $block $tech_layer {*}$box]
            incr pieces
          } else {
            incr dropped
          }
        }
      }
    }
  }
  puts "pin wires: $pieces keep-out pieces beside the copied wires on [join $layers {, }], $dropped left open\
    beside other shapes or the $open_tracks neighbours' wires of $table_file"
  return $keepouts
}

proc pin_wire_keepouts_remove {keepouts} {
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  puts "pin wires: [llength $keepouts] keep-out pieces taken out"
}
