# Database of a project check: the given one, or the one that odb_var names
# in the environment. A test case that case_var names then edits the design
# in memory, with block and dbu set, before the checks.
proc read_checked_db {odb odb_var case_var} {
  if {[info exists ::env($odb_var)] && $::env($odb_var) ne ""} {
    set odb $::env($odb_var)
  }
  if {![file exists $odb]} {
    puts "FAIL input: no database $odb"
    exit 1
  }
  read_db $odb
  set ::block [ord::get_db_block]
  set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[info exists ::env($case_var)]} {
    puts "case $::env($case_var)"
    uplevel #0 [list source $::env($case_var)]
  }
  return $odb
}
