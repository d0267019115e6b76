# Probe of the worst paths into the macros' inputs (every macro pin but the clock), run from the
# project's root with the routed view's settings: VIEW_MODE, VIEW_CORNER, VIEW_SPEF, FLOW_INPUT and
# VIEW_RECORD as for flow/timing_view.tcl. Its output for r29 is in runs/r29_excerpts.txt.
# Run once for each mode and corner (VIEW_MODE, VIEW_CORNER of SS, TT, FF), on a routed
# database and its extracted SPEF (VIEW_SPEF), with a record in VIEW_RECORD.
# One corner a session, because with several corners loaded the generated clock axi_clk
# takes the slow corner's latency up to its divider at the fast one as well.
suppress_message STA 1212
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
  error "VIEW_CORNER $corner is not one of SS, TT, FF"
}

# LIBRARIES
source flow/corner_libs.tcl
foreach lib [corner_libs $corner [file join [file dirname $::env(VIEW_RECORD)] liberty]] {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)

# PARASITICS
# The SPEF is read before the constraints, whose port budgets count from clock arrivals, and
# again after them, because the timer keeps the reduced net models it built for those
# arrivals and a later set_load does not reach them.
read_parasitics $::env(VIEW_SPEF)

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $::env(VIEW_SPEF)


# MACRO INPUTS
set pins {}
foreach inst [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![string match */clk [get_full_name $pin]]} { lappend pins $pin }
  }
}
puts "macro input pins: [llength $pins]"
report_checks -to $pins -path_delay max -group_path_count 1 -fields {slew cap} -digits 1
report_checks -to $pins -path_delay min -group_path_count 1 -digits 1
