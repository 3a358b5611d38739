#!/bin/sh
# ----------------------------------------------------------------------------
# antenna_tool_probe.sh: what OpenROAD's check_antennas reads of a macro pin
# ----------------------------------------------------------------------------
# A macro's output pin drives its own input over 140 um of met2
# (tests/cases/antenna_tool). The output pin is given, in turn, nothing, a
# diffusion area that joins only on met4, and a partial side area of its
# inner metal on met2; each case prints check_antennas' count of violating
# nets and the violated ratio. A reader of these values would give 1, 1
# and 1 net, the last at a higher ratio than the first (the met4 diffusion
# does not reach the met2 wire; the inner metal adds to it); the installed
# tool gave 1, 0 and 1 net at the same ratio (record of run 33, section
# 33.1, and of run 34).
# It is a probe of the tool, not a check of the design, and exits non-zero
# only when a case cannot be run or read.
set -e
cases=tests/cases/antenna_tool
work=${1:-build/antenna_tool}
mkdir -p "$work"
for entry in "none:" "diffusion_met4:ANTENNADIFFAREA 0.5 LAYER met4 ;" \
             "side_area_met2:ANTENNAPARTIALMETALSIDEAREA 300 LAYER met2 ;"; do
  name=${entry%%:*}
  value=${entry#*:}
  sed "s/^    PIN_ANTENNA\$/    $value/" $cases/macro.lef.in > "$work/$name.lef"
  cat > "$work/$name.tcl" <<TCL
read_lef \$::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef \$::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $work/$name.lef
read_def $cases/two_pins.def
puts "count [check_antennas -report_file $work/$name.rpt]"
TCL
  count=$(openroad -no_init -exit "$work/$name.tcl" 2>&1 | sed -n 's/^count \([0-9]*\)$/\1/p')
  if [ -z "$count" ]; then
    echo "antenna_tool_probe: no count for case $name" >&2
    exit 1
  fi
  # the ratio on the line before each violated limit
  ratio=$(awk '/Partial area ratio/ {r = $NF} /VIOLATED/ {print r}' "$work/$name.rpt" | tr '\n' ' ')
  echo "antenna_tool_probe: $name: $count violating nets ${ratio:+(ratio $ratio)}"
done
