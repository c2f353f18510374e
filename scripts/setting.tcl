source flow/settings.tcl
puts [join [set [lindex $argv 0]] " "]
