# Trial of ECO 2's edit on a global-route database, run from the project's root with FLOW_INPUT
# (the edited database), TRIAL_CORNER (SS or FF), TRIAL_WORK (a scratch folder) and the flow's
# environment (make's exports). Timed in func mode with global-route parasitics and the built
# tree, one corner a session.
suppress_message STA 1212
suppress_message STA 1111
set corner $::env(TRIAL_CORNER)
source flow/corner_libs.tcl
foreach lib [corner_libs $corner $::env(TRIAL_WORK)/liberty] {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
estimate_parasitics -global_routing

# INSET_LAST_ROW AND THE WHOLE BLOCK
set ends [get_pins -hierarchical {u_frame_control.inset_last_row*/D}]
puts "trial $corner: [llength $ends] inset_last_row D pins"
set type [expr {$corner eq "SS" ? "max" : "min"}]
report_checks -path_delay $type -to $ends -group_path_count 1 -fields {input_pin slew cap} -digits 1
report_checks -path_delay $type -to $ends -group_path_count 13 -endpoint_path_count 1 -format end -digits 1
report_worst_slack -$type -digits 1
report_tns -digits 1
