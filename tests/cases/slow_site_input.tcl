# ----------------------------------------------------------------------------
# slow_site_input.tcl: top SPEF with one site data pin delayed
# ----------------------------------------------------------------------------

# A resistive via of 800 kOhm at u_site2's cfg_we pin, which puts the write
# strobe past the site's input budget at both corners, in that placement
# alone.
set instance  u_site2
set pin       cfg_we
set added_ohm 800000.0

lassign $argv source target
set input  [open $source]
set output [open $target w]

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

# One net, from *D_NET to *END, with the resistors at the pin raised
proc write_net {lines} {
  set wanted "$::instance:$::pin"
  set hit 0
  foreach line $lines {
    if {[regexp {^\*I\s+(\S+)} $line -> node] && [resolve $node] eq $wanted} {
      set hit 1
    }
  }
  set in_res 0
  foreach line $lines {
    if {[regexp {^\*RES} $line]} {
      set in_res $hit
    } elseif {[regexp {^\*(CAP|INDUC|END)} $line]} {
      set in_res 0
    }
    if {$in_res && [regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> id first second value] \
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
      write_net $net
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
