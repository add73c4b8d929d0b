# ============================================================================
# fill.tcl  Filler cells in every free site
# ============================================================================

read_db $::env(INPUT)

# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires. The taps stay where the floorplan put them. Each flavour
# needs fillers of its own implant, or the placer stops with DPL-0050.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# A net named as an instance can't be told from its pins in SPEF, and the
# clock stage named each delay buffer and its output net alike
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set suffix 0
    while {[$block findNet "${name}_net$suffix"] ne "NULL"} {
      incr suffix
    }
    $net rename "${name}_net$suffix"
    puts "fill: net $name renamed ${name}_net$suffix"
  }
}

write_db $::env(RESULT)
