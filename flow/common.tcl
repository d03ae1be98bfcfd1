# Shared by the OpenROAD stages

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

proc read_list {path} {
    set names {}
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} { lappend names [lindex $line 0] }
    }
    close $stream
    return $names
}

# Restricted views of the corner, with the macros' own views
proc read_views {corner} {
    foreach path [read_list $::env(LIB_DIR)/$corner.list] { read_liberty -corner $corner $path }
}

# The SRAMs have one typical view, which serves every corner. OpenSTA reads a library name once,
# so each corner gets a run-time copy under a name of its own.
proc read_macro_views {corners} {
    file mkdir $::build/views
    foreach path $::env(MACRO_LIBS) {
        set stream [open $path]
        set text [read $stream]
        close $stream
        set name [file rootname [file tail $path]]
        foreach corner $corners {
            set copy $::build/views/${name}_$corner.lib
            set stream [open $copy w]
            puts -nonewline $stream [regsub "library\\s*\\(\\s*$name\\s*\\)" $text "library (${name}_$corner)"]
            close $stream
            read_liberty -corner $corner $copy
        }
    }
}

# Liberty views of hardened blocks, one file a corner (CORNER:path)
proc read_block_views {corners} {
    foreach entry $::env(BLOCK_LIBS) {
        set split [string first : $entry]
        set corner [string range $entry 0 [expr {$split - 1}]]
        if {$corner in $corners} {
            read_liberty -corner $corner [string range $entry [expr {$split + 1}] end]
        }
    }
}

proc read_timing {} {
    global platform
    define_corners SS FF
    read_views SS
    read_views FF
    read_macro_views {SS FF}
    read_block_views {SS FF}
    source $platform/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021).
    # The values are the extraction rules'.
    set_layer_rc -layer M8 -resistance 8.4E-03
    set_layer_rc -layer M9 -resistance 8.9E-03
    set ::scan_enable_free 1
    read_sdc $::env(SDC)
    set_dont_use $::env(FLOW_DONT_USE)

    # The withdrawn cells must be absent from every view that was read
    foreach name [read_list $::env(LIB_DIR)/dont_use.txt] {
        if {[llength [get_lib_cells -quiet */$name]]} {
            puts "FLOW-ERROR: withdrawn cell $name is in the views"
            exit 1
        }
    }
}

# Stage checkpoint, with the stage's figures in a report
proc save {name} {
    global build
    write_db $build/$name.odb
}

# Every supply pin on its net
proc check_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {$open < 10} { puts "FLOW-ERROR: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
                incr open
            }
        }
    }
    if {$open} {
        puts "FLOW-ERROR: $open supply pins unconnected"
        exit 1
    }
}
