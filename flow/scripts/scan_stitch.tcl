# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
load_database 3_1_global_place.odb

# Scan flip-flops are grouped by clock domain, ordered in a serpentine over
# horizontal bands of the die and cut into chains of equal length. A chain
# starts at a scan_in bit that drives nothing and ends at the scan_out bit of
# the same index. SDFH has only an inverted output, so every link inverts.
# A domain gets chains in proportion to its flip-flops, at least one.

set block [ord::get_db_block]

# Clock source of a register: the clock port reached back through buffers,
# inverters and clock gates.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set found [$inst findITerm $pin]
            if {$found ne "NULL"} { set iterm $found; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

# Flip-flops by domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
        error "no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $source [list $x $y $inst]
}

# Free chain ports: scan_in bits that drive nothing at this level
set free_chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend free_chains $index
    }
}
set free_chains [lsort -integer $free_chains]
if {[llength $free_chains] < [dict size $domains]} {
    error "[dict size $domains] clock domains but only [llength $free_chains] free scan ports"
}

# Chains per domain: one each, the rest in proportion to the flip-flop count.
# The domain with most flip-flops is handed its chains first, so the last
# free port goes to the smallest domain (apb_clk at the top).
set total 0
dict for {source flops} $domains { incr total [llength $flops] }
set order [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
}}} [lmap {source flops} $domains { list $source $flops }]]
set spare [expr {[llength $free_chains] - [dict size $domains]}]
set counts {}
set handed 0
foreach entry $order {
    lassign $entry source flops
    set count [expr {1 + int(floor($spare * double([llength $flops]) / $total))}]
    dict set counts $source $count
    incr handed $count
}
dict set counts [lindex $order 0 0] \
    [expr {[dict get $counts [lindex $order 0 0]] + [llength $free_chains] - $handed}]

proc connect_new_net {block name iterm_or_bterm_list} {
    set net [odb::dbNet_create $block $name]
    foreach term $iterm_or_bterm_list { $term connect $net }
    return $net
}

# A net without a load goes with its drivers, and so on back to the tie cell.
proc remove_unloaded {net} {
    if {[$net getBTermCount] > 0} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { return 0 }
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || $other eq $net} continue
            if {[$iterm isOutputSignal]} { return 0 }
            if {[$iterm isInputSignal]} { lappend inputs $other }
        }
    }
    set removed [llength $drivers]
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach other [lsort -unique $inputs] {
        incr removed [remove_unloaded $other]
    }
    return $removed
}

# Serpentine order and stitching
set next_port 0
set longest 0
set removed 0
foreach entry $order {
    lassign $entry source flops
    set chains [dict get $counts $source]
    set band [expr {int($scan_band * [$block getDbUnitsPerMicron])}]
    set rows {}
    foreach flop $flops {
        lassign $flop x y inst
        dict lappend rows [expr {$y / $band}] $flop
    }
    set ordered {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {!$forward} { set sorted [lreverse $sorted] }
        lappend ordered {*}$sorted
        set forward [expr {!$forward}]
    }
    set length [expr {int(ceil(double([llength $ordered]) / $chains))}]
    set longest [expr {max($longest, $length)}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set index [lindex $free_chains $next_port]
        incr next_port
        set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set scan_in  [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]

        # Chain head
        set head [lindex $members 0 2]
        set in_net [$scan_in getNet]
        if {$in_net eq "NULL"} {
            set in_net [connect_new_net $block "scan_in\[$index\]" [list $scan_in]]
        }
        [$head findITerm SI] connect $in_net

        # Links
        for {set i 1} {$i < [llength $members]} {incr i} {
            set from [lindex $members [expr {$i - 1}] 2]
            set to   [lindex $members $i 2]
            set link [[$from findITerm QN] getNet]
            if {$link eq "NULL"} {
                set link [connect_new_net $block "scan_link_${index}_$i" [list [$from findITerm QN]]]
            }
            [$to findITerm SI] connect $link
        }

        # Chain tail: the RTL ties scan_out low, so the port leaves its tie
        # net. That net keeps the name scan_out[i] and its buffer, so read
        # flat it would give the port a second driver: it goes at once, with
        # the cells behind it that drive nothing else.
        set tail [lindex $members end 2]
        set old_net [$scan_out getNet]
        if {$old_net ne "NULL"} {
            $scan_out disconnect
            incr removed [remove_unloaded $old_net]
        }
        set tail_net [[$tail findITerm QN] getNet]
        if {$tail_net eq "NULL"} {
            set tail_net [connect_new_net $block "scan_out\[$index\]" [list [$tail findITerm QN]]]
        }
        $scan_out connect $tail_net
        puts [format "Chain %2d  %-10s %5d flip-flops" $index $source [llength $members]]
    }
}

puts "Cells removed behind the old scan_out nets: $removed"

puts "Scan chains: $next_port, longest $longest flip-flops (limit $chain_limit)"
if {$longest > $chain_limit} {
    puts "Warning: a chain is longer than $chain_limit flip-flops"
}

write_db $results/3_2_scan_stitch.odb
