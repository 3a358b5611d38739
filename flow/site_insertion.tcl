# ----------------------------------------------------------------------------
# site_insertion.tcl: the site's register insertion from its timing view
# ----------------------------------------------------------------------------

# The view's clock pin carries the clock tree path from the pin to the
# site's registers (min_clock_tree_path and max_clock_tree_path).
proc site_insertion {file pin} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
    utl::error FLW 46 "$file is not in ns"
  }
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set pattern {timing_type\s*:\s*BOUND_clock_tree_path\s*;\s*cell_rise\s*\(\w+\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"}
  set insertion {}
  foreach bound {min max} {
    if {$start < 0 || ![regexp [string map [list BOUND $bound] $pattern] $body -> value]} {
      utl::error FLW 47 "$file has no ${bound}_clock_tree_path on $pin"
    }
    lappend insertion $value
  }
  return $insertion
}

# The insertion {min max} on the given clock pin of each timing view of the
# hardened blocks that sta has read, by file
proc site_views {pin} {
  set views {}
  foreach library [get_libs *] {
    set file [get_property $library filename]
    foreach block_name $::hardened_blocks {
      if {[string match */${block_name}_*.lib $file]} {
        dict set views $file [site_insertion $file $pin]
      }
    }
  }
  if {![dict size $views]} {
    utl::error FLW 170 "no timing view of $::hardened_blocks is read"
  }
  return $views
}

# The view of the slow corner, or the first view where no file name carries it
proc balance_view {views} {
  set balance [lindex [dict keys $views] 0]
  foreach file [dict keys $views] {
    if {[string match *_$::slow_view.lib $file]} {
      set balance $file
    }
  }
  return $balance
}
