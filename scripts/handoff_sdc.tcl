set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(SDC)
if {$level ni {sova_partition weever_demod} || $mode ni {func shift} || $corner ni {slow typ fast}} {
  error "LEVEL must be sova_partition or weever_demod, MODE func or shift and CORNER slow, typ or fast,\
    not '$level', '$mode' and '$corner'"
}
set build [expr {[info exists ::env(LEVEL_BUILD)] ? $::env(LEVEL_BUILD) : "build/$level"}]
set views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/sova_partition/views_final"}]
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/signoff/$level/parasitics/$corner_name.spef"}]
set source flow/sdc/${level}_$mode.sdc
set_thread_count 1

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

# INPUTS
set inputs [list build/kit/kit.tcl $build/final.odb $parasitics $source]
if {$level eq "weever_demod"} {
  lappend inputs $views/sova_partition_$corner.lib
}
foreach file $inputs {
  if {![file isfile $file]} {
    error "missing $file"
  }
}

# LIBRARIES
source build/kit/kit.tcl
read_liberty $kit_cell_lib($corner)
foreach macro $kit_macros {
  read_liberty $kit_macro_lib($macro,$corner)
}
if {$level eq "weever_demod"} {
  read_liberty $views/sova_partition_$corner.lib
}

# LAYOUT AND PARASITICS
read_db $build/final.odb
if {[[ord::get_db_block] getName] ne $level} {
  error "$build/final.odb holds [[ord::get_db_block] getName], not $level"
}
checked {^(Warning|Error).*} [list read_spef $parasitics]

# CONSTRAINTS
# As sign-off reads them: one corner, the tree built, the test controls held by the mode and the clocks
# propagated. The port delays then count from the reference register that the SDC's helper picks.
set ::clock_tree_built 1
checked {^.*(not found|Warning|Error).*$} [list read_sdc $source]
set_propagated_clock [all_clocks]

# Once the SDC has asked for an arrival, the timer keeps each net's reduced model, which a later load in
# the SDC does not reach. Sign-off reads the parasitics again here, and so does this script.
checked {^(Warning|Error).*} [list read_spef $parasitics]

# FIGURES
# The worst slack over all paths and over the port paths, which the read-back check compares.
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

# WRITTEN CONSTRAINTS
set raw $output.raw
file mkdir [file dirname $output]
write_sdc -digits 4 $raw
set channel [open $raw]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
file delete $raw

# write_sdc continues long commands on further lines, which join here.
set commands {}
set current ""
foreach line $lines {
  append current $line
  if {[string index $line end] eq "\\" || ![info complete $current]} {
    append current \n
    continue
  }
  lappend commands $current
  set current ""
}
if {$current ne ""} {
  error "write_sdc ended inside a command: $current"
}

# REFERENCE PINS AS NUMBERS
# OpenSTA adds the reference pin's clock arrival of the delay's own side (late for -max, early for -min)
# to an input delay and takes it from an output delay's required time. The numbers carry that arrival,
# so the clock's network latency is marked as included.
set port_delay {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] (\[get_ports \{\S+\}\])$}
set references {}
set body {}
foreach command $commands {
  if {[string match "#*" $command] || $command eq ""} continue
  if {[regexp {(^|\n)\s*source\s|(^|[\s\{])/(opt|home|tmp|var|usr|work)/} $command]} {
    error "write_sdc gave a command that names a file: $command"
  }
  if {[string first -reference_pin $command] < 0} {
    lappend body $command
    continue
  }
  if {![regexp $port_delay $command -> name value clock side pin_name ports]} {
    error "unparsed port delay: $command"
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "reference pin $pin_name not found"
  }
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
    error "reference pin $pin_name has no $side clock arrival ($arrival)"
  }
  dict set references $clock $pin_name $side $arrival
  set delay [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
  lappend body [format "%s %.4f -clock \[get_clocks {%s}\] -network_latency_included -%s -add_delay %s" \
    $name $delay $clock $side $ports]
}
foreach clock [dict keys $references] {
  if {[dict size [dict get $references $clock]] != 1} {
    error "$clock has more than one reference pin: [dict keys [dict get $references $clock]]"
  }
}

# Port delays, loads and drivers of one value become one command on the list of their ports, at the place
# of the first. Each port delay carries -add_delay, so their order does not matter.
set merged {}
set groups {}
foreach line $body {
  if {[regexp {^((set_input_delay|set_output_delay|set_load|set_driving_cell) [^\n]*) \[get_ports \{(\S+)\}\]$} $line \
      -> prefix command port]} {
    if {![dict exists $groups $prefix]} {
      dict set groups $prefix [llength $merged]
      lappend merged [list $prefix {}]
    }
    set index [dict get $groups $prefix]
    lset merged $index 1 [concat [lindex $merged $index 1] [list $port]]
  } else {
    lappend merged [list $line {}]
  }
}

# Long port lists are wrapped.
proc port_list {ports} {
  set lines {}
  set line ""
  foreach port $ports {
    if {[string length "$line $port"] > 100} {
      lappend lines $line
      set line ""
    }
    set line [string trimleft "$line $port"]
  }
  lappend lines $line
  return [join $lines " \\\n    "]
}

set channel [open $output w]
puts $channel "# Generated by scripts/handoff_sdc.tcl from $source at the $corner corner; do not edit."
puts $channel "# Port delays count from the ideal clock edge and include the clock arrival (ns) at one register"
puts $channel "# near the mean arrival, from the $level layout's $corner sign-off parasitics:"
dict for {clock pins} $references {
  dict for {name sides} $pins {
    set late -
    set early -
    if {[dict exists $sides max]} {
      set late [format %.4f [dict get $sides max]]
    }
    if {[dict exists $sides min]} {
      set early [format %.4f [dict get $sides min]]
    }
    puts $channel "#   $clock at $name, late $late, early $early"
  }
}
foreach item $merged {
  lassign $item prefix ports
  if {[llength $ports] == 0} {
    puts $channel $prefix
  } elseif {[llength $ports] < 4} {
    puts $channel "$prefix \[get_ports {[join $ports]}\]"
  } else {
    puts $channel "$prefix \\\n    \[get_ports {[port_list $ports]}\]"
  }
}
close $channel

puts "handoff_sdc $level $mode $corner $figures"
puts "written: $output"
