# POST-ROUTE HOLD PASS
# After the ECO's last detailed route, on its routed database and extraction, one corner a
# session. The ECO's hold passes time their new cells on global-route estimates, which lie
# heavier than the routed nets: in r23 the FF pass saw +4.8 ps at u_blender.mixed_b[2][4]/D,
# where the routed view gave -9.3 ps (9.8 and 7.5 fF estimated on the two nets of its hold
# buffer, 6.2 and 4.5 fF routed). This pass therefore adds no cell and times on the routed
# parasitics only: an endpoint that is within hold_threshold of a miss at FF has its nearest
# hold buffer (a BUFx2 that an earlier repair put on the path, driving that path alone) swapped
# by odb for the kit's delay cell of the same or the next footprint, HB2xp67, HB3xp67 or
# HB4xp67 (RVT), whichever is the first to bring the endpoint to hold_target. In r23 all seven
# endpoints that missed hold at FF had such a buffer, five of them in a macro channel, whose
# drivers are hold cells there. A swap in a channel keeps the buffer's footprint (HB2xp67,
# 0.27 um like BUFx2), so that the cell stays where it is and no cell grows in a channel. The
# platform's dont-use list bars the HB cells from the resizer's own choice; here they are
# chosen by slack, one cell an endpoint.
# An endpoint still short of hold_target after that, whose worst hold path is launched by a
# flip-flop of LVT or SLVT, has that flip-flop swapped for its RVT variant, which launches
# later: in r25 the two endpoints that missed hold at FF (half_line[5].u_sram.group_zero[6]/SI,
# -2.09 ps, and u_half_buffer.readable[5]/SI, -0.09 ps) are scan inputs in a macro channel,
# driven straight from a capture register (SDFHx1, LVT) in the channel, with no hold buffer on
# the path and no room for one. The variants differ only in their threshold-voltage layers
# (same footprint, pins and obstructions in the kit's LEF), so the cell stays where it is. Its
# nets are routed again all the same: the incremental global route, open during the swaps,
# takes their wires at its end (in r28 the 30 nets of the 6 swapped flip-flops, 6 clock
# leaves among them, routed in detail again with the pass's other nets; each leaf kept its
# layers, M2 to M4 and M5 for the one that had it, and its length within 2 um). The clock
# pin's capacitance differs by 0.02 fF at FF
# (0.540 against 0.520 fF for SDFHx1), against some 25 fF on a clock leaf. The swap is made
# only where the flip-flop's paths keep vt_setup_guard of setup slack at SS, in and out (the
# RVT cell is slower and needs more setup), only where it brings the endpoint nearer
# hold_target, and is undone if hold at the flip-flop's own inputs falls below hold_target.
# Last, a cell whose own V1 cuts lie too close to a routed V1 of its nets moves one site
# along its row (see CELLS BESIDE A ROUTED V1).
#   ECO_CORNER SS: writes the endpoints within setup_guard of a setup miss at SS, which the FF
#                  session leaves alone (it sees no slow setup), and the worst setup slack at
#                  SS into and out of each flip-flop of LVT or SLVT.
#   ECO_CORNER FF: makes the swaps and moves, legalizes the grown cells and global-routes
#                  their nets;
#                  writes FLOW_OUTPUT and hold_swaps.txt beside it (one line a swap), empty
#                  when nothing was swapped.
suppress_message STA 1212
set corner $::env(ECO_CORNER)
if {$corner ni {SS FF}} {
  error "ECO_CORNER $corner is not one of SS, FF"
}
set reports $::env(FLOW_REPORTS)
set work [file dirname $::env(FLOW_OUTPUT)]
set guard_file [file join $work hold_setup_guard.txt]
set vt_guard_file [file join $work hold_vt_guard.txt]
set vt_setup_guard 50.0
set swap_file [file join $work hold_swaps.txt]
set hold_threshold 2.0
set hold_target 5.0
set setup_guard 100.0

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

# The flow's mode, as in the ECO's FF pass: it times scan and BIST paths at the core period
# with the functional ones.
set spef $::env(ECO_SPEF)
read_parasitics $spef
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_parasitics $spef
# Every signal net is routed and in the SPEF; a net without a section would be timed without
# wire, so the pass stops on one.
set unextracted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unextracted
  }
}
if {$unextracted} {
  error "$unextracted nets of the input database have no wires"
}
report_worst_slack -max
report_worst_slack -min

proc pin_name {pin} {
  expr {[$pin is_top_level_port] ? "port [get_full_name $pin]" : "pin [get_full_name $pin]"}
}

if {$corner eq "SS"} {
  set out [open $guard_file w]
  set count 0
  foreach path [find_timing_paths -path_delay max -slack_max $setup_guard -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out [pin_name [get_property $path endpoint]]
    incr count
  }
  close $out
  puts "setup guard: $count endpoints within $setup_guard ps of a setup miss at SS"
  # Flip-flops of LVT or SLVT: the worst setup slack through their data inputs and through
  # their outputs
  set out [open $vt_guard_file w]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]} {
      continue
    }
    set in_slack 1e30
    set out_slack 1e30
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set slack [get_property [db_to_sta $iterm] slack_max]
      if {$slack eq "INF" || $slack eq ""} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set out_slack [expr {min($out_slack, $slack)}]
      } elseif {[$iterm isInputSignal]} {
        set in_slack [expr {min($in_slack, $slack)}]
      }
    }
    puts $out [list [$inst getName] $in_slack $out_slack]
    incr count
  }
  close $out
  puts "setup guard: worst setup slack at SS of $count flip-flops of LVT or SLVT"
  exit
}

# MACRO CHANNELS, as in the ECO's passes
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
if {![llength $channels]} {
  error "no macro channels found"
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

# ENDPOINTS LEFT ALONE
# The capture flip-flops' data and scan-enable pins (their read data take no cell, DR-12), and
# the endpoints of the setup guard.
set excluded {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          foreach capture_pin [[$load getInst] getITerms] {
            if {[[$capture_pin getMTerm] getName] in {D SE}} {
              dict set excluded [pin_name [db_to_sta $capture_pin]] 1
            }
          }
        }
      }
    }
  }
}
if {![file exists $guard_file]} {
  error "no setup guard from the SS session: $guard_file"
}
set in [open $guard_file]
set guarded 0
while {[gets $in line] >= 0} {
  dict set excluded $line 1
  incr guarded
}
close $in
puts "left alone: [dict size $excluded] endpoints ($guarded of the setup guard)"

# SWAPS
proc endpoint_slack {pin} {
  get_property [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0] slack
}
# The hold buffers on an endpoint's worst hold path, nearest the endpoint first: cells that
# repair_timing -hold (hold<number>) or the ECO's channel step (channel_hold<number>) made,
# BUFx2 of any Vt, whose output net has this one load.
proc hold_buffers {path} {
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {[regexp {^(hold[0-9]+|channel_hold[0-9]*)$} [$inst getName]]
        && [string match BUFx2_ASAP7_75t_* [[$inst getMaster] getName]]
        && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
      set buffers [linsert $buffers 0 $inst]
    }
  }
  return $buffers
}
set db [ord::get_db]
set wide_masters {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set channel_masters {HB2xp67_ASAP7_75t_R}
foreach name [concat $wide_masters BUFx2_ASAP7_75t_R] {
  if {[$db findMaster $name] eq "NULL"} {
    error "the libraries hold no $name"
  }
}
if {[[$db findMaster HB2xp67_ASAP7_75t_R] getWidth] != [[$db findMaster BUFx2_ASAP7_75t_R] getWidth]} {
  error "HB2xp67 and BUFx2 differ in width"
}

# The endpoints and their hold buffers are read before the first swap: a swap brings the
# timer up to date, and the paths found before it are then gone (a crash in
# sta::Path::vertex in the first run of this pass).
set candidates {}
set pin_of {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_threshold -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port] || [dict exists $excluded [pin_name $pin]]} {
    continue
  }
  lappend candidates [list $pin [get_property $path slack] [hold_buffers $path]]
  dict set pin_of [get_full_name $pin] $pin
}
global_route -start_incremental
set swaps {}
set swapped {}
set left {}
foreach candidate $candidates {
  lassign $candidate pin before buffers
  set slack [endpoint_slack $pin]
  foreach inst $buffers {
    if {[dict exists $swapped [$inst getName]]} {
      continue
    }
    set original [$inst getMaster]
    set masters [expr {[in_channel [$inst getBBox]] ? $channel_masters : $wide_masters}]
    set best_slack $slack
    set best $original
    foreach master_name $masters {
      $inst swapMaster [$db findMaster $master_name]
      set trial [endpoint_slack $pin]
      if {$trial > $best_slack} {
        set best_slack $trial
        set best [$db findMaster $master_name]
      }
      if {$trial >= $hold_target} {
        break
      }
    }
    $inst swapMaster $best
    if {$best ne $original} {
      dict set swapped [$inst getName] 1
      lappend swaps [list [$inst getName] [$original getName] [$best getName] [in_channel [$inst getBBox]] \
        [get_full_name $pin] [format %.2f $before] [format %.2f $best_slack]]
      puts [format "hold swap: %s %s -> %s at %s, %.2f -> %.2f ps" [$inst getName] [$original getName] \
        [$best getName] [get_full_name $pin] $before $best_slack]
      set slack $best_slack
    }
    if {$slack >= $hold_target} {
      break
    }
  }
  if {$slack < $hold_target} {
    lappend left [list [get_full_name $pin] [format %.2f $before] [format %.2f $slack]]
    puts [format "hold endpoint left at %.2f ps (from %.2f): %s" $slack $before [get_full_name $pin]]
  }
}

# LAUNCHING FLIP-FLOPS, RVT
if {![file exists $vt_guard_file]} {
  error "no setup slacks of the flip-flops from the SS session: $vt_guard_file"
}
set vt_slacks {}
set in [open $vt_guard_file]
while {[gets $in line] >= 0} {
  lassign $line name in_slack out_slack
  dict set vt_slacks $name [list $in_slack $out_slack]
}
close $in
proc input_hold {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]
        && [[$iterm getMTerm] getName] ne "CLK"} {
      set slack [get_property [db_to_sta $iterm] slack_min]
      if {$slack ne "INF" && $slack ne ""} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}
set vt_swaps {}
set still_left {}
foreach endpoint $left {
  lassign $endpoint name before slack
  set pin [dict get $pin_of $name]
  set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  set start [get_property $path startpoint]
  set kept 0
  if {![$start is_top_level_port]} {
    set inst [[sta::sta_to_db_pin $start] getInst]
    set original [$inst getMaster]
    if {[regexp {^(.*)_ASAP7_75t_(L|SL)$} [$original getName] -> base]
        && [dict exists $vt_slacks [$inst getName]] && ![dict exists $swapped [$inst getName]]} {
      lassign [dict get $vt_slacks [$inst getName]] in_slack out_slack
      set rvt [$db findMaster ${base}_ASAP7_75t_R]
      if {$rvt eq "NULL"} {
        error "the libraries hold no ${base}_ASAP7_75t_R"
      }
      if {min($in_slack, $out_slack) < $vt_setup_guard} {
        puts [format "hold endpoint %s: its launching flip-flop %s has %.1f / %.1f ps of setup slack at SS, less than %.1f: not swapped" \
          $name [$inst getName] $in_slack $out_slack $vt_setup_guard]
      } else {
        set inputs_before [input_hold $inst]
        $inst swapMaster $rvt
        set trial [endpoint_slack $pin]
        set inputs_after [input_hold $inst]
        if {$trial > $slack && $inputs_after >= min($inputs_before, $hold_target)} {
          dict set swapped [$inst getName] 1
          lappend vt_swaps [list [$inst getName] [$original getName] [$rvt getName] [in_channel [$inst getBBox]] \
            $name [format %.2f $before] [format %.2f $trial]]
          puts [format "hold swap: launching flip-flop %s %s -> %s at %s, %.2f -> %.2f ps (its own inputs %.2f -> %.2f ps)" \
            [$inst getName] [$original getName] [$rvt getName] $name $slack $trial $inputs_before $inputs_after]
          set slack $trial
          set kept 1
        } else {
          $inst swapMaster $original
          puts [format "hold endpoint %s: RVT %s gives %.2f ps (inputs %.2f ps): undone" $name [$inst getName] $trial $inputs_after]
        }
      }
    }
  }
  if {$slack < $hold_target} {
    lappend still_left [list $name $before [format %.2f $slack]]
  }
}
set left $still_left

# CELLS BESIDE A ROUTED V1
# As in the ECO's clock pass (flow/eco.tcl), a cell whose own V1 cuts lie closer than v1_limit
# corner to corner to a routed V1 of one of its nets moves one site along its row (two at
# most), to a free side, and its nets are routed again, so that the router reaches its pins
# from another access point. The clock pass does this on the ECO's input; the routes after it
# can make new such pairs: r28's ECO route left one, a V1 of clk_tile_92 20.6 nm from a cut of
# clk_icg_25_5 (ICGx8DC) at (287.208, 59.580), sign-off's one drc marker (V1.S.2) of that run.
# A cell in a macro channel may move along its row too, since it keeps its width.
source flow/v1_cuts.tcl
set v1_limit 23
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
set v1_checked 0
set close_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $v1_masters [[$inst getMaster] getName]] || ![dict get $v1_masters [[$inst getMaster] getName]]} {
    continue
  }
  incr v1_checked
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
puts "V1 corner spacing: [dict size $close_cells] of $v1_checked cells with V1 cuts of their own"
set v1_moves {}
set v1_left {}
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
    if {$free && [[$block getCoreArea] xMin] <= $x0 && $x1 <= [[$block getCoreArea] xMax]} {
      set moved_to [expr {$x + $step}]
      break
    }
  }
  if {$moved_to eq ""} {
    puts "V1 corner spacing: $name has no free site beside it within two sites, left in place"
    lappend v1_left $name
    continue
  }
  $inst setLocation $moved_to $y
  lappend v1_moves [list $name [[$inst getMaster] getName] [[$inst getMaster] getName] [in_channel [$inst getBBox]] \
    moved [format %.3f [expr {($moved_to - $x) / 1000.0}]] um]
  puts [format "V1 corner spacing: %s moves %.3f um along its row" $name [expr {($moved_to - $x) / 1000.0}]]
}

# LEGALIZATION
# Only the grown cells move, outside the channels: every other cell is locked, and hard
# blockages cover the channels. A swap in a channel keeps its width and is not moved.
set grown {}
foreach swap $swaps {
  set inst [$block findInst [lindex $swap 0]]
  if {[[$db findMaster [lindex $swap 2]] getWidth] != [[$db findMaster [lindex $swap 1]] getWidth]} {
    if {[lindex $swap 3]} {
      error "[lindex $swap 0] in a macro channel was swapped to a wider cell"
    }
    lappend grown $inst
  }
}
if {[llength $grown]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $grown} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set blockages {}
  foreach channel $channels {
    lappend blockages [odb::dbBlockage_create $block {*}$channel]
  }
  detailed_placement -max_displacement {20 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement -verbose
}

# WIRES
# The nets of each swapped cell lose their wires and are global-routed again; the router
# then routes them in detail (flow/eco_route.tcl).
set nets 0
foreach swap [concat $swaps $v1_moves] {
  set inst [$block findInst [lindex $swap 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr nets
    }
  }
}
set congestion $reports/eco_hold_congestion.rpt
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "the hold pass left global-route overflow, see $congestion"
}

# REPORT
set channel_swaps 0
foreach swap $swaps {
  incr channel_swaps [lindex $swap 3]
}
set out [open $swap_file w]
foreach swap [concat $swaps $vt_swaps $v1_moves] {
  puts $out $swap
}
close $out
set out [open $reports/eco_hold.txt w]
puts $out "eco hold: [llength $candidates] endpoints within $hold_threshold ps of a hold miss at FF (routed parasitics), [llength $swaps] hold buffers swapped ($channel_swaps in macro channels, same width; [llength $grown] grown and legalized outside them), $nets nets routed again"
foreach swap $swaps {
  puts $out "eco hold: swap $swap"
}
puts $out "eco hold: [llength $vt_swaps] launching flip-flops swapped to RVT in place, their nets routed again"
foreach swap $vt_swaps {
  puts $out "eco hold: rvt $swap"
}
puts $out "eco hold: [llength $v1_moves] cells moved off a routed V1 closer than $v1_limit nm corner to corner ($v1_checked cells with V1 cuts of their own checked)"
foreach move $v1_moves {
  puts $out "eco hold: v1 $move"
}
foreach name $v1_left {
  puts $out "eco hold: v1 left in place, no free site within two sites: $name"
}
puts $out "eco hold: [llength $left] endpoints below $hold_target ps after the swaps"
foreach endpoint $left {
  puts $out "eco hold: left $endpoint"
}
close $out
puts [exec cat $reports/eco_hold.txt]
report_worst_slack -min
write_db $::env(FLOW_OUTPUT)
