# ============================================================================
# cts.tcl : clock tree at the slow corner
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
load_database 3_4_place.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock  M4-$max_routing_layer

# The platform prices clock wires at 51 ohm/um; the tree is routed mostly on
# M5, which has 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the registers around them. Their clock pins are taken off
# the net here and hung on the register tree once it stands.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend sram_pins $iterm
            set clock_root [$iterm getNet]
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

build_clock_tree BUFx12_ASAP7_75t_L {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} 30

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# tree three levels above the leaf buffer nearest that pin. The macros' 50 ps
# hold time exceeds a scan flip-flop's clock-to-output at the fast corner, so
# clocking them ahead of their registers saves hold buffers on every directly
# registered macro input. A bare pin on a tree net sat at the end of a long
# wire and came 26 ps late instead. Only buffers reached from the clock root
# through buffers count, never those behind a clock gate.
if {[llength $sram_pins]} {
    set leaf_buffers {}
    set nets [list $clock_root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set leaf 0
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set inst [$sink getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$master isSequential]} {
                set leaf 1
            }
        }
        set driver [$net getFirstOutput]
        if {$leaf && $driver ne "NULL"} {
            lappend leaf_buffers [$driver getInst]
        }
    }
    puts "leaf buffers: [llength $leaf_buffers]"

    set sram_lead_levels 3
    set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set index 0
    foreach iterm $sram_pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] pin_x pin_y
        }
        set nearest ""
        set best 1e30
        foreach buffer $leaf_buffers {
            lassign [$buffer getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $buffer
            }
        }
        set feed [[$nearest findITerm A] getNet]
        for {set level 1} {$level < $sram_lead_levels} {incr level} {
            set output [$feed getFirstOutput]
            if {$output eq "NULL"} break
            set driver [$output getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} break
            set feed [[$driver findITerm A] getNet]
        }

        set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
        set net [odb::dbNet_create $block sram_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
        $buffer setPlacementStatus PLACED
        puts [format "%s/%s by %s from %s" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [$buffer getName] [$feed getName]]
        incr index
    }
    global_connect
}

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------------------

# The constraints are read again so that the port budgets count from the
# tree's mean arrival at the registers, measured on the estimated wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition clock pins against the top's registers
# ----------------------------------------------------------------------------

# The tree builder balances a partition's clock pin by the latest register
# of its view, while the partition's registers lie on average 10 to 25 ps
# earlier. Every port budget counts from the mean arrival of the registers,
# so each partition pin is delayed until the mean of its registers, taken
# from the partition's routed tree, meets the mean of the top's own
# registers at the slow corner.
if {[info exists ::env(BLOCK_SLOW_LIBS)] && [llength $::env(BLOCK_SLOW_LIBS)]} {
    source $::env(FLOW_DIR)/scripts/partition_clock.tcl
}

# The tree builder balances its own estimate of the wires, and the timer
# read some leaves of the re-sequencer strip 40 ps apart where the builder
# saw 11. A level that sets a skew limit has its tree evened out again on
# the timer's figures, with the data paths and port budgets judged.
if {[info exists clock_repair_skew]} {
    even_clock_tree $clock_repair_skew 2
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the registers, and a leaf far
# down the tree had put the slice's bank return registers 41 ps after it.
# A level that sets port_clock_late gives the port registers that come
# later than that a branch of their own from higher up the tree.
if {[info exists port_clock_late]} {
    source $::env(FLOW_DIR)/scripts/port_clock.tcl
}

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $results/4_1_cts.odb
