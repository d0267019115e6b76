set reports $::env(FLOW_REPORTS)
file mkdir $reports
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
if {![grt::have_routes]} {
  error "the database holds no global routes"
}
source $::env(ECO2_CONE)
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M6-$::env(FLOW_MAX_LAYER)
set_global_routing_layer_adjustment $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) 0.25
global_route -start_incremental

# CONE INPUTS
# Registers are found by their name up to the cell suffix ($_SDFF_PP0_), which synthesis gives
# by the register's kind and which the change can alter (frame_v_active lost its enable).
set stems {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  set suffix [string first "\$_" $inst_name]
  if {$suffix > 0} {
    dict lappend stems [string range $inst_name 0 [expr {$suffix - 1}]] $inst
  }
}
proc register_by_stem {name} {
  global stems
  set stem [string range $name 0 [expr {[string first "\$_" $name] - 1}]]
  set found [expr {[dict exists $stems $stem] ? [dict get $stems $stem] : {}}]
  if {[llength $found] != 1} {
    error "[llength $found] registers in the database match $stem"
  }
  lindex $found 0
}
# Each register input reaches the copy through a cell of its own placed at the register, so
# that the register's net gains one pin and no wire. The frame copy's registers and the
# register's own outputs go through a delay cell, since their paths to the new D pins are short
# and run between registers of one unit.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set buffers {}
set input_net {}
set touched {}
set ports {}
foreach input $cone_inputs {
  lassign $input net kind ref pin
  if {$kind eq "register"} {
    set iterm [[register_by_stem $ref] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "register $ref has no connected $pin"
    }
    set master [expr {[regexp {^u_frame_control\.(frame_v_active|frame_gaze_y|inset_last_row)\\\[} $ref] ? $delay_master : $buffer_master}]
    set buffer [odb::dbInst_create $block $master "eco2_input_[llength $buffers]"]
    set buffered [odb::dbNet_create $block "eco2_input_net_[llength $buffers]"]
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $buffered
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    lappend buffers $buffer
    dict set input_net $net $buffered
  } else {
    set bterm [$block findBTerm $ref]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no connected port $ref"
    }
    dict set input_net $net [$bterm getNet]
    lappend ports $ref
  }
}

# COPY
set copies {}
set cone_net {}
proc copy_net {name} {
  global block cone_net input_net touched
  if {[dict exists $input_net $name]} {
    set net [dict get $input_net $name]
  } elseif {[dict exists $cone_net $name]} {
    set net [dict get $cone_net $name]
  } else {
    set net [odb::dbNet_create $block "eco2_net[string map {\\ {} [ _ ] _} $name]"]
    dict set cone_net $name $net
  }
  dict set touched [$net getName] $net
  return $net
}
# The copy is made in SLVT, like ECO 1's, because its synchronous reset term arrives late
# through the reset tree.
set index 0
foreach cell $cone_cells {
  lassign $cell name master_name pins
  regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master "eco2_cell_$index"]
  incr index
  foreach pair $pins {
    lassign $pair pin net_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect [copy_net $net_name]
  }
  lappend copies $inst
}

# INSET_LAST_ROW
set old_nets {}
foreach end $cone_ends {
  lassign $end name net_name
  set iterm [[register_by_stem $name] findITerm D]
  set old [$iterm getNet]
  dict set touched [$old getName] $old
  lappend old_nets $old
  $iterm disconnect
  $iterm connect [copy_net $net_name]
}

# DEAD CELLS
# Cells whose outputs no longer reach a load, back from the old D nets. Registers, macros
# and the clock tree are never removed.
proc loads {net} {
  expr {[llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
        + [llength [$net getBTerms]]}
}
set removed {}
set dead_nets $old_nets
while {[llength $dead_nets]} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[$net isSpecial] || [loads $net] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set outputs [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
  if {[llength $outputs] != 1} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      dict set touched [$input getName] $input
      lappend dead_nets $input
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  dict unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# PLACEMENT
# Each copied cell starts at the mean of the cells it connects to, in a few passes, and is
# then legalized with every other cell locked and the macro channels blocked.
foreach inst [concat $copies $buffers] {
  $inst setPlacementStatus PLACED
}
set placed {}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $copies {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ($other_inst in $copies && ![dict exists $placed $other_inst])} {
          continue
        }
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      dict set placed $inst 1
    }
  }
}
if {[dict size $placed] != [llength $copies]} {
  error "[expr {[llength $copies] - [dict size $placed]}] copied cells have no placed neighbour"
}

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
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $copies && $inst ni $buffers} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
global_connect
check_placement -verbose

# WIRES
# Every net that gained or lost a pin loses its wires and is routed again.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set congestion $reports/eco2_congestion.rpt
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "the ECO left global-route overflow, see $congestion"
}

# REPORT
set out [open $reports/eco2.txt w]
puts $out "eco2: [llength $copies] cells of inset_last_row's cone copied from the ECO's netlist, reading [llength $buffers] register outputs, each through a buffer or delay cell of its own, and [llength $ports] port[expr {[llength $ports] == 1 ? "" : "s"}] ([join $ports {, }]) straight; [llength $removed] cells of the old cone removed; [dict size $touched] nets routed again"
foreach inst [concat $copies $buffers] {
  puts $out "eco2: added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
foreach cell $removed {
  puts $out "eco2: removed [join $cell { }]"
}
close $out
puts [exec cat $reports/eco2.txt]
write_db $::env(FLOW_OUTPUT)
