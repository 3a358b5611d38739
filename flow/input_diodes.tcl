# ----------------------------------------------------------------------------
# input_diodes.tcl: a diode at the first gate of each north input of the site
# ----------------------------------------------------------------------------

# The site's north inputs each drive one buf_2 (0.159 um2 of gate), and the
# top's nets to them are long: of the top's nets over the antenna ratio after
# run 26's ten ECO rounds and run 28's closing round, 2 to 16 a round ended
# at a site pin, all on the north edge (bcast 79 pins in all, scan_in 39,
# rst_n 15, cfg_wdata 5, test_mode 3, scan_en 3, cfg_addr 2, site_en 1). The
# top's diodes beside the pins did not protect them: a trial put 672 there
# before run 28's closing round, and its route joined them above met3 and
# left 105 nets over the ratio. A diode inside the site, at the gate that the
# pin drives, protects the pin whatever the top's route, once the abstract
# gives the pin the diode's diffusion area (flow/abstract.tcl): with those
# areas on run 28's final, the top's antenna check read 6 nets against 10.
#
# The diodes go in on the last routed round, legalized with every other cell
# locked; their nets get new guides from an incremental global route, and the
# router routes them alone among the other wires. In a trial on run 19's
# third round (8 threads) the router went from 176 markers to 0 in four
# passes and the site's antenna check found 0 nets.

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
source flow/incremental.tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)
set diode_input  $::env(DIODE_INPUT)
set diode_output $::env(DIODE_OUTPUT)
set diode_master sky130_fd_sc_hd__diode_2

read_physical
read_corners
read_db $out/$diode_input.odb
read_spef -corner ss $out/${diode_input}_ss.spef
read_spef -corner ff $out/${diode_input}_ff.spef
set ::clock_tree_built 1
read_sdc constraints/${design_name}_flow.sdc
set_layer_parasitics
set_dont_use $repair_dont_use
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    odb::dbInst_destroy $inst
  }
}
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
set_level_routing_layers
set nets   [net_pins]
set before [cell_places]

# Slew and capacitance on the last round's wires, which no round repaired:
# the third round's route of run 33 left one net at 89.97 fF and 1.706 ns at
# ss, behind an a21oi_2 183 um from its load.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set master [[ord::get_db] findMaster $diode_master]
if {$master eq "NULL"} {
  utl::error FLW 200 "no $diode_master in the libraries"
}

# Each north input's first gate gets a diode at its place; legalization puts
# it beside the gate.
set die [$block getDieArea]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] != [$die yMax]} continue
  set net [$bterm getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      set gate [$iterm getInst]
      break
    }
  }
  if {$gate eq ""} {
    utl::error FLW 203 "north input [$bterm getName] drives no gate"
  }
  set diode [odb::dbInst_create $block $master input_diode_[incr count]]
  $diode setLocation {*}[$gate getLocation]
  $diode setPlacementStatus PLACED
  foreach diode_term [$diode getITerms] {
    if {[[$diode_term getMTerm] getSigType] eq "SIGNAL"} {
      $diode_term connect $net
    }
  }
}
if {!$count} {
  utl::error FLW 204 "no north input found"
}
global_connect

global_route -start_incremental
dict for {name list} [net_pins] {
  if {[dict exists $nets $name] && [dict get $nets $name] eq $list} continue
  set net [$block findNet $name]
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $net
  }
}
legalize_changed $before
global_route -end_incremental -allow_congestion
clear_changed_wires $nets
route_changed $out/${diode_output}_drc.rpt $route_rounds

# The route among the other wires can make a net over the antenna ratio (run
# 33: the buffered scan_in[3], 3,867 against 2,778 on met3), so the closing
# round's last diodes follow (flow/finish.tcl).
source flow/finish.tcl
set eco_output $diode_output

# Wide nets take diodes as well: run 33's 19-pin net730 was left at 800 against
# 400 on met3, and the site's nets, unlike the top's table, have room to be
# routed again.
set finish_diode_max_pins 64
finish_routed $out/${diode_output}_drc.rpt
set over [check_antennas -report_file $out/${diode_output}_antennas.rpt]
utl::info FLW 205 "$count diodes at the north inputs' gates; $over nets over the antenna ratio"

filler_placement $filler_cells
set_placement_padding -masters [lindex $tie_cell 0] -left 0 -right 0
check_placement
global_connect
write_db $out/$diode_output.odb
