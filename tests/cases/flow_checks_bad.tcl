# A design flop without its clock, for the flow checks' failure case
source flow/load.tcl

foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![is_spare $inst]} {
        [$inst findITerm CLK] disconnect
        puts "BAD [$inst getName]/CLK disconnected"
        break
    }
}
write_db $::env(FLOW_OUT).odb
