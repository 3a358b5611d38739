# ----------------------------------------------------------------------------
# antenna_report.tcl: the nets, pins and layers over the ratio in a
# check_antennas report (flow/antenna_eco.tcl, flow/mend_eco.tcl)
# ----------------------------------------------------------------------------

# The gate pins over the ratio in a check_antennas report, with the layers
# on which each is over: {net {pin {layer ...} ...} ...}. A line of another
# form stops the stage.
proc antenna_violations {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set violations [dict create]
  set net ""
  set pin ""
  set layer ""
  foreach line [split $text \n] {
    if {[regexp {^\s*Net:\s*(\S+)} $line -> name]} {
      set net $name
      set pin ""
      set layer ""
      dict set violations $net [dict create]
    } elseif {$net ne "" && [regexp {^\s*Pin:\s*(\S+)} $line -> name]} {
      set pin $name
      set layer ""
    } elseif {$pin ne "" && [regexp {^\s*Layer:\s*(\S+)} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp {^\s*(Partial|Cumulative) area ratio:} $line]} {
    } elseif {$layer ne "" && [regexp {^\s*Required ratio:} $line]} {
      if {[string match *(VIOLATED)* $line] && \
          (![dict exists $violations $net $pin] || $layer ni [dict get $violations $net $pin])} {
        dict lappend violations $net $pin $layer
      }
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 252 "line not read in $report: $line"
    }
  }
  dict for {net pins} $violations {
    if {![dict size $pins]} {
      utl::error FLW 253 "$report marks no pin of net $net VIOLATED"
    }
  }
  return $violations
}
