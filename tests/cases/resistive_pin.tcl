# ----------------------------------------------------------------------------
# resistive_pin.tcl: top SPEF copy with resistance added at one pin
# ----------------------------------------------------------------------------

# Sourced by a case that sets instance, pin and added_ohm; the arguments are
# the source SPEF and the copy to write.
lassign $argv source target
set input  [open $source]
set output [open $target w]

# Node names resolved through the name map, where the file has one
set names   {}
set section ""
set ohm     1.0
set edited  0

proc resolve {node} {
  if {[regexp {^(\*\d+)(:.*)?$} $node -> index rest] && [dict exists $::names $index]} {
    return "[dict get $::names $index]$rest"
  }
  return $node
}

proc flush_net {lines} {
  set wanted "$::instance:$::pin"
  set hit 0
  foreach line $lines {
    if {[regexp {^\*I\s+(\S+)} $line -> node] && [resolve $node] eq $wanted} {
      set hit 1
    }
  }
  set res 0
  foreach line $lines {
    if {$hit && [regexp {^\*RES} $line]} {
      set res 1
    } elseif {[regexp {^\*(CAP|END)} $line]} {
      set res 0
    }
    if {$res && [regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> id first second value] \
        && $wanted in [list [resolve $first] [resolve $second]]} {
      set line "$id $first $second [expr {$value + $::added_ohm / $::ohm}]"
      incr ::edited
    }
    puts $::output $line
  }
}

set net {}
while {[gets $input line] >= 0} {
  if {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
    set ohm [expr {$scale * [dict get {OHM 1.0 KOHM 1000.0} [string toupper $unit]]}]
  }
  if {[regexp {^\*NAME_MAP} $line]} {
    set section names
  } elseif {[regexp {^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)} $line]} {
    set section ""
  }
  if {$section eq "names" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
    dict set names $index $name
  }

  if {[regexp {^\*D_NET} $line]} {
    set net [list $line]
  } elseif {[llength $net]} {
    lappend net $line
    if {[regexp {^\*END} $line]} {
      flush_net $net
      set net {}
    }
  } else {
    puts $output $line
  }
}
close $input
close $output

if {!$edited} {
  puts stderr "no resistor at $instance:$pin in $source"
  exit 1
}
puts "$edited resistors at $instance:$pin raised by [expr {$added_ohm / 1000}] kOhm in $target"
