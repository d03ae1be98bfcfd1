# check_drc on a database in windows (database units, one a line), for the ECO's routing rounds
set_thread_count $::env(THREADS)
read_db $::env(ECO_CHECK_DB)
set stream [open $::env(ECO_CHECK_WINDOWS)]
set windows [split [string trim [read $stream]] "\n"]
close $stream
set report [open $::env(ECO_CHECK_REPORT) w]
foreach window $windows {
    drt::check_drc_cmd $::env(ECO_CHECK_REPORT).window {*}$window ""
    set stream [open $::env(ECO_CHECK_REPORT).window]
    puts -nonewline $report [read $stream]
    close $stream
}
close $report
file delete $::env(ECO_CHECK_REPORT).window
puts "eco_check: [llength $windows] windows"
