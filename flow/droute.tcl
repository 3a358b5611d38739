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

set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set drc_report $out/8_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# A diode inserted after routing costs another detailed route each round.
set round 0
while {[check_antennas] && $round < $antenna_iterations} {
  repair_antennas -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $drc_report -verbose 1
  incr round
}
check_antennas -report_file $out/8_route_antennas.rpt
global_connect

write_db $out/8_route.odb
