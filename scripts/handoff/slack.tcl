source [file join [file dirname [info script]] load.tcl]

# the constraints as the timer holds them, beside the worst slacks
write_sdc -digits 6 $::env(WRITTEN)
puts [format "handoff: setup_ps %.4f hold_ps %.4f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
