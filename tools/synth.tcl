# ============================================================================
# synth.tcl : gatesyn netlist of one level
# ============================================================================

# ----------------------------------------------------------------------------
# Settings from tools.mk
# ----------------------------------------------------------------------------

set top        $::env(SYNTH_TOP)
set rtl_files  $::env(SYNTH_FILES)
set sdc_file   $::env(SYNTH_SDC)
set netlist    $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first: the first Vt read gives the flip-flops and clock buffers. The
# macros come last because the first library sets the units (ps, fF).
read_lef $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS)
read_lef {*}$::env(MACRO_LEFS)
read_liberty {*}$::env(SLOW_CELL_LIBS)
read_liberty {*}$::env(SLOW_MACRO_LIBS)

# Flip-flops only with a scan twin, so the scan swap in layout can replace
# every register. DFFHQx4 and DFFLQx4 have none, and negative-edge flops are
# not used in this design. Latch, clock gate and scan cells are left to the
# RTL wrappers and to the layout scripts.
set_dont_use {
    *DFFHQx4_ASAP7*
    *DFFLQx4_ASAP7*
    *DFFLQN*_ASAP7*
    *DHLx*_ASAP7*
    *DLLx*_ASAP7*
    *SDFH*_ASAP7*
    *SDFL*_ASAP7*
    *ICG*_ASAP7*
    *x1p*_ASAP7*
    *xp*_ASAP7*
}

set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their RTL names and are never merged or dropped as
# constants, so the RTL equivalence check can pair them one by one.
set_register_policy keep
set_keep_registers

set read_options [list -top $top]
foreach box $blackboxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_options [list -effort $::env(SYNTH_EFFORT)]
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    lappend synth_options -stages $::env(SYNTH_STAGES)
}
synthesize {*}$synth_options

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $netlist
report_results                    > $report_dir/results.rpt
report_cell_usage -flat           > $report_dir/cells.rpt
report_checks -path_count 20      > $report_dir/paths.rpt
report_check_types -violators     > $report_dir/checks.rpt
