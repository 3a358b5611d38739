# ----------------------------------------------------------------------------
# mstg_top.tcl: top level settings by flow stage
# ----------------------------------------------------------------------------

set design_name             mstg_top
set hardened_blocks         {mstg_site}

# ============================================================================
# Synthesis
# ============================================================================

set synth_blackboxes        {mstg_site}
set synth_parameters        {}
set abc_target_ps           8000
set repeater_port           bcast

# ============================================================================
# Floorplan
# ============================================================================

# The die height follows from the bands and the site's height. The core's
# edges lie on the placement grid (0.46 x 2.72 um). The width holds four
# 738.76 um sites with their channels and a receiver column of 380 um.
set die_width               3456.76
set core_x0                 19.78
set core_x1                 3436.66
set core_y0                 5.44
set core_top_margin         5.44

set min_layer               met1
set max_layer               met5
set pin_layer_ns            met2
set pin_layer_we            met3
set pin_size                {0.30 1.00}
set scan_max_length         1400

# Bands above the core's south edge (um). The log macros block met1 to met4
# in the west half of the core band, so about 600 to 800 nets between the west
# end and the centre cross x = 700 to 1,300 um in the boundary strip or on met5
# alone. The strip is three times the first height to carry them.
set io_strip_height         20.0
set boundary_height         240.0
# The core band is 60 um taller than the log macros' 417.5 um with halos
# needed: in run 19 the pattern row's read pins and a clock tree net shared a
# 32.5 um gap above the macros (54 of 60 router markers and a tree net
# detoured to 0.53 pF there). A trial that moved the macros 60 um down into
# the boundary strip instead overflowed 24,874 gcells at global route (455
# in run 19), since the strip below them then carried the site interfaces
# and the log's port logic as well as the traffic past the macros.
set core_band_height        500.0
set north_strip_height      80.0

# Site row: u_siteK at x = site_x0 + K * site_pitch. Origins on the met4
# pitch (0.92 um) keep every site pin on the top's own tracks.
set site_instances          {u_site0 u_site1 u_site2 u_site3}
set site_x0                 20.24
set site_pitch              759.00
set site_halo               2.0
set max_channel             25.0

# SRAMs
set pattern_master          sky130_sram_2kbyte_1rw1r_32x512_8
set pattern_gap             60.0
set pattern_west_gap        40.0
set log_master              sky130_sram_1kbyte_1rw1r_32x256_8
set log_gap                 60.0
# The register port and register file take the column west of the log
# macros and the boundary strip's west end. A trial with the macros 280 um
# from the edge, giving that column more room, overflowed 1,155 gcells at
# global route against 264 at 60 um (run 20), at the macros' east corner,
# where the west end's traffic turns.
set log_west_column         60.0
set macro_halo              10.0
set min_side_channel        20.0

# Unit regions: registers by name, site k's patterns with K for the index.
# Synthesis names a register that drives a module's output after the net
# outside it, so the receiver's output registers (pattern-buffer write,
# commit and descriptor pointers, ready, error and level) are named here:
# left free, they freed the receiver's whole skid and decode logic, which
# stayed 1,300 um west of its registers (run 16, -1.229 ns on commit_q).
# Repair buffers join no group and are legalized within 100 rows, so every
# fence leaves a free lane beside it: the receiver the foot of its column for
# the link's port buffers, the site interfaces and repeaters the upper
# boundary strip, and the write pipeline the top of the north strip.
set receiver_units          {{^u_playback\.u_rx\.} {^u_playback\.u_pbuf\.write_} {^u_playback\.(commit_ptr|desc_write_ptr)\[}
                             {^pl_ready_reg$} {^st_pattern_error_reg$} {^st_buffer_level\[}}
set site_units              {{^g_site_if\[K\]\.} {^u_bcast\.g_repeater\[K\]\.}}
set write_units             {{^u_playback\.u_pbuf\.g_bank\[\d\]\.u_\w+\.p0_}}
# Registers by bit of the top's packed ports, one site to each group of the
# given width, join site k's fence: none. Run 21 fenced site k's fail
# counters (fail_count, fail_dropped 32, fail_limit_mask 1) there and the fail
# merge's record registers in the log's fence, after the two setup misses of
# run 20 (record to log write data -0.978 ns, site 0's fail flag to its
# counter -0.718 ns). The global placer does not see fences, and mapped into
# them after it, the cells left their neighbours where the placer had put
# them: 26% more wire at placement (3.86 against 3.07 m) and a global route
# overflowing 155,283 gcells after 110 minutes. A second placement around
# the mapped cells diverged (GPL-0305).
set site_bit_units          {}
# The fail log's port logic, counters and read reply, with the register
# file's log read strobe and read data, in a strip under the log macros' port
# 0 pins
set log_units               {{^u_fail_merge\.u_log\.} {^u_fail_merge\.log_read_high_reg$}
                             {^log_(read|read_done|rdata|level|dropped)(_reg$|\[)}}
set receiver_region_height  460.0
set site_region_height      80.0
set write_region_height     40.0
set log_region_height       50.0

# West edge pins, south and north of the core clock
set west_pins_south         {scan_en test_mode scan_in* scan_out*}
set west_pins_north         {core_rst_n reg_clk reg_rst_n rp_req rp_we rp_addr* rp_wdata* rp_ack rp_rdata*}
set west_pin_step           2.72

# ============================================================================
# Power grid
# ============================================================================

set rail_width              0.48
set strap_width             1.60
set strap4_pitch            40.0
set strap4_offset           10.0
set strap5_pitch            60.0
set strap5_offset           20.0
set tap_distance            14

# ============================================================================
# Placement
# ============================================================================

# Fences are lifted for global placement and their cells mapped in after it.
set place_release_fences    0
set place_lift_fences       1
set place_density           0.55
set place_pad               1
# Slew is repaired to half the limit: at 20% the routed top kept 182 cell
# pins over the limit after two ECO rounds (up to 4.59 ns on the fail log's
# reset pins, whose nets ran up to 4 mm through the crowded core band, run
# 16), since repair judges new wires by their estimate.
set repair_slew_margin      50
set repair_cap_margin       20
set repair_setup            1
set repair_setup_margin     0.0

# Repair buffers no long wire with the smallest buffers: after the ECO's
# whole route, its clkbuf_1 wire buffers drove 0.33 to 0.45 pF at 6 to 8 ns
# of slew (run 17).
lappend repair_dont_use sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1

# Gain-based buffering first builds trees on the high-fanout reset nets,
# where plain repair strings buffers in a chain across the core.
set repair_gain_buffering   1

# The core reset and the scan enable (4,281 and 4,680 sinks) are split by
# place into groups of at most the leaf size under buffers of the given type
# before gain buffering (flow/fanout_tree.tcl).
set fanout_tree_min         1000
set fanout_tree_buffer      sky130_fd_sc_hd__buf_16
set fanout_tree_leaf        80

# Port buffers farther than this from their pins (um) are moved to them
# before repair, at placement and in each ECO round (flow/port_buffers.tcl)
set port_buffer_reach       500.0

# Rows of equal macros whose channels are kept free of cells from the first
# legalization on (flow/channels.tcl)
set channel_masters         [list mstg_site $pattern_master $log_master]

# Cells, taps, SRAMs and sites over the core
set max_placed_utilization  0.75

# ============================================================================
# Scan
# ============================================================================

# Chains by clock port, as scan port indices; chains 0 to 15 are the sites'
set scan_chains             {core_clk {16 17 18 19} reg_clk {20}}
set scan_buffer_cell        sky130_fd_sc_hd__buf_4

# ============================================================================
# Timing
# ============================================================================

set wns_goal                -0.6

# ============================================================================
# Clock tree
# ============================================================================

# H-tree from the core clock port to the leaves above the sites: one trunk
# stage beside the port, the root, two level-1 nodes and four leaves, all
# of one buffer, with one buffer for each branch at the root and the level-1
# nodes. Its nets are drawn on met5 (horizontal) and met4
# (vertical) at the layers' own widths: met5 at 1.6 um carries the long
# spans at about 18 ohm/mm, and the met4 runs to the taps (up to about
# 1,300 um at 0.3 um) add at most about 15 ps of wire delay at ss.
set htree_clock_port        core_clk
set htree_buffer            sky130_fd_sc_hd__clkbuf_16
set htree_trunk_offset      10.0

# Drawing: a buffer's pin stubs keep clear of the met4 straps, pins farther
# than the direct reach from their track take a run and a met5 bridge of
# the given length, and runs keep the clearance from macros and sites.
set htree_column_step       2.76
set htree_track_step        6.8
set htree_direct_reach      30.0
set htree_bridge_length     4.6
set htree_macro_clearance   1.0

# Leaf loads are balanced at placement with the tap buffer's input
# capacitance at ss and the extracted capacitance of the drawn wires (pF and
# pF/um; the layers' own unit values read 4 times too low against the
# extracted spines), then trimmed in each ECO round on the extracted layout:
# a stub grows by the leaf's lateness over the leaf buffer's slope at ss
# (ns/pF), within a kept lane of the track (um). A leaf within the
# tolerance (ns) of the latest keeps its stub: the stub only grows, and in
# run 25 the leaves' loads moved by up to 0.05 pF between routes with the
# same drawn wires, so that a tolerance of 5 ps lengthened every leaf in turn
# and used up leaf 3's lane by the third round.
set htree_pin_capacitance   0.00745
set htree_wire_capacitance  {met4 0.00028 met5 0.00038}
set htree_trim_slope        1.03
set htree_trim_lane         600.0
set htree_trim_tolerance    0.02
# The tracks beside every drawn met4 and met5 piece longer than this (um)
# are kept free of routing up to the final stage (flow/htree_wires.tcl).
set htree_keep_out_length   5.0

# Taps: a buffer of the leaves' own type north of each site's clock pin (its
# run keeps clear of the site below), and one for each sink group of a
# quarter at the end of its run
set htree_tap_buffer        sky130_fd_sc_hd__clkbuf_16
set htree_site_buffer       sky130_fd_sc_hd__clkbuf_16
set htree_site_tap_offset   8.0
set htree_min_tap_sinks     32
set htree_max_reach         1200.0

# Below a tap, registers hang in clusters of at most the given sinks and
# reach (um) on part buffers, each padded to the sites' insertion with tap
# buffers and one trim buffer of a smaller size.
set htree_part_sinks        120
set htree_part_reach        250.0
set htree_trim_cells        {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}

# A clock gate below a tap hangs on part buffers of its own, one for each
# cluster of its registers within the given reach (um), and is split into
# clones of the given size, each driving at most the given registers within
# the given reach without a tree.
set htree_gate_part_reach   120.0
set htree_gate_sinks        8
set htree_gate_reach        50.0

# The routed subtrees below the top taps came out 0.1 to 0.6 ns later than
# their placement estimate, about 0.3 ns for most taps (run 16 against its
# tap report), while the sites' insertion comes from their routed views. The
# padding aims this much short of the sites' insertion.
set htree_route_lateness    0.25
set clock_gate_cells        {sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlclkp_*}
set clock_gate_size         4

# Trees below the taps and the reg_clk tree
set cts_root_buffer         sky130_fd_sc_hd__clkbuf_16
set cts_buffers             {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size        20
set cts_cluster_diameter    60

# Top-to-site hold is repaired with 5 % of the site's clock-pin-to-register
# insertion (about 1 ns at ss) on top of 50 ps, since the site's hold arcs
# leave out its late derate.
set repair_hold_margin      0.10
set max_hold_buffer_percent 8

# ============================================================================
# Global route
# ============================================================================

set route_adjustment        {met1 0.45 met2 0.35 met3 0.1 met4 0.1 met5 0.1}
# The top's route goes on with a little overflow, for the detailed router to
# clear or report.
set route_allow_congestion  1
set groute_repair           1

# The router's extra rounds did not lower the overflow in run 09, most of
# which lay beside macro pins. On the floorplan of run 20 fifteen rounds left
# 264 gcells over and detoured the 1_core_0 tap's tree root to 2,673 um of
# wire (477 um between its pins, 571 registers over 6.0 ns of insertion);
# fifty cleared the overflow in a trial on the same tree database, with no
# such detour.
set route_congestion_iterations 50

# The routed top gets its diodes in the ECO rounds, where every other cell
# stays locked and only the changed nets are routed again. Repair on the
# guides placed 4,159 diodes and then spent over 15 minutes single-threaded in
# its incremental route, as it had for 75 minutes in run 09; the detailed
# route's own rounds move cells and left the router far from converging
# (7,325 diodes on 1,396 nets, run 10).
set antenna_iterations      0
set antenna_ratio_margin    30
# Jumpers to a higher layer on the guides cost no cells and no incremental
# route: one round of them took 1,410 antenna nets at global route to 744
# in 30 s on the run 13 route.
set antenna_jumper_iterations 1
set antenna_route_rounds    [expr {[info exists ::env(ECO_INPUT)] ? 1 : 0}]

# Each ECO round routes the whole top again after its repair and diodes, since
# routing only the changed nets among the old wires did not converge, but
# from the guides of the round before: only the changed nets get new ones
# (flow/eco.tcl).
set eco_route_all           0
set eco_keep_guides         1

# The fourth and last round (8_eco4, ECO_FINISH in flow/eco.tcl) routes the
# top as the others do, with three more repairs. Run 21's third round
# repaired setup from -0.188 to +0.049 ns on the second round's wires, and its
# own route left -0.180 ns on the same endpoint; the rounds' routes moved the
# worst slack by 0.23 to 0.35 ns (+0.05 to -0.259, -0.287 and -0.180 ns), so
# the last repairs setup with this margin (ns).
set finish_setup_margin     0.35
# Repeaters for macro pins over their slew limit stand this far (um) from
# every macro, and take the diodes within it of the pin (flow/incremental.tcl):
# two pins of a pattern macro read 1.55 ns against 1.5 ns in run 21.
set finish_repeater_reach   20
# Cells within this reach (um) of the round before's router markers are
# legalized again with this padding (sites) on each side: all 24 markers of
# run 21 lay on the pins of two a222oi cells of the timing-set table's read
# logic, on rows next to each other.
set finish_marker_reach     1.0
set finish_marker_padding   2

# Detailed routing rounds (the site's router needed 12)
set route_rounds            12

# ============================================================================
# Sign-off
# ============================================================================

# Spacing of the feed points along the north edge (um)
set north_feed_step         120.0
