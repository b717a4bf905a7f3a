# ============================================================================
# deagg_resequencer.toml : sign-off of the hardened re-sequencer
# ============================================================================

include = "signoff/deagg_resequencer.limits.toml"
design = "designs/deagg_resequencer.json"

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
# budget plus the top's wire to the strip, and the other ports shared out
# from the top's floorplan (estimates until the top is placed). The first
# entry that matches binds each key.
[[timing.port]]
name = "completion*"
modes = ["func"]
input_ns = [0.0, 0.561]
output_ns = [0.0, 0.561]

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
input_ns = [0.0, 0.699]
output_ns = [0.0, 0.691]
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
[power]
macro_mw.fakeregfile_64x64 = 1.0
sources.VDD = [
    ["M6", 1.344, 3.234], ["M6", 1.344, 14.034], ["M6", 1.344, 24.834], ["M6", 1.344, 35.634],
    ["M6", 1.344, 46.434], ["M6", 1.344, 57.234], ["M6", 1.344, 68.034], ["M6", 1.344, 78.834],
    ["M6", 1.344, 89.634], ["M6", 1.344, 100.434], ["M6", 1.344, 111.234], ["M6", 1.344, 122.034],
    ["M6", 1.344, 132.834], ["M6", 1.344, 143.634], ["M6", 1.344, 154.434], ["M6", 1.344, 165.234],
    ["M6", 1.344, 176.034], ["M6", 1.344, 186.834], ["M6", 1.344, 197.634], ["M6", 1.344, 208.434],
    ["M6", 1.344, 219.234], ["M6", 1.344, 230.034], ["M6", 1.344, 240.834], ["M6", 1.344, 251.634],
    ["M6", 1.344, 262.434], ["M6", 1.344, 273.234], ["M6", 1.344, 284.034], ["M6", 1.344, 294.834],
    ["M6", 1.344, 305.634], ["M6", 1.344, 316.434], ["M6", 1.344, 327.234], ["M6", 22.944, 3.234],
    ["M6", 22.944, 14.034], ["M6", 22.944, 24.834], ["M6", 22.944, 35.634], ["M6", 22.944, 46.434],
    ["M6", 22.944, 57.234], ["M6", 22.944, 68.034], ["M6", 22.944, 78.834], ["M6", 22.944, 89.634],
    ["M6", 22.944, 100.434], ["M6", 22.944, 111.234], ["M6", 22.944, 122.034], ["M6", 22.944, 132.834],
    ["M6", 22.944, 143.634], ["M6", 22.944, 154.434], ["M6", 22.944, 165.234], ["M6", 22.944, 176.034],
    ["M6", 22.944, 186.834], ["M6", 22.944, 197.634], ["M6", 22.944, 208.434], ["M6", 22.944, 219.234],
    ["M6", 22.944, 230.034], ["M6", 22.944, 240.834], ["M6", 22.944, 251.634], ["M6", 22.944, 262.434],
    ["M6", 22.944, 273.234], ["M6", 22.944, 284.034], ["M6", 22.944, 294.834], ["M6", 22.944, 305.634],
    ["M6", 22.944, 316.434], ["M6", 22.944, 327.234], ["M6", 44.544, 3.234], ["M6", 44.544, 14.034],
    ["M6", 44.544, 24.834], ["M6", 44.544, 35.634], ["M6", 44.544, 46.434], ["M6", 44.544, 57.234],
    ["M6", 44.544, 68.034], ["M6", 44.544, 78.834], ["M6", 44.544, 89.634], ["M6", 44.544, 100.434],
    ["M6", 44.544, 111.234], ["M6", 44.544, 122.034], ["M6", 44.544, 132.834], ["M6", 44.544, 143.634],
    ["M6", 44.544, 154.434], ["M6", 44.544, 165.234], ["M6", 44.544, 176.034], ["M6", 44.544, 186.834],
    ["M6", 44.544, 197.634], ["M6", 44.544, 208.434], ["M6", 44.544, 219.234], ["M6", 44.544, 230.034],
    ["M6", 44.544, 240.834], ["M6", 44.544, 251.634], ["M6", 44.544, 262.434], ["M6", 44.544, 273.234],
    ["M6", 44.544, 284.034], ["M6", 44.544, 294.834], ["M6", 44.544, 305.634], ["M6", 44.544, 316.434],
    ["M6", 44.544, 327.234], ["M6", 66.144, 3.234], ["M6", 66.144, 14.034], ["M6", 66.144, 24.834],
    ["M6", 66.144, 35.634], ["M6", 66.144, 46.434], ["M6", 66.144, 57.234], ["M6", 66.144, 68.034],
    ["M6", 66.144, 78.834], ["M6", 66.144, 89.634], ["M6", 66.144, 100.434], ["M6", 66.144, 111.234],
    ["M6", 66.144, 122.034], ["M6", 66.144, 132.834], ["M6", 66.144, 143.634], ["M6", 66.144, 154.434],
    ["M6", 66.144, 165.234], ["M6", 66.144, 176.034], ["M6", 66.144, 186.834], ["M6", 66.144, 197.634],
    ["M6", 66.144, 208.434], ["M6", 66.144, 219.234], ["M6", 66.144, 230.034], ["M6", 66.144, 240.834],
    ["M6", 66.144, 251.634], ["M6", 66.144, 262.434], ["M6", 66.144, 273.234], ["M6", 66.144, 284.034],
    ["M6", 66.144, 294.834], ["M6", 66.144, 305.634], ["M6", 66.144, 316.434], ["M6", 66.144, 327.234],
]
sources.VSS = [
    ["M6", 22.144, 2.850], ["M6", 22.144, 13.650], ["M6", 22.144, 24.450], ["M6", 22.144, 35.250],
    ["M6", 22.144, 46.050], ["M6", 22.144, 56.850], ["M6", 22.144, 67.650], ["M6", 22.144, 78.450],
    ["M6", 22.144, 89.250], ["M6", 22.144, 100.050], ["M6", 22.144, 110.850], ["M6", 22.144, 121.650],
    ["M6", 22.144, 132.450], ["M6", 22.144, 143.250], ["M6", 22.144, 154.050], ["M6", 22.144, 164.850],
    ["M6", 22.144, 175.650], ["M6", 22.144, 186.450], ["M6", 22.144, 197.250], ["M6", 22.144, 208.050],
    ["M6", 22.144, 218.850], ["M6", 22.144, 229.650], ["M6", 22.144, 240.450], ["M6", 22.144, 251.250],
    ["M6", 22.144, 262.050], ["M6", 22.144, 272.850], ["M6", 22.144, 283.650], ["M6", 22.144, 294.450],
    ["M6", 22.144, 305.250], ["M6", 22.144, 316.050], ["M6", 22.144, 326.850], ["M6", 43.744, 2.850],
    ["M6", 43.744, 13.650], ["M6", 43.744, 24.450], ["M6", 43.744, 35.250], ["M6", 43.744, 46.050],
    ["M6", 43.744, 56.850], ["M6", 43.744, 67.650], ["M6", 43.744, 78.450], ["M6", 43.744, 89.250],
    ["M6", 43.744, 100.050], ["M6", 43.744, 110.850], ["M6", 43.744, 121.650], ["M6", 43.744, 132.450],
    ["M6", 43.744, 143.250], ["M6", 43.744, 154.050], ["M6", 43.744, 164.850], ["M6", 43.744, 175.650],
    ["M6", 43.744, 186.450], ["M6", 43.744, 197.250], ["M6", 43.744, 208.050], ["M6", 43.744, 218.850],
    ["M6", 43.744, 229.650], ["M6", 43.744, 240.450], ["M6", 43.744, 251.250], ["M6", 43.744, 262.050],
    ["M6", 43.744, 272.850], ["M6", 43.744, 283.650], ["M6", 43.744, 294.450], ["M6", 43.744, 305.250],
    ["M6", 43.744, 316.050], ["M6", 43.744, 326.850], ["M6", 65.344, 2.850], ["M6", 65.344, 13.650],
    ["M6", 65.344, 24.450], ["M6", 65.344, 35.250], ["M6", 65.344, 46.050], ["M6", 65.344, 56.850],
    ["M6", 65.344, 67.650], ["M6", 65.344, 78.450], ["M6", 65.344, 89.250], ["M6", 65.344, 100.050],
    ["M6", 65.344, 110.850], ["M6", 65.344, 121.650], ["M6", 65.344, 132.450], ["M6", 65.344, 143.250],
    ["M6", 65.344, 154.050], ["M6", 65.344, 164.850], ["M6", 65.344, 175.650], ["M6", 65.344, 186.450],
    ["M6", 65.344, 197.250], ["M6", 65.344, 208.050], ["M6", 65.344, 218.850], ["M6", 65.344, 229.650],
    ["M6", 65.344, 240.450], ["M6", 65.344, 251.250], ["M6", 65.344, 262.050], ["M6", 65.344, 272.850],
    ["M6", 65.344, 283.650], ["M6", 65.344, 294.450], ["M6", 65.344, 305.250], ["M6", 65.344, 316.050],
    ["M6", 65.344, 326.850],
]
