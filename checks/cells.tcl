proc read_database {} {
  if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts "FAIL no database: [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : {DATABASE is not set}}]"
    exit 1
  }
  set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  read_db $::env(DATABASE)
  if {[info exists ::env(EDIT)]} {
    source $::env(EDIT)
  }
  return [ord::get_db_block]
}

# Standard cells without fill, taps and decaps, which hold no logic and would
# dilute every share.
proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    lappend cells $inst
  }
  return $cells
}

proc master_area {master} {
  set to_um [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [expr {[$master getWidth] * $to_um * [$master getHeight] * $to_um}]
}
