# ----------------------------------------------------------------------------
# site_budgets.tcl: site port delays and clock arrival from the SDC
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/mstg_site.tcl
set_thread_count $::env(THREADS)

set corner_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set corner_key   $::env(CORNER)
set corner       [dict get $corner_names $corner_key]
set mode         $::env(MODE)
set sdc_dir      [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]

read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_verilog $::env(NETLIST)
link_design $design_name
read_spef $::env(SPEF)

# Register clock arrival is measured on the built tree, as in sign-off.
set clock_tree_built 1
read_sdc $sdc_dir/${design_name}_$mode.sdc

# ============================================================================
# Clock arrival at the registers
# ============================================================================

lassign [::clock_arrival::measure $clock_port] name pins means
if {![dict size $pins]} {
  error "$clock_port reaches no register"
}
set arrivals {}
dict for {pin corners} $pins {
  dict for {scene time} $corners {
    lappend arrivals [sta::time_sta_ui $time]
  }
}
set dump [open $::env(OUT) w]
puts $dump [list mode $mode corner $corner period [get_property [get_clocks $clock_port] period]]
puts $dump [list clock $clock_port registers [dict size $pins] \
  earliest [tcl::mathfunc::min {*}$arrivals] mean [mean_clock_arrival $clock_port] \
  latest [tcl::mathfunc::max {*}$arrivals]]

# ============================================================================
# Port delays, drivers and loads as read
# ============================================================================

# The constraints are read back from the timer, so that the table shows what
# the SDC sets and not what its text appears to say.
set written $::env(OUT).sdc
write_sdc $written
set file [open $written]
set ports {}
while {[gets $file line] >= 0} {
  if {[regexp {^set_(input|output)_delay (\S+) .*-(min|max) .*\[get_ports \{(.+)\}\]$} $line -> direction delay side port]} {
    dict lappend ports $port $direction:$side:$delay
  } elseif {[regexp {^set_driving_cell -lib_cell (\S+) .*\[get_ports \{(.+)\}\]$} $line -> cell port]} {
    dict lappend ports $port driver:$cell
  } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$} $line -> load port]} {
    dict lappend ports $port load:$load
  }
}
close $file
file delete $written

foreach port [get_ports *] {
  set name [get_full_name $port]
  set entries [expr {[dict exists $ports $name] ? [dict get $ports $name] : {}}]
  puts $dump [list port $name [get_property $port direction] {*}$entries]
}
close $dump
