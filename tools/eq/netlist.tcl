# Functional copy of a layout's netlist for the equivalence check

read_db $::env(EQ_ODB)
set block [ord::get_db_block]
write_verilog $::env(EQ_LAYOUT)

# Scan outputs off
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# The chains run through the partitions' scan inputs, which the RTL ties
# low. They are tied low here too, because a partition never reads them
# with scan_en at 0, as its own proof shows.
set tie_net NULL
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match scan_in* [[$iterm getMTerm] getName]]} {
            continue
        }
        if {$tie_net eq "NULL"} {
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] eq_scan_tie]
            set tie_net [odb::dbNet_create $block eq_scan_low]
            [$tie findITerm L] connect $tie_net
        }
        $iterm disconnect
        $iterm connect $tie_net
    }
}

write_verilog $::env(EQ_NET)
