# ----------------------------------------------------------------------------
# pdn_site.tcl: site power grid, met1 rails and met4 supply straps
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)

read_physical
read_db $out/2_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ============================================================================
# Grid
# ============================================================================

# The met4 straps are the block's supply pins; met5 is left to the top.
define_pdn_grid -name site -voltage_domains Core -pins $strap_layer
add_pdn_stripe -grid site -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid site -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid site -layers [list met1 $strap_layer]
pdngen

write_db $out/3_pdn.odb

# ============================================================================
# Report
# ============================================================================

set report [open $out/3_pdn.rpt w]
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $strap_layer && ![$box isVia]} {
        incr straps
      }
    }
  }
  puts $report [format "%-6s %4d %s straps, %d pins" $net_name $straps $strap_layer [llength [[$net get1stBTerm] getBPins]]]
}
close $report
