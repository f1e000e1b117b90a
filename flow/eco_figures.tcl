# Timing, electrical and Vt figures of an ECO step
proc figures {label} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew misses %d, capacitance misses %d, %d cells, SLVT %.2f%%" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    $cells [expr {100.0 * $slvt / $cells}]]
}
