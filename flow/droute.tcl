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

# The router stops after a fixed number of rounds (route_rounds of the level,
# else 10), and what remains is reported. On the site the last hundred
# markers stayed in one region for rounds of four minutes each.
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set drc_report   $out/8_route_drc.rpt
if {![info exists route_rounds]} {
  set route_rounds 10
}
detailed_route -output_drc $drc_report -droute_end_iter $route_rounds -verbose 1

# Antennas are repaired at global route only. A repair after routing needs
# room among the filler cells and another full detailed route a round, so the
# markers left here are reported.
check_antennas -report_file $out/8_route_antennas.rpt
global_connect

write_db $out/8_route.odb
