# SS model cut off in the middle of its pin groups
set corners SS
set handle [open [dict get $models SS]]
set text [read $handle]
close $handle
set copy $check_dir/parse_SS.lib
set handle [open $copy w]
puts -nonewline $handle [string range $text 0 [expr {[string length $text] / 2}]]
close $handle
dict set models SS $copy
