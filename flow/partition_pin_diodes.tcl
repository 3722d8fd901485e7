source flow/setup.tcl
source flow/eco_common.tcl
read_db $out/routed.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# PARTITION PIN DIODES
# The top's stage between detailed routing and the ECO. The partition's abstract holds none of its wires
# or gates, so the top's wire on a partition input and the partition's own wire to its first gate form
# one antenna, which the kit's deck judges on the GDS and check_antennas does not see. In t11,
# smp_bus_data[0] of u_partition_0 and u_partition_3 broke the rule on Metal3, since the partition's
# diode on that input joins its wire only through Metal4 (runs/antenna.rst). Each signal input of each
# partition therefore gets a diode of its own at the top, on the nearest stretch of row within 100 um of
# the pin that holds nothing but decap, so that its wire joins the pin's on the lowest layers. Within
# 40 um, the spine beside u_partition_1's pins had no room for the diode of cfg_addr[0]. The clock input
# is a tree's net, which the tree's balance keeps as it is; inside the partition it meets diodes of its
# own. The nets that gain a diode are routed again here, so that the ECO's extraction and repair see
# their new wires (added in the ECO stage itself, they cost a front-end path 0.228 ns of setup through
# coupling, to -0.050 ns).
set eco_unplaced {}
remove_fillers
global_route -start_incremental
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set pin_diodes 0
set nets {}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "sova_partition"} continue
  # The cells within reach of the partition's outline are the only ones that a diode can meet.
  set edge [$partition getBBox]
  set reach [ord::microns_to_dbu 120.0]
  set near {}
  foreach other [$block getInsts] {
    if {$other eq $partition} continue
    set box [$other getBBox]
    if {[$box xMax] < [$edge xMin] - $reach || [$box xMin] > [$edge xMax] + $reach ||
        [$box yMax] < [$edge yMin] - $reach || [$box yMin] > [$edge yMax] + $reach} continue
    lappend near $other
  }
  lappend near $partition
  foreach iterm [$partition getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] ne "SIGNAL"} {
      puts "diodes: [$partition getName]/[[$iterm getMTerm] getName] on [$net getName] ([$net getSigType]) takes no diode"
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set diode [odb::dbInst_create $block $diode_master "partition_pin_diode_$pin_diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set placed [eco_place_near $diode $x $y 100.0 near]
    if {$placed eq ""} {
      error "diodes: no room within 100 um of [$partition getName]/[[$iterm getMTerm] getName] for its diode"
    }
    # A pin net that the flow keeps as it is takes its diode all the same.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    dict set nets [$net getName] $net
    lappend near $diode
    lassign $placed distance cleared
    puts [format "diodes: partition_pin_diode_%d on %s/%s at %.2f %.2f, %.2f um from the pin, %d decap cells cleared" \
      $pin_diodes [$partition getName] [[$iterm getMTerm] getName] \
      [ord::dbu_to_microns [lindex [$diode getLocation] 0]] [ord::dbu_to_microns [lindex [$diode getLocation] 1]] \
      [ord::dbu_to_microns $distance] $cleared]
    incr pin_diodes
  }
}
puts "diodes: $pin_diodes diodes beside the partitions' inputs"
check_placement

# Each net that gained a diode loses its wires and is routed again, as in the ECO.
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "diodes: [dict size $nets] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $out/diodes_congestion.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
eco_detailed_route $out/diodes_drc.rpt

# ANTENNAS
# The nets routed again can break the rule, and so can those that the router moved beside them (t12:
# u_registers.cfg_rdata_captured[31] at 202.35 on Metal4, against 200), so the routing stage's rounds are
# repeated here.
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $out/diodes_antennas_$round.rpt] == 0} break
  remove_fillers
  repair_routed_antennas
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $out/diodes_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
}
check_antennas -report_file $out/diodes_antennas.rpt
write_db $out/diodes.odb
