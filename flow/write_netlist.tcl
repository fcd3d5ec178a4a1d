# Netlist of a stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl

read_platform_lef {*}[expr {[info exists ::env(EXTRA_LEF)] ? $::env(EXTRA_LEF) : ""}]
read_db $::env(STAGE_DB)

# Write the logic only, without fill or supply connections
write_verilog $::env(NETLIST)
puts "netlist: wrote $::env(NETLIST)"
