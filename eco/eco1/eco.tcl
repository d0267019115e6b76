# ECO 1 on the frozen design's routed database: active_end[i] takes the new frame's
# V_ACTIVE - 1 at the frame's start edge. Its decrement reads frame_v_active's next state (the
# flip-flops' D nets) instead of their outputs. The decrement keeps its cells, and only its
# inputs move.
set reports $::env(FLOW_REPORTS)
file mkdir $reports
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# FLIP-FLOPS
# Their names hold the escaped brackets of the netlist (u_frame_control.active_end\[0\]$_SDFF_PP1_).
proc register {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name in the database"
  }
  return $inst
}
proc flop_pin {inst term} {
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no connected $term pin"
  }
  return $iterm
}
proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}
}
proc output_iterm {inst} {
  set outputs [lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {set iterm} else continue
  }]
  if {[llength $outputs] != 1} {
    error "[$inst getName] has [llength $outputs] outputs"
  }
  lindex $outputs 0
}

set count 12
set states {}
set ends {}
for {set bit 0} {$bit < $count} {incr bit} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "u_frame_control.frame_v_active\\\[$bit\\\]" $name] == 0} {
      lappend states $inst
    } elseif {[string first "u_frame_control.active_end\\\[$bit\\\]" $name] == 0} {
      lappend ends $inst
    }
  }
}
if {[llength $states] != $count || [llength $ends] != $count} {
  error "found [llength $states] frame_v_active and [llength $ends] active_end flip-flops, not $count each"
}

# DECREMENT CONE
# The cells whose every load lies in the cone or on an active_end D pin, grown back from those
# pins until no driver qualifies.
set sinks {}
foreach inst $ends {
  dict set sinks [[flop_pin $inst D] getId] 1
}
set cone {}
set grown 1
while {$grown} {
  set grown 0
  set frontier {}
  foreach inst $ends {
    lappend frontier [[flop_pin $inst D] getNet]
  }
  foreach inst [dict keys $cone] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  foreach net [lsort -unique $frontier] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $cone $inst] || [is_sequential $inst]} {
      continue
    }
    set exclusive [expr {[llength [$net getBTerms]] == 0}]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      if {![dict exists $sinks [$load getId]] && ![dict exists $cone [$load getInst]]} {
        set exclusive 0
      }
    }
    if {$exclusive} {
      dict set cone $inst 1
      set grown 1
    }
  }
}
puts "decrement cone: [dict size $cone] cells"

# CONE INPUTS
# Each input pin of the cone, and each active_end D pin, whose net is frame_v_active[i]'s QN
# through buffers and inverters. A pin on QN (even inversions) moves to the inverse of D, a pin
# on Q (odd) moves to D itself. Any other cone input that depends on frame_v_active stops the
# ECO, since the cone would then mix the two frames.
set state_bit {}
for {set bit 0} {$bit < $count} {incr bit} {
  dict set state_bit [[lindex $states $bit] getId] $bit
}
proc trace_state {net} {
  global state_bit
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $state_bit [$inst getId]] && [[$driver getMTerm] getName] eq "QN"} {
      return [list [dict get $state_bit [$inst getId]] $inversions]
    }
    if {[regexp {^(BUF|HB)} $master]} {
    } elseif {[regexp {^INV} $master]} {
      incr inversions
    } else {
      return {}
    }
    set input [lindex [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }] 0]
    set net [$input getNet]
  }
}
proc depends_on_state {net depth} {
  global state_bit
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $depth > 40} {
    return 0
  }
  set inst [$driver getInst]
  if {[dict exists $state_bit [$inst getId]]} {
    return 1
  }
  if {[is_sequential $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [depends_on_state [$iterm getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

set moves {}
set pins {}
foreach inst [dict keys $cone] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
}
foreach inst $ends {
  lappend pins [flop_pin $inst D]
}
foreach iterm $pins {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [dict exists $cone [$driver getInst]]} {
    continue
  }
  set source [trace_state $net]
  if {[llength $source] == 0} {
    if {[depends_on_state $net 0]} {
      error "cone input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName] depends on frame_v_active other than through buffers and inverters"
    }
    continue
  }
  lappend moves [list $iterm {*}$source]
}
puts "cone inputs to move: [llength $moves]"

# LOST LOADS
# A net that loses every load would leave a dead cell behind, which this ECO does not remove.
set lost {}
foreach move $moves {
  dict lappend lost [[lindex $move 0] getNet] [lindex $move 0]
}
dict for {net moved} $lost {
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $loads] == [llength $moved] && [llength [$net getBTerms]] == 0} {
    error "[$net getName] would lose every load"
  }
}

# NEW INVERTERS AND CONNECTIONS
# One inverter a bit gives the inverse of D, placed at the middle of its loads and legalized
# with every other cell locked and the macro channels blocked. Clock-pass style routing
# layers, as in the ECO passes.
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M6-$::env(FLOW_MAX_LAYER)
set_global_routing_layer_adjustment $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) 0.25
global_route -start_incremental

set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set inverters {}
set touched {}
for {set bit 0} {$bit < $count} {incr bit} {
  set next [[flop_pin [lindex $states $bit] D] getNet]
  dict set touched [$next getName] $next
  set loads [lmap move $moves {
    if {[lindex $move 1] == $bit && [lindex $move 2] % 2 == 0} {lindex $move 0} else continue
  }]
  set inverse {}
  if {[llength $loads]} {
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set inst [odb::dbInst_create $block $inverter "eco1_next_state_inverter_$bit"]
    set inverse [odb::dbNet_create $block "eco1_next_state_n_$bit"]
    [$inst findITerm A] connect $next
    [$inst findITerm Y] connect $inverse
    $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    lappend inverters $inst
    dict set touched [$inverse getName] $inverse
  }
  foreach move $moves {
    lassign $move iterm move_bit inversions
    if {$move_bit != $bit} {
      continue
    }
    set old [$iterm getNet]
    dict set touched [$old getName] $old
    $iterm disconnect
    $iterm connect [expr {$inversions % 2 == 0 ? $inverse : $next}]
  }
}
global_connect

# MACRO CHANNELS
# As in the ECO passes: between a mirrored macro and the macro its pins face.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set blockages {}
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
      lappend blockages [odb::dbBlockage_create $block [$left_box xMax] $bottom [$right_box xMin] $top]
    }
  }
}

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $inverters} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {40 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# WIRES
# Every net that gained or lost a pin loses its wires and is routed again.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set congestion $reports/eco1_congestion.rpt
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "the ECO left global-route overflow, see $congestion"
}

# REPORT
set out [open $reports/eco1.txt w]
puts $out "eco1: decrement cone of [dict size $cone] cells kept; [llength $moves] cone inputs moved from frame_v_active's outputs to its next state; [llength $inverters] inverters added; [dict size $touched] nets routed again"
foreach move $moves {
  lassign $move iterm bit inversions
  puts $out "eco1: move [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [[$iterm getNet] getName] (bit $bit)"
}
foreach inst $inverters {
  puts $out "eco1: inverter [$inst getName] at [$inst getLocation]"
}
close $out
puts [exec cat $reports/eco1.txt]
write_db $::env(FLOW_OUTPUT)
