source flow/setup.tcl
read_db $out/floorplan.odb

# SUPPLY NETS
# The RAMs' array supply joins VDD, as in the partition.
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails meet TopMetal1 straps, and TopMetal2 straps run over the whole die as the top's supply pins.
# A TopMetal1 and TopMetal2 ring in the die margin left the rails of the end strips and channels
# unconnected (PSM-0069), so the straps end at the core edge without one.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# The partitions' supply pins are their TopMetal1 straps, which the core grid's TopMetal2 straps cross.
# This grid adds no strap, only the vias.
define_pdn_grid -name partition -macro -grid_over_boundary -voltage_domains CORE -cells sova_partition
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# RAM GRID
# Metal5 straps cross the reorder RAMs' Metal4 supply pins and rise to the TopMetal1 straps.
define_pdn_grid -name sram -macro -grid_over_boundary -voltage_domains CORE -cells RM_IHPSG13_2P_512x16_c2_bm_bist
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/pdn.odb
