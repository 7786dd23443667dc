set database $::env(CHECK_DB)
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 25}]
if {![file exists $database]} {
  puts "SLVT share: $database is missing"
  exit 1
}
read_db $database

# COUNT
# Fillers, decaps (both CORE SPACER) and taps (CORE WELLTAP) carry no logic and are left out, as are
# the SRAM macros.
set cells 0
set slvt 0
set skipped [dict create fill_and_decap 0 tap 0 macro 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  switch -glob -- [$master getType] {
    CORE_SPACER { dict incr skipped fill_and_decap }
    CORE_WELLTAP { dict incr skipped tap }
    CORE* {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    default { dict incr skipped macro }
  }
}

# RESULT
if {$cells == 0} {
  puts "SLVT share: no standard cells in $database"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT share: %d of %d standard-cell instances, %.2f%% (limit %s%%)" $slvt $cells $share $limit]
puts "left out: [dict get $skipped fill_and_decap] fill and decap, [dict get $skipped tap] tap, [dict get $skipped macro] macro"
if {$share > $limit} {
  puts "SLVT share: FAIL"
  exit 1
}
puts "SLVT share: pass"
