# ----------------------------------------------------------------------------
# htree.tcl: core clock H-tree, taps and the trees below them
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc to_microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Sites, clock port and bands
# ============================================================================

set sites {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    lappend sites $inst
  }
}
set sites [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $sites]
if {[llength $sites] != 4} {
  utl::error FLW 40 "the H-tree needs four sites, found [llength $sites]"
}

set clock_bterm [$block findBTerm $htree_clock_port]
set clock_net   [$clock_bterm getNet]
lassign [box_centre [[lindex [$clock_bterm getBPins] 0] getBBox]] port_x trunk_y

set row_x0   [tcl::mathfunc::min {*}[lmap inst $sites {[$inst getBBox] xMin}]]
set row_x1   [tcl::mathfunc::max {*}[lmap inst $sites {[$inst getBBox] xMax}]]
set site_top [tcl::mathfunc::max {*}[lmap inst $sites {[$inst getBBox] yMax}]]
set core_band_y    [expr {$site_top + [to_dbu $boundary_height]}]
set pattern_band_y [expr {$core_band_y + [to_dbu $core_band_height]}]

set root_x [expr {($row_x0 + $row_x1) / 2}]
set leaf_x [lmap inst $sites {lindex [box_centre [$inst getBBox]] 0}]
set pair_x {}
foreach {west east} $sites {
  lappend pair_x [expr {([[$west getBBox] xMin] + [[$east getBBox] xMax]) / 2}]
}

set site_pins {}
foreach inst $sites {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend site_pins $iterm
    }
  }
}
if {[llength $site_pins] != [llength $sites]} {
  utl::error FLW 41 "every site needs one pin on $htree_clock_port"
}

# ============================================================================
# Free places on the rows
# ============================================================================

# Every fixed cell, macro, hard blockage and fence is entered, row by row, as an
# occupied span, so that each clock buffer goes to the nearest free site of
# its computed place and is fixed there. Placed cells are left for detailed
# placement to move.
set rows       [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set row_base   [[[lindex $rows 0] getBBox] yMin]
set row_step   [[[lindex $rows 0] getSite] getHeight]
set site_step  [[[lindex $rows 0] getSite] getWidth]
set row_west   [[[lindex $rows 0] getBBox] xMin]
set row_east   [[[lindex $rows 0] getBBox] xMax]

# The floorplan cuts rows at the macros, so a level can hold several rows.
# Each level's orientation is taken from its own rows: buffers given a
# neighbouring level's orientation met the rails flipped, which cut 86 supply
# pins off the grid and broke the well rules around them (run 10).
set level_orient [dict create]
foreach row $rows {
  dict set level_orient [[$row getBBox] yMin] [$row getOrient]
}
set row_count  [dict size $level_orient]
set row_orient {}
for {set level 0} {$level < $row_count} {incr level} {
  set y [expr {$row_base + $level * $row_step}]
  if {![dict exists $level_orient $y]} {
    utl::error FLW 69 "no row at [to_microns $y] um, so the rows are not evenly stepped"
  }
  lappend row_orient [dict get $level_orient $y]
}
array set occupied {}

proc occupy {x0 y0 x1 y1} {
  global row_base row_step row_count occupied
  set first [expr {max(0, ($y0 - $row_base) / $row_step)}]
  set last  [expr {min($row_count - 1, ($y1 - $row_base + $row_step - 1) / $row_step - 1)}]
  for {set row $first} {$row <= $last} {incr row} {
    lappend occupied($row) [list $x0 $x1]
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Gaps between the rows of one level are occupied too: a padding buffer
# fixed in such a gap stopped the tree stage's placement check.
set level_spans [dict create]
foreach row $rows {
  set box [$row getBBox]
  dict lappend level_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y spans} $level_spans {
  set x $row_west
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span span_x0 span_x1
    if {$span_x0 > $x} {
      occupy $x $y $span_x0 [expr {$y + $row_step}]
    }
    set x [expr {max($x, $span_x1)}]
  }
  if {$x < $row_east} {
    occupy $x $y $row_east [expr {$y + $row_step}]
  }
}

# Nearest free slot of the given width to x in one row, or nothing
proc row_slot {row x width} {
  global occupied row_west row_east site_step
  set spans [expr {[info exists occupied($row)] ? [lsort -integer -index 0 $occupied($row)] : {}}]
  lappend spans [list $row_east $row_east]
  set start $row_west
  set best ""
  foreach span $spans {
    lassign $span span_x0 span_x1
    if {$span_x0 - $start >= $width} {
      set left [expr {min(max($x - $width / 2, $start), $span_x0 - $width)}]
      set left [expr {$row_west + (($left - $row_west + $site_step - 1) / $site_step) * $site_step}]
      if {$left + $width <= $span_x0 && ($best eq "" || abs($left + $width / 2 - $x) < abs($best + $width / 2 - $x))} {
        set best $left
      }
    }
    set start [expr {max($start, $span_x1)}]
  }
  return $best
}

proc free_place {master x y} {
  global row_base row_step row_count row_orient
  set width [$master getWidth]
  set target_row [expr {min(max(0, ($y - $row_base) / $row_step), $row_count - 1)}]
  set best {}
  set best_cost 0
  for {set distance 0} {$distance < $row_count} {incr distance} {
    if {[llength $best] && $distance * $row_step > $best_cost} break
    foreach row [lsort -unique [list [expr {$target_row - $distance}] [expr {$target_row + $distance}]]] {
      if {$row < 0 || $row >= $row_count} continue
      set left [row_slot $row $x $width]
      if {$left eq ""} continue
      set cost [expr {abs($left + $width / 2 - $x) + abs($row_base + $row * $row_step + $row_step / 2 - $y)}]
      if {![llength $best] || $cost < $best_cost} {
        set best [list $left [expr {$row_base + $row * $row_step}] [lindex $row_orient $row]]
        set best_cost $cost
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 42 "no free place for a clock buffer near [to_microns $x] [to_microns $y]"
  }
  return $best
}

# Clock buffer at the free place nearest to (x, y), fixed
proc place_buffer {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 43 "no master $master_name"
  }
  lassign [free_place $master $x $y] left bottom orient
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  return $inst
}

proc release {inst} {
  global row_base row_step occupied
  set box [$inst getBBox]
  set span [list [$box xMin] [$box xMax]]
  set row [expr {([$box yMin] - $row_base) / $row_step}]
  set index [lsearch -exact $occupied($row) $span]
  if {$index >= 0} {
    set occupied($row) [lreplace $occupied($row) $index $index]
  }
  odb::dbInst_destroy $inst
}

# A net never takes its driver's name: the SPEF reader takes such a net's
# nodes for the instance's pins and drops its parasitics (STA-1652).
proc output_net {inst name} {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

proc move_term {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc instance_centre {inst} {
  return [box_centre [$inst getBBox]]
}

# ============================================================================
# Sink groups
# ============================================================================

proc is_clock_gate {inst} {
  foreach pattern $::clock_gate_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc nearest_leaf {x} {
  set best 0
  for {set index 1} {$index < [llength $::leaf_x]} {incr index} {
    if {abs($x - [lindex $::leaf_x $index]) < abs($x - [lindex $::leaf_x $best])} {
      set best $index
    }
  }
  return $best
}

# Each top sink joins the group of its quarter (the leaf nearest to it) in
# the boundary strip or above it. Sinks north of the core band are reached
# through the pattern-buffer row's gaps by the tree below the core band's
# tap, since runs of their own would load one leaf far more than another.
# A group too small for its own tap joins the nearest group of its quarter.
set groups [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$iterm in $site_pins} continue
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [instance_centre $inst] x y
  }
  set quarter [nearest_leaf $x]
  set name [expr {$y < $core_band_y ? "${quarter}_south" : "${quarter}_core"}]
  dict lappend groups $name [list $iterm $x $y]
}

proc centroid {members} {
  set count [llength $members]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach name [lsort [dict keys $groups]] {
  set members [dict get $groups $name]
  if {[llength $members] >= $htree_min_tap_sinks} continue
  set quarter [lindex [split $name _] 0]
  lassign [centroid $members] x y
  set nearest ""
  foreach other [dict keys $groups] {
    if {$other eq $name || [lindex [split $other _] 0] ne $quarter} continue
    lassign [centroid [dict get $groups $other]] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  if {$nearest ne ""} {
    dict set groups $nearest [concat [dict get $groups $nearest] $members]
    dict unset groups $name
  }
}

proc reach {members} {
  lassign [centroid $members] x y
  set farthest 0
  foreach member $members {
    lassign $member iterm sink_x sink_y
    set farthest [expr {max($farthest, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  return $farthest
}

# Two clusters around the ends of the longer side
proc split_group {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set centres [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
  for {set pass 0} {$pass < 8} {incr pass} {
    set parts {{} {}}
    foreach member $sorted {
      lassign $member iterm x y
      set distances [lmap centre $centres {expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}}]
      set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset parts $side [concat [lindex $parts $side] [list $member]]
    }
    set centres [lmap part $parts {centroid $part}]
  }
  return $parts
}

# Members split until each part has at most the given count and reach (um)
proc split_until {members count reach} {
  set limit [to_dbu $reach]
  set parts [list $members]
  while {1} {
    set wide [lsearch -exact [lmap part $parts {expr {[llength $part] > 1 && \
      ([llength $part] > $count || [reach $part] > $limit)}}] 1]
    if {$wide < 0} break
    set parts [concat [lreplace $parts $wide $wide] [split_group [lindex $parts $wide]]]
  }
  return $parts
}

# A group that reaches farther than the limit from its centroid is split
# until every part is within it.
foreach name [lsort [dict keys $groups]] {
  set members [dict get $groups $name]
  set parts [split_until $members [llength $members] $htree_max_reach]
  if {[llength $parts] > 1} {
    dict unset groups $name
    set parts [lsort -command {apply {{a b} {expr {[lindex [centroid $a] 0] - [lindex [centroid $b] 0]}}}} $parts]
    set index 0
    foreach part $parts {
      dict set groups ${name}_$index $part
      incr index
    }
  }
}

# Registers behind each group's clock gates, for its insertion
proc gated_sinks {iterm} {
  set inst [$iterm getInst]
  if {![is_clock_gate $inst]} {
    return [list $iterm]
  }
  set sinks {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {$load ne $output} {
          lappend sinks $load
        }
      }
    }
  }
  return $sinks
}

# A clock gate is split when it drives registers only. Below a tap, a gate
# drove its tree's root buffer and that tree's first level, so that its
# registers came out about a gate's delay after those of the part buffers:
# up to 0.64 ns at ss on the routed top of run 17 (flops 5.575 to 6.215 ns),
# which no padding of the parts can take back under the insertion limit.
# Each gate now hangs on part buffers of its own, and its registers on
# clones of the strongest size, about eight a clone, with no tree. A part
# buffer, its gate's clones and their registers are then as deep as a part
# buffer, its tree's leaf buffers and their registers. In tree-stage trials
# on the run 19 placement (placement parasitics, ss), the gated units'
# latest register lay 1.887 ns below its tap (parts: up to 1.724 ns),
# against 2.665 ns with each gate driving its tree's first level without
# the root buffer; with the root buffer kept, one gated register measured
# 0.65 ns later than with the clones. The gated registers' clock slew rose
# from 0.165 to 0.227 ns.
proc gate_clonable {iterm} {
  set sinks [gated_sinks $iterm]
  if {![llength $sinks]} {
    return 0
  }
  foreach sink $sinks {
    set inst [$sink getInst]
    if {[is_clock_gate $inst] || [[$inst getMaster] isBlock] || [[$sink getMTerm] getName] ne "CLK"} {
      return 0
    }
  }
  return 1
}

# The gate takes the strongest size of its type and the first cluster; each
# further cluster gets a clone at its centroid, with the gate's enables.
proc clone_gate {clock_iterm gate_parts} {
  set gate [$clock_iterm getInst]
  set clock_pin [[$clock_iterm getMTerm] getName]
  if {![regexp {^(.*_)(\d+)$} [[$gate getMaster] getName] -> stem size]} {
    utl::error FLW 95 "clock gate [$gate getName] of [[$gate getMaster] getName] has no size"
  }
  set master [[ord::get_db] findMaster $stem$::clock_gate_size]
  if {$master eq "NULL"} {
    utl::error FLW 96 "no clock gate $stem$::clock_gate_size for [$gate getName]"
  }
  set output ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set output_pin [[$output getMTerm] getName]
  set gated_net [$output getNet]
  set index 0
  set count 0
  foreach {part_net clusters} $gate_parts {
    foreach cluster $clusters {
      incr count [llength $cluster]
      lassign [centroid $cluster] x y
      if {$index == 0} {
        set inst $gate
        $inst swapMaster $master
      } else {
        set inst [odb::dbInst_create $::block $master [$gate getName]_clone$index]
        foreach iterm [$gate getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isInputSignal] && $pin ne $clock_pin && [$iterm getNet] ne "NULL"} {
            [$inst findITerm $pin] connect [$iterm getNet]
          }
        }
        set net [odb::dbNet_create $::block [$gated_net getName]_clone$index]
        $net setSigType CLOCK
        [$inst findITerm $output_pin] connect $net
        foreach member $cluster {
          move_term [lindex $member 0] $net
        }
      }
      [$inst findITerm $clock_pin] disconnect
      [$inst findITerm $clock_pin] connect $part_net
      # Each gate stands at its registers' centroid, in their fence where they
      # have one, and is legalized with the rest. Clock buffers go to free
      # places outside the fences, which put the receiver's clones 100 to 140
      # um north of their registers in run 19 (250 ps of clock slew at tt).
      set group [[[lindex $cluster 0 0] getInst] getGroup]
      if {[$inst getGroup] ne $group && [$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      if {$group ne "NULL" && [$inst getGroup] ne $group} {
        $group addInst $inst
      }
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr index
    }
  }
  utl::info FLW 97 "[$gate getName]: $count registers on $index gates below [expr {[llength $gate_parts] / 2}] part buffers"
}

# ============================================================================
# H-tree
# ============================================================================

source flow/htree_wires.tcl

foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# Every H-tree buffer stands clear of the met4 straps, so that its pin stubs
# can drop straight to their tracks.
proc place_clear {name master_name x y tracks} {
  set step [to_dbu [expr {2 * $::htree_column_step}]]
  for {set attempt 0} {$attempt < 40} {incr attempt} {
    set offset [expr {($attempt % 2 ? 1 : -1) * (($attempt + 1) / 2) * $step}]
    set inst [place_buffer $name $master_name [expr {$x + $offset}] $y]
    if {[stubs_clear $inst $tracks]} {
      return $inst
    }
    release $inst
  }
  utl::error FLW 76 "no place for $name near [to_microns $x] [to_microns $y] with its stubs clear"
}

# One met5 track for each H-tree net near the trunk's height, reserved along
# the whole row. The tracks stand a gcell apart, since packed on adjacent
# tracks they took every met5 track of four gcell rows in the boundary strip,
# which overflowed in global routing.
set track_y {}
set wanted $trunk_y
foreach level {trunk_0 root_0 root_1 level1_0_0 level1_0_1 level1_1_0 level1_1_1 leaf_0 leaf_1 leaf_2 leaf_3} {
  set track [free_track $wanted $row_west $row_east]
  add_obstacle met5 $row_west [expr {$track - [to_dbu 0.8]}] $row_east [expr {$track + [to_dbu 0.8]}] clk_htree_${level}_net
  dict set track_y $level $track
  set wanted [expr {$track + [to_dbu $htree_track_step]}]
}

# Trunk east at the port's height to the root, then a balanced tree of the
# same buffer to the four leaves over the sites. Each branch point has one
# buffer for each branch, side by side on the same input net: with one root
# and one level-1 buffer driving both branches, the root carried 0.42 pF at
# 0.64 ns of slew and the tree took 3.72 ns from the port to a tap at ss
# (run 20), against about 3.0 ns in the budget. Every branch from the port
# to a tap still passes the same cells in the same order.
set trunk_x0 [expr {$row_west + [to_dbu $htree_trunk_offset]}]
set trunk [place_clear clk_htree_trunk_0 $htree_buffer $trunk_x0 $trunk_y [list X [dict get $track_y trunk_0]]]
[$trunk findITerm A] connect $clock_net
set trunk_net [output_net $trunk clk_htree_trunk_0]

set htree_buffers [list $trunk]
set root_buffers {}
set root_nets {}
set level1_nets {}
set level1_buffers {}
set leaf_buffers {}
set leaf_nets {}
# The two buffers of a branch point stand apart, each on the side of its
# branch, so that their pin stubs keep clear of each other.
set twin_offset [to_dbu [expr {6 * $htree_column_step}]]
foreach x $pair_x pair {0 1} {
  set side [expr {$pair ? 1 : -1}]
  set root [place_clear clk_htree_root_$pair $htree_buffer [expr {$root_x + $side * $twin_offset}] $trunk_y \
    [list A [dict get $track_y trunk_0] X [dict get $track_y root_$pair]]]
  [$root findITerm A] connect $trunk_net
  set root_net [output_net $root clk_htree_root_$pair]
  lappend root_buffers $root
  lappend root_nets $root_net
  lappend htree_buffers $root
  set pair_buffers {}
  foreach leaf [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] half {0 1} {
    set inst [place_clear clk_htree_level1_${pair}_$half $htree_buffer [expr {$x + ($half ? 1 : -1) * $twin_offset}] $trunk_y \
      [list A [dict get $track_y root_$pair] X [dict get $track_y level1_${pair}_$half]]]
    [$inst findITerm A] connect $root_net
    set level1_net [output_net $inst clk_htree_level1_${pair}_$half]
    lappend level1_nets $level1_net
    lappend level1_buffers $inst
    lappend pair_buffers $inst
    lappend htree_buffers $inst
    set leaf_inst [place_clear clk_htree_leaf_$leaf $htree_buffer [lindex $leaf_x $leaf] $trunk_y \
      [list A [dict get $track_y level1_${pair}_$half] X [dict get $track_y leaf_$leaf]]]
    [$leaf_inst findITerm A] connect $level1_net
    lappend leaf_nets [output_net $leaf_inst clk_htree_leaf_$leaf]
    lappend leaf_buffers $leaf_inst
    lappend htree_buffers $leaf_inst
  }
  dict set pair_level1 $pair $pair_buffers
}

# ============================================================================
# Site taps and top taps
# ============================================================================

# Every leaf ends in buffers of one type: one just north of its site's clock
# pin, and one for each sink group of its quarter at the end of a drawn run.
# A tap is a site's clock pin or the output of a top tap buffer, so every
# branch from the root to a tap carries the same cells in the same order.
set taps {}
set runs {}
foreach site $sites iterm $site_pins leaf_net $leaf_nets leaf {0 1 2 3} {
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  set y [expr {[[$site getBBox] yMax] + [to_dbu [expr {$site_halo + $htree_site_tap_offset}]]}]
  set inst [place_clear clk_site_tap_$leaf $htree_site_buffer [expr {$pin_x - [to_dbu 4.6]}] $y [list A $y]]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lassign [instance_centre $inst] x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      [lindex [$region getGroups] 0] addInst $inst
    }
  }
  [$inst findITerm A] connect $leaf_net
  $iterm connect [output_net $inst clk_site_tap_$leaf]
  dict set taps site_$leaf [dict create buffer $inst pin $iterm sinks {} leaf $leaf]
  lappend htree_buffers $inst
}

# A group's tap buffer stands where a straight met4 run from the leaf's track
# reaches the group: at its centroid in the boundary strip, and otherwise in
# the group's band, beside the macros and through a gap of the
# pattern-buffer row.
proc tap_place {name members leaf} {
  global core_band_y pattern_band_y track_y
  lassign [centroid $members] x y
  set track [dict get $track_y leaf_$leaf]
  if {[string match *_core* $name]} {
    set y [expr {min(max($y, $core_band_y + [to_dbu 20]), $pattern_band_y - [to_dbu 20])}]
  }
  set column [free_column $x $track $y]
  return [list $column $y]
}

# Below each tap the group's registers hang on a part buffer beside it,
# and its clock gates and SRAM clock pins on the tap net itself, so that
# each of them can be padded to the registers' insertion on its own: the
# tree builder does not balance gated branches against free ones.
proc make_tap {name members leaf} {
  global taps tap_nets htree_tap_buffer htree_max_reach htree_buffers track_y
  set tap_name clk_tap_$name
  lassign [tap_place $name $members $leaf] column y
  set inst [place_clear $tap_name $htree_tap_buffer [expr {$column + [to_dbu 4.6]}] $y [list A $y]]
  [$inst findITerm A] connect [lindex $::leaf_nets $leaf]
  set net [output_net $inst $tap_name]
  lassign [instance_centre $inst] tap_x tap_y
  set reach 0
  set registers {}
  set gates {}
  set units {}
  foreach member $members {
    lassign $member iterm sink_x sink_y
    set reach [expr {max($reach, abs($sink_x - $tap_x) + abs($sink_y - $tap_y))}]
    set sink [$iterm getInst]
    if {[is_clock_gate $sink] && [gate_clonable $iterm]} {
      lappend gates $iterm
    } elseif {[is_clock_gate $sink] || [[$sink getMaster] isBlock]} {
      $iterm connect $net
      lappend units [dict create kind pin pin $iterm sinks [gated_sinks $iterm] padding {}]
    } else {
      lappend registers $iterm
    }
  }
  # Registers in clusters small enough for a shallow tree each
  set parts {}
  if {[llength $registers]} {
    set parts [list [lmap iterm $registers {concat $iterm [lrange [$iterm getAvgXY] 1 2]}]]
  }
  if {[llength $parts]} {
    set parts [split_until [lindex $parts 0] $::htree_part_sinks $::htree_part_reach]
  }
  set nets [list $net]
  set index 0
  foreach part $parts {
    lassign [centroid $part] x y
    set buffer [place_buffer clk_part_${name}_$index $htree_tap_buffer $x $y]
    [$buffer findITerm A] connect $net
    set part_net [output_net $buffer clk_part_${name}_$index]
    foreach member $part {
      [lindex $member 0] connect $part_net
    }
    lappend nets $part_net
    lappend units [dict create kind part buffer $buffer sinks [lmap member $part {lindex $member 0}] padding {}]
    incr index
  }
  # Each clock gate hangs on a part buffer of its own at its registers'
  # centroid, split into clones that drive their registers directly. Its
  # part net and the clones' outputs get no tree.
  foreach iterm $gates {
    set gate_members [lmap sink [gated_sinks $iterm] {concat $sink [lrange [$sink getAvgXY] 1 2]}]
    set gate_parts {}
    set unit_sinks {}
    set buffers {}
    foreach part [split_until $gate_members $::htree_part_sinks $::htree_gate_part_reach] {
      lassign [centroid $part] x y
      set buffer [place_buffer clk_part_${name}_$index $htree_tap_buffer $x $y]
      [$buffer findITerm A] connect $net
      set part_net [output_net $buffer clk_part_${name}_$index]
      lappend gate_parts $part_net [split_until $part $::htree_gate_sinks $::htree_gate_reach]
      lappend units [dict create kind part buffer $buffer sinks [lmap member $part {lindex $member 0}] padding {}]
      incr index
    }
    clone_gate $iterm $gate_parts
  }
  utl::info FLW 49 [format "%s: %d sinks in %d units, tap %.0f %.0f, run at x = %.0f, reach %.0f um" $tap_name \
    [llength $members] [llength $units] [to_microns $tap_x] [to_microns $tap_y] [to_microns $column] [to_microns $reach]]
  if {[to_microns $reach] > $htree_max_reach} {
    utl::warn FLW 45 "tap $tap_name reaches [format %.0f [to_microns $reach]] um"
  }
  dict set taps $name [dict create buffer $inst pin [$inst findITerm X] leaf $leaf \
    reach [to_microns $reach] count [llength $members] units $units]
  lappend htree_buffers $inst
  return $nets
}

# One tap for each sink group, its clock gates and SRAM clock pins included
set tap_nets {}
foreach name [lsort [dict keys $groups]] {
  set members [dict get $groups $name]
  lappend tap_nets {*}[make_tap $name $members [lindex [split $name _] 0]]
}

# ============================================================================
# Trees below the taps and the reg_clk tree
# ============================================================================

# Clock gates sit on the tap nets, so their output nets are listed too:
# a tree is built below a listed net only.
set cts_nets [lmap net $tap_nets {$net getName}]
dict for {tap entry} $taps {
  if {![string match site_* $tap]} {
    foreach iterm [[[dict get $entry pin] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend cts_nets [[$output getNet] getName]
          }
        }
      }
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port_net [[$block findBTerm [get_full_name $source]] getNet]
    if {$port_net ne $clock_net} {
      lappend cts_nets [$port_net getName]
    }
  }
}

clock_tree_synthesis -clk_nets [join $cts_nets] -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels
set_propagated_clock [all_clocks]

# The tree builder starts every tree with a root buffer at its net's driver,
# so each part buffer drove one clkbuf_16 beside it over a few microns, a
# stage of 0.29 ns at ss that only repeats the part buffer (run 16). Each
# part buffer drives its tree's next level itself instead.
proc merge_part_roots {} {
  set merged 0
  foreach part [$::block getInsts] {
    if {![string match clk_part_* [$part getName]]} continue
    set part_net [[$part findITerm X] getNet]
    set loads [lmap iterm [$part_net getITerms] {expr {[$iterm getInst] eq $part ? [continue] : $iterm}}]
    if {[llength $loads] != 1} continue
    set tree_root [[lindex $loads 0] getInst]
    if {![string match clkbuf_* [$tree_root getName]]} continue
    set tree_root_net [[$tree_root findITerm X] getNet]
    foreach iterm [$tree_root_net getITerms] {
      if {[$iterm getInst] ne $tree_root} {
        move_term $iterm $part_net
      }
    }
    odb::dbInst_destroy $tree_root
    odb::dbNet_destroy $tree_root_net
    incr merged
  }
  utl::info FLW 92 "$merged tree root buffers below part buffers removed"
}
merge_part_roots

# The tree builder puts its root buffer below a top tap at the tree's centre,
# so each tap drove up to 0.19 pF of wire and the taps' outputs spread by
# 0.23 ns at ss (run 13). The root buffer moves beside its tap, which then
# drives one buffer input over a short wire, as a site tap drives its site.
dict for {tap entry} $taps {
  if {[string match site_* $tap]} continue
  set tap_inst [dict get $entry buffer]
  lassign [$tap_inst getLocation] x y
  set x [expr {$x + [[$tap_inst getMaster] getWidth]}]
  foreach iterm [[[$tap_inst findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $tap_inst || ![string match clkbuf_* [$inst getName]]} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# The tree builder puts each branch buffer below a top tap at the centre of
# its share of the tap's sinks, which for a tap that also feeds SRAM clock
# pins lay inside a log macro; legalization then moved it past the macro,
# 580 um from its part buffers (clkbuf_1_0__f_clk_tap_0_south_net at
# y = 1,429 um drove 1,668 um of wire, and those parts' registers came out
# 0.4 to 0.7 ns later than placed, run 16). Each branch buffer goes to the
# free place nearest the centroid of its loads instead, the deepest first,
# so that each one above it sees its loads where they end up.
# Whether a cell of the master at (x, y) lies inside one row: the rows are
# cut at the macros and sites, and the free places are kept by level.
proc in_row {x y master} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + [$master getWidth] <= [$box xMax]} {
      return 1
    }
  }
  return 0
}

proc centre_branch_buffers {} {
  set branch_levels {}
  dict for {tap entry} $::taps {
    if {[string match site_* $tap]} continue
    set tap_net [[[dict get $entry buffer] findITerm X] getNet]
    set nets [list $tap_net]
    set level 0
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![string match clkbuf_* [$inst getName]] || [[$iterm getMTerm] getName] ne "A"} continue
          set output [[$inst findITerm X] getNet]
          if {$output eq "NULL"} continue
          lappend next $output
          if {$net ne $tap_net} {
            dict lappend branch_levels $level $inst
          }
        }
      }
      set nets $next
      incr level
    }
  }
  set moved 0
  foreach level [lsort -integer -decreasing [dict keys $branch_levels]] {
    foreach inst [dict get $branch_levels $level] {
      set count 0
      set sum_x 0
      set sum_y 0
      foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load getInst] eq $inst} continue
        lassign [$load getAvgXY] found x y
        if {!$found} {
          lassign [instance_centre [$load getInst]] x y
        }
        incr count
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      if {!$count} continue
      lassign [free_place [$inst getMaster] [expr {$sum_x / $count}] [expr {$sum_y / $count}]] left bottom orient
      if {![in_row $left $bottom [$inst getMaster]]} continue
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  utl::info FLW 91 "$moved branch buffers below the top taps moved to their loads' centroids"
}
centre_branch_buffers

# Tree buffers inside a fence join its group, so that legalization keeps
# them there.
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [string match clkbuf_* [$inst getName]]} {
    lappend tree_buffers $inst
  }
}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set box [lindex [$region getBoundaries] 0]
  foreach inst $tree_buffers {
    lassign [instance_centre $inst] x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
    }
  }
}

# The trees are legalized before the taps are matched, since legalization
# moves tree buffers far enough to shift a tap.
detailed_placement

# ============================================================================
# Site insertion from its timing view
# ============================================================================

source flow/site_insertion.tcl
set site_pin_name [[[lindex $site_pins 0] getMTerm] getName]
set site_views [site_views $site_pin_name]
set balance_view [balance_view $site_views]
lassign [dict get $site_views $balance_view] site_insertion_min site_insertion_max

# ============================================================================
# Insertion below the top taps
# ============================================================================

proc arrival {iterm} {
  set pin [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc tap_arrival {tap} {
  return [arrival [dict get $::taps $tap pin]]
}

proc unit_insertion {tap unit} {
  set start [tap_arrival $tap]
  set values [lmap iterm [dict get $unit sinks] {expr {[arrival $iterm] - $start}}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc subtree_insertion {tap} {
  set ranges [lmap unit [dict get $::taps $tap units] {unit_insertion $tap $unit}]
  return [list [tcl::mathfunc::min {*}[lmap range $ranges {lindex $range 0}]] \
    [tcl::mathfunc::max {*}[lmap range $ranges {lindex $range 1}]]]
}

# One more tap buffer in front of a unit: in front of its part buffer, which
# drives the part's tree, or of a clock gate's or SRAM's pin, so that every
# padding cell drives one input. Behind the part buffer, a trim cell drove
# the part's first tree level once the tree's root buffer was removed.
proc pad_unit {tap index cell} {
  set unit [lindex [dict get $::taps $tap units] $index]
  set count [llength [dict get $unit padding]]
  if {[dict get $unit kind] eq "part"} {
    set anchor [dict get $unit buffer]
    set net [[$anchor findITerm A] getNet]
    set loads [list [$anchor findITerm A]]
    set name clk_pad_[$anchor getName]_$count
  } else {
    set pin [dict get $unit pin]
    set net [$pin getNet]
    set loads [list $pin]
    set name clk_pad_${tap}_${index}_$count
  }
  if {[dict get $unit kind] eq "part"} {
    lassign [instance_centre $anchor] x y
  } else {
    lassign [$pin getAvgXY] found x y
  }
  set inst [place_buffer $name $cell $x $y]
  set padded [odb::dbNet_create $::block ${name}_net]
  $padded setSigType CLOCK
  foreach iterm $loads {
    move_term $iterm $padded
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $padded
  dict lappend unit padding $inst
  dict set ::taps $tap units [lreplace [dict get $::taps $tap units] $index $index $unit]
}

# The step of each padding cell between two tap buffers, timed once on a
# chain of three and removed again
set pad_step [dict create]
foreach cell [lsort -unique [concat [list $htree_tap_buffer] $htree_trim_cells]] {
  set probes {}
  set driver_net [lindex $leaf_nets end]
  lassign [instance_centre [lindex $leaf_buffers end]] x y
  foreach master [list $htree_tap_buffer $cell $htree_tap_buffer] index {0 1 2} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_probe_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $driver_net
    set driver_net [output_net $inst clk_probe_$index]
    lappend probes $inst
  }
  estimate_parasitics -placement
  dict set pad_step $cell [expr {[arrival [[lindex $probes 2] findITerm A]] - [arrival [[lindex $probes 1] findITerm A]]}]
  foreach inst $probes {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  utl::info FLW 50 [format "padding step %s %.3f ns" $cell [dict get $pad_step $cell]]
}
set buffer_step [dict get $pad_step $htree_tap_buffer]

# Tap buffers, and one trim cell last, whose delays add up nearest to a delay
proc padding_for {delay} {
  global pad_step buffer_step htree_tap_buffer htree_trim_cells
  set best {}
  set best_error [expr {abs($delay)}]
  for {set count 0} {$count * $buffer_step <= $delay + $buffer_step} {incr count} {
    foreach last [concat {{}} $htree_trim_cells] {
      set total [expr {$count * $buffer_step + ($last eq "" ? 0 : [dict get $pad_step $last])}]
      if {abs($total - $delay) < $best_error - 0.001} {
        set best [concat [lrepeat $count $htree_tap_buffer] $last]
        set best_error [expr {abs($total - $delay)}]
      }
    }
  }
  return $best
}

# Every unit below a top tap, the pattern link's port registers' included,
# is padded until the middle of its registers' insertion meets the middle
# of the sites', less the lateness that routing adds to the top's subtrees
# over their placement estimate. The padding is made of clock buffers, which scale between
# the corners as the site's own tree does.
estimate_parasitics -placement
set site_middle [expr {($site_insertion_min + $site_insertion_max) / 2}]
set plans {}
dict for {tap entry} $taps {
  if {[string match site_* $tap]} continue
  set index 0
  foreach unit [dict get $entry units] {
    lassign [unit_insertion $tap $unit] low high
    lappend plans $tap $index [padding_for [expr {$site_middle - $htree_route_lateness - ($low + $high) / 2}]]
    incr index
  }
}
foreach {tap index cells} $plans {
  foreach cell $cells {
    pad_unit $tap $index $cell
  }
}

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
estimate_parasitics -placement

# ============================================================================
# Tap report
# ============================================================================

# Written before the H-tree nets are drawn, with their wires estimated from
# placement; the routed figures come from the extracted layout.
set report [open $out/6_cts_taps.rpt w]
puts $report "Core clock taps, placement parasitics, scenes [sta::scenes]"
puts $report ""
puts $report [format "%-16s %-36s %6s %8s %8s %8s %7s %7s" tap pin sinks reach arrival subtree_min subtree_max padding]
set arrivals {}
set insertions {}
set flop_low  {}
set flop_high {}
foreach tap [lsort [dict keys $taps]] {
  set entry [dict get $taps $tap]
  set iterm [dict get $entry pin]
  set value [tap_arrival $tap]
  lappend arrivals $value
  set pin_name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  if {[string match site_* $tap]} {
    lappend flop_low  [expr {$value + $site_insertion_min}]
    lappend flop_high [expr {$value + $site_insertion_max}]
    puts $report [format "%-16s %-36s %6s %8s %8.3f %8s %7s %7d" $tap $pin_name - - $value - - 0]
  } else {
    lassign [subtree_insertion $tap] low high
    lappend insertions $low $high
    lappend flop_low  [expr {$value + $low}]
    lappend flop_high [expr {$value + $high}]
    puts $report [format "%-16s %-36s %6d %8.0f %8.3f %8.3f %7.3f %7d" $tap $pin_name [dict get $entry count] \
      [dict get $entry reach] $value $low $high [llength [concat {*}[lmap unit [dict get $entry units] {dict get $unit padding}]]]]
    foreach unit [dict get $entry units] {
      set head [expr {[dict get $unit kind] eq "part" ? [dict get $unit buffer] : [dict get $unit pin]}]
      set head_name [expr {[dict get $unit kind] eq "part" ? [$head getName] : "[[$head getInst] getName]/[[$head getMTerm] getName]"}]
      lassign [unit_insertion $tap $unit] unit_low unit_high
      puts $report [format "  %-50s %6d %17s %8.3f %7.3f %7d" [string map {\\ {}} $head_name] [llength [dict get $unit sinks]] "" \
        $unit_low $unit_high [llength [dict get $unit padding]]]
    }
  }
}
puts $report ""
puts $report [format "%-40s %8.3f ns" "tap spread" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
puts $report [format "%-40s %8.3f ns" "top subtree insertion min" [tcl::mathfunc::min {*}$insertions]]
puts $report [format "%-40s %8.3f ns" "top subtree insertion max" [tcl::mathfunc::max {*}$insertions]]
dict for {file insertion} $site_views {
  puts $report [format "%-40s %8.3f %8.3f ns  %s" "site insertion min max" {*}$insertion [file tail $file]]
}
puts $report [format "%-40s %8.3f ns" "core insertion min, site view [file tail $balance_view]" [tcl::mathfunc::min {*}$flop_low]]
puts $report [format "%-40s %8.3f ns" "core insertion max" [tcl::mathfunc::max {*}$flop_high]]
puts $report [format "%-40s %8.3f ns" "core skew" [expr {[tcl::mathfunc::max {*}$flop_high] - [tcl::mathfunc::min {*}$flop_low]}]]
close $report

# ============================================================================
# Drawn wiring
# ============================================================================

# A pin near its net's track takes a direct stub, a pin farther off a run.
# The direct stubs stand at their pins, so a net's stubs are laid first, and
# its runs and bridges then keep the spacing from them and from each other
# as from other nets: in run 24 a run of leaf 1 passed 0.125 um from the
# stub of tap 1_core_0, a notch that the rule deck flags (m4.2) and that
# gave the tap's input the run's met4 as antenna area.
# terms: {inst pin} of each branch; returns the branches
proc plan_branches {track terms} {
  set half  [to_dbu 0.59]
  set reach [to_dbu 3.4]
  set plans {}
  foreach term $terms {
    lassign $term inst pin
    set iterm [$inst findITerm $pin]
    set points [pin_stack_points $iterm $track]
    lassign $points px py x1 y1 x2 y2
    if {abs($py - $track) <= [to_dbu $::htree_direct_reach]} {
      add_obstacle met4 [expr {$x2 - $half}] [expr {min($track, $y2) - $half}] [expr {$x2 + $half}] \
        [expr {max($track, $y2) + $half}] planned
      lappend plans [list pin $iterm $points]
    } else {
      add_obstacle met4 [expr {$x2 - $half}] [expr {$py - $reach}] [expr {$x2 + $half}] [expr {$py + $reach}] planned
      lappend plans [list run $iterm $points]
    }
  }
  set met5_half [expr {[[layer_named met5] getWidth] / 2}]
  set branches {}
  foreach plan $plans {
    lassign $plan kind iterm points
    if {$kind eq "pin"} {
      lappend branches $plan
      continue
    }
    lassign $points px py x1 y1 x2 y2
    set margin [expr {$track > $py ? -[to_dbu 5.0] : [to_dbu 5.0]}]
    set column [free_column [expr {$x2 - [to_dbu $::htree_bridge_length]}] $track [expr {$py + $margin}]]
    set bridge [free_track $py $column $x2]
    add_obstacle met4 [expr {$column - $half}] [expr {min($track, $bridge) - $half}] [expr {$column + $half}] \
      [expr {max($track, $bridge) + $half}] planned
    add_obstacle met5 [expr {min($column, $x2) - $met5_half}] [expr {$bridge - $met5_half}] \
      [expr {max($column, $x2) + $met5_half}] [expr {$bridge + $met5_half}] planned
    lappend branches [list run $iterm [pin_stack_points $iterm $bridge] $column $bridge]
  }
  foreach layer {met4 met5} {
    set ::obstacles($layer) [lsearch -all -inline -not -index 4 $::obstacles($layer) planned]
  }
  return $branches
}

proc branch_x {branch} {
  return [expr {[lindex $branch 0] eq "run" ? [lindex $branch 3] : [lindex $branch 2 4]}]
}

proc draw_level {net driver loads track} {
  set branches [plan_branches $track [concat [list [list $driver X]] [lmap inst $loads {list $inst A}]]]
  set xs [lmap branch $branches {branch_x $branch}]
  draw_net $net $track $branches [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

draw_level $trunk_net $trunk $root_buffers [dict get $track_y trunk_0]
foreach net $root_nets driver $root_buffers pair {0 1} {
  draw_level $net $driver [dict get $pair_level1 $pair] [dict get $track_y root_$pair]
}
foreach net $level1_nets driver $level1_buffers leaf {0 1 2 3} {
  draw_level $net $driver [list [lindex $leaf_buffers $leaf]] [dict get $track_y level1_[expr {$leaf / 2}]_[expr {$leaf % 2}]]
}

# The leaf loads are balanced with met5 stubs on the spines of the lighter
# leaves, since every leaf buffer's delay follows its load.
set leaf_plans {}
foreach leaf {0 1 2 3} {
  set driver [lindex $leaf_buffers $leaf]
  set net [lindex $leaf_nets $leaf]
  set track [dict get $track_y leaf_$leaf]
  set terms [list [list $driver X]]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver} {
      lappend terms [list [$iterm getInst] A]
    }
  }
  set branches [plan_branches $track $terms]
  set xs [lmap branch $branches {branch_x $branch}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set load [expr {[drawn_capacitance $track $branches $west $east] + ([llength $branches] - 1) * $htree_pin_capacitance}]
  lappend leaf_plans [list $net $track $branches $west $east $load]
}
set heaviest [tcl::mathfunc::max {*}[lmap plan $leaf_plans {lindex $plan 5}]]
set leaf_loads {}
set lane [to_dbu $htree_trim_lane]
set half [to_dbu 0.8]
foreach plan $leaf_plans {
  lassign $plan net track branches west east load
  set stub [to_dbu [expr {($heaviest - $load) / [unit_capacitance met5]}]]
  set side [expr {$row_east - $east >= $west - $row_west ? 1 : -1}]
  if {$side > 0} {
    set east [expr {$east + $stub}]
  } else {
    set west [expr {$west - $stub}]
  }
  # The spine's ends on the manufacturing grid, as draw_net puts them, so
  # that the lane starts where the stub ends.
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set west [expr {($west / $grid) * $grid}]
  set east [expr {(($east + $grid - 1) / $grid) * $grid}]
  draw_net $net $track $branches $west $east
  lappend leaf_loads [$net getName] [format "%.1f fF drawn, %.0f um stub" [expr {1000 * $load}] [to_microns $stub]]

  # The track beyond the stub is kept free of routing, so that the stub can
  # be lengthened on the routed layout.
  if {$side > 0} {
    set x0 [expr {$east + $half}]
    set x1 [expr {min($row_east, $east + $lane)}]
  } else {
    set x0 [expr {max($row_west, $west - $lane)}]
    set x1 [expr {$west - $half}]
  }
  odb::dbObstruction_create $block [layer_named met5] $x0 [expr {$track - $half}] $x1 [expr {$track + $half}]
  # and so are the tracks beside the lane, which a lengthened stub will have
  # beside it as the drawn wires do (keep_out_beside, flow/htree_wires.tcl).
  keep_out_beside [list [list rect met5 $x0 [expr {$track - $half}] $x1 [expr {$track + $half}]]]
  odb::dbIntProperty_create $net htree_side $side
}
foreach {name load} $leaf_loads {
  utl::info FLW 77 "$name: $load"
}

# The buffers join the supplies before they are marked do-not-touch, which
# global connection skips.
global_connect
foreach inst $htree_buffers {
  $inst setDoNotTouch 1
}
