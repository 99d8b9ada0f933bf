# Via resistances a cut, in milliohms, from the typical variant of the kit's Magic technology file,
# set on the LEF's cut layers, which give the cuts no resistance of their own. The extraction then
# counts the vias as sign-off's does.
proc set_via_resistance {} {
  set magic_cuts [dict create mcon mcon m2c via m3c via2 via3 via3 via4 via4]
  set channel [open $::env(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.tech]
  set typical 0
  set found {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*variants\s+(.*)$} $line -> names]} {
      set typical [string match {(),*} [string trim $names]]
    } elseif {$typical && [regexp {^\s*contact\s+(\S+)\s+([0-9]+)\s*$} $line -> name milliohms] &&
              [dict exists $magic_cuts $name]} {
      [[ord::get_db_tech] findLayer [dict get $magic_cuts $name]] setResistance [expr {$milliohms / 1000.0}]
      dict set found $name $milliohms
    }
  }
  close $channel
  if {[dict size $found] != [dict size $magic_cuts]} {
    error "via resistances found for [dict keys $found] only, in the Magic technology file"
  }
  return $found
}
