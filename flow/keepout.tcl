source flow/settings.tcl
source flow/common.tcl

read_stage 2_2_macros
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# a square on the middle of the east edge, on the manufacturing grid
set half [dbu [expr {$keepout_size / 2}]]
set grid [dbu $manufacturing_grid]
set middle [expr {([$die yMin] + [$die yMax]) / 2 / $grid * $grid}]
set x1 [expr {[$die xMax] - [dbu $keepout_size]}]
set x2 [$die xMax]
set y1 [expr {$middle - $half}]
set y2 [expr {$middle + $half}]
puts [format "keep-out: (%.3f, %.3f) to (%.3f, %.3f)" [microns $x1] [microns $y1] [microns $x2] [microns $y2]]

# No cells, and none in the global routing cells along its edge either, since those cells have no
# tracks toward the keep-out and a pin there cannot be reached from that side.
set halo [dbu $gcell_pitch]
odb::dbBlockage_create $block [expr {$x1 - $halo}] [expr {$y1 - $halo}] [$core xMax] [expr {$y2 + $halo}]

# no wires below met5
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# rows end at the blockage, so that no met1 rail enters the keep-out and no tap stands in its edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 - $halo || [$box yMin] >= $y2 + $halo || [$box xMax] <= $x1 - $halo} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($x1 - $halo - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orientation HORIZONTAL $sites $spacing
}

write_stage 2_3_keepout
