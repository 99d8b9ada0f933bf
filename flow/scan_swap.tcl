source flow/settings.tcl
source flow/common.tcl

read_stage 2_5_pdn
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCD is tied low until the chains are stitched after global placement
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $scan_tie_cell] scan_tie]
set tie_low [odb::dbNet_create $block scan_tie_low]
[$tie findITerm LO] connect $tie_low

# swap each flop for its scan equivalent under the same name
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_equivalent [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect $tie_low
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops"

# stitching takes every load off the tie net, so placement must not buffer it
$tie_low setDoNotTouch 1
report_cell_usage

write_stage 2_6_scan
