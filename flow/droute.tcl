# ----------------------------------------------------------------------------
# droute.tcl: detailed route and antenna repair
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)

read_physical $hardened_blocks
read_db $out/7_groute.odb

# ============================================================================
# Detailed route
# ============================================================================

# The router stops after the level's route_rounds, and what remains is
# reported.
set_level_routing_layers
set drc_report   $out/8_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_rounds -verbose 1

# ============================================================================
# Antennas and filler
# ============================================================================

# Routed nets that still break the antenna rule get diodes, and the router
# runs again on what changed, for a few rounds. Filler and decap go in last,
# since the diodes need free sites. Routing the whole site again from its
# guides after the diodes left 40 of its 42 antenna nets and crawled through
# its second round, where this form leaves 17 and then 10 (runs 09 and 10).
set antenna_round 0
while {[check_antennas] > 0 && $antenna_round < $antenna_route_rounds} {
  repair_antennas -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $drc_report -droute_end_iter $route_rounds -verbose 1
  incr antenna_round
}
check_antennas -report_file $out/8_route_antennas.rpt

filler_placement $filler_cells
check_placement
global_connect

write_db $out/8_route.odb
