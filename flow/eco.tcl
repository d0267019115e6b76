# Run once for each corner of the ECO (ECO_CORNER): SS repairs slew and setup, FF repairs hold.
# One corner a session, for the same reason as the timing view: with both loaded, axi_clk
# gets the slow latency up to its divider at the fast corner too.
suppress_message STA 1212
set corner $::env(ECO_CORNER)
if {$corner ni {SS FF}} {
  error "ECO_CORNER $corner is not one of SS, FF"
}
set reports $::env(FLOW_REPORTS)
set work [file dirname $::env(FLOW_OUTPUT)]

# LIBRARIES AND DATABASE
source flow/corner_libs.tcl
source flow/clock_report.tcl
foreach lib [corner_libs $corner [file join $work liberty]] {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# PARASITICS
# From flow/eco_extract.tcl on this pass's input database (ECO_SPEF). The kit has one
# extraction rule set, used at both corners. Nets whose wires an earlier pass destroyed are
# extracted without wire.
set spef $::env(ECO_SPEF)
read_parasitics $spef

# CONSTRAINTS
# The flow's mode (SIGNOFF_MODE unset) times the scan and BIST paths at the core period with
# the functional ones, so one pass covers the three modes of sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
read_parasitics $spef
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M6-$::env(FLOW_MAX_LAYER)
set_global_routing_layer_adjustment $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) 0.25

# Global-route estimates first, then the SPEF over them: repair then sees extracted parasitics
# on every routed net and estimates on the nets it makes or changes. On SPEF alone it warns
# EST-0027 and takes no wire for those nets, which on r12 left 47 pins over the slew limit
# after routing (net70618, 123 um, at 418 ps).
estimate_parasitics -global_routing
read_parasitics $spef
puts "slew violations: [sta::max_slew_violation_count]"

# FROZEN NETS AND CELLS
# The clock tree is left exactly as routed: its nets and buffers are dont_touch, and neither
# clock gates nor flip-flops and latches may be resized, so that no clock pin changes; all of
# them stay locked through legalization. The gates are not dont_touch, because repair then
# stops with RSZ-3006 on an enable net that needs a buffer. The macro read-data nets take no
# cell (DR-12).
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
set clock_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_|clkbuf_)} [$inst getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_cells $inst
  }
}
set_dont_use [concat $::env(FLOW_DONT_USE) DFF* DHL* DLL*]
foreach net $clock_nets {
  $net setDoNotTouch 1
}
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}

set capture_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend capture_flops [$load getInst]
          }
        }
      }
    }
  }
}
puts "frozen: [llength $clock_nets] clock nets, [llength $clock_cells] clock cells, [llength $capture_flops] capture flip-flops"

# MACRO CHANNELS
# A channel lies between a mirrored macro and the macro its pins face, over their common
# height, as in the floorplan reports.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channels {}
foreach left $macros {
  if {[$left getOrient] ne "MY"} {
    continue
  }
  set left_box [$left getBBox]
  foreach right $macros {
    set right_box [$right getBBox]
    if {[$right getOrient] ne "R0" || [$right_box xMin] <= [$left_box xMax]
        || [$right_box xMin] - [$left_box xMax] > 30 * $dbu} {
      continue
    }
    set bottom [expr {max([$left_box yMin], [$right_box yMin])}]
    set top [expr {min([$left_box yMax], [$right_box yMax])}]
    if {$top - $bottom > 10 * $dbu} {
      lappend channels [list [$left_box xMax] $bottom [$right_box xMin] $top]
    }
  }
}

proc in_channel {box} {
  global channels
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
puts "macro channels: [llength $channels]"

# NETLIST BEFORE REPAIR
# Cells by master and location, nets by their pins, to find what the repair changed.
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# REPAIR
global_route -start_incremental
set critical_file [file join $work eco_setup_critical.txt]
report_worst_slack -max
report_worst_slack -min
if {$corner eq "SS"} {
  # The clock-gate copies of the tree put up to 300 more test enables on the test_mode
  # buffers, and the flow holds test_mode constant, which repair_design leaves alone. It is
  # freed for this repair only, as at placement (r16: 114 enables at 0.75 ns).
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
  puts "slew violations after repair: [sta::max_slew_violation_count]"
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose

  # Endpoints within 30 ps of a setup miss at SS, about one hold buffer's delay there, are
  # left out of hold repair at FF, which sees no slow setup.
  set out [open $critical_file w]
  foreach path [find_timing_paths -path_delay max -slack_max 30 -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    puts $out [list [expr {[$pin is_top_level_port] ? "port" : "pin"}] [get_full_name $pin]]
  }
  close $out
} else {
  # Hold is not repaired at the capture flip-flops' data and scan-enable pins: their read data
  # take no cell (DR-12), and their misses come from the late capture branches of the clock
  # tree. Their scan inputs are repaired like any scan connection: in r16 the 67 hold misses
  # at FF were all such scan inputs, between neighbours on tile drivers up to 120 ps apart.
  # Nor is hold repaired at endpoints in the macro channels, where no hold cell may go, nor at
  # endpoints close to a setup miss at SS. The exceptions are for this repair only.
  set excluded {}
  foreach inst $capture_flops {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SE}} {
        lappend excluded [db_to_sta $iterm]
      }
    }
  }
  set channel_ends 0
  foreach pin [all_registers -data_pins] {
    if {[in_channel [[sta::sta_to_db_pin $pin] getBBox]]} {
      lappend excluded $pin
      incr channel_ends
    }
  }
  if {![file exists $critical_file]} {
    error "no list of setup-critical endpoints from the SS pass: $critical_file"
  }
  set critical 0
  set in [open $critical_file]
  while {[gets $in line] >= 0} {
    lassign $line kind name
    if {$kind eq "port"} {
      lappend excluded [get_ports [string map {[ \\[ ] \\]} $name]]
    } else {
      lappend excluded [sta::find_pin $name]
    }
    incr critical
  }
  close $in
  puts "hold repair leaves out [llength $capture_flops] capture flip-flops, $channel_ends channel pins, $critical setup-critical endpoints"
  set_false_path -hold -to $excluded
  # The buffer cap is 1% of the cells: at 0.2% (292 buffers) r18's pass stopped with RSZ-0060
  # and left endpoints unrepaired.
  if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose} message]} {
    puts "hold repair stopped: $message"
  }
  unset_path_exceptions -hold -to $excluded
}

# LEGALIZATION
# Only new and resized cells move: the others are locked, and placed again after. In the
# hold pass, hard blockages over the channels keep the new cells out of them.
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set blockages {}
if {$corner eq "FF"} {
  foreach channel $channels {
    lappend blockages [odb::dbBlockage_create $block {*}$channel]
  }
}
detailed_placement -max_displacement {80 80}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# WIRES OF CHANGED NETS
# A net is routed again when its pins changed or one of its cells was resized or moved.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set moved $name 1
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $moved [lindex $pin 0]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
set removed 0
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach net $touched {
  if {[$net getSigType] eq "CLOCK"} {
    error "clock net [$net getName] was changed"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set congestion $reports/eco_${corner}_congestion.rpt
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion

# REPORT
set channel_cells 0
foreach inst $changed_cells {
  if {[in_channel [$inst getBBox]]} {
    incr channel_cells
  }
}
set hold_cells [expr {$corner eq "FF" ? [rsz::hold_buffer_count] : 0}]
set out [open $reports/eco_$corner.txt w]
puts $out "eco $corner: [llength $touched] nets routed again, [llength $changed_cells] new or resized cells, $removed removed, [dict size $moved] moved or changed, $hold_cells hold buffers"
puts $out "eco $corner: $channel_cells new or resized cells in macro channels"
close $out
puts [exec cat $reports/eco_$corner.txt]
report_worst_slack -max
report_worst_slack -min
if {$corner eq "FF" && $channel_cells} {
  error "$channel_cells new cells of the hold pass lie in macro channels"
}

foreach net $clock_nets {
  $net setDoNotTouch 0
}
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}
write_db $::env(FLOW_OUTPUT)
