# ============================================================================
# netlist_timing.tcl : ideal-clock timing of a synthesized netlist
# ============================================================================

foreach name {LEVEL NETLISTS SDC LIBS REPORT} {
    if {![info exists ::env($name)]} { error "netlist_timing.tcl: $name is not set" }
}

# ---------------------------------------------------------------- design
foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(LEVEL)
read_sdc $::env(SDC)

# ---------------------------------------------------------------- reports
set report $::env(REPORT)
check_setup -verbose                                                > $report.check
report_checks -path_delay max -group_path_count 10 -digits 1 -fields {fanout cap slew} > $report.setup
report_checks -path_delay min -group_path_count 10 -digits 1        > $report.hold

set summary [open $report w]
puts $summary "worst_setup_ps [format %.1f [worst_slack -max]]"
puts $summary "total_setup_ps [format %.1f [total_negative_slack -max]]"
puts $summary "worst_hold_ps  [format %.1f [worst_slack -min]]"
puts $summary "total_hold_ps  [format %.1f [total_negative_slack -min]]"
close $summary
