# ----------------------------------------------------------------------------
# pdn_top.tcl: top power grid, met4 and met5 straps, block and SRAM grids
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)

read_physical $hardened_blocks
read_db $out/2_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ============================================================================
# Standard-cell grid
# ============================================================================

# met4 straps stop at the blocks and SRAMs, met5 straps run over everything.
define_pdn_grid -name top -voltage_domains Core -pins met5
add_pdn_stripe -grid top -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer met4 -width $strap_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid top -layer met5 -width $strap_width -pitch $strap5_pitch -offset $strap5_offset \
  -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# ============================================================================
# Block and SRAM grids
# ============================================================================

# The sites' met4 supply pins and the SRAMs' met4 rings join the met5 straps.
define_pdn_grid -name blocks -voltage_domains Core -macro -cells [concat $hardened_blocks $sram_masters] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid blocks -layers {met4 met5}

pdngen

write_db $out/3_pdn.odb

# ============================================================================
# Report
# ============================================================================

# Supply pins of every block and SRAM, and the met4 to met5 vias over it
set via_boxes {}
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      if {[[$via getTopLayer] getName] eq "met5"} {
        lappend via_boxes [list [$wire xMin] [$wire yMin]]
      }
    }
  }
}

set report [open $out/3_pdn.rpt w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [concat $hardened_blocks $sram_masters]} continue
  set supplies {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      lappend supplies [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]
    }
  }
  set box [$inst getBBox]
  set vias 0
  foreach point $via_boxes {
    lassign $point x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      incr vias
    }
  }
  puts $report [format "%-56s %-24s %5d met4-met5 vias" [$inst getName] $supplies $vias]
}
close $report
