# Detailed routing starts only from a global route without overflow and with
# setup nearly met, on the estimates of the global routes after their repair.
# The router itself stops on an edge that is short of tracks; edges that only
# use part of the tracks it keeps in reserve are counted here and reported.
# The figures go to a report for the table of runs.
set setup_floor -10.0
set hold_floor -5.0
set report_file $::env(REPORTS_DIR)/5_1_grt_judge.txt

# An empty incremental round writes a fresh congestion report of the routes.
set congestion_file $::env(REPORTS_DIR)/5_1_grt_judge_congestion.rpt
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion_file
set reserve_used 0
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
      incr reserve_used $tracks
    }
  }
  close $channel
}

estimate_parasitics -global_routing
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]

set channel [open $report_file w]
puts $channel [format "reserve_tracks_used %d\nsetup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" \
  $reserve_used $setup $tns $hold]
close $channel
puts [format "Global route: %d reserved tracks in use, setup %.1f ps (TNS %.1f), hold %.1f ps" \
  $reserve_used $setup $tns $hold]

if {$setup < $setup_floor || $hold < $hold_floor} {
  error [format "global route not ready for detailed routing: setup %.1f ps, hold %.1f ps (floors %.0f and %.0f ps)" \
    $setup $hold $setup_floor $hold_floor]
}
