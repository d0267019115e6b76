# Run once for each pass of the ECO (ECO_CORNER, ECO_MODE): the clock pass (SS, ECO_MODE clock)
# splits the clock leaves over the slew target and moves clock gates whose pins the router
# reached too close to the gate's own V1 cuts; the SS pass in the flow's mode repairs slew and
# setup; the FF pass in the flow's mode repairs hold; the shift pass (FF, ECO_MODE shift)
# repairs the hold that only shift mode sees (the port budgets there count from scan_clk's mean
# arrival, so the early AXI registers missed output hold at s_axi_wready and irq in r20).
# One corner a session, for the same reason as the timing view: with both loaded, axi_clk
# gets the slow latency up to its divider at the fast corner too.
suppress_message STA 1212
set corner $::env(ECO_CORNER)
if {$corner ni {SS FF}} {
  error "ECO_CORNER $corner is not one of SS, FF"
}
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "flow"}]
if {$eco_mode ni {flow shift clock}} {
  error "ECO_MODE $eco_mode is not one of flow, shift, clock"
}
if {$eco_mode eq "shift" && $corner ne "FF"} {
  error "the shift pass repairs hold and runs at FF only"
}
if {$eco_mode eq "clock" && $corner ne "SS"} {
  error "the clock pass judges clock slew and runs at SS only"
}
set pass [expr {$eco_mode eq "flow" ? $corner : $eco_mode}]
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
# not in the SPEF (r20: none of the 94 nets that the SS pass left unrouted), so they keep the
# global-route estimates below.
set spef $::env(ECO_SPEF)
# The passes after the SS pass read, over their input's extraction, the clock nets that the
# clock pass changed, from the detailed route of its database (ECO_CLOCK_SPEF, the nets of
# eco_clock_nets.txt): their own inputs hold those nets without wires. No pass after the clock
# pass changes a clock net, so these parasitics stay whole.
proc read_spefs {} {
  global spef
  read_parasitics $spef
  if {[info exists ::env(ECO_CLOCK_SPEF)]} {
    read_parasitics $::env(ECO_CLOCK_SPEF)
  }
}
read_spefs

# CONSTRAINTS
# The flow's mode (SIGNOFF_MODE unset) times the scan and BIST paths at the core period with
# the functional ones, so one pass covers the three modes of sign-off, but for the port
# budgets of shift mode, which the shift pass reads with sign-off's shift constraints.
set ::clock_tree_built 1
if {$eco_mode eq "shift"} {
  set ::env(SIGNOFF_MODE) shift
} else {
  unset -nocomplain ::env(SIGNOFF_MODE)
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
read_spefs
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M6-$::env(FLOW_MAX_LAYER)
set_global_routing_layer_adjustment $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) 0.25

# Global-route estimates first, then the SPEF over them: repair then sees extracted parasitics
# on every routed net and estimates on the nets it makes or changes. On SPEF alone it warns
# EST-0027 and takes no wire for those nets, which on r12 left 47 pins over the slew limit
# after routing (net70618, 123 um, at 418 ps).
estimate_parasitics -global_routing
read_spefs
puts "slew violations: [sta::max_slew_violation_count]"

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

proc channel_at {x y} {
  global channels
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $channel
    }
  }
  return {}
}
proc in_channel {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {[llength [channel_at $x $y]] > 0}
}
puts "macro channels: [llength $channels]"

# NETLIST BEFORE REPAIR
# Cells by master and location, nets by their pins, to find what the repair changed.
# A cell's state names its master without the Vt flavour: the kit's L, R and SL cells share
# every pin and footprint, so a Vt swap keeps the routed wires, and the cell stays in place.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}
}
proc cell_state {inst} {
  list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
proc cell_masters {} {
  global block
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [footprint [[$inst getMaster] getName]]
  }
  return $masters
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

# SETUP BY VT SWAPS
# Clock pass only, before the clock leaf split, on the routed parasitics: setup is repaired
# first by Vt swaps alone. A swap by odb keeps the SPEF of the cell's nets, where
# repair_timing's own swaps put global-route estimates on them: in r20 and in the first run of
# the clock pass, repair_timing ended at +5.2 and +15.0 ps on such estimates, and the routed
# view gave -6.3 and -12.4 ps at u_half_buffer.window[179] (a swapped repeater before a 31 fF
# net). Every combinational L or R cell on a path within 15 ps of a miss becomes SL, for up to
# ten rounds; sequential, clock and macro cells keep their masters. The swaps are made here
# because the resizer stops with EST-0104 after netlist edits by odb, and this pass runs no
# resizer command.
set vt_swaps 0
if {$pass eq "clock"} {
  for {set round 1} {$round <= 10} {incr round} {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -slack_max 15 -group_path_count 500 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master_name [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [regexp {^(clk_|clkbuf_)} [$inst getName]]
            || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP)} $master_name]
            || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
          continue
        }
        set faster [[ord::get_db] findMaster ${stem}SL]
        if {$faster eq "NULL"} {
          continue
        }
        $inst swapMaster $faster
        incr swapped
      }
    }
    incr vt_swaps $swapped
    puts [format "setup Vt round %d: %d cells to SL, worst setup slack %.2f ps" $round $swapped [sta::worst_slack -max]]
    if {!$swapped} {
      break
    }
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}
proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}
# LATE PORT REGISTERS, THE PLAN
# Clock pass only. Sign-off's port skew wants every register at a port within 47.05 ps of the
# clock's mean arrival. In r20 and r22 fifteen pixel output registers (u_blender.pixel_data)
# hung on clk_leaf_220 and clk_leaf_221 under clk_tile_100 and clk_tile_104 of the far ribs,
# about 45 ps after their neighbours on clk_leaf_218 and clk_leaf_219 under clk_tile_95, and
# 73.3 ps (SS) to 82.6 ps (FF) after the mean, while those neighbours met the limit at every
# corner. A register at a port on a leaf buffer of the tree, more than port_late ps after the
# mean at SS, moves to a new leaf buffer: a copy of its leaf buffer at the centre of the moved
# registers, fed from the input net of another leaf buffer (a tile net) that reaches the clock
# pin through buffers only, is at least the lateness less 30 ps earlier and no more than the
# lateness plus 10 ps, and lies nearest to the registers. The registers then see about that
# tile's arrival. The latency is the one of sign-off's port budgets, midway between the early
# and the late arrival. The plan is made here, on the routed parasitics and before any netlist
# edit, since the timer stops after such edits (EST-0104); the edit follows the leaf split.
set port_late 40
set port_moves {}
proc mid_latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
# The net's drivers up to the clock pin are all buffers
proc reaches_clock_pin {net} {
  set port [[ord::get_db_block] findBTerm clk]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[$port getNet] eq $net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
if {$pass eq "clock"} {
  set mean [mean_clock_arrival clk]
  # Registers at ports: those that a data port reaches, or that reach an output port, through
  # combinational cells only (the clock, reset, test-mode and scan-enable pins left out)
  set port_cells {}
  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni {clk rst_n test_mode scan_en} && [$bterm getNet] ne "NULL"} {
      lappend frontier [list [$bterm getNet] [$bterm getIoType]]
    }
  }
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    if {[dict exists $seen $item]} {
      continue
    }
    dict set seen $item 1
    lassign $item net direction
    if {$direction eq "INPUT"} {
      set cells {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend cells [$iterm getInst]
        }
      }
    } else {
      set driver [$net getFirstOutput]
      set cells [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
    }
    foreach inst $cells {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set port_cells $inst 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]
            && (($direction eq "INPUT" && [$iterm isOutputSignal]) || ($direction ne "INPUT" && [$iterm isInputSignal]))} {
          lappend frontier [list [$iterm getNet] $direction]
        }
      }
    }
  }
  puts "late port registers: [dict size $port_cells] registers at ports"
  # Leaf buffers of the tree: BUFx16f cells named clk_leaf_*, on a net that reaches the clock pin
  set leaf_inputs {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_leaf_[0-9]+_buffer$} [$inst getName]] && [reaches_clock_pin [[$inst findITerm A] getNet]]} {
      set input [$inst findITerm A]
      lappend leaf_inputs [list $inst [mid_latency [db_to_sta $input]]]
    }
  }
  set late {}
  foreach inst [dict keys $port_cells] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clk_leaf_[0-9]+_buffer$} [[$driver getInst] getName]]
        || ![reaches_clock_pin [[[$driver getInst] findITerm A] getNet]]} {
      continue
    }
    set latency [mid_latency [db_to_sta $clock_pin]]
    if {$latency - $mean > $port_late} {
      dict lappend late [[$clock_pin getNet] getName] [list $clock_pin $latency]
    }
  }
  dict for {leaf_name pins} $late {
    set leaf_buffer [[[$block findNet $leaf_name] getFirstOutput] getInst]
    set input_latency [mid_latency [db_to_sta [$leaf_buffer findITerm A]]]
    set latencies [lmap item $pins {lindex $item 1}]
    set least [expr {[tcl::mathfunc::max {*}$latencies] - $mean - 30}]
    set most [expr {[tcl::mathfunc::min {*}$latencies] - $mean + 10}]
    set centre [centroid [lmap item $pins {inst_centre [[lindex $item 0] getInst]}]]
    set chosen ""
    set best 1e18
    foreach candidate $leaf_inputs {
      lassign $candidate inst latency
      set earlier [expr {$input_latency - $latency}]
      if {$inst eq $leaf_buffer || $earlier < $least || $earlier > $most} {
        continue
      }
      set distance [distance [inst_centre $inst] $centre]
      if {$distance < $best} {
        set best $distance
        set chosen $inst
      }
    }
    if {$chosen eq ""} {
      puts [format "late port registers: %d on %s, %.1f ps after the mean at worst, find no tile net %.1f to %.1f ps earlier, left alone" \
        [llength $pins] $leaf_name [expr {[tcl::mathfunc::max {*}$latencies] - $mean}] $least $most]
      continue
    }
    set tile_net [[$chosen findITerm A] getNet]
    puts [format "late port registers: %d on %s, %.1f ps after the mean at worst, move to a new leaf on %s (beside %s, %.1f ps earlier, %.1f um from their centre)" \
      [llength $pins] $leaf_name [expr {[tcl::mathfunc::max {*}$latencies] - $mean}] [$tile_net getName] [$chosen getName] \
      [expr {$input_latency - [mid_latency [db_to_sta [$chosen findITerm A]]]}] [expr {$best / double($dbu)}]]
    lappend port_moves [list $leaf_name [$leaf_buffer getMaster] [$tile_net getName] [lmap item $pins {lindex $item 0}] $centre]
  }
  puts "late port registers: mean arrival of clk [format %.1f $mean] ps at SS, [llength $port_moves] leaves to move from"
}

# The incremental global route starts after the Vt swaps, which change no connection and keep
# their wires.
global_route -start_incremental

# CLOCK LEAF SPLIT
# Clock pass only. A leaf net whose clock pins see more than 55 ps of slew at SS (about the slew
# at TT, since these slews come from the wire: r20 gave 104.6 ps at SS and 103.8 ps at TT at
# the worst pin, against the target of 60 ps at TT) is split in two by the location of its
# pins: the group nearer the driver stays, and a copy of the driver, fed from the same net and
# placed at the other group's centre (outside the macro channels), takes the other group. The
# copy of a clock gate takes the gate's enable and test enable as well. In r20 nine leaf nets
# of 25 to 70 pins and 0.8 to 2.5 mm of wire, routed on the signal layers, put 155 pins over
# the target. These nets, the new ones and their feeds are the only clock nets that the ECO
# changes, with the clock gates moved below; the passes after this one see the split tree on
# global-route estimates and repair around it. The pass makes no timing repair: a timing update
# after these edits of the netlist stops the estimator with EST-0104.
set split_limit 55
set split_nets {}
proc split_leaf {net} {
  global block split_nets
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  # Two groups by location (2-means), seeded with the pin farthest from the driver and the pin
  # farthest from that one.
  set origin [inst_centre $driver_inst]
  set points {}
  foreach sink $sinks {
    lappend points [concat [inst_centre [$sink getInst]] [list $sink]]
  }
  set seed_a [lindex $points 0]
  set seed_b [lindex $points 0]
  foreach point $points {
    if {[distance $point $origin] > [distance $seed_a $origin]} {
      set seed_a $point
    }
  }
  foreach point $points {
    if {[distance $point $seed_a] > [distance $seed_b $seed_a]} {
      set seed_b $point
    }
  }
  set centre_a [lrange $seed_a 0 1]
  set centre_b [lrange $seed_b 0 1]
  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set group_a {}
    set group_b {}
    foreach point $points {
      if {[distance $point $centre_a] <= [distance $point $centre_b]} {
        lappend group_a $point
      } else {
        lappend group_b $point
      }
    }
    if {![llength $group_a] || ![llength $group_b]} {
      error "clock leaf split of [$net getName]: one group is empty"
    }
    set centre_a [centroid $group_a]
    set centre_b [centroid $group_b]
  }
  # The group nearer the driver keeps it.
  if {[distance $centre_a $origin] < [distance $centre_b $origin]} {
    set moved $group_b
    set centre $centre_b
  } else {
    set moved $group_a
    set centre $centre_a
  }
  lassign $centre x y
  set channel [channel_at $x $y]
  if {[llength $channel]} {
    lassign $channel x0 y0 x1 y1
    set x [expr {$x - $x0 < $x1 - $x ? $x0 - [$master getWidth] : $x1 + [$master getWidth]}]
  }
  set name [$net getName]
  # The copy is named apart from its net: a SPEF node net:index of a net that shares an
  # instance's name is read as that instance's pin and dropped (STA-1652).
  set copy_name [expr {[string match ICG* [$master getName]] ? "${name}_split_gate" : "${name}_split_buffer"}]
  set copy [odb::dbInst_create $block $master $copy_name]
  if {$copy eq "NULL"} {
    error "clock leaf split of $name: cannot create $copy_name"
  }
  set feeds {}
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      lappend feeds [[$iterm getNet] getName]
    }
  }
  set new_net [odb::dbNet_create $block "${name}_split"]
  $new_net setSigType CLOCK
  [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
  foreach point $moved {
    set sink [lindex $point 2]
    $sink disconnect
    $sink connect $new_net
  }
  $copy setOrient R0
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  lappend split_nets $name ${name}_split {*}$feeds
  puts [format "clock leaf split: %s (%s, %d pins) moves %d pins to %s (net %s_split) at (%.2f, %.2f)" \
    $name [$master getName] [llength $sinks] [llength $moved] $copy_name $name \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
if {$pass eq "clock"} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $split_limit} {
      dict set over [[[sta::sta_to_db_pin $pin] getNet] getName] 1
    }
  }
  set split_count 0
  foreach name [lsort [dict keys $over]] {
    set net [$block findNet $name]
    set driver_master ""
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_master [[[$iterm getInst] getMaster] getName]
      } elseif {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {!$leaf || ![regexp {^(BUFx16f|ICGx8DC)_} $driver_master]} {
      puts "clock leaf split: $name (driven by $driver_master) is not a leaf net of the tree, left alone"
      continue
    }
    split_leaf $net
    incr split_count
  }
  puts "clock leaf split: $split_count of [dict size $over] nets over $split_limit ps at SS"
}

# LATE PORT REGISTERS, THE EDIT
# The plan above: each group of late registers at a port takes a new leaf buffer, named apart
# from its net (see the split), placed at their centre outside the macro channels.
set port_leaves 0
foreach move $port_moves {
  lassign $move leaf_name master tile_name clock_pins centre
  lassign $centre x y
  set channel [channel_at $x $y]
  if {[llength $channel]} {
    lassign $channel x0 y0 x1 y1
    set x [expr {$x - $x0 < $x1 - $x ? $x0 - [$master getWidth] : $x1 + [$master getWidth]}]
  }
  set copy [odb::dbInst_create $block $master ${leaf_name}_port_buffer]
  if {$copy eq "NULL"} {
    error "late port registers: cannot create ${leaf_name}_port_buffer"
  }
  set tile_net [$block findNet $tile_name]
  [$copy findITerm A] connect $tile_net
  set new_net [odb::dbNet_create $block ${leaf_name}_port]
  $new_net setSigType CLOCK
  [$copy findITerm Y] connect $new_net
  lappend split_nets $tile_name ${leaf_name}_port
  foreach clock_pin $clock_pins {
    lappend split_nets [[$clock_pin getNet] getName]
    $clock_pin disconnect
    $clock_pin connect $new_net
  }
  $copy setOrient R0
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  incr port_leaves
  puts [format "late port registers: %s_port_buffer on %s takes %d registers from %s at (%.2f, %.2f)" \
    $leaf_name $tile_name [llength $clock_pins] $leaf_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# CLOCK GATES BESIDE A ROUTED V1
# Clock pass only. The sign-off deck's V1.S.2 wants 23 nm between the corners of two V1 cuts,
# a rule that the router's technology lacks. In r20 the router reached the CLK pin of two clock
# gates (ICGx8DC, whose pins carry V1 cuts of their own) through a V1 20.6 and 18.4 nm from the
# gate's cut: clk_icg_31_11, the drc check's marker at (351.38, 226.09), and
# u_half_buffer.g_macro[4].u_gate_x.u_icg, outside the windows that the check drew. A cell whose
# own V1 cuts lie that close to a routed V1 of its nets moves one site along its row, to a free
# side, so that the router reaches the pin from another access point; its nets are routed again.
set v1_limit 23
proc cell_v1_cuts {inst} {
  set transform [$inst getTransform]
  set cuts {}
  set shapes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  lappend shapes {*}[[$inst getMaster] getObstructions]
  lassign [$transform getOffset] ox oy
  set orient [$transform getOrient]
  foreach shape $shapes {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "V1"} {
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      switch $orient {
        R0 { lappend cuts [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
        MX { lappend cuts [list [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}]] }
        MY { lappend cuts [list [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}]] }
        R180 { lappend cuts [list [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}]] }
        default { error "[$inst getName] has orientation $orient" }
      }
    }
  }
  return $cuts
}
# One wire decoder serves every net: deleting one by hand frees it twice.
set wire_decoder [odb::dbWireDecoder]
proc routed_v1_cuts {inst} {
  set box [$inst getBBox]
  set cuts {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder $::wire_decoder
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op != $odb::dbWireDecoder_TECH_VIA} {
        continue
      }
      lassign [$decoder getPoint] x y
      if {$x < [$box xMin] - 50 || $x > [$box xMax] + 50 || $y < [$box yMin] - 50 || $y > [$box yMax] + 50} {
        continue
      }
      foreach via_box [[$decoder getTechVia] getBoxes] {
        if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq "V1"} {
          lappend cuts [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] [$net getName]]
        }
      }
    }
  }
  return $cuts
}
# The corner-to-corner distance of two cuts that face each other in neither direction, else -1
proc corner_distance {a b} {
  set dx [expr {max([lindex $b 0] - [lindex $a 2], [lindex $a 0] - [lindex $b 2])}]
  set dy [expr {max([lindex $b 1] - [lindex $a 3], [lindex $a 1] - [lindex $b 3])}]
  expr {$dx > 0 && $dy > 0 ? hypot($dx, $dy) : -1}
}
set gate_moves 0
if {$pass eq "clock"} {
  set v1_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $v1_masters [$master getName]]} {
      continue
    }
    set has_v1 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "V1"} {
            set has_v1 1
          }
        }
      }
    }
    dict set v1_masters [$master getName] $has_v1
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set checked 0
  set close_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $v1_masters [[$inst getMaster] getName]] || ![dict get $v1_masters [[$inst getMaster] getName]]} {
      continue
    }
    incr checked
    set own [cell_v1_cuts $inst]
    foreach cut [routed_v1_cuts $inst] {
      foreach mine $own {
        set distance [corner_distance $cut $mine]
        if {$distance >= 0 && $distance < $v1_limit} {
          puts [format "V1 corner spacing: %s (%s) %.1f nm from a V1 of %s at (%.3f, %.3f)" \
            [$inst getName] [[$inst getMaster] getName] $distance [lindex $cut 4] \
            [expr {[lindex $cut 0] / 1000.0}] [expr {[lindex $cut 1] / 1000.0}]]
          dict set close_cells [$inst getName] 1
        }
      }
    }
  }
  puts "V1 corner spacing: [dict size $close_cells] of $checked cells with V1 cuts of their own"
  foreach name [dict keys $close_cells] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set moved_to ""
    foreach step [list $site_width -$site_width [expr {2 * $site_width}] [expr {-2 * $site_width}]] {
      set x0 [expr {[$box xMin] + $step}]
      set x1 [expr {[$box xMax] + $step}]
      set free 1
      foreach other [$block getInsts] {
        if {$other eq $inst} {
          continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
          set free 0
          break
        }
      }
      if {$free && [lindex [[$block getCoreArea] xMin] 0] <= $x0} {
        set moved_to [expr {$x + $step}]
        break
      }
    }
    if {$moved_to eq ""} {
      puts "V1 corner spacing: $name has no free site beside it within two sites, left in place"
      continue
    }
    $inst setLocation $moved_to $y
    incr gate_moves
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend split_nets [[$iterm getNet] getName]
      }
    }
    puts [format "V1 corner spacing: %s moves %.3f um along its row" $name [expr {($moved_to - $x) / 1000.0}]]
  }
}

# FROZEN NETS AND CELLS
# The clock tree is left exactly as routed, but for the leaf split above: its nets and
# buffers are dont_touch, and neither clock gates nor flip-flops and latches may be resized,
# so that no clock pin changes; all of them stay locked through legalization. The gates are not
# dont_touch, because repair then stops with RSZ-3006 on an enable net that needs a buffer.
# The macro read-data nets take no cell (DR-12).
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

# LEGALIZATION
# Only cells that are new or resized since the masters in $reference move: the others are
# locked, and placed again after. In the hold passes, hard blockages over the channels keep
# the new cells out of them.
proc legalize {reference} {
  global block pass channels
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $reference $name] && [dict get $reference $name] eq [footprint [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set blockages {}
  if {$pass ne "SS"} {
    # The hold passes, and the clock pass, whose new clock buffers stay out of the channels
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
}

# WIRES OF CHANGED NETS
# A net is routed again when its pins changed or one of its cells was resized or moved, all
# since the pass began. The hold passes call this after each round.
proc changed_since_start {} {
  global block cells_before nets_before
  set changed_cells {}
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [footprint [[$inst getMaster] getName]]} {
      lappend changed_cells $inst
    }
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
  list $changed_cells $moved $touched
}
proc destroy_changed_wires {} {
  global split_nets
  lassign [changed_since_start] changed_cells moved touched
  foreach net $touched {
    if {[$net getSigType] eq "CLOCK" && [$net getName] ni $split_nets} {
      error "clock net [$net getName] was changed"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set congestion $reports/eco_${pass}_congestion.rpt
proc end_incremental_route {} {
  global congestion
  file delete -force $congestion
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
}

# NETS WHOSE GLOBAL ROUTE MISSES A PIN
# The resizer builds a net's tree from its global route and stops with RSZ-0074 when that
# route does not reach all of the net's pins. In r25's SS pass, _083063_ (the output of
# _139684_, 60 um east of its seven loads, unchanged since global routing and routed in
# detail) stopped repair_design in its first iteration. Such a net is set dont_touch, so that
# repair leaves it as routed, with its extracted parasitics in the timing; they are freed
# before the database is written, and listed in the pass's report.
# The pass then runs again in a new session, not in this one: after the stopped repair the
# timing no longer sees the extraction, even with the parasitics read again (in r25 the retry
# in the same session found 1 slew violation, and the routed view kept 107 pins over the limit
# on five test-mode nets of clock-gate test enables, up to 660 ps on the extraction; in a new
# session with _083063_ dont_touch from the start, repair_design finds and repairs 6 nets, those
# five among them). ECO_STALE_NETS_FILE lists the nets named so far in this pass: each is set
# dont_touch here, and a new one is written to it before the pass stops (flow/eco.mk runs the
# pass again, at most five sessions).
set stale_route_nets {}
set stale_file $::env(ECO_STALE_NETS_FILE)
if {![file exists $stale_file]} {
  error "no list of the nets whose global route misses a pin: $stale_file"
}
set in [open $stale_file]
foreach name [read $in] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$stale_file names $name, which the database does not hold"
  }
  lappend stale_route_nets $name
  set_dont_touch [get_nets [string map {[ \\[ ] \\]} $name]]
  puts "stale global route: net $name is left out of repair"
}
close $in
proc repair_around_stale_routes {command} {
  global stale_route_nets stale_file
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} $text -> name]} {
    error $message
  }
  if {$name in $stale_route_nets} {
    error "net $name stopped repair again after it was set dont_touch"
  }
  set out [open $stale_file a]
  puts $out [list $name]
  close $out
  error "stale global route: RSZ-0074 on net $name, written to $stale_file; the pass runs again with it dont_touch"
}

# REPAIR
set critical_file [file join $work eco_setup_critical.txt]
if {$pass eq "clock"} {
  # No timing repair here (see the clock leaf split); the new clock buffers are legalized.
  legalize [dict map {name state} $cells_before {lindex $state 0}]
} elseif {$pass eq "SS"} {
  report_worst_slack -max
  report_worst_slack -min
  # The clock-gate copies of the tree put up to 300 more test enables on the test_mode
  # buffers, and the flow holds test_mode constant, which repair_design leaves alone. It is
  # freed for this repair only, as at placement (r16: 114 enables at 0.75 ns).
  unset_case_analysis [get_ports test_mode]
  repair_around_stale_routes repair_design
  set_case_analysis 0 [get_ports test_mode]
  puts "slew violations after repair: [sta::max_slew_violation_count]"
  # A margin of 15 ps: in r20 this pass left +5.2 ps on global-route estimates, and the routed
  # view gave -6.3 ps at u_half_buffer.window[179], behind a chain of repeaters on long nets.
  repair_around_stale_routes {repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose}
  legalize [dict map {name state} $cells_before {lindex $state 0}]

  # Endpoints within 30 ps of a setup miss at SS, about one hold buffer's delay there, are
  # left out of hold repair at FF, which sees no slow setup.
  set out [open $critical_file w]
  foreach path [find_timing_paths -path_delay max -slack_max 30 -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    puts $out [list [expr {[$pin is_top_level_port] ? "port" : "pin"}] [get_full_name $pin]]
  }
  close $out
} else {
  report_worst_slack -max
  report_worst_slack -min
  # Hold is not repaired at the capture flip-flops' data and scan-enable pins: their read data
  # take no cell (DR-12), and their misses come from the late capture branches of the clock
  # tree. Their scan inputs are repaired like any scan connection: in r16 the 67 hold misses
  # at FF were all such scan inputs, between neighbours on tile drivers up to 120 ps apart.
  # Nor is hold repaired at endpoints in the macro channels, where no hold cell may go, nor at
  # endpoints close to a setup miss at SS. The exceptions are for this repair only. (Repaired
  # with the channels blocked, the hold cells of channel endpoints found no legal site within
  # 80 um, DPL-0036 in r22's first attempt: outside a channel lie the macros it runs between.)
  set excluded {}
  foreach inst $capture_flops {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SE}} {
        lappend excluded [db_to_sta $iterm]
      }
    }
  }
  set channel_pins {}
  foreach pin [all_registers -data_pins] {
    if {[in_channel [[sta::sta_to_db_pin $pin] getBBox]]} {
      lappend channel_pins $pin
    }
  }
  set channel_ends [llength $channel_pins]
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
  set_false_path -hold -to [concat $excluded $channel_pins]
  # Rounds of repair, legalization and incremental global route, until hold is met on the
  # global-route estimates of the legalized cells, or after three rounds. The estimates follow
  # the moved cells only once the incremental global route has ended. In r20 the one round
  # ended at +5.0 ps, and legalization moved its hold buffers up to 47 um, which left -5.3 ps
  # at FF (10 endpoints) on the routed view.
  # The buffer cap is 1% of the cells: at 0.2% (292 buffers) r18's pass stopped with RSZ-0060
  # and left endpoints unrepaired.
  for {set round 1} {$round <= 3} {incr round} {
    set reference [cell_masters]
    if {[catch {repair_around_stale_routes {repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose}} message]} {
      puts "hold repair stopped: $message"
    }
    legalize $reference
    destroy_changed_wires
    end_incremental_route
    set worst [sta::worst_slack -min]
    puts [format "hold round %d: worst hold slack on the legalized cells %.2f ps" $round $worst]
    if {$worst >= 0 || $round == 3} {
      break
    }
    global_route -start_incremental
  }
  unset_path_exceptions -hold -to [concat $excluded $channel_pins]

  # CHANNEL ENDPOINTS
  # A register pin in a macro channel that still misses hold (in r22, six scan inputs at FF,
  # -3.4 to -0.8 ps) gets one BUFx2 (RVT) before it, placed beside the net's driver where that
  # lies outside the channels; the wire from there into the channel adds to the delay, and no
  # cell goes into a channel. An endpoint whose driver lies in a channel is left alone: r23's
  # first version put its buffer at the channel's mouth, and the channel's own flip-flops
  # (SDFHx1) then drove up to 80 um to it, 55 pins over the slew limit at SS (worst 518.4 ps at
  # channel_hold76704/A).
  set_false_path -hold -to $excluded
  set in_channel_pins {}
  foreach pin $channel_pins {
    dict set in_channel_pins [get_full_name $pin] 1
  }
  global_route -start_incremental
  set reference [cell_masters]
  set channel_buffers 0
  set channel_left 0
  foreach path [find_timing_paths -path_delay min -slack_max 5 -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![dict exists $in_channel_pins [get_full_name $pin]]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [in_channel [[$driver getInst] getBBox]]} {
      puts [format "channel endpoint %s (%.2f ps): its driver lies in a channel, left alone" [get_full_name $pin] [get_property $path slack]]
      incr channel_left
      continue
    }
    lassign [inst_centre [$driver getInst]] tx ty
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -location [list [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}]] -buffer_name channel_hold
    incr channel_buffers
    puts [format "channel endpoint %s (%.2f ps): BUFx2 at (%.2f, %.2f)" [get_full_name $pin] \
      [get_property $path slack] [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}]]
  }
  legalize $reference
  destroy_changed_wires
  end_incremental_route
  puts [format "channel endpoints: %d buffers outside the channels, %d left alone, worst hold slack on the legalized cells %.2f ps" \
    $channel_buffers $channel_left [sta::worst_slack -min]]
  unset_path_exceptions -hold -to $excluded
}

# WIRES OF THE CHANGED NETS, INCREMENTAL GLOBAL ROUTE
if {$pass in {clock SS}} {
  destroy_changed_wires
  end_incremental_route
}
lassign [changed_since_start] changed_cells moved touched
set removed 0
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# REPORT
set channel_cells 0
foreach inst $changed_cells {
  if {[in_channel [$inst getBBox]]} {
    incr channel_cells
  }
}
# The hold buffers are the new cells that repair_timing -hold names hold<number>, and those
# before the channel endpoints, named channel_hold.
set hold_cells 0
foreach inst $changed_cells {
  if {[regexp {^(hold[0-9]+|channel_hold.*)$} [$inst getName]]} {
    incr hold_cells
  }
}
set out [open $reports/eco_$pass.txt w]
puts $out "eco $pass: [llength $touched] nets routed again, [llength $changed_cells] new or resized cells, $removed removed, [dict size $moved] moved or changed, $hold_cells hold buffers"
puts $out "eco $pass: $channel_cells new or resized cells in macro channels"
if {$pass eq "clock"} {
  set clock_list [open [file join $work eco_clock_nets.txt] w]
  set changed_clock_nets 0
  foreach net $touched {
    if {[$net getSigType] eq "CLOCK"} {
      puts $clock_list [$net getName]
      incr changed_clock_nets
    }
  }
  close $clock_list
  puts $out "eco $pass: $changed_clock_nets clock nets changed, listed for the passes after it in eco_clock_nets.txt"
  puts $out "eco $pass: [llength [lsort -unique $split_nets]] clock nets split, fed anew or moved, $gate_moves cells moved for V1 corner spacing"
}
if {$pass in {FF shift}} {
  puts $out "eco $pass: $channel_buffers buffers before channel endpoints, outside the channels; $channel_left such endpoints with their driver in a channel left alone"
}
if {$pass eq "clock"} {
  puts $out "eco $pass: $vt_swaps Vt swaps to SL on routed parasitics, their wires kept"
  puts $out "eco $pass: $port_leaves new leaf buffers for late registers at ports"
}
puts $out "eco $pass: [llength $stale_route_nets] nets left out of repair, their global route missing a pin: $stale_route_nets"
close $out
puts [exec cat $reports/eco_$pass.txt]
if {$pass ne "clock"} {
  report_worst_slack -max
  report_worst_slack -min
}
if {$pass ni {SS clock} && $channel_cells} {
  error "$channel_cells new cells of the hold pass lie in macro channels"
}

foreach net $clock_nets {
  $net setDoNotTouch 0
}
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}
foreach name $stale_route_nets {
  [$block findNet $name] setDoNotTouch 0
}
write_db $::env(FLOW_OUTPUT)
