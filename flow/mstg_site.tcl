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

# The core is sized from the placed cell area at the specification's 52 %
# placement utilization (Architecture, Revision at RTL freeze): the frozen
# site's routed layout holds 275,000 to 285,000 um2 of standard cells (scan
# flops, taps, repair, clock and hold buffers; run 09). Sized from the
# synthesized area at 52 %, the core was 73 % full after the clock tree and
# global routing overflowed (run 07).
set core_placed_area        280000.0
set core_utilization        0.52
set core_aspect             1.0
set core_margin             2.72

# Die edges on a multiple of the met4 track pitch, so that the top can place
# every copy with its pins on the top's own tracks.
set die_grid                0.92
set die_max_width           760.0

set max_layer               met4
set pin_layer_ns            met2
set pin_size                {0.30 1.00}
set pin_edge_margin         6.0
set pin_clearance           0.5
set scan_max_length         1400

# Column fences: 16 channels of 26 pins, a free strip over the south pins
# and free lanes between the fences (um)
set columns                 16
set channel_pins            26
set column_pin_strip        16.32
set column_lane             3.0
set column_density          0.55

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

# The column fences cover most of the core, so the global placer holds their
# cells inside them itself. They are released after global placement.
set place_release_fences    1
set place_lift_fences       0
set place_density           0.70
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

# Port buffers farther than this from their pins (um) are moved to them
# before repair, at placement and in each ECO round (flow/port_buffers.tcl).
# The wire between a pin and its buffer lies inside the site, where the
# top's antenna check does not see it, and the abstract gives the pin only
# the buffer's gate or diffusion area: that wire is kept short, and the
# wires beyond the buffer are judged by the site's own antenna check.
set port_buffer_reach       20.0

# ============================================================================
# Scan
# ============================================================================

# Chains by clock port, as scan port indices
set scan_chains             {core_clk {0 1 2 3}}
set scan_buffer_cell        sky130_fd_sc_hd__buf_4

# ============================================================================
# Timing
# ============================================================================

set wns_goal                -0.6

# ============================================================================
# Clock tree
# ============================================================================

set cts_root_buffer         sky130_fd_sc_hd__clkbuf_16
set cts_buffers             {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_clock_port          core_clk

# Leaves of 40 sinks stay within the clock slew limit at tt (133 ps) and cut
# about 200 leaf buffers. The clock gates, which the tree builder clusters as
# macros, get a tree of their own with wide clusters.
set cts_cluster_size        40
set cts_cluster_diameter    100
set cts_gate_cluster_size   16
set cts_gate_cluster_diameter 700

# Hold is repaired with 50 ps to spare, since flat timing across the levels
# reads a block's own hold a few ps worse than the block alone.
set repair_hold_margin      0.05
set max_hold_buffer_percent 8

# ============================================================================
# Routing
# ============================================================================

set min_layer               met1
set route_adjustment        {met1 0.3 met2 0.2 met3 0.2 met4 0.1}
set antenna_iterations      5
set antenna_ratio_margin    30

# Detailed routing: the rounds of each pass, and the passes of antenna repair
# on the routed nets. The first route of the site still removed a hundred
# markers a round at its tenth round.
set route_rounds            20
set antenna_route_rounds    2
set route_allow_congestion  0
