# what the pclk copy of rst_n drives in a routed DEF, through buffers, inverters and the test mux
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
proc walk {net depth} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set inst [$it getInst]
    set master [[$inst getMaster] getName]
    puts "[string repeat {  } $depth][$inst getName]/[[$it getMTerm] getName] ($master)"
    if {[regexp {__(buf|inv|clkbuf|clkinv|dlygate|clkdlybuf|mux2)} $master] && $depth < 6} {
      foreach ot [$inst getITerms] {
        if {[$ot isOutputSignal] && [$ot getNet] ne "NULL"} { walk [$ot getNet] [expr {$depth + 1}] }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match {u_rst_c2p.stage2_q*} [$inst getName]] || [string match {u_rst_c2p.stage1_q*} [$inst getName]]} {
    foreach it [$inst getITerms] {
      if {[$it isOutputSignal] && [$it getNet] ne "NULL"} {
        puts "[$inst getName]/[[$it getMTerm] getName] drives [[$it getNet] getName]:"
        walk [$it getNet] 1
      }
    }
  }
}
