# ----------------------------------------------------------------------------
# final.tcl: final database and netlists
# ----------------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)/$design_name
set_thread_count $::env(THREADS)

read_physical $hardened_blocks
read_timing $hardened_blocks
read_db $out/$::env(ROUTED).odb

# ============================================================================
# Hand-off files
# ============================================================================

# The H-tree's output nets carry their buffers' names, and Verilog readers
# refuse a wire and a cell of one name, so such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 68 "$renamed nets renamed apart from cells"

# The drawn nets keep only their regular wiring once routing is done: its
# special copy, which held the routers off, would be extracted twice over.
set drawn 0
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    incr drawn
  }
}
utl::info FLW 90 "$drawn drawn nets left with their regular wiring"

# The met5 lanes that the H-tree keeps free beyond its stubs, for their trim
# in the ECO rounds, are routing obstructions only. The sign-off's router
# check counted a trimmed stub that ends against its lane as a short (four
# in run 20), so the lanes go once routing is done.
set lanes 0
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] eq "NULL"} {
    odb::dbObstruction_destroy $obstruction
    incr lanes
  }
}
utl::info FLW 143 "$lanes routing obstructions removed"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
