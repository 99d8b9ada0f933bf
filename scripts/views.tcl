#!/usr/bin/env tclsh

set macro sky130_sram_2kbyte_1rw1r_32x512_8
set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out [lindex $argv 0]
file mkdir $out

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# liberty: drop the 0.04 ns transition limit of the address and mask buses
set lines {}
set group ""
set dropped 0
foreach line [split [slurp $kit/lib/${macro}_TT_1p8V_25C.lib] \n] {
    if {[regexp {^\s*(?:bus|pin)\s*\(\s*([A-Za-z_0-9]+)} $line -> name]} {
        set group $name
    }
    if {[regexp {^\s*max_transition\s*:} $line] && [regexp {^(addr|wmask)[0-9]$} $group]} {
        incr dropped
        continue
    }
    lappend lines $line
}
if {$dropped != 3} {
    puts stderr "views: expected the limit on addr0, wmask0 and addr1, found $dropped"
    exit 1
}
spill $out/${macro}_TT_1p8V_25C.lib [join $lines \n]

# lef: a gate area on every input pin, so that antenna repair sees the macro's inputs
# The view gives its pins none. 0.06 um2 is about the gate of one minimum transistor (0.42 by 0.15 um),
# a stand-in for the macro's own input gates, whose area the kit does not give.
set lines {}
set added 0
foreach line [split [slurp $kit/lef/$macro.lef] \n] {
    lappend lines $line
    if {[regexp {^(\s*)DIRECTION INPUT\s*;} $line -> indent]} {
        lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
        incr added
    }
}
if {$added != 59} {
    puts stderr "views: expected 59 input pins, found $added"
    exit 1
}
spill $out/$macro.lef [join $lines \n]
