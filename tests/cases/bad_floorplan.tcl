# ----------------------------------------------------------------------------
# bad_floorplan.tcl: placed site with floorplan faults for the check
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/mstg_site.tcl

read_physical
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_centre {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Two vernier pins swapped
set first  [pin_centre {edge_code[0]}]
set second [pin_centre {edge_code[1]}]
place_pin -pin_name {edge_code[0]} -layer $pin_layer_ns -location $second -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name {edge_code[1]} -layer $pin_layer_ns -location $first -pin_size $pin_size -force_to_die_boundary

# Clock tap 40 um off the centre
lassign [pin_centre core_clk] x y
place_pin -pin_name core_clk -layer $pin_layer_ns -location [list [expr {$x + 40}] $y] -pin_size $pin_size -force_to_die_boundary

# A broadcast pin on met5, above the site's layers
lassign [pin_centre {bcast[0]}] x y
place_pin -pin_name {bcast[0]} -layer met5 -location [list $x $y] -pin_size {1.6 1.6} -force_to_die_boundary

# A flip-flop without scan
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] bad_plain_flop]
$flop setLocation [expr {round(300 * $dbu)}] [expr {round(300 * $dbu)}]
$flop setPlacementStatus PLACED

# Buffers over 6 % of the core, stacked at one spot
set core   [$block getCoreArea]
set limit  [expr {0.06 * [$core dx] * [$core dy]}]
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set added  0.0
for {set i 0} {$added < $limit} {incr i} {
  set inst [odb::dbInst_create $block $buffer bad_extra_$i]
  $inst setLocation [expr {round(400 * $dbu)}] [expr {round(400 * $dbu)}]
  $inst setPlacementStatus PLACED
  set added [expr {$added + [$buffer getWidth] * [$buffer getHeight]}]
}

# A cell outside the core
set inst [lindex [$block getInsts] 0]
$inst setLocation 0 0

write_db $::env(OUT)
