source flow/settings.tcl
source flow/common.tcl

read_stage 2_1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_ury [microns [$core yMax]]
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]

# signal pins that a face of the macro carries in an orientation
proc face_pins {face orientation} {
  set master [[ord::get_db] findMaster $::sram_master]
  if {$orientation eq "MX"} {
    set face [string map {N S S N} $face]
  }
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set side [expr {[$box yMin] == 0 ? "S" : [$box yMax] == [$master getHeight] ? "N" : [$box xMin] == 0 ? "W" : "E"}]
    if {$side eq $face} {
      incr count
    }
  }
  return $count
}

proc channel_width {signals {least ""}} {
  if {$least eq ""} {
    set least $::channel_min
  }
  set width [expr {$signals / $::channel_signals_per_um}]
  return [expr {min(max($width, $least), $::channel_max)}]
}

# columns, with a gap sized by the east and west faces
set gap_signals 0
foreach row $macro_rows {
  lassign $row west bank orientation
  incr gap_signals [expr {[face_pins E $orientation] + [face_pins W $orientation]}]
}
set column_gap [channel_width $gap_signals]
set west_x [expr {$core_llx + ceil($edge_channel / $site_width) * $site_width}]
set bank_x [expr {$west_x + ceil(($macro_width + $column_gap) / $site_width) * $site_width}]
puts [format "macros: column gap %.1f um for %d signals, columns at x %.2f and %.2f" $column_gap $gap_signals $west_x $bank_x]

# rows from the north edge down, each top edge a set offset above a global routing cell boundary
set signals [expr {2 * [face_pins N [lindex $macro_rows end 2]]}]
set wanted [channel_width $signals $edge_channel]
set top [expr {floor(($core_ury - $wanted - $macro_top_offset) / $gcell_pitch) * $gcell_pitch + $macro_top_offset}]
if {$core_ury - $top > $channel_max} {
  set top [expr {$top + $gcell_pitch}]
}
set row_tops [list $top]
puts [format "macros: north channel %.2f um, wanted %.1f um for %d signals" [expr {$core_ury - $top}] $wanted $signals]
for {set r [expr {[llength $macro_rows] - 2}]} {$r >= 0} {incr r -1} {
  set signals [expr {2 * ([face_pins N [lindex $macro_rows $r 2]] + [face_pins S [lindex $macro_rows $r+1 2]])}]
  set wanted [channel_width $signals]
  set upper_bottom [expr {[lindex $row_tops 0] - $macro_height}]
  set best ""
  set k [expr {floor(($upper_bottom - $wanted - $macro_top_offset) / $gcell_pitch)}]
  foreach candidate [list $k [expr {$k + 1}] [expr {$k - 1}]] {
    set top [expr {$candidate * $gcell_pitch + $macro_top_offset}]
    set channel [expr {$upper_bottom - $top}]
    if {$channel >= $channel_min && $channel <= $channel_max \
        && ($best eq "" || abs($channel - $wanted) < abs($upper_bottom - $best - $wanted))} {
      set best $top
    }
  }
  puts [format "macros: channel above row %d: %.2f um, wanted %.1f um for %d signals" $r [expr {$upper_bottom - $best}] $wanted $signals]
  set row_tops [linsert $row_tops 0 $best]
}

# place both columns
set r 0
foreach row $macro_rows {
  lassign $row west bank orientation
  set y [expr {[lindex $row_tops $r] - $macro_height}]
  foreach wrapper [list $west $bank] x [list $west_x $bank_x] {
    set inst [find_macro $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-8s %-2s at (%.3f, %.3f), top %.3f = %d x %.1f + %.3f" $wrapper $orientation $x $y \
      [lindex $row_tops $r] [expr {int([lindex $row_tops $r] / $gcell_pitch)}] $gcell_pitch \
      [expr {fmod([lindex $row_tops $r], $gcell_pitch)}]]
  }
  incr r
}
set bottom [expr {[lindex $row_tops 0] - $macro_height}]
set top [lindex $row_tops end]
puts [format "macros: columns from y %.2f to %.2f, %.1f um left to the south, %.1f um to the north edge" \
  $bottom $top [expr {$bottom - $core_lly}] [expr {$core_ury - $top}]]

# soft blockages over the channels, leaving the rows along each data face to the read flops
set band [expr {$macro_halo + $face_rows * $row_height}]
set east_x [expr {$bank_x + $macro_width + $macro_halo}]
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
}
for {set r 0} {$r < [llength $row_tops] - 1} {incr r} {
  soft_blockage $core_llx [expr {[lindex $row_tops $r] + $band}] $east_x [expr {[lindex $row_tops [expr {$r + 1}]] - $macro_height - $band}]
}
soft_blockage $core_llx [expr {$top + $band}] $east_x $core_ury
soft_blockage $core_llx $bottom [expr {$west_x - $macro_halo}] $top
soft_blockage [expr {$west_x + $macro_width + $macro_halo}] $bottom [expr {$bank_x - $macro_halo}] $top

write_stage 2_2_macros
