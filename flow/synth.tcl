# ============================================================================
# synth.tcl  Yosys synthesis onto the approved cells
# ============================================================================

yosys -import

set design      $::env(DESIGN)
set result_dir  $::env(RESULT_DIR)
set report_dir  $::env(REPORT_DIR)
set period_ps   $::env(CLOCK_PERIOD_PS)

# ----------------------------------------------------------------------------
# Cell restrictions
# ----------------------------------------------------------------------------

# Withheld cells, plus cells that the flow adds itself later. DFFHQx4 has no
# scan twin, so a flop mapped to it could never be swapped for a scan flop.
set dont_use_cells {DFFHQx4_* SDF* ICG* DHL* DLL* DFFASRHQN*}
set stream [open $::env(DONT_USE) r]
foreach line [split [read $stream] "\n"] {
  if {[llength $line]} {
    lappend dont_use_cells [lindex $line 0]
  }
}
close $stream

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Views and RTL
# ----------------------------------------------------------------------------

foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}
foreach lib $::env(CELL_LIBS) {
  read_liberty -lib $lib
}

# The modules are kept through elaboration and flattened by synth, except the
# reset copies. They stay a module of their own until mapping is done, since
# flat, opt_merge joins the copies of one pin, which are placed apart on purpose.
read_slang --top $design -D SYNTHESIS --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $design
setattr -mod -set keep_hierarchy 1 reset_reg*

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Carry of the counter incrementers as Kogge-Stone trees. No adder map is
# used, so the withheld half adder (HAxp5) never enters the netlist.
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Register names follow their RTL signals for the equivalence check
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set map_libs {}
foreach lib $::env(MAP_LIBS) {
  lappend map_libs -liberty $lib
}

dfflibmap {*}$map_libs {*}$dont_use_args
opt

set constraints $result_dir/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $::env(DRIVER_CELL)"
puts $stream "set_load $::env(ABC_LOAD_FF)"
close $stream

abc -D $period_ps -constr $constraints {*}$map_libs {*}$dont_use_args

# Late flatten of the reset copies. Only opt_clean may follow, since opt
# would merge them again.
setattr -mod -unset keep_hierarchy reset_reg*
flatten
setundef -zero
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

check -assert -mapped

set stat_libs {}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  lappend stat_libs -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $result_dir/synth.v
