# ----------------------------------------------------------------------------
# mstg_site.tcl: site partition settings by flow stage
# ----------------------------------------------------------------------------

set design_name             mstg_site
set hardened_blocks         {}

# ============================================================================
# Synthesis
# ============================================================================

set synth_blackboxes        {}
set synth_parameters        {}
set abc_target_ps           8000

# ============================================================================
# Floorplan
# ============================================================================

set core_utilization        0.52
set core_aspect             1.0
set core_margin             2.72

# The top places the sites 620 um apart with 20 um channels between them.
set die_max_width           600.0

set max_layer               met4
set pin_layer_ns            met2
set pin_size                {0.30 1.00}
set pin_edge_margin         6.0
set pin_clearance           0.5
set scan_max_length         1000

# North edge pins west to east. The clock tap sits at the centre, between the
# two halves of the broadcast.
set north_pins_west         {scan_en test_mode scan_in* scan_out* rst_n site_en cfg_valid cfg_we cfg_addr* cfg_wdata* cfg_rdata*}
set north_bcast_split       68
set north_pins_east         {res_valid match fail_valid fail_mask* res_tag*}
set clock_port              core_clk

# ============================================================================
# Power grid
# ============================================================================

set rail_width              0.48
set strap_layer             met4
set strap_width             1.60
set strap_pitch             40.0
set strap_offset            10.0
set tap_distance            14

# ============================================================================
# Placement
# ============================================================================

set place_density           0.60
set place_pad               1
set repair_slew_margin      20
set repair_cap_margin       20
set repair_setup            1
set repair_setup_margin     0.0

# Gain-based buffering first builds trees on the high-fanout reset nets,
# where plain repair strings buffers in a chain across the core.
set repair_gain_buffering   1

# Cells, taps, scan flops and repair buffers over the core. Beyond about 70 %
# on met1 to met4 the detailed router is not expected to finish clean.
set max_placed_utilization  0.70

# ============================================================================
# Timing
# ============================================================================

set wns_goal                -0.6
