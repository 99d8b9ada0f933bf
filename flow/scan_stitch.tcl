source flow/settings.tcl
source flow/common.tcl

read_stage 3_1_global_place
set block [ord::get_db_block]
set tie_low [$block findNet scan_tie_low]
$tie_low setDoNotTouch 0

# clock port behind a register, through buffers and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc first_stage {inst} {
  foreach stage $::sync_first_stages {
    if {[regexp "\[./\]$stage\(\\\[|\\\$|\$\)" [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# the flop that takes a synchronizer's first stage on its D pin
proc second_stage {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# one chain in a stripe: up its west half, down its east half
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[center $flop]}]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 0}]
}

# a synchronizer's first stage sits just before its second stage, and never last
proc keep_synchronizers {chain} {
  foreach flop $chain {
    if {![first_stage $flop]} {
      continue
    }
    set second [second_stage $flop]
    if {$second ne "" && [lsearch -exact $chain $second] >= 0} {
      set chain [lsearch -all -inline -not -exact $chain $flop]
      set chain [linsert $chain [lsearch -exact $chain $second] $flop]
    }
  }
  while {[first_stage [lindex $chain end]]} {
    set chain [linsert [lrange $chain 0 end-2] end [lindex $chain end] [lindex $chain end-1]]
  }
  return $chain
}

# scan flops by clock
set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  switch -- $clock {
    clk {lappend clk_flops $inst}
    pclk {lappend pclk_flops $inst}
    default {error "scan: [$inst getName] is clocked from '$clock'"}
  }
}
puts "scan: [llength $clk_flops] flops on clk, [llength $pclk_flops] on pclk"

# stripes of equal count from west to east for clk, one chain for pclk
set chains {}
set by_x [lsort -integer -index 1 [lmap flop $clk_flops {list $flop {*}[center $flop]}]]
set clk_chains [expr {$scan_chains - 1}]
for {set i 0} {$i < $clk_chains} {incr i} {
  set first [expr {$i * [llength $by_x] / $clk_chains}]
  set last [expr {($i + 1) * [llength $by_x] / $clk_chains - 1}]
  lappend chains [keep_synchronizers [serpentine [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]]]
}
lappend chains [keep_synchronizers [serpentine $pclk_flops]]

# stitch: scan_in -> SCD ... Q -> SCD ... Q -> buffer -> scan_out
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set chain_file [open $results_dir/scan_chains.txt w]
for {set i 0} {$i < $scan_chains} {incr i} {
  set chain [lindex $chains $i]
  if {[llength $chain] > $scan_chain_max} {
    error "scan: chain $i holds [llength $chain] flops"
  }
  set previous [[$block findBTerm scan_in\[$i\]] getNet]
  foreach flop $chain {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  set port_net [[$block findBTerm scan_out\[$i\]] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      if {[lsearch -exact [lmap out [$old getITerms] {expr {[$out isOutputSignal] && [$out getNet] ne "NULL"}}] 1] < 0} {
        odb::dbInst_destroy $old
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$i]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[center [lindex $chain end]]
  $buffer setPlacementStatus PLACED

  set clock [expr {$i == $scan_chain_pclk ? "pclk" : "clk"}]
  puts $chain_file "chain $i $clock scan_in\[$i\] scan_out\[$i\] [llength $chain]"
  foreach flop $chain {
    puts $chain_file [string map {\\ ""} [$flop getName]]
  }
  puts "scan: chain $i on $clock, [llength $chain] flops"
}
close $chain_file

# the tie is no longer needed
odb::dbNet_destroy $tie_low
odb::dbInst_destroy [$block findInst scan_tie]
global_connect

write_stage 3_2_scan_stitch
