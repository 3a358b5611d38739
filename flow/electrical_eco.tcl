# ----------------------------------------------------------------------------
# electrical_eco.tcl: drivers still over a slew or capacitance limit on the
# closing round's extraction, buffered at their outputs
# ----------------------------------------------------------------------------
# Reads ELECTRICAL_INPUT.odb and its extraction at ss and ff, writes
# ELECTRICAL_OUTPUT.odb. Each net that the extraction shows over its slew or
# capacitance limit gets a buffer at its driver, which takes over its loads
# (buffer_overloaded_drivers in flow/incremental.tcl); the buffers are
# legalized with every other cell locked, and only the changed nets are
# routed again among the other wires. On run 34's closing round, sign-off
# read two nets over 1.5 ns of slew at ss (1.588 ns at 6 pins, 1.528 ns at
# 5) and a log macro output at 31.54 fF of 27.56 fF, which its repair had
# judged on the estimate before its route; run 31's closing round had left
# the same kinds (record of run 34). A trial outside the flow: no layout
# uses it, since neither of its two runs on run 34 routed clean (record of
# run 34, section 34.4).

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
source flow/incremental.tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)
set input  $::env(ELECTRICAL_INPUT)
set output $::env(ELECTRICAL_OUTPUT)

# The buffer at an overloaded driver, as the ECO rounds' (flow/eco.tcl)
set drive_buffer sky130_fd_sc_hd__buf_8
# The router's passes, as the closing round's (flow/finish.tcl)
set route_rounds 64

read_physical $hardened_blocks
read_corners $hardened_blocks
read_db $out/$input.odb
read_spef -corner ss $out/${input}_ss.spef
read_spef -corner ff $out/${input}_ff.spef
set ::clock_tree_built 1
read_sdc constraints/${design_name}_flow.sdc
set_layer_parasitics
set_dont_use $repair_dont_use
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    odb::dbInst_destroy $inst
  }
}
set before [cell_places]
set nets   [net_pins]

# The level's routing layers and adjustments, as in its rounds, and no
# room on met5 for the nets routed again: on run 34 the first try, without
# them, routed the new net of the slow driver along met5 over the supply
# straps and the H-tree's lanes, and the router stopped at 103 markers,
# 97 of them on that net.
set_level_routing_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer [expr {$layer eq "met5" ? 1.0 : $adjustment}]
}
global_route -start_incremental
set buffered [buffer_overloaded_drivers $drive_buffer $out/${output}_overloaded.rpt]
foreach net $buffered {
  utl::info FLW 264 "electrical_eco: [$net getName] buffered at its driver"
}
if {[llength $buffered]} {
  legalize_changed $before
}
global_route -end_incremental -allow_congestion
if {[llength $buffered]} {
  clear_changed_wires $nets
  route_changed $out/${output}_drc.rpt $route_rounds
}
check_antennas -report_file $out/${output}_antennas.rpt

filler_placement $filler_cells
set_placement_padding -masters [lindex $tie_cell 0] -left 0 -right 0
check_placement
global_connect

write_db $out/$output.odb
