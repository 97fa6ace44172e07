# FF model absent
dict set models FF $check_dir/absent_FF.lib
