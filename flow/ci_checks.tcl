# ============================================================================
# ci_checks.tcl  Constraint, macro and supply checks after global placement
# ============================================================================

set failures {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# OpenSTA only warns of a name that matches nothing, so each query of the
# constraints is watched while they are read
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command watched_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [watched_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

source flow/load.tcl

foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -no_clock -generated_clocks -loops
set setup_faults [string trim [sta::redirect_string_end]]
if {$setup_faults ne ""} {
  puts $setup_faults
  lappend failures "check_setup reports unclocked registers, generated clock or loop faults"
}

# In shift, scan_en holds every clock gate open, and OpenSTA then passes no
# clock edge through the gate. The registers behind the gates are left
# untimed here (sign-off times them), and unconstrained endpoints fail func only.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  if {$::env(MODE) eq "shift"} {
    puts "CI NOTE: [lindex [split $unconstrained "\n"] 0] (clock gates held open)"
  } else {
    puts $unconstrained
    lappend failures "check_setup reports unconstrained endpoints"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}

foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set one [$first getBBox]
    set two [$second getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] &&
        [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins are on no net"
}

# Cells from global placement do not sit on the rails yet, so the grid itself
# is checked here and the cells by their supply nets above
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "CI FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CI PASS: constraints, macros and supplies of [file tail $::env(INPUT)] in $::env(MODE)"
