# ============================================================================
# deagg_resequencer.toml : sign-off of the hardened re-sequencer
# ============================================================================

include = ["signoff/deagg_resequencer.limits.toml", "signoff/deagg_resequencer.power.toml"]
design = "designs/deagg_resequencer.json"

# The timing audit traces each of the strip's 1,634 ports on its own, twice
# a mode, at 6 to 12 ports a minute on the routed layout (runs
# reseq_signoff_04 and reseq_audit_01), so each mode's audit needs 4.5 to 9
# hours. The time-out is 20 minutes times the patience.
patience = 30

[files]
synth = "build/deagg_resequencer/1_synth.v"
def   = "build/deagg_resequencer/6_final.def"
gds   = "build/deagg_resequencer/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The shipped model of the pointer macro has the wrong ports, and its GDS
# is empty.
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

# The testbench holds the rest of the design, whose bank and carry macros need their models
[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/deagg_resequencer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deagg_resequencer_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The budgets of the strip's constraints: the specification's completion
# budget carried over the top's wire and its clock offset to the strip, as
# the routed top gives them, and the other ports shared out as near ports,
# whose budgets cover the delays that the routed top measures outside the
# strip. The first entry that matches binds each key.
[[timing.port]]
name = "completion*"
modes = ["func"]
input_ns = [0.0, 0.557]
output_ns = [0.0, 0.557]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.421]
output_ns = [0.0, 0.421]

[[timing.port]]
name = "core_reset"
modes = ["func"]
input_ns = [0.0, 0.571]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.571]
output_ns = [0.0, 0.537]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.336]
output_ns = [0.0, 5.336]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after global placement; the RTL leaves scan_in unread and ties scan_out low."

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The strip is fed where the top's M7 straps cross its M6 supply pins.
# scripts/power_sources.py writes them from the grid settings into the
# included deagg_resequencer.power.toml.
[power]
macro_mw.fakeregfile_64x64 = 1.0
