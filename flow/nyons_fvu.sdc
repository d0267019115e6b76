# Times in ps, capacitances in fF.

# MODE
# The flow leaves SIGNOFF_MODE unset: it times the func clocks with scan_en and the BIST select
# free, so that repair also sees the scan and BIST paths at the core period.
set in_flow [expr {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) eq ""}]
set mode [expr {$in_flow ? "func" : $::env(SIGNOFF_MODE)}]
if {$mode ni {func bist shift}} {
  error "SIGNOFF_MODE $mode is not one of func, bist, shift"
}

proc unique_object {kind pattern {filter ""}} {
  set found {}
  foreach object [get_$kind -hierarchical -quiet $pattern] {
    if {$filter eq "" || [regexp $filter [get_full_name $object]]} {
      lappend found $object
    }
  }
  if {[llength $found] != 1} {
    error "$kind $pattern matches [llength $found] objects, expected one"
  }
  return [lindex $found 0]
}

proc ports_of {direction patterns} {
  set found {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

# CLOCKS
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 941 [get_ports clk]

  # The AXI clock is the core clock gated every second edge by the divider, high for half a
  # core cycle. It is defined on the gate output because OpenSTA fails on a generated clock at
  # the phase register.
  set divider_gate [unique_object pins u_clock_divider*u_gate*u_icg/GCLK {^u_clock_divider[./]u_gate[./]u_icg/GCLK$}]
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $divider_gate
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# CASE ANALYSIS
# The BIST select register drives the test multiplexers in front of every macro. Its flop has
# only an inverted output, so select = 0 holds QN at 1.
set bist_select_flop [unique_object cells u_memory_bist*select* {^u_memory_bist[./]select(_reg|_q)?([$].*)?$}]
set bist_select_pin [get_pins -of_objects $bist_select_flop -filter "direction == output"]
set bist_select_inverted [expr {[get_property $bist_select_pin lib_pin_name] eq "QN"}]

switch $mode {
  func {
    # Functional mode: clock gates and resets under functional control. test_mode is static
    # outside test, so the flow holds it too and times the resets from their synchronizers.
    set_case_analysis 0 [get_ports test_mode]
    if {!$in_flow} {
      # Functional mode: no scan shift.
      set_case_analysis 0 [get_ports scan_en]
      # Functional mode: the macros take the core's inputs, not the BIST bundle.
      set_case_analysis [expr {$bist_select_inverted ? 1 : 0}] $bist_select_pin
    }
    # The flow leaves the BIST select free, so that repair also sees the BIST bundle's paths
    # into the macros, which bist mode times at the core period.
  }
  bist {
    # BIST mode: no scan shift, clock gates and resets under functional control.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    # BIST mode: the macros take the BIST bundle.
    set_case_analysis [expr {$bist_select_inverted ? 0 : 1}] $bist_select_pin
  }
  shift {
    # Shift mode: chains shift with every clock gate open and both resets held inactive.
    set_case_analysis 1 [get_ports {test_mode scan_en}]
  }
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set data_inputs [ports_of input {quarter_* half_* inset_* axi_phase gaze_* s_axi_* test_mode scan_en scan_in*}]
set data_outputs [all_outputs]

if {$mode eq "shift"} {
  set scan [at_mean_arrival scan_clk]
  set_input_delay {*}$scan -max 4000 $data_inputs
  set_input_delay {*}$scan -min 0 $data_inputs
  set_output_delay {*}$scan -max 4000 $data_outputs
  set_output_delay {*}$scan -min 0 $data_outputs
  set_input_delay {*}$scan 0 [get_ports rst_n]
} else {
  set core [at_mean_arrival clk]
  set axi [at_mean_arrival axi_clk]

  # Layer streams
  set stream_inputs [ports_of input {quarter_* half_* inset_*}]
  set stream_outputs [ports_of output {quarter_* half_* inset_*}]
  set_input_delay {*}$core -max 470 $stream_inputs
  set_input_delay {*}$core -min 0 $stream_inputs
  set_output_delay {*}$core -max 470 $stream_outputs
  set_output_delay {*}$core -min 0 $stream_outputs

  # AXI phase and gaze
  set_input_delay {*}$core -max 470 [get_ports axi_phase]
  set_input_delay {*}$core -min 0 [get_ports axi_phase]
  set_input_delay {*}$core -max 520 [get_ports gaze_*]
  set_input_delay {*}$core -min 0 [get_ports gaze_*]

  # Register port and interrupt
  set axi_inputs [ports_of input s_axi_*]
  set axi_outputs [concat [ports_of output s_axi_*] [get_ports irq]]
  set_input_delay {*}$axi -max 850 $axi_inputs
  set_input_delay {*}$axi -min 0 $axi_inputs
  set_output_delay {*}$axi -max 850 $axi_outputs
  set_output_delay {*}$axi -min 0 $axi_outputs

  # Pixel output
  set_output_delay {*}$core -max 380 [get_ports pixel_*]
  set_output_delay {*}$core -min 0 [get_ports pixel_*]

  # Test ports
  # test_mode and scan_en hold still while the core clock runs, so they arrive with the clock
  # edge. Sign-off holds them by case analysis in these modes.
  set_input_delay {*}$core 0 [get_ports {test_mode scan_en}]
  set_input_delay {*}$core -max 470 [get_ports scan_in*]
  set_input_delay {*}$core -min 0 [get_ports scan_in*]
  set_output_delay {*}$core -max 470 [get_ports scan_out*]
  set_output_delay {*}$core -min 0 [get_ports scan_out*]

  set_input_delay {*}$core 0 [get_ports rst_n]
}

# RESET
# rst_n is asynchronous at the pin and only reaches the first stage of the two reset
# synchronizers, so it is held to a pure path delay of one core period and has no hold check.
set reset_stages {}
foreach pin [get_pins -of_objects [get_cells -hierarchical {u_core_reset* u_axi_reset*}] -filter "direction == input"] {
  if {[regexp {^u_(core|axi)_reset[./]stage_q\\?\[0\\?\][^/]*/D$} [get_full_name $pin]]} {
    lappend reset_stages $pin
  }
}
if {[llength $reset_stages] != 2} {
  error "found [llength $reset_stages] reset synchronizer first stages, expected two"
}
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n] -to $reset_stages
# No hold check on the asynchronous reset pin: the synchronizers resolve either arrival.
set_false_path -hold -from [get_ports rst_n]
