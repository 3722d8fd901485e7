# Procedures that the ECO stages share: placement of a cell on free row beside a point, and the detailed
# routing passes of a database whose changed nets lost their wires.

# ECO PLACEMENT
# Places inst on the rows within max_um of (want_x, want_y): the nearest stretch that holds no cell but decap,
# on the site grid, in the row's orientation, and takes the decap there out. Cells placed here before count
# as taken. Returns the distance and the number of decap cells taken out, or "" where there is no room.
# Where candidates_var names a list of cells, only those are looked at, and the decap taken out leaves it.
proc eco_place_near {inst want_x want_y max_um {candidates_var ""}} {
  set block $::block
  set window [ord::microns_to_dbu $max_um]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set blocking {}
  set decaps {}
  if {$candidates_var ne ""} {
    upvar 1 $candidates_var candidates
  } else {
    set candidates [$block getInsts]
  }
  foreach other $candidates {
    if {$other eq $inst} continue
    set box [$other getBBox]
    if {[$box xMax] < $want_x - $window - $width || [$box xMin] > $want_x + $window + $width ||
        [$box yMax] < $want_y - $window - $height || [$box yMin] > $want_y + $window + $height} continue
    if {[string match sg13g2_decap_* [[$other getMaster] getName]]} {
      lappend decaps $other
    } elseif {[lsearch -exact $::eco_unplaced $other] < 0} {
      lappend blocking [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $want_y) > $window || [$box yMax] - [$box yMin] != $height} continue
    set site [[$row getSite] getWidth]
    set taken {}
    foreach area $blocking {
      lassign $area x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
        lappend taken [list $x0 $x1]
      }
    }
    set edge [$box xMin]
    foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
      lassign $span start stop
      if {$start - $edge >= $width} {
        set x [expr {min(max($want_x, $edge), $start - $width)}]
        set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
        if {$x + $width > $start} {
          set x [expr {$x - $site}]
        }
        if {$x >= $edge && $x + $width <= $start} {
          set distance [expr {abs($x - $want_x) + abs([$box yMin] - $want_y)}]
          if {$distance <= $window && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $x [$box yMin] [$row getOrient]]
          }
        }
      }
      set edge [expr {max($edge, $stop)}]
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best distance x y orient
  set cleared 0
  foreach decap $decaps {
    set box [$decap getBBox]
    if {[$box yMin] == $y && [$box xMax] > $x && [$box xMin] < $x + $width} {
      if {$candidates_var ne ""} {
        set candidates [lsearch -all -inline -not -exact $candidates $decap]
      }
      odb::dbInst_destroy $decap
      incr cleared
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set ::eco_unplaced [lsearch -all -inline -not -exact $::eco_unplaced $inst]
  return [list $distance $cleared]
}

# ECO ROUTING
# At the top, the router's later iterations left the same 5 shorts for an hour (run t08), so each pass
# stops after its first tile iteration, and the nets of any marker left lose their wires and are routed
# again. report names the marker file.
proc eco_detailed_route {report_file} {
  set block [ord::get_db_block]
  set passes [expr {$::design eq "weever_demod" ? 3 : 1}]
  set last_iteration [expr {$::design eq "weever_demod" ? 5 : 64}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    detailed_route -output_drc $report_file -droute_end_iter $last_iteration -or_seed 1 -verbose 1
    set marked {}
    set report [open $report_file]
    foreach line [split [read $report] \n] {
      foreach token [regexp -all -inline {net:\S+} $line] {
        dict set marked [string range $token 4 end] 1
      }
    }
    close $report
    puts "eco: routing pass $pass leaves markers on [dict size $marked] nets"
    if {[dict size $marked] == 0} break
    foreach name [dict keys $marked] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
