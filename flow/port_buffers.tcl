# ----------------------------------------------------------------------------
# port_buffers.tcl: port buffers beside their ports
# ----------------------------------------------------------------------------

# buffer_ports puts a buffer on every port before global placement, which
# then places it by its connections alone. On the top, a scan chain that
# ends in the core pulled its scan_out buffer along: in run 20 the last
# buffers of scan_out[8] to [11] stood 1.5 to 2.7 mm from their west-edge
# pins, and the ports read 2.2 to 3.7 ns of slew at ss against 1.5 ns. A port
# buffer farther than the given reach (um) from its pin is moved to the
# point of the core nearest to the pin, for legalization and repair to
# finish: repair then buffers the long wire on the buffer's core side.
proc move_port_buffers {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set limit [expr {round($reach * $dbu)}]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match *buf* [$master getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($cx - $px) + abs($cy - $py) <= $limit} continue
    set x [expr {min(max($px, [$core xMin]), [$core xMax] - [$box getDX])}]
    set y [expr {min(max($py, [$core yMin]), [$core yMax] - [$box getDY])}]
    $inst setLocation $x $y
    incr moved
    if {$moved <= 20} {
      utl::info FLW 160 "[$inst getName] of [$bterm getName] moved [format %.0f [expr {(abs($cx - $px) + abs($cy - $py)) / double($dbu)}]] um to its pin"
    }
  }
  utl::info FLW 161 "$moved port buffers farther than $reach um from their pins moved to them"
}
