lassign $argv source target top port

set channel [open $source r]
set text [read $channel]
close $channel

set head_pattern "module\\s+\\\\?$top\\s*\\((\[^;\]*)\\);"
if {![regexp -indices $head_pattern $text whole ports]} {
    error "no module $top in $source"
}
set names [lmap name [split [string range $text {*}$ports] ,] {string trim $name}]
if {$port ni $names} {
    error "$top in $source has no port $port"
}
set names [lsearch -all -inline -not -exact $names $port]
set head "module ${top}([join $names {, }]);"
set text [string replace $text {*}$whole $head]

set declaration "(\\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;"
if {[regsub $declaration $text "\\1wire\\2$port;" text] != 1} {
    error "no output declaration of $port in $source"
}

set channel [open $target.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $target.tmp $target
