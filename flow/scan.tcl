# Scan flops and clock gate test enables

read_db $::env(BUILD)/floorplan/$::env(LEVEL).odb
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Every DFFHQN becomes the SDFH of the same drive and Vt. The two masters
# have different pin counts, which swapMaster refuses, so the flop is made
# anew under its own name. Its scan input stays open until the chains are
# stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flops swapped"

# Clock gates that synthesis inferred have their test enable tied low. Each
# takes scan_en, so that every gate is open in shift.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $scan_en} {
        $pin disconnect
        $pin connect $scan_en
        incr opened
    }
}
puts "scan: $opened clock gates given scan_en"

# Clock gates
# Synthesis maps every gate to the RVT ICGx1, whose enable setup at SS is
# 57 ps against 41 for the LVT one. The inferred gates sit 100 to 200 ps
# up the tree from their registers, so their enables from the ports missed
# by 19 ps after the clock tree. Each gate takes the LVT flavour here, and
# repair may move it on to SLVT or another size from the clock tree on.
set swapped 0
foreach inst [$block getInsts] {
    if {[regexp {^(ICGx\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
        $inst swapMaster [$db findMaster ${base}_ASAP7_75t_$CLOCK_GATE_VT]
        incr swapped
    }
}
puts "scan: $swapped clock gates to ${CLOCK_GATE_VT}VT"

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

file mkdir $build/scan
write_db $build/scan/$level.odb
