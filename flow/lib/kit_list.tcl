# Prints the Liberty files of one corner for make
source [file join [file dirname [info script]] kit.tcl]
puts [join [kit_liberty [lindex $argv 0]] " "]
