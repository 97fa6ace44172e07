# SS model whose setup requirements for fe_valid[0] are 20 ps larger
set corners SS
set model [dict get $models SS]
set handle [open $model]
set text [read $handle]
close $handle
set start [string first {pin("fe_valid[0]")} $text]
set setup [string first {timing_type : setup_rising;} $text $start]
regexp -start $setup -indices {values\("([-0-9.]+)"\)} $text -> span
set value [expr {[string range $text {*}$span] + 20.0}]
set text [string replace $text {*}$span $value]
set copy $check_dir/agreement_SS.lib
set handle [open $copy w]
puts -nonewline $handle $text
close $handle
dict set models SS $copy
