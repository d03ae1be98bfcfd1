# Restricted cell views of one corner and the SRAMs' views, for sta sessions outside the flow
proc read_corner_views {corner} {
    set stream [open build/lib/$corner.list]
    foreach line [split [read $stream] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} { read_liberty $line }
    }
    close $stream
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
}
