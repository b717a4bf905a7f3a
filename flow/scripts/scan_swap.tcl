# ============================================================================
# scan_swap.tcl : plain flip-flops replaced by scan flip-flops
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
load_database 2_1_floorplan.odb

# Each DFFHQNx<n> becomes the SDFHx<n> of the same Vt, which has the same
# inverted output. The router has no scan insertion, so the swap is made in
# the database: the new cell takes the old one's name and nets, and the scan
# enable goes on the enable port. Scan inputs are joined by the stitching
# stage after global placement. Flip-flops with an asynchronous reset (the
# synchronizers) have no scan twin and stay out of the chains.

set block [ord::get_db_block]
set db    [ord::get_db]
set enable_net [[$block findBTerm scan_enable] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [$old_master getName] -> drive flavour]} {
        continue
    }
    set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
        puts "Not on a chain: [$inst getName] ([[$inst getMaster] getName])"
        incr plain
    }
}
puts "Scan swap: $swapped flip-flops replaced, $plain left off the chains"

write_db $results/2_2_scan_swap.odb
