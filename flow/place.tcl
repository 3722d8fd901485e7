source flow/setup.tcl
read_db $out/pdn.odb
read_constraints
set density 0.6

# FIRST PLACEMENT
# Only the chains need it, so it is quick and wirelength-driven.
global_placement -density $density
source flow/scan_chains.tcl
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
buffer_ports -inputs -outputs

# PIN CELLS
# Where the design's settings name a table of another layout's pin cells, each signal port gets the same
# delay cells and port buffer in the same order, with the same masters and places, and the registers
# behind them keep theirs. All are fixed and left alone by repair, so that the pins keep their
# capacitance, arcs and antenna figures.
# A dont_touch register would stop repair from buffering the nets that it loads, so registers are only
# fixed in place.
proc pin_cell {inst master x y orient {touch 0}} {
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  if {!$touch} {
    lappend ::pin_cells_kept $inst
  }
}
set pin_cell_table [setting pin_cells ""]
if {$pin_cell_table ne ""} {
  set block [ord::get_db_block]
  set pin_cells_kept {}
  set pin_nets_kept {}
  set table [open $pin_cell_table]
  set delay_cells 0
  set registers 0
  set bypasses 0
  set ports 0
  foreach line [split [read $table] \n] {
    if {$line eq "" || [string match #* $line] || [lindex $line 0] in {register successor}} continue
    lassign $line port direction chain register
    set port_net [[$block findBTerm $port] getNet]
    lappend pin_nets_kept $port_net
    set port_iterms [$port_net getITerms]
    if {[llength $port_iterms] != 1} {
      error "pin cells: $port meets [llength $port_iterms] cells, not its port buffer alone"
    }
    set buffer [[lindex $port_iterms 0] getInst]
    foreach entry $chain {
      lassign $entry role master x y orient
      if {$role eq "port_buffer"} {
        pin_cell $buffer $master $x $y $orient
        set port_net [[$buffer findITerm X] getNet]
        continue
      }
      # A cell goes between the pin and the port buffer's input or behind the port buffer's output, on the
      # way in, or between the port buffer's input and what drove it, on the way out.
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] pin_delay_$delay_cells]
      set net [odb::dbNet_create $block pin_delay_${delay_cells}_net]
      if {$direction eq "INPUT"} {
        foreach iterm [$port_net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        [$cell findITerm A] connect $port_net
        [$cell findITerm X] connect $net
        set port_net $net
      } else {
        set input [$buffer findITerm A]
        set driven [$input getNet]
        $input disconnect
        $input connect $net
        [$cell findITerm A] connect $driven
        [$cell findITerm X] connect $net
        set buffer $cell
      }
      pin_cell $cell $master $x $y $orient
      lappend pin_nets_kept $net
      if {$direction eq "INPUT"} {
        lappend pin_nets_kept [[$cell findITerm A] getNet]
      }
      incr delay_cells
    }
    if {$register ne ""} {
      if {$direction eq "INPUT"} {
        lappend pin_nets_kept $port_net
      }
      lassign $register name master x y orient
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "pin cells: register $name is not in the netlist"
      }
      pin_cell $inst $master $x $y $orient 1
      incr registers

      # Synthesis can leave a buffer between an output register and its port, which repair took out in
      # the other layout but cannot take out next to a kept cell, so it goes here.
      if {$direction ne "INPUT"} {
        set input [$buffer findITerm A]
        for {set step 0} {$step < 8} {incr step} {
          set driver ""
          foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
              set driver [$iterm getInst]
            }
          }
          if {$driver eq "" || $driver eq $inst || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
          set bypassed [$input getNet]
          $input disconnect
          $input connect [[$driver findITerm A] getNet]
          if {[llength [$bypassed getITerms]] == 1 && [llength [$bypassed getBTerms]] == 0} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $bypassed
            incr bypasses
          }
        }
      }
    }
    incr ports
  }
  close $table

  # Where the settings ask for it, the other registers within three cells of a port keep their places too,
  # so that the logic between them and the pins lies where it did.
  if {[setting boundary_register_places 0]} {
    set placed 0
    foreach line [pin_cell_lines $pin_cell_table register] {
      lassign $line - name relative master x y orient
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst getPlacementStatus] eq "FIRM"} continue
      pin_cell $inst $master $x $y $orient 1
      incr placed
    }
    puts "pin cells: $placed more registers near the ports kept in place"
  }
  # Repair leaves them alone once they are all in place. A dont_touch cell is passed over by global_connect,
  # so the supplies are joined first.
  global_connect
  foreach inst $pin_cells_kept {
    $inst setDoNotTouch 1
  }
  # A net behind a port buffer stays free where it also feeds other logic.
  foreach net $pin_nets_kept {
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads == 1 || [llength [$net getBTerms]] > 0} {
      $net setDoNotTouch 1
    }
  }
  puts "pin cells: $ports ports, $delay_cells delay cells, $registers registers fixed, $bypasses buffers taken out"
}

# CLOCK GATE CLUSTERS
# A gate from synthesis clocks a whole bank. Its flops are split by place into clusters of at most 8,
# each behind a copy of the gate, so that every gate is a leaf of the tree and lies beside its flops.
set cluster_size [setting clock_gate_cluster 0]
proc split_by_place {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [$iterm getAvgXY] $axis]}]]
  set sorted [lmap pair $sorted {lindex $pair 0}]
  set groups [expr {([llength $sorted] + $size - 1) / $size}]
  set half [expr {($groups / 2) * $size}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]
}
if {$cluster_size > 0} {
  set block [ord::get_db_block]
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $cluster_size} continue
    set clusters [split_by_place $loads $cluster_size]
    foreach cluster [lrange $clusters 1 end] {
      set name clock_gate_copy_$copies
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      set x 0
      set y 0
      foreach iterm $cluster {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set x [expr {$x + $pin_x / [llength $cluster]}]
        set y [expr {$y + $pin_y / [llength $cluster]}]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  puts "clock gate copies: $copies"
}

# GLOBAL PLACEMENT
global_placement -density $density -timing_driven -routability_driven
source flow/spares.tcl
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

# Every endpoint must be constrained once the chains are in.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
if {[string trim [utl::teeStringEnd]] ne ""} {
  error "unconstrained endpoints after placement"
}

# REPORTS
# Timing is reported as sign-off's functional mode sees it, with the test controls held.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 > $out/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $out/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_electrical.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $out/placed.odb
write_def $out/placed.def
