source flow/setup.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach macro $kit_macros {
  read_lef $kit_macro_lef($macro)
}
read_lef $partition_lef
read_verilog $out/synth.v
link_design $design
read_constraints

# ABC's buffers go now, and repair_design buffers again after placement. Buffers that drive a port stay.
set abc_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm X]
  if {[llength [[$output getNet] getBTerms]] == 0} {
    lappend abc_buffers [$inst getName]
  }
}
if {[llength $abc_buffers] > 0} {
  remove_buffers {*}$abc_buffers
}

# OUTLINE
# Partitions two north and two south of a horizontal spine, long side west to east.
set core_width 3810.24
set core_height 1905.12
set margin_x 10.08
set margin_y 11.34
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set centre_x [expr {($core_left + $core_right) / 2}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Top signals may use TopMetal1 outside the partitions. TopMetal2 carries only the grid.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

proc find_macros {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  lmap pair [lsort -index 0 -dictionary $found] {lindex $pair 1}
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc on_grid {value} {
  expr {round($value / 0.005) * 0.005}
}

# PARTITIONS
# Every pin edge faces the spine and every inner end faces the centre, so the four pin groups meet
# around the north channel.
lassign [find_macros sova_partition 4] partition_0 partition_1 partition_2 partition_3
lassign [macro_size $partition_0] partition_width partition_height
set channel 40.0
set end_strip [expr {($core_width - 2 * $partition_width - $channel) / 2}]
if {$end_strip < 0} {
  error "partitions do not fit the core width"
}
set west_x [on_grid [expr {$core_left + $end_strip}]]
set east_x [on_grid [expr {$centre_x + $channel / 2}]]
set south_y [on_grid $core_bottom]
set north_y [on_grid [expr {$core_top - $partition_height}]]
set spine_bottom [expr {$south_y + $partition_height}]
set spine_top $north_y
puts [format "spine %.2f um tall, end strips %.2f um, channel %.2f um" \
  [expr {$spine_top - $spine_bottom}] $end_strip [expr {$east_x - $west_x - $partition_width}]]

place_macro -macro_name [$partition_0 getName] -orientation R0 -exact -location [list $west_x $north_y]
place_macro -macro_name [$partition_1 getName] -orientation MY -exact -location [list $east_x $north_y]
place_macro -macro_name [$partition_2 getName] -orientation MX -exact -location [list $west_x $south_y]
place_macro -macro_name [$partition_3 getName] -orientation R180 -exact -location [list $east_x $south_y]

# REORDER RAMS
# Side by side at the east end of the spine, backed onto u_partition_1's pinless stretch, pins south.
lassign [find_macros RM_IHPSG13_2P_512x16_c2_bm_bist 2] reorder_a reorder_b
lassign [macro_size $reorder_a] ram_width ram_height
set x [expr {$east_x + $partition_width - 2 * $ram_width}]
foreach inst [list $reorder_a $reorder_b] {
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [on_grid $x] [on_grid [expr {$spine_top - $ram_height}]]]
  set x [expr {$x + $ram_width}]
}

# KEEP-OUTS
# Rows stop 5 um short of the partitions' pin edges, of the RAMs' pin edge and of every macro's sides,
# because a cell's well abutting an SRAM breaks the kit's well spacing rules. The RAMs' upper edge abuts
# u_partition_1, so it needs none.
cut_rows -halo_width_x 5.0 -halo_width_y 5.0

# The RAMs' pin escapes get 10 um in all, as in the partition.
set ram_box [$reorder_a getBBox]
set ram_bottom [ord::dbu_to_microns [$ram_box yMin]]
create_blockage -region [list [ord::dbu_to_microns [$ram_box xMin]] [expr {$ram_bottom - 10.0}] \
  [ord::dbu_to_microns [[$reorder_b getBBox] xMax]] $ram_bottom]

# The north channel carries only the APB, clock and reset pins down to the spine, so no cell stands in it.
# The placer ignores soft blockages, so this one is hard.
set channel_left [expr {$west_x + $partition_width}]
create_blockage -region [list $channel_left $spine_top $east_x $core_top]

# The end strips beside the partitions and the south channel lie up to 768 um from the spine. Logic that
# the placer spread into them put long wires on the front end's multiplier paths, so they stay empty.
set east_end [expr {$east_x + $partition_width}]
foreach region [list \
  [list $channel_left $core_bottom $east_x $spine_bottom] \
  [list $core_left $core_bottom $west_x $spine_bottom] \
  [list $core_left $spine_top $west_x $core_top] \
  [list $east_end $core_bottom $core_right $spine_bottom] \
  [list $east_end $spine_top $core_right $core_top]] {
  create_blockage -region $region
}

# PINS
# APB, clocks and resets over the north channel, samples, recorder in and scan in on the west edge,
# soft bits, recorder out and scan out on the east edge, the last two within the spine's height.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set north_pins [port_names {apb_paddr* apb_pwdata* apb_psel apb_penable apb_pwrite presetn pclk clk rst_n
  apb_pready apb_pslverr apb_prdata*}]
set west_pins [port_names {scan_en test_mode scan_in* smp_valid smp_data* rec_in_valid rec_in_data*}]
set east_pins [port_names {scan_out* soft_valid soft_data* rec_out_valid rec_out_data*}]

# The west and east pins are spread evenly over the spine in the order given, Metal3 and Metal5 in turn,
# so that the edge registers can line up behind them row by row.
proc spread_pins {names x bottom top} {
  set pitch [expr {($top - $bottom) / [llength $names]}]
  set index 0
  foreach name $names {
    set y [expr {round(($bottom + ($index + 0.5) * $pitch) / 0.42) * 0.42}]
    set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.72 0.2} -force_to_die_boundary
    incr index
  }
}
spread_pins $west_pins 0 [expr {$spine_bottom + 10.0}] [expr {$spine_top - 10.0}]
spread_pins $east_pins $die_width [expr {$spine_bottom + 10.0}] [expr {$spine_top - 10.0}]

set_io_pin_constraint -pin_names $north_pins -region top:[expr {$channel_left + 2.0}]-[expr {$east_x - 2.0}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

# SCAN CELLS
# Flops become muxed-D scan flops before the power grid, which makes scan_replace fail on this kit.
scan_replace

report_design_area
write_db $out/floorplan.odb
