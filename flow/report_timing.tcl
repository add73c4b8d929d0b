# ============================================================================
# report_timing.tcl  Slack summary and worst paths by class
# ============================================================================

set report_dir $::env(REPORT_DIR)
set stage      $::env(STAGE)

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

set macros      [get_cells -filter "ref_name =~ fakeram*" *]
set clock_gates [get_pins -quiet */ENA]

group_path -name port_in     -from [all_inputs -no_clocks]
group_path -name port_out    -to [all_outputs]
group_path -name macro_read  -from $macros
group_path -name macro_write -to $macros
if {[llength $clock_gates]} {
  group_path -name clock_gate -to $clock_gates
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set stream [open $report_dir/${stage}_summary.txt w]
puts $stream [format "%-24s %12s" "stage" $stage]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts $stream [format "%-24s %12s" "corners" $::env(CORNERS)]
puts $stream [format "%-24s %12.1f" "setup WNS (ps)" $setup]
puts $stream [format "%-24s %12.1f" "setup TNS (ps)" $tns]
puts $stream [format "%-24s %12.1f" "hold WNS (ps)" $hold]
set cell_area 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    incr cells
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts $stream [format "%-24s %12d" "standard cells" $cells]
puts $stream [format "%-24s %12.1f" "cell area (um2)" [expr {$cell_area / double($dbu * $dbu)}]]
close $stream

# ----------------------------------------------------------------------------
# Worst paths by class
# ----------------------------------------------------------------------------

set groups {clk axi_clk port_in port_out macro_read macro_write}
if {[llength $clock_gates]} {
  lappend groups clock_gate
}

set endpoints $report_dir/${stage}_endpoints.txt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 \
  -format end > $endpoints

set paths $report_dir/${stage}_paths.txt
file delete $paths
foreach group $groups {
  set stream [open $paths a]
  puts $stream "\n==== $group\n"
  close $stream
  report_checks -path_delay max -path_group $group -group_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $paths
  report_checks -path_delay max -path_group $group -group_path_count 10 \
    -format end -digits 1 >> $paths
}
