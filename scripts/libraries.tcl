source flow/settings.tcl
puts [join [corner_libs [lindex $argv 0]] " "]
