set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift} || $corner ni {slow fast}} {
  error "MODE must be func or shift and CORNER slow or fast, not '$mode' and '$corner'"
}
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/flat_timing"}]
set sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "flow/sdc"}]/weever_demod_$mode.sdc
set report $out/${mode}_$corner.rpt
set instances {u_partition_0 u_partition_1 u_partition_2 u_partition_3}

# INPUTS
# By default each level's netlist and parasitics are the ones that its sign-off run wrote (layout/final.v
# and parasitics/CORNER.spef under build/signoff/NAME), so flat timing sees sign-off's extraction.
# PARASITICS=flow takes the flow's own final.v and final_CORNER.spef instead. PARTITION_SIGNOFF and
# TOP_SIGNOFF name the sign-off folders, PARTITION_BUILD and TOP_BUILD the build folders, and PARTITION
# and TOP, where set, the folder of whichever kind is read.
proc folder {names default} {
  foreach name $names {
    if {[info exists ::env($name)]} {
      return $::env($name)
    }
  }
  return $default
}

set source [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "signoff"}]
array set corner_name {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {$source eq "signoff"} {
  set partition [folder {PARTITION PARTITION_SIGNOFF} build/signoff/sova_partition]
  set top [folder {TOP TOP_SIGNOFF} build/signoff/weever_demod]
  set partition_netlist $partition/layout/final.v
  set partition_spef $partition/parasitics/$corner_name($corner).spef
  set top_netlist $top/layout/final.v
  set top_spef $top/parasitics/$corner_name($corner).spef
} elseif {$source eq "flow"} {
  set partition [folder {PARTITION PARTITION_BUILD} build/sova_partition]
  set top [folder {TOP TOP_BUILD} build/weever_demod]
  set partition_netlist $partition/final.v
  set partition_spef $partition/final_$corner.spef
  set top_netlist $top/final.v
  set top_spef $top/final_$corner.spef
} else {
  error "PARASITICS must be signoff or flow, not '$source'"
}
set inputs [list build/kit/kit.tcl $partition_netlist $partition_spef $top_netlist $top_spef $sdc]
foreach file $inputs {
  if {![file isfile $file]} {
    error "missing $file"
  }
}
file mkdir $out
file delete -force $report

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

# The figure that pattern picks from a report. INF, which means no constrained path, stops the session.
proc measured {pattern command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "[lindex $command 0] failed: $result"
  }
  if {![regexp -line -- $pattern $text -> value] || ![regexp {^-?[0-9]+\.[0-9]+$} $value]} {
    error "[lindex $command 0]: no figure in '[string trim $text]'"
  }
  return $value
}

# LIBRARIES
# One corner a session, cells and SRAMs alike.
source build/kit/kit.tcl
read_liberty $kit_cell_lib($corner)
foreach macro $kit_macros {
  read_liberty $kit_macro_lib($macro,$corner)
}

# NETLISTS
# Linking leaves a warning, not an error, for a pin or cell that does not resolve. Either stops the session.
checked {^(Warning|Error).*} [list read_verilog $partition_netlist]
checked {^(Warning|Error).*} [list read_verilog $top_netlist]
if {![checked {^(Warning|Error).*} {link_design -no_black_boxes weever_demod}]} {
  error "link_design weever_demod failed"
}
foreach name $instances {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "sova_partition"
      || ![get_property $cell is_hierarchical]} {
    error "$name is not a linked instance of the sova_partition netlist"
  }
}

# PARASITICS
# The top goes first. Each partition's SPEF then joins its half of every boundary net to the top's half,
# whereas a top SPEF read afterwards would replace the joined nets with its own halves.
checked {^(Warning|Error).*} [list read_spef $top_spef]
foreach name $instances {
  checked {^(Warning|Error).*} [list read_spef -path $name $partition_spef]
}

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
puts "parasitics: $unannotated drivers without parasitics, none of them loaded"

# CONSTRAINTS
# The SDC comes after the SPEF and the tree flag, because its port budgets count from the propagated clocks.
set ::clock_tree_built 1
checked {^.*(not found|Error).*$} [list read_sdc $sdc]
set_propagated_clock [all_clocks]

# RESULTS
set setup [measured {^worst slack max (\S+)} {report_worst_slack -max -digits 3}]
set tns [measured {^tns max (\S+)} {report_tns -max -digits 3}]
set hold [measured {^worst slack min (\S+)} {report_worst_slack -min -digits 3}]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
if {![string is integer -strict $setup_failing] || ![string is integer -strict $hold_failing]} {
  error "endpoint_violation_count: no count"
}

# REPORT
proc side {pin_name} {
  if {[regexp {^(u_partition_\d+)/} $pin_name -> name]} {
    return $name
  }
  return top
}

proc clock_name {end property} {
  set clock [get_property $end $property]
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  get_name $clock
}

# A search frees the path ends of the one before, so each list is written before the next search.
set required_start ""
proc write_worst {title args} {
  set ends [find_timing_paths {*}$args -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  # With no path between -from and -to, the search returns other paths, so a set start is checked.
  if {$::required_start ne ""} {
    set ends [lmap end $ends {
      if {[get_full_name [get_property $end startpoint]] ne $::required_start} continue
      set end
    }]
  }
  set ends [lrange $ends 0 4]
  set channel [open $::report a]
  puts $channel "\n$title\n"
  if {[llength $ends] == 0} {
    puts $channel "  none"
  }
  set worst_slack ""
  foreach end $ends {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
    }
    puts $channel [format "  %9.3f  %-14s %-14s %-5s %-5s %s -> %s" $slack [side $from] [side $to] \
      [clock_name $end startpoint_clock] [clock_name $end endpoint_clock] $from $to]
  }
  close $channel
  if {[llength $ends] > 0} {
    sta::redirect_file_append_begin $::report
    sta::report_path_ends $ends
    sta::redirect_file_end
  }
  return $worst_slack
}

set channel [open $report w]
puts $channel "Flat timing of weever_demod, mode $mode, corner $corner"
puts $channel "Top $top_netlist with $top_spef"
puts $channel "Partitions $partition_netlist with $partition_spef at [join $instances {, }]"
puts $channel "Constraints $sdc"
puts $channel ""
puts $channel [format "%-22s %10s" "setup WNS (ns)" $setup]
puts $channel [format "%-22s %10s" "setup TNS (ns)" $tns]
puts $channel [format "%-22s %10s" "hold WNS (ns)" $hold]
puts $channel [format "%-22s %10s" "failing setup ends" $setup_failing]
puts $channel [format "%-22s %10s" "failing hold ends" $hold_failing]
foreach clock [all_clocks] {
  puts $channel [format "%-22s %10.3f" "[get_name $clock] mean arrival (ns)" [mean_clock_arrival [get_name $clock]]]
}
close $channel

# The spread of clock arrivals over the registers of both levels, partitions' included.
set channel [open $report a]
puts $channel "\nCLOCK LATENCY AND SKEW OVER BOTH LEVELS\n"
close $channel
sta::redirect_file_append_begin $report
report_clock_latency -digits 3
report_clock_skew -setup -digits 3
sta::redirect_file_end

set channel [open $report a]
puts $channel "\nColumns: slack (ns), start side, end side, launch clock, capture clock, startpoint -> endpoint"
close $channel

write_worst "SETUP, FIVE WORST PATHS" -path_delay max
write_worst "HOLD, FIVE WORST PATHS" -path_delay min

# SCAN ENABLE
# Shift mode leaves scan_en free, so its paths into both levels' flops are timed at the scan clocks.
if {$mode eq "shift"} {
  set required_start scan_en
  foreach clock [all_clocks] {
    set name [get_name $clock]
    write_worst "SETUP, FIVE WORST PATHS FROM SCAN_EN CAPTURED ON $name" -path_delay max -from [get_ports scan_en] \
      -to $clock
    write_worst "HOLD, FIVE WORST PATHS FROM SCAN_EN CAPTURED ON $name" -path_delay min -from [get_ports scan_en] \
      -to $clock
  }
  set required_start ""
}

# Every path across a partition edge passes one of the partition's pins, inputs on the way in and
# outputs on the way out.
set inward [get_pins -of_objects [get_cells $instances] -filter "direction == input"]
set outward [get_pins -of_objects [get_cells $instances] -filter "direction == output"]
set boundary {}
foreach {kind delay} {SETUP max HOLD min} {
  set slacks {}
  foreach {direction pins} [list "ENTERING A PARTITION" $inward "LEAVING A PARTITION" $outward] {
    set slack [write_worst "$kind, FIVE WORST PATHS $direction" -path_delay $delay -through $pins]
    if {$slack ne ""} {
      lappend slacks $slack
    }
  }
  if {[llength $slacks] > 0} {
    lappend boundary [format %.3f [tcl::mathfunc::min {*}$slacks]]
  } else {
    lappend boundary -
  }
}

# The worst setup and hold slack through each partition pin, for comparison between releases. A
# hierarchical pin has no slack of its own, so it takes the worst of the leaf pins that it alone feeds:
# the loads inside the partition for an input, and those beyond it for an output, through any other
# partition's input on the way.
proc leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sova_partition"} {
      lappend loads {*}[leaf_loads [get_nets [get_full_name $pin]]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}
set channel [open $out/${mode}_${corner}_pins.tsv w]
puts $channel "pin\tdirection\tsetup\thold"
foreach pin [concat $inward $outward] {
  if {[get_property $pin direction] eq "input"} {
    set loads [leaf_loads [get_nets [get_full_name $pin]]]
  } else {
    set loads [leaf_loads [get_nets -of_objects $pin]]
  }
  set values {}
  foreach property {slack_max slack_min} {
    set worst ""
    foreach leaf $loads {
      set value [get_property $leaf $property]
      if {[string is double -strict $value] && abs($value) < 1e6 && ($worst eq "" || $value < $worst)} {
        set worst $value
      }
    }
    lappend values [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
  }
  puts $channel [join [list [get_full_name $pin] [get_property $pin direction] {*}$values] \t]
}
close $channel

set channel [open $report a]
puts $channel "\nCHECK_SETUP\n"
close $channel
check_setup -verbose >> $report

# VERDICT
set verdict [expr {$setup >= 0.0 && $hold >= 0.0 ? "PASS" : "FAIL"}]
puts [format "flat_timing %-5s %-4s setup_wns %s tns %s hold_wns %s failing %d %d boundary %s %s %s" \
  $mode $corner $setup $tns $hold $setup_failing $hold_failing {*}$boundary $verdict]
puts "report: $report"
if {$verdict ne "PASS"} {
  exit 1
}
