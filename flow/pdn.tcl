# ============================================================================
# pdn.tcl  Supply grid of rails, straps and macro stacks
# ============================================================================

read_db $::env(INPUT)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Each net has an M9 strap every 5.4 um, so that every row piece that the
# floorplan keeps between macros (5.4 um at least) is crossed by both nets
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 1.7 -pitch 5.4 -offset 1.6

# The rails reach M9 by stacked vias, since M3 to M7 carry signals only. M8
# carries no strap: a strap joined to the rail under it puts a via array
# along its whole length, a wall on every layer from M3 to M7 that no
# vertical route can cross. A wider cut pitch than pdngen's own keeps the
# V6 and V8 arrays within the deck's spacing, and two columns of cuts keep
# each stack narrow, so that it takes few vertical signal tracks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Every SRAM has its supply on M4 stripes across its width, reached by stacks
# from the M9 straps above it
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}

define_pdn_grid -name sram -macro -cells [lsort -unique $macro_masters] \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2

# ----------------------------------------------------------------------------
# Build and check
# ----------------------------------------------------------------------------

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULT)
