# Liberty view of the level at one corner
source flow/common.tcl
read_db $::env(VIEW_DB)

# One corner a session: with several loaded, every view gets the slow corner's clock-to-output
set corner $::env(CORNER)
set name $::env(VIEW_NAME)
define_corners $corner
read_views $corner
read_macro_views $corner
source $platform/setRC.tcl

# The view is written with scan_en free, so that the shift paths keep their arcs, and without the
# SDC's input drivers, which write_timing_model would count into every arc.
set ::scan_enable_free 1
set ::timing_model 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

file mkdir [file dirname $::env(VIEW)]
write_timing_model -library_name $name -cell_name $level $::env(VIEW)

# Mean clock arrival at the level's registers, for the tree of the level above to balance against
lassign [::clock_arrival::measure clk_core] clock pins means
if {![dict exists $means $corner]} {
    puts "FLOW-ERROR: no clock arrival at the registers of $level at $corner"
    exit 1
}
set stream [open [file rootname $::env(VIEW)].clock w]
puts $stream [format "%s %s %.6e" $clock $corner [dict get $means $corner]]
close $stream
puts [format "view: mean arrival of %s at %d registers %.1f ps" $clock [dict size $pins] [expr {[dict get $means $corner] * 1e12}]]
