source flow/setup.tcl
read_db $out/grt.odb
set block [ord::get_db_block]
if {$design eq "sova_partition"} {
  set top_layer Metal5
} else {
  set top_layer TopMetal1
}
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer

# FILLER
# Decap cells break the Metal1 spacing rule beside some cells, so only plain fill goes in.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# DETAILED ROUTE
detailed_route \
  -output_drc $out/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

# ANTENNAS
# Each repair reroutes the nets that it touched.
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $out/route_antennas_$round.rpt] == 0} break
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route \
    -output_drc $out/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
}
check_antennas -report_file $out/route_antennas.rpt

write_db $out/routed.odb
