source flow/setup.tcl

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach macro $kit_macros {
  read_lef $kit_macro_lef($macro)
}
read_verilog $out/synth.v
link_design $design
read_constraints

# ABC's buffers go now, and repair_design buffers again after placement. Buffers that drive a port stay,
# because removing them joins the tied-off scan outputs into one net.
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
# The pin edge is at the bottom and the inner end, which faces the top's centre, at the right.
set die_width 1840.0
set die_height 768.0
set margin_x 3.84
set margin_y 3.78
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Tracks on the cells' own grid, so that pins lie on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Signals stay on Metal5 and below, so TopMetal1 carries only the grid and its pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# MACROS
# Each SRAM backs onto an edge and faces the logic band with its pins.
# Macros are found by master, and their names' order tells halves 0 and 1 or A and B apart.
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

lassign [find_macros RM_IHPSG13_1P_512x32_c2_bm_bist 2] traceback_0 traceback_1
lassign [find_macros RM_IHPSG13_2P_512x32_c2_bm_bist 2] window_a window_b

lassign [macro_size $traceback_0] traceback_width traceback_height
lassign [macro_size $window_a] window_width window_height
set gap [expr {($core_right - $core_left - $traceback_width - 2 * $window_width) / 2}]
if {$gap < 10} {
  error "top macro row does not fit the core: gap $gap um"
}

# Top row from the left, pins down.
set x $core_left
foreach inst [list $traceback_0 $window_a $window_b] {
  lassign [macro_size $inst] width height
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [on_grid $x] [on_grid [expr {$core_top - $height}]]]
  set x [expr {$x + $width + $gap}]
}

# Traceback RAM 1 under traceback RAM 0, pins up.
place_macro -macro_name [$traceback_1 getName] -orientation MX -exact \
  -location [list [on_grid $core_left] [on_grid $core_bottom]]

# KEEP-OUTS
# Rows end 10 um short of every SRAM's pin edge, which leaves room for the pin escapes, and 5 um short of
# its sides, because a cell's well abutting an SRAM breaks the kit's Metal1, NWell and buried-layer
# spacing rules (up to 3.2 um).
set halo 10.0
cut_rows -halo_width_x 5.0 -halo_width_y $halo

# The slots between the top-row SRAMs lead nowhere, so only repair buffers and ties may use them. A slot
# reaches down to the higher of its two neighbours' pin edges.
foreach {left right} [list $traceback_0 $window_a $window_a $window_b] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set slot_bottom [ord::dbu_to_microns [expr {max([$left_box yMin], [$right_box yMin])}]]
  create_blockage -soft -region [list [ord::dbu_to_microns [$left_box xMax]] $slot_bottom \
    [ord::dbu_to_microns [$right_box xMin]] $core_top]
}

# PINS
# Pins gather at the inner end of the bottom edge, clock nearest the corner.
set pin_order {scan_in* scan_out* scan_en test_mode soft_* cfg_* window_start smp_bus_valid smp_bus_data* rst_n clk}
set pins {}
foreach pattern $pin_order {
  foreach port [get_ports $pattern] {
    lappend pins [get_full_name $port]
  }
}
set pin_right [expr {$die_width - 20.0}]
set pin_left [expr {$pin_right - 300.0}]
set_io_pin_constraint -pin_names $pins -region bottom:$pin_left-$pin_right -group -order
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 4 -min_distance_in_tracks

# SCAN CELLS
# Flops become muxed-D scan flops before the power grid, which makes scan_replace fail on this kit.
scan_replace

report_design_area
write_db $out/floorplan.odb
