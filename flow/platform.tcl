# ----------------------------------------------------------------------------
# platform.tcl: sky130hd kit files and library loading
# ----------------------------------------------------------------------------

# ============================================================================
# Kit files
# ============================================================================

set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib      $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib      $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set slow_corner   ss_100C_1v60
set fast_corner   ff_n40C_1v95
set slow_view     ss
set rcx_rules     $platform_dir/rcx_patterns.rules

# Gate area given to every input pin of a macro view without antenna values
set antenna_gate_area 0.06

set sram_masters  {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Run-time copies of the SRAM views without their 0.04 ns pin slew limit,
# written by make into build/lib, because repair_design stops on it at ss.
proc sram_lib {master} {
  return $::env(BUILD_DIR)/lib/${master}_TT_1p8V_25C.lib
}

# Run-time copies of the SRAM LEFs with an antenna gate area on every input
# pin, which the kit's LEFs leave out, so that antenna repair protects them.
proc sram_lef {master} {
  return $::env(BUILD_DIR)/lib/$master.lef
}

# ============================================================================
# Cells kept out of synthesis and repair
# ============================================================================

# The layout of and2_0 breaks npc.2 beside filler and some neighbours: all
# 100 npc.2 markers of the site's first sign-off lay on and2_0 cells, which
# repair had sized down to.
set repair_dont_use {
  sky130_fd_sc_hd__probe_p_8
  sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__and2_0
}

# Scan flops come in by scan_replace and clock gates only from the RTL.
set synth_dont_use [concat $repair_dont_use {
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__sdlclkp_*
}]

set tie_cell      {sky130_fd_sc_hd__conb_1 HI LO}
set tap_cell      sky130_fd_sc_hd__tapvpwrvgnd_1
set filler_cells  {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                   sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set endcap_cell   sky130_fd_sc_hd__decap_3
set place_site    unithd

# ============================================================================
# OpenROAD session set-up
# ============================================================================

# Physical views of the kit, the SRAMs and any hardened block of this level.
proc read_physical {{blocks {}}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef [sram_lef $master]
  }
  foreach block $blocks {
    read_lef $::env(BUILD_DIR)/$block/$block.lef
  }
}

# Slow-corner timing views; a hardened block comes as its own slow view.
proc read_timing {{blocks {}}} {
  read_liberty $::slow_lib
  foreach master $::sram_masters {
    read_liberty [sram_lib $master]
  }
  foreach block $blocks {
    read_liberty $::env(BUILD_DIR)/$block/${block}_$::slow_view.lib
  }
}

# Slow and fast corners together, for clock-tree and routing repair, which
# must see setup at ss and hold at ss and ff in one session. Views are never
# written from such a session.
proc read_corners {{blocks {}}} {
  define_corners ss ff
  read_liberty -corner ss $::slow_lib
  read_liberty -corner ff $::fast_lib
  foreach master $::sram_masters {
    read_liberty -corner ss [sram_lib $master]
    read_liberty -corner ff [sram_lib $master]
  }
  foreach block $blocks {
    read_liberty -corner ss $::env(BUILD_DIR)/$block/${block}_ss.lib
    read_liberty -corner ff $::env(BUILD_DIR)/$block/${block}_ff.lib
  }
}

# Layer parasitics for placement estimates, the kit's correlated values.
# Routing layers of a level. A level may keep its clock nets off the lower
# layers with clock_min_layer, so that their wires have the resistance that
# the tree's estimate gives them.
proc set_level_routing_layers {} {
  set clock_min [expr {[info exists ::clock_min_layer] ? $::clock_min_layer : $::min_layer}]
  set_routing_layers -signal $::min_layer-$::max_layer -clock $clock_min-$::max_layer
}

proc set_layer_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -signal -layer met2
  set_wire_rc -clock  -layer met4
}
