# ----------------------------------------------------------------------------
# cts.tcl: clock trees and repair after them
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)

read_physical $hardened_blocks
read_corners $hardened_blocks
read_db $out/5_placed.odb
read_sdc constraints/${design_name}_flow.sdc
set_layer_parasitics
set_dont_use $repair_dont_use
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

# ============================================================================
# Clock trees
# ============================================================================

if {$design_name eq "mstg_top"} {
  source flow/htree.tcl
} else {
  repair_clock_inverters
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size $cts_gate_cluster_size \
    -macro_clustering_max_diameter $cts_gate_cluster_diameter

  # The tree's first buffers go beside the clock port, two rows in, so that
  # the port's driver charges a short wire and a clkbuf_16 the long one
  # (0.19 ns less insertion at ss).
  set block [ord::get_db_block]
  set port_box [[lindex [[$block findBTerm $cts_clock_port] getBPins] 0] getBBox]
  set row_top 0
  set row_height 0
  foreach row [$block getRows] {
    set row_top [expr {max($row_top, [[$row getBBox] yMin])}]
    set row_height [[$row getBBox] dy]
  }
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  foreach term [[[$block findBTerm $cts_clock_port] getNet] getITerms] {
    set inst [$term getInst]
    $inst setLocation $x [expr {$row_top - 2 * $row_height}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth] + $row_height}]
  }

  # A flip-flop that the tree builder leaves on a branch net, beside the
  # buffers of the next level, is clocked a whole stage early (0.49 ns at ss
  # on one broadcast register of run 11), so it moves to the nearest buffer
  # of that level. The tree's dummy loads drive nothing and are left out.
  foreach net [$block getNets] {
    set buffers {}
    set flops {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match *__clkbuf_* [$master getName]] && [[$iterm getMTerm] getName] eq "A" \
          && [[[$iterm getInst] findITerm X] getNet] ne "NULL"} {
        lappend buffers [$iterm getInst]
      } elseif {[regexp {__s?e?df} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $iterm
      }
    }
    if {![llength $buffers]} continue
    foreach iterm $flops {
      lassign [$iterm getAvgXY] found x y
      set nearest ""
      foreach buffer $buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $buffer
          set nearest_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect [[$nearest findITerm X] getNet]
      utl::info FLW 64 "[[$iterm getInst] getName] moved from [$net getName] to [[[$nearest findITerm X] getNet] getName]"
    }
  }
}
detailed_placement

# ============================================================================
# Repair with the built tree
# ============================================================================

# The port budgets count from the mean arrival at the registers, which the
# constraints read again once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/${design_name}_flow.sdc
estimate_parasitics -placement

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin -sequence "unbuffer,sizeup,swap,buffer"
# Hold repair stops at the buffer budget; what is left is reported, not fatal.
if {[catch {repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $max_hold_buffer_percent} message]} {
  utl::warn FLW 60 "hold repair stopped: $message"
}
detailed_placement
check_placement
global_connect

write_db $out/6_cts.odb

# ============================================================================
# Report
# ============================================================================

estimate_parasitics -placement
set report [open $out/6_cts.rpt w]
puts $report [format "%-24s %d" "instances" [llength [[ord::get_db_block] getInsts]]]
puts $report [format "%-24s %.1f %%" "utilization" [expr {100 * [rsz::utilization]}]]
foreach corner {ss ff} {
  puts $report [format "%-24s %.3f ns" "setup WNS $corner" [sta::worst_slack -max -corner $corner]]
  puts $report [format "%-24s %.3f ns" "hold WNS $corner" [sta::worst_slack -min -corner $corner]]
}
puts $report [format "%-24s %.3f ns" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
report_clock_skew > $out/6_cts_skew.rpt
