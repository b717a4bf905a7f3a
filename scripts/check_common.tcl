# ============================================================================
# check_common.tcl : net names, physical cells and routing of a layout
# ============================================================================

# A net named like a bus bit of a port it does not connect (scan_out[6] on a
# chain tail, say) would be renamed by write_verilog alone, and the SPEF would
# then name another net. Rename it here, so that both files agree.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[string first {[} $name] < 0} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
    $net rename "net_[regsub -all {[][]} $name _]"
    incr renamed
}
puts "Renamed nets: $renamed"

# Cells without logic: taps, fill and decap
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            lappend physical_cells $name
        }
    }
}

# A database with signal wires is routed, and its parasitics are extracted.
proc routed_database {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { return 1 }
    }
    return 0
}
