# Netlist into a database, for the audit's self-test
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
write_db $::env(ODB)
