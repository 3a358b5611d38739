# ----------------------------------------------------------------------------
# synth.tcl: Yosys synthesis of one level to sky130hd cells
# ----------------------------------------------------------------------------

yosys -import
source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)/$design_name

# ============================================================================
# Libraries and sources
# ============================================================================

read_liberty -lib $slow_lib
foreach master $sram_masters {
  read_liberty -lib [sram_lib $master]
}

set slang_args [list -D SYNTHESIS --ignore-assertions --top $design_name -j $::env(THREADS)]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
foreach parameter $synth_parameters {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# slang gives every variable an init value, which no flop of the kit has
setattr -unset init

hierarchy -check -top $design_name

# A keep on a register's variable marks the register itself, so that equal
# registers (the per-site broadcast repeaters) are not merged into one.
setattr -set keep 1 w:* a:keep %i %ci1 t:* %i

# ============================================================================
# Generic synthesis
# ============================================================================

# ABC runs once, after flop mapping, with the delay script below. Adders are
# left to it too, since the kit's full adder is slow at ss.
synth -top $design_name -flatten -noabc -run :fine
opt -full
memory_map
opt -full
techmap
opt -fast -purge

# Flops take the name of the register bit they drive
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*SR*} {t:$_DLATCH*}

# ============================================================================
# Technology mapping
# ============================================================================

set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty $slow_lib {*}$dont_use
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $file "set_load 5"
close $file

# Without -script, abc runs its delay-driven script (&nf, buffer, upsize,
# dnsize) against the -D target.
abc -D $abc_target_ps -liberty $slow_lib -constr $constraints {*}$dont_use

setundef -zero

# slang can leave parameters on hardened-block instances, which the netlist
# reader of OpenROAD rejects.
foreach module $synth_blackboxes {
  set dump [tee -q -s result.string dump $design_name/t:$module]
  foreach {line parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $parameter $design_name/t:$module
  }
}

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $tie_cell 0 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]

# ============================================================================
# Checks and reports
# ============================================================================

tee -o $out/1_synth_check.rpt check -mapped
tee -o $out/1_synth_stat.rpt stat -liberty $slow_lib

set cells 0
set blocks 0
foreach cell [tee -q -s result.string select -list $design_name/t:*] {
  incr cells
}
foreach block [concat $synth_blackboxes $sram_masters] {
  incr blocks [llength [regexp -all -inline {\S+} [tee -q -s result.string select -list $design_name/t:$block]]]
}

set report [open $out/1_synth.rpt w]
puts $report [format "%-28s %s" "level" $design_name]
puts $report [format "%-28s %d" "standard cells" [expr {$cells - $blocks}]]
puts $report [format "%-28s %d" "macros and blocks" $blocks]

# Each hardened block instance must be driven by its own register bank.
if {[info exists repeater_port]} {
  set seen {}
  foreach instance [tee -q -s result.string select -list $design_name/t:[lindex $synth_blackboxes 0]] {
    set name [lindex [split $instance /] end]
    set drivers [regexp -all -inline {\S+} [tee -q -s result.string \
      select -list $instance %ci1:+\[$repeater_port\] %ci1:+\[Q\] $instance %d $design_name/w:* %d]]
    set shared [llength [lmap driver $drivers { expr {$driver in $seen ? $driver : [continue]} }]]
    lappend seen {*}$drivers
    puts $report [format "%-28s %d registers, %d shared" "$repeater_port of $name" [llength $drivers] $shared]
    if {$shared || ![llength $drivers]} {
      close $report
      error "$name: its $repeater_port repeater bank is missing or shared"
    }
  }
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
