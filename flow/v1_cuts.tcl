# V1 CORNER SPACING: procedures of the post-route hold pass's check (flow/eco_hold.tcl). The
# sign-off deck's V1.S.2 wants 23 nm between the corners of two V1 cuts, a rule that the
# router's technology lacks. These procedures are copies of those of the ECO's clock pass in
# flow/eco.tcl, which keeps its own so that the ECO stage's inputs stay as they were for r28.
# The cuts are in database units of the block (nm).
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
