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

# The input stage stands south of the columns and reaches the receive buffers' port 0 through the
# west channel and the column gap, so pins on its nets run along no channel and are not counted.
proc to_input_stage {net} {
  foreach iterm [$net getITerms] {
    if {[string match "$::input_stage.*" [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# nets on a face of a macro as it will stand
proc face_nets {wrapper face orientation} {
  set inst [find_macro $wrapper]
  set master [$inst getMaster]
  if {$orientation eq "MX"} {
    set face [string map {N S S N} $face]
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2
        || [to_input_stage $net]} {
      continue
    }
    set box [[$iterm getMTerm] getBBox]
    set side [expr {[$box yMin] == 0 ? "S" : [$box yMax] == [$master getHeight] ? "N" : [$box xMin] == 0 ? "W" : "E"}]
    if {$side eq $face} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc face_pins {wrapper face orientation} {
  return [llength [face_nets $wrapper $face $orientation]]
}

# Nets that a horizontal channel carries east: those on the faces of both columns that face it, each
# once (the receive buffers share their address nets and all mask pins one tie), and half of the
# column gap's address and control nets of each row beside it.
proc channel_pins {row_below row_above} {
  set nets {}
  set count 0
  if {$row_below ne "" && $row_above ne ""} {
    foreach row [list $row_below $row_above] {
      lassign $row west bank orientation
      incr count [expr {([face_pins $west E $orientation] + [face_pins $bank W $orientation]) / 2}]
    }
  }
  if {$row_below ne ""} {
    lassign $row_below west bank orientation
    lappend nets {*}[face_nets $west N $orientation] {*}[face_nets $bank N $orientation]
  }
  if {$row_above ne ""} {
    lassign $row_above west bank orientation
    lappend nets {*}[face_nets $west S $orientation] {*}[face_nets $bank S $orientation]
  }
  return [expr {$count + [llength [lsort -unique $nets]]}]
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
  incr gap_signals [expr {[face_pins $west E $orientation] + [face_pins $bank W $orientation]}]
}
set column_gap [channel_width $gap_signals]
set west_x [expr {$core_llx + ceil($edge_channel / $site_width) * $site_width}]
set bank_x [expr {$west_x + ceil(($macro_width + $column_gap) / $site_width) * $site_width}]
puts [format "macros: column gap %.1f um for %d signals, columns at x %.2f and %.2f" $column_gap $gap_signals $west_x $bank_x]

# Rows from the north edge down, each top edge a set offset above a global routing cell boundary.
# The wanted widths fill the core with less than a cell to spare, so each channel takes the nearest
# step of the grid rather than the next one up.
proc row_top {limit wanted} {
  set step [expr {round(($limit - $wanted - $::macro_top_offset) / $::gcell_pitch)}]
  return [expr {$step * $::gcell_pitch + $::macro_top_offset}]
}
set signals [channel_pins [lindex $macro_rows end] ""]
set wanted [channel_width $signals $edge_channel]
set row_tops [list [row_top $core_ury $wanted]]
puts [format "macros: north channel %.2f um, wanted %.1f um for %d signals" [expr {$core_ury - [lindex $row_tops 0]}] $wanted $signals]
for {set r [expr {[llength $macro_rows] - 2}]} {$r >= 0} {incr r -1} {
  set signals [channel_pins [lindex $macro_rows $r] [lindex $macro_rows $r+1]]
  set wanted [channel_width $signals]
  set upper_bottom [expr {[lindex $row_tops 0] - $macro_height}]
  set top [row_top $upper_bottom $wanted]
  puts [format "macros: channel above row %d: %.2f um, wanted %.1f um for %d signals" $r [expr {$upper_bottom - $top}] $wanted $signals]
  set row_tops [linsert $row_tops 0 $top]
}

# the south channel also carries the west edge's ports and the input stage's writes into the receive buffers
set writes {}
foreach row $macro_rows {
  foreach wrapper [lrange $row 0 1] {
    foreach iterm [[find_macro $wrapper] getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL" && [to_input_stage $net]} {
        lappend writes [$net getName]
      }
    }
  }
}
set signals [expr {[channel_pins "" [lindex $macro_rows 0]] + [llength [get_ports $west_ports]] + [llength [lsort -unique $writes]]}]
set south [expr {[lindex $row_tops 0] - $macro_height - $core_lly}]
puts [format "macros: south channel %.2f um, wanted %.1f um for %d signals" $south [channel_width $signals $edge_channel] $signals]
if {$south < $edge_channel} {
  error "macros: the columns do not fit the core"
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

# Every channel turns toward the lanes at the banks' east faces, where 30 um left met2 overflowed.
soft_blockage $east_x $bottom [expr {$bank_x + $macro_width + 2 * $edge_channel}] $top

write_stage 2_2_macros
