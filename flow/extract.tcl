# ----------------------------------------------------------------------------
# extract.tcl: parasitics of a routed database at one corner
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)

# The kit's OpenRCX rules of each corner, and the contact resistances of its
# typical r+c model in ohm per cut, which the technology LEF leaves at zero.
# With the flow's pattern rules and no cut resistance, the site's setup read
# 0.23 ns better than sign-off's.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules {ss max tt nom ff min}
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Extraction changes the router's patches in the database, so it runs in a
# session of its own and the database is not written back.
read_physical $hardened_blocks
read_db $::env(DB)

# A drawn net's special copy of its wiring would be extracted on top of its
# regular wiring, doubling its capacitance and cutting its branches off the
# network, so it is dropped in this session.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
set tech [ord::get_db_tech]
foreach {layer ohms} $cut_resistance {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $corner_rules $::env(CORNER)].calibre
write_spef $::env(SPEF)

# The header's date is replaced by a fixed one, so that the same layout gives the same file and
# the keys of the stages that read it stay as they were when a new checkout runs this again.
set spef_file [open $::env(SPEF) r]
set spef_text [read $spef_file]
close $spef_file
if {![regsub {\*DATE "[^"]*"} $spef_text {*DATE "fixed by flow/extract.tcl"} spef_text]} {
  utl::error FLW 199 "no *DATE line in $::env(SPEF)"
}
set spef_file [open $::env(SPEF) w]
puts -nonewline $spef_file $spef_text
close $spef_file
