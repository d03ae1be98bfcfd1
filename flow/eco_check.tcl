# check_drc on a database, for the ECO's routing rounds
set_thread_count $::env(THREADS)
read_db $::env(ECO_CHECK_DB)
drt::check_drc_cmd $::env(ECO_CHECK_REPORT) 0 0 0 0 ""
