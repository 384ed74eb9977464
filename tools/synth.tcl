# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# ---------------------------------------------------------------- arguments
set settings [dict create blackbox {} sdc_dir {} reset rst_n threads 8 effort medium stages {}]
if {[llength $argv] % 2} { error "synth.tcl: arguments come in pairs of name and value" }
foreach {name value} $argv {
    if {![dict exists $settings $name] && $name ni {top files sdc out libdir macros}} {
        error "synth.tcl: unknown argument $name"
    }
    dict set settings $name $value
}
foreach name {top files sdc out libdir macros} {
    if {![dict exists $settings $name]} { error "synth.tcl: argument $name is missing" }
}
set top     [dict get $settings top]
set out     [dict get $settings out]
set libdir  [dict get $settings libdir]
file mkdir $out

set_thread_count [dict get $settings threads]

# ---------------------------------------------------------------- libraries
# The first file sets the units (ps, fF), so LVT comes ahead of SLVT and the
# macros' views, which are in ns and pF, come last. SLVT brings no
# sequential cells, so that registers and clock gates stay LVT.
foreach {flavor groups} {LVT {SEQ INVBUF SIMPLE AO OA} SLVT {INVBUF SIMPLE AO OA}} {
    foreach group $groups {
        set found [glob -nocomplain $libdir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
        if {[llength $found] != 1} { error "synth.tcl: expected one $group $flavor SS library, found [llength $found]" }
        read_liberty $found
    }
}
foreach macro [dict get $settings macros] {
    read_liberty $libdir/$macro.lib
}

# ---------------------------------------------------------------- cells
# Scan replaces every register after the floorplan, so registers without a
# scan twin (DFFHQx4 has Q where the SDFH cells have QN, and none has an
# asynchronous control) stay out, as do latches and the scan cells
# themselves. The fractional drives follow the platform's own bar.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_*
    DLLx*_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}

# ---------------------------------------------------------------- registers
# Every register of the RTL keeps its name and value, so that the sign-off
# checks can pair registers and reset values with the RTL.
set_reset_inputs [dict get $settings reset]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- estimate
# The port budgets count from the registers' mean clock arrival, where the
# SDC's at_mean_arrival puts them once the tree is built, but synthesis
# counts port delays on a real clock from its source. A tree of no depth
# makes it count them from the registers too.
set_layout_estimate -figures {latency 0}

# ---------------------------------------------------------------- design
set rtl_options [list -top $top -include rtl/common]
foreach box [dict get $settings blackbox] {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}[dict get $settings files]
link_design

# An always-enabled clock gate would otherwise be folded into its clock.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth.tcl: [llength $gates] clock gates held"

# ---------------------------------------------------------------- constraints
set sdc_options {}
foreach dir [dict get $settings sdc_dir] { lappend sdc_options -read_dir $dir }
read_sdc {*}$sdc_options [dict get $settings sdc]

# ---------------------------------------------------------------- synthesis
set synth_options [list -effort [dict get $settings effort]]
if {[dict get $settings stages] ne ""} { lappend synth_options -stages [dict get $settings stages] }
synthesize {*}$synth_options

# ---------------------------------------------------------------- results
report_results                                  > $out/synth_results.rpt
report_cell_usage                               > $out/synth_cells.rpt
report_checks -path_count 20 -digits 1          > $out/synth_timing.rpt
report_checks -format end -path_count 200       > $out/synth_endpoints.rpt
report_estimate -path_count 4                   > $out/synth_estimate.rpt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
