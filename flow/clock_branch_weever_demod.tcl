source flow/setup.tcl
source flow/repair_setup.tcl
read_db $out/placed.odb
read_constraints
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# TEST MODE BUFFER
# buffer_ports skips an input under case analysis, so test_mode reached its 48 loads straight from the pin,
# and sign-off found 12 of them at 2.705 ns of slew against 2.507 (run t08). A buf_16 drives them. It is
# placed here, before decap takes half of the free row space (run t10: placed by the ECO, it found room
# 74 um from its place), and the routing stage's antenna repair guards the wire from the pin. It stands
# halfway from the pin to the loads' centre, because at the centre the pin's wire alone broke the antenna
# rule on TopMetal1 (run t08e: ratio 200.84 against 200 at the buffer's input).
set net [[$block findBTerm test_mode] getNet]
set x 0
set y 0
set loads 0
foreach iterm [$net getITerms] {
  set box [[$iterm getInst] getBBox]
  set x [expr {$x + [$box xMin]}]
  set y [expr {$y + [$box yMin]}]
  incr loads
}
if {$loads == 0} {
  error "test_mode has no load"
}
set pin_box [[$block findBTerm test_mode] getBBox]
set location [list [ord::dbu_to_microns [expr {([$pin_box xMin] + $x / $loads) / 2}]] \
  [ord::dbu_to_microns [expr {([$pin_box yMin] + $y / $loads) / 2}]]]
insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets test_mode] -location $location \
  -buffer_name buf_test_mode -net_name buf_test_mode_net
puts "test mode: buf_test_mode drives the $loads loads of test_mode from $location"

# FRONT-END CLOCK BRANCH
# The front end's timing loop cannot be pipelined, and its worst paths crossed the tree's root split: the
# 5% derates then acted on about 1.9 ns of unshared clock path (runs/top_route.rst, front-end clock skew).
# The whole front-end cone hangs from one buffer, clkfe_root: the input registers, the interpolators, the
# lane repacker, the derotators and sine tables, the Gardner and phase detectors, both loops' filters and
# NCOs, and the register block's coefficient and gain registers that feed them, through their clock gates.
# The lane repacker lies inside the timing loop, between the interpolators and the derotators. Only the
# distributor, which feeds the partitions, stays on the main tree with them.
# The branch's tree is built here, in a session of its own, before flow/cts.tcl builds the main tree: a
# second tree-building call in one session stops in the tree builder's characterization (CTS-0065) or
# crashes where it forks the register tree.

source flow/clock_balance_weever_demod.tcl

proc fe_branch_split {} {
  set block $::block
  set clock_net [[$block findBTerm clk] getNet]
  set sinks {}
  set gates {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![fe_branch_sink [$inst getName]]} continue
    lappend sinks $iterm
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] != 18} {
    error "front-end branch: [llength $gates] clock gates found on clk, 18 expected"
  }
  # Each gate stands at the centre of the registers that it clocks, beside the units that read them.
  set ::fe_gated_nets {}
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    lappend ::fe_gated_nets [$gated getName]
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [$gate getLocation] gx gy
    lassign [fe_centre $loads] x y
    $gate setLocation $x $y
    puts [format "front-end branch: %s moved %.1f um to the centre of its %d registers" [$gate getName] \
      [ord::dbu_to_microns [expr {abs($x - $gx) + abs($y - $gy)}]] [llength $loads]]
  }
  # The branch's buffer stands at the centre of its sinks, and joins the clock once the main tree is built.
  set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkfe_root]
  set net [odb::dbNet_create $block clk_fe]
  $net setSigType CLOCK
  lassign [fe_centre $sinks] x y
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$root findITerm X] connect $net
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  global_connect
  detailed_placement -max_displacement {500 50}
  puts "front-end branch: [llength $sinks] sinks on clk_fe, [llength $gates] of them clock gates"
}


fe_branch_split

# BRANCH TREE
# Repeaters 300 um apart, against 150 on the main tree: the branch's registers are up to 3 mm apart, and
# the derates act on every stage that two registers do not share (shorter-tree trial: 0.252 to 0.056 ns of
# skew cost on the loop path at the tree). The gated nets get trees of their own below their gates.
# Repair of the clock nets waits for flow/cts.tcl: here it would buffer the clock pin's net, which the
# main tree then skips (CTS-0105).
[[$block findInst clkfe_root] findITerm A] connect [[$block findBTerm clk] getNet]
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -clk_nets [join [concat clk_fe $fe_gated_nets] " "]
[[$block findInst clkfe_root] findITerm A] disconnect

# The tree builder numbers its cells from 0 in each session, so the branch's root, delay and dummy cells
# are renamed before the main tree is built (a clkbuf_regs_0_ of each crashed it).
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_regs_|delaybuf_|clkload)} [$inst getName]]} {
    $inst rename clkfe_[$inst getName]
  }
}
global_connect
write_db $out/branch.odb
