# ============================================================================
# xcheck_registers.tcl : registers of the RTL with and without a reset
# ============================================================================

# Run by Yosys. Every register of deagg_top is elaborated flat, arrays
# included, and a register whose next value is a constant under one signal
# becomes a flip-flop with synchronous reset ($sdff). The macros stay black
# boxes, since their contents are never reset.
yosys read_slang {*}$::env(XCHECK_FILES) --top deagg_top \
    --blackboxed-module fakeram_256x128 --blackboxed-module fakeram7_64x256 \
    --blackboxed-module fakeregfile_64x64 \
    --allow-use-before-declare --ignore-assertions
yosys hierarchy -top deagg_top
yosys proc
yosys flatten
yosys memory -nomap
yosys memory_map
yosys opt_clean
yosys opt_dff -nodffe
yosys opt_clean

yosys select {t:$*dff*} {t:$*dlatch*}
yosys write_rtlil -selected $::env(XCHECK_REGISTERS)
