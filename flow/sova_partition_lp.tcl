set flow_settings {}

# SYNTHESIS
# Banks of 8 flops or more that share an enable get a clock gate.
dict set flow_settings clock_gate_min_flops 8

# PLACEMENT
# Release 1.3's pin cells, and each gate's flops in clusters of 8 behind copies of the gate.
dict set flow_settings pin_cells build/sova_partition_lp/pin_cells.txt
dict set flow_settings clock_gate_cluster 8
# The other registers within three cells of a port keep release 1.3's places too, so that the logic
# between them and the pins lies where it did (lp8: the pins that lose more than 0.1 ns fell from 22 to 12).
dict set flow_settings boundary_register_places 1
# Each output register keeps the scan successor that it had in release 1.3, so that its output net keeps its
# loads and length (lp10: soft_bit[1] and cfg_rdata[7] lost 0.18 and 0.17 ns, their registers driving flops
# 159 and 15 um away against 17 and 11 um in release 1.3).
dict set flow_settings scan_successors 1

# PORT BUDGETS
# Ports whose paths reach logic that repair may change keep release 1.3's setup slack at the slow corner,
# less 0.05 ns: the reset, whose buffer tree is built anew (lp8: 0.744 ns lost), and the two inputs that
# meet a gate before their registers.
dict set flow_settings port_budgets {rst_n window_start smp_bus_valid}
dict set flow_settings port_budget_table build/sova_partition_lp/port_slacks.txt
dict set flow_settings port_budget_margin 0.05

# CLOCK TREE
# Every clock buffer is sg13g2_buf_8, with repeaters 300 um apart, where release 1.3's tree used sg13g2_buf_16.
# In trials on this placement the tree drew 5.0 mW at the slow corner against 8.3 mW for release 1.3's
# settings, and reached the flops 0.12 ns earlier on average, so two more buffers behind the clock pin
# bring the arrivals back within 70 ps of release 1.3's at both corners. The tree builder keeps its
# buffers under each clock gate, because a gate alone drove its 8 flops with a 0.49 ns slew.
dict set flow_settings clock_tree_options {-root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_8} -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_8 -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -repair_clock_nets}
dict set flow_settings clock_root_delay {sg13g2_buf_8 sg13g2_buf_8}
dict set flow_settings clock_fanout_buffer sg13g2_buf_8
# Registers near the ports keep release 1.3's clock arrival against the mean, in steps of one buffer,
# about 90 ps at the slow corner.
dict set flow_settings boundary_clock_step 0.09

# DETAILED ROUTE
# The nets of the pin chains route within release 1.3's global route guides, since their wires, not their
# cells, made most of lp8's remaining losses (smp_bus_data[16]'s pin net at 0.126 pF against 0.080).
dict set flow_settings pin_guides build/sova_partition_lp/pin_guides.txt
# Where a chain net's pins are release 1.3's, it takes release 1.3's routed wire, since within the same
# guides lp9's wires still ran on other tracks (smp_bus_data[16]'s pin net at 127 fF against 85 fF).
dict set flow_settings pin_wires build/sova_partition_lp/pin_wires.txt
# The ports' diodes are fixed at release 1.3's places before the global route's legalization, since in lp10
# other cells had taken three of those places and those port nets kept their own wires (smp_bus_data[25]'s
# port net, driven by the top's buffer to all four partitions, at 8 fF more in each).
dict set flow_settings pin_wire_diodes 1
# While the nets around the copied wires are routed again, and while the ECO routes the nets that it changed,
# the tracks beside the copied wires' long runs on Metal3 to Metal5 stay empty where release 1.3 had no other
# wire on them, since in lp10 the new neighbours of copied wires behind cfg_wdata[2], cfg_wdata[3] and
# smp_bus_data[19] added 18, 14 and 11 fF of coupling along them. With every such track blocked (lp11),
# smp_bus_data[22]'s copied net lost the neighbours that it had in release 1.3 and read 55 fF against 84 fF,
# and the pin lost 0.11 ns of hold slack; with the tracks open again after the detailed route (lp12), a net
# that the ECO rerouted ran beside scan_in[3]'s copied wire for 177 um.
dict set flow_settings pin_wire_keepout_layers {Metal3 Metal4 Metal5}

# ECO
# Hold is repaired to 0.12 ns on the routed database, because legalization and routing of the new
# buffers took 0.07 ns off a 0.05 ns margin in a trial.
dict set flow_settings eco_hold_margin 0.12
# Registers more than 0.14 ns ahead of the mean on the routed wires go behind one more buffer, which keeps
# the earliest arrival within 0.1 ns of release 1.3's.
dict set flow_settings eco_clock_floor 0.14
# The reset's budget bounds its loss but not its gain, and lp9's reset tree gained 0.25 ns of recovery at
# the slow corner and lost 0.24 ns of removal against release 1.3 in flat timing of the block, but gained
# only 0.03 ns of recovery at the fast corner. lp9's ECO read that gain at slow as 0.332 ns. A cell behind
# the reset's port buffer that takes all but 0.14 ns of the ECO's figure is about 0.19 ns at slow and
# 0.09 ns at fast, which puts recovery and removal at both corners within about 0.06 ns of release 1.3's.
dict set flow_settings eco_port_delays {rst_n}
dict set flow_settings eco_port_delay_keep 0.14
