set handoff $::env(HANDOFF)
set level $::env(LEVEL)
set check $::env(CHECK)
if {$level ni {sova_partition weever_demod} || $check ni {lef liberty supply timing}} {
  error "LEVEL must be sova_partition or weever_demod and CHECK lef, liberty, supply or timing,\
    not '$level' and '$check'"
}
set views $handoff/$level
set partition_views $handoff/sova_partition
set instances {u_partition_0 u_partition_1 u_partition_2 u_partition_3}

# Stops on any message of the command that matches pattern.
proc checked {pattern command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "[lindex $command 0] failed: $result"
  }
  if {[regexp -line -- $pattern $messages found]} {
    error "[lindex $command 0]: $found"
  }
  return $result
}

proc require {args} {
  foreach file $args {
    if {![file isfile $file] || [file size $file] == 0} {
      error "missing or empty view $file"
    }
  }
}

# The revision in a Liberty file's header.
proc revision {file} {
  set channel [open $file]
  set header [read $channel 4096]
  close $channel
  if {![regexp {revision\s*:\s*"\$Revision:\s*(\S+)\s*\$"} $header -> number]} {
    return unknown
  }
  return $number
}

# The pins of a LEF macro, from its text.
proc lef_pins {file} {
  set channel [open $file]
  set pins {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      lappend pins $name
    }
  }
  close $channel
  return [lsort $pins]
}

source build/kit/kit.tcl

switch $check {

  lef {
    # ABSTRACT
    # The technology LEF and the level's abstract alone, which must name no other master.
    require $views/$level.lef
    checked {^.*(WARNING|ERROR|Warning|Error).*$} [list read_lef $kit_tech_lef]
    checked {^.*(WARNING|ERROR|Warning|Error).*$} [list read_lef $views/$level.lef]
    set master ""
    foreach lib [[ord::get_db] getLibs] {
      set found [$lib findMaster $level]
      if {$found ne "NULL"} {
        set master $found
      }
    }
    if {$master eq ""} {
      error "$views/$level.lef holds no macro $level"
    }
    if {![$master isBlock]} {
      error "$level in $views/$level.lef is not a block"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set signals 0
    set supplies {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type in {POWER GROUND}} {
        set layers {}
        foreach pin [$mterm getMPins] {
          foreach box [$pin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
        lappend supplies "[$mterm getName] on [lsort -unique $layers]"
      } else {
        incr signals
      }
    }
    if {[llength $supplies] != 2} {
      error "$level has [llength $supplies] supply pins, not VDD and VSS"
    }
    puts [format "handoff_check lef %s size %.2f x %.2f um signal_pins %d supplies %s" $level \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $signals \
      [join $supplies {, }]]
  }

  liberty {
    # TIMING MODELS
    # Each corner's model holds the level as one cell with the abstract's pins. write_timing_model lists
    # VDD and VSS as plain inputs.
    set files {}
    foreach corner {slow typ fast} {
      lappend files $views/${level}_$corner.lib
    }
    require {*}$files $views/$level.lef
    set expected [lef_pins $views/$level.lef]
    foreach corner {slow typ fast} file $files {
      checked {^(Warning|Error).*} [list read_liberty $file]
      set cell [get_lib_cells -quiet ${level}_$corner/$level]
      if {[llength $cell] != 1} {
        error "$file holds no library ${level}_$corner with a cell $level"
      }
      set pins {}
      set iterator [$cell liberty_port_iterator]
      while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus] || [$port is_bundle]} {
          set members [$port member_iterator]
          while {[$members has_next]} {
            lappend pins [[$members next] bus_name]
          }
          $members finish
        } else {
          lappend pins [$port bus_name]
        }
      }
      $iterator finish
      set pins [lsort $pins]
      if {$pins ne $expected} {
        set extra {}
        foreach pin $pins {
          if {$pin ni $expected} {
            lappend extra $pin
          }
        }
        set absent {}
        foreach pin $expected {
          if {$pin ni $pins} {
            lappend absent $pin
          }
        }
        error "$file: pins differ from the abstract's, only in the model [lrange $extra 0 4],\
          only in the abstract [lrange $absent 0 4]"
      }
      puts "handoff_check liberty $level [file tail $file] pins [llength $pins]"
    }
  }

  supply {
    # NETLIST WITH SUPPLIES
    # Linked against the cells' and macros' LEF and, at the top, the partition's abstract. Every supply pin
    # of every instance must reach VDD or VSS, and so must the level's own supply ports.
    require $views/${level}_pg.v
    checked {^.*(ERROR|Error).*$} [list read_lef $kit_tech_lef]
    checked {^.*(ERROR|Error).*$} [list read_lef $kit_cell_lef]
    foreach macro $kit_macros {
      checked {^.*(ERROR|Error).*$} [list read_lef $kit_macro_lef($macro)]
    }
    if {$level eq "weever_demod"} {
      require $partition_views/sova_partition.lef
      checked {^.*(WARNING|ERROR|Warning|Error).*$} [list read_lef $partition_views/sova_partition.lef]
    }
    checked {^.*(WARNING|ERROR|Warning|Error).*$} [list read_verilog $views/${level}_pg.v]
    # Without Liberty every master draws ORD-2011, which says nothing of the connections.
    checked {^(?!\[WARNING ORD-2011\]).*(WARNING|ERROR|Warning|Error).*$} [list link_design $level]
    set block [ord::get_db_block]
    set instances 0
    set unsupplied {}
    foreach inst [$block getInsts] {
      incr instances
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
          lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    if {[llength $unsupplied] > 0} {
      error "[llength $unsupplied] supply pins not on VDD or VSS: [join [lrange $unsupplied 0 4] {, }]"
    }
    foreach name {VDD VSS} {
      if {[$block findBTerm $name] eq "NULL"} {
        error "$views/${level}_pg.v has no port $name"
      }
    }
    puts "handoff_check supply $level instances $instances ports [llength [$block getBTerms]]"
  }

  timing {
    # TIMING THROUGH THE VIEWS
    # The level's netlist and parasitics under its stand-alone SDC with the kit's Liberty, the top with each
    # partition as its timing model. The worst slacks must be those that the flow found with the same
    # constraints, and the shell script compares them with sign-off's.
    set mode $::env(MODE)
    set corner $::env(CORNER)
    if {$mode ni {func shift} || $corner ni {slow typ fast}} {
      error "MODE must be func or shift and CORNER slow, typ or fast, not '$mode' and '$corner'"
    }
    set sdc $views/${level}_${mode}_$corner.sdc
    require $views/$level.v $views/${level}_$corner.spef $sdc $handoff/slacks.txt
    if {$level eq "weever_demod"} {
      require $partition_views/sova_partition_$corner.lib
    }

    # SIGN-OFF REVISION
    # Sign-off's slacks are comparable only if its run read the kit's revision of the cell Liberty. The
    # file is the one named in the run's own timing script.
    set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set script $::env(LEVEL_SIGNOFF)/timing/$mode/$corner_name/sta.tcl
    if {![file isfile $script]} {
      error "no sign-off timing script $script"
    }
    set channel [open $script]
    set lines [regexp -all -inline -line {^set ::so::libs \[list (.*)\]$} [read $channel]]
    close $channel
    if {[llength $lines] != 2 || ![string is list [lindex $lines 1]]} {
      error "$script: no single list of Liberty files (set ::so::libs)"
    }
    set signoff_libs {}
    foreach file [lindex $lines 1] {
      if {[string match sg13g2_stdcell_*.lib [file tail $file]]} {
        lappend signoff_libs $file
      }
    }
    if {[llength $signoff_libs] != 1} {
      error "$script names [llength $signoff_libs] cell Liberty files, not one"
    }
    set signoff_lib [lindex $signoff_libs 0]
    if {![file isfile $signoff_lib]} {
      error "the cell Liberty $signoff_lib that sign-off read is missing"
    }
    set cell_lib $kit_cell_lib($corner)
    set kit_revision [revision $cell_lib]
    set signoff_revision [revision $signoff_lib]
    if {$kit_revision eq "unknown" || $signoff_revision ne $kit_revision} {
      error "sign-off read cell Liberty revision $signoff_revision ($signoff_lib), the kit's is $kit_revision"
    }

    # KIT LIBERTY
    read_liberty $cell_lib
    foreach macro $kit_macros {
      read_liberty $kit_macro_lib($macro,$corner)
    }
    if {$level eq "weever_demod"} {
      checked {^(Warning|Error).*} [list read_liberty $partition_views/sova_partition_$corner.lib]
    }
    checked {^(Warning|Error).*} [list read_verilog $views/$level.v]
    if {![checked {^(Warning|Error).*} [list link_design -no_black_boxes $level]]} {
      error "link_design $level failed"
    }
    if {$level eq "weever_demod"} {
      foreach name $instances {
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1 || [get_property $cell ref_name] ne "sova_partition"
            || [get_property $cell is_hierarchical]} {
          error "$name is not an instance of the sova_partition timing model"
        }
      }
    }
    checked {^(Warning|Error).*} [list read_spef $views/${level}_$corner.spef]

    # OpenSTA lists every driver without parasitics, loaded or not. Only a loaded one is a gap.
    proc loads {pin} {
      set count 0
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        set direction [get_property $other direction]
        if {([$other is_leaf] && $direction in {input bidirect})
            || ([$other is_top_level_port] && $direction in {output bidirect})} {
          incr count
        }
      }
      $connected finish
      return $count
    }

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
        $annotation -> unannotated unannotated_list partial partial_list]} {
      error "report_parasitic_annotation: unparsed output"
    }
    set unannotated_loaded {}
    foreach line [split $unannotated_list \n] {
      set name [string trim $line]
      if {$name eq ""} continue
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "report_parasitic_annotation: unknown pin $name"
      }
      if {[loads $pin] > 0} {
        lappend unannotated_loaded $name
      }
    }
    if {[llength $unannotated_loaded] > 0 || $partial > 0} {
      error "[llength $unannotated_loaded] loaded drivers without parasitics and $partial partly annotated\
        ([join [lrange [concat $unannotated_loaded [split [string trim $partial_list] \n]] 0 4] {, }])"
    }

    checked {^.*(not found|Warning|Error).*$} [list read_sdc $sdc]
    sta::redirect_string_begin
    check_setup -verbose -loops -generated_clocks -multiple_clock -no_clock
    set setup_report [string trim [sta::redirect_string_end]]
    if {$setup_report ne ""} {
      error "check_setup: [lindex [split $setup_report \n] 0]"
    }

    # check_setup counts an endpoint that only a set_max_delay bounds as unconstrained. Each such endpoint
    # must have a timed path.
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set endpoints_report [string trim [sta::redirect_string_end]]
    set bounded 0
    if {$endpoints_report ne ""} {
      set lines [split $endpoints_report \n]
      if {![regexp {^Warning: There (is|are) (\d+) unconstrained endpoints?\.$} [lindex $lines 0] -> - count]
          || [llength $lines] != $count + 1} {
        error "check_setup: unparsed output '[lindex $lines 0]'"
      }
      foreach line [lrange $lines 1 end] {
        set name [string trim $line]
        set ends [find_timing_paths -to [get_pins -quiet $name] -path_delay max -group_path_count 1]
        if {[get_pins -quiet $name] eq "" || [llength $ends] == 0
            || ![string is double -strict [get_property [lindex $ends 0] slack]]} {
          error "check_setup: endpoint $name is unconstrained"
        }
        incr bounded
      }
    }

    proc worst {args} {
      set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        return -
      }
      set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
      return [format %.3f $slack]
    }

    set figures [list setup [worst -path_delay max] hold [worst -path_delay min] \
      input_setup [worst -path_delay max -from [all_inputs -no_clocks]] \
      input_hold [worst -path_delay min -from [all_inputs -no_clocks]] \
      output_setup [worst -path_delay max -to [all_outputs]] \
      output_hold [worst -path_delay min -to [all_outputs]]]

    # AGAINST THE FLOW
    set channel [open $handoff/slacks.txt]
    set reference ""
    foreach line [split [read $channel] \n] {
      if {[lrange $line 0 2] eq [list $level $mode $corner]} {
        set reference [lrange $line 3 end]
      }
    }
    close $channel
    if {$reference eq "" || [dict size $reference] != [dict size $figures]} {
      error "slacks.txt has no complete line for $level $mode $corner"
    }
    dict for {name value} $figures {
      set expected [dict get $reference $name]
      if {$value eq "-" || $expected eq "-"} {
        if {$value ne $expected} {
          error "$name: $value here, $expected in the flow"
        }
      } elseif {abs($value - $expected) > 0.0015} {
        error "$name: $value ns here, $expected ns in the flow"
      }
    }
    puts "handoff_check timing $level $mode $corner $figures bounded_endpoints $bounded\
      cell_liberty $kit_revision"
  }
}
