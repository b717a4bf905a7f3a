# ============================================================================
# deagg_slice.toml : sign-off of the hardened slice
# ============================================================================

include = "signoff/deagg_slice.limits.toml"
design = "designs/deagg_slice.json"

[files]
synth = "build/deagg_slice/1_synth.v"
def   = "build/deagg_slice/6_final.def"
gds   = "build/deagg_slice/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

# The testbench holds the rest of the design, whose pointer macro needs its model
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/deagg_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deagg_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The budgets of the slice's constraints, shared out from the top's
# floorplan (estimates until the top is placed). The first entry that
# matches binds each key.
[[timing.port]]
name = "request_credit*"
modes = ["func"]
input_ns = [0.0, 0.699]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.421]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.421]

[[timing.port]]
name = "egress_*"
modes = ["func"]
output_ns = [0.0, 0.537]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.571]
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

# The block is fed where the top's M7 straps cross its M6 supply pins, as
# placed for slice 0.
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 1.0
sources.VDD = [
    ["M6", 15.456, 3.234], ["M6", 15.456, 14.034], ["M6", 15.456, 24.834], ["M6", 15.456, 35.634],
    ["M6", 15.456, 46.434], ["M6", 15.456, 57.234], ["M6", 15.456, 68.034], ["M6", 15.456, 78.834],
    ["M6", 15.456, 89.634], ["M6", 15.456, 100.434], ["M6", 15.456, 111.234], ["M6", 37.056, 3.234],
    ["M6", 37.056, 14.034], ["M6", 37.056, 24.834], ["M6", 37.056, 35.634], ["M6", 37.056, 46.434],
    ["M6", 37.056, 57.234], ["M6", 37.056, 68.034], ["M6", 37.056, 78.834], ["M6", 37.056, 89.634],
    ["M6", 37.056, 100.434], ["M6", 37.056, 111.234], ["M6", 58.656, 3.234], ["M6", 58.656, 14.034],
    ["M6", 58.656, 24.834], ["M6", 58.656, 35.634], ["M6", 58.656, 46.434], ["M6", 58.656, 57.234],
    ["M6", 58.656, 68.034], ["M6", 58.656, 78.834], ["M6", 58.656, 89.634], ["M6", 58.656, 100.434],
    ["M6", 58.656, 111.234], ["M6", 80.256, 3.234], ["M6", 80.256, 14.034], ["M6", 80.256, 24.834],
    ["M6", 80.256, 35.634], ["M6", 80.256, 46.434], ["M6", 80.256, 57.234], ["M6", 80.256, 68.034],
    ["M6", 80.256, 78.834], ["M6", 80.256, 89.634], ["M6", 80.256, 100.434], ["M6", 80.256, 111.234],
    ["M6", 101.856, 3.234], ["M6", 101.856, 14.034], ["M6", 101.856, 24.834], ["M6", 101.856, 35.634],
    ["M6", 101.856, 46.434], ["M6", 101.856, 57.234], ["M6", 101.856, 68.034], ["M6", 101.856, 78.834],
    ["M6", 101.856, 89.634], ["M6", 101.856, 100.434], ["M6", 101.856, 111.234], ["M6", 123.456, 3.234],
    ["M6", 123.456, 14.034], ["M6", 123.456, 24.834], ["M6", 123.456, 35.634], ["M6", 123.456, 46.434],
    ["M6", 123.456, 57.234], ["M6", 123.456, 68.034], ["M6", 123.456, 78.834], ["M6", 123.456, 89.634],
    ["M6", 123.456, 100.434], ["M6", 123.456, 111.234], ["M6", 145.056, 3.234], ["M6", 145.056, 14.034],
    ["M6", 145.056, 24.834], ["M6", 145.056, 35.634], ["M6", 145.056, 46.434], ["M6", 145.056, 57.234],
    ["M6", 145.056, 68.034], ["M6", 145.056, 78.834], ["M6", 145.056, 89.634], ["M6", 145.056, 100.434],
    ["M6", 145.056, 111.234], ["M6", 166.656, 3.234], ["M6", 166.656, 14.034], ["M6", 166.656, 24.834],
    ["M6", 166.656, 35.634], ["M6", 166.656, 46.434], ["M6", 166.656, 57.234], ["M6", 166.656, 68.034],
    ["M6", 166.656, 78.834], ["M6", 166.656, 89.634], ["M6", 166.656, 100.434], ["M6", 166.656, 111.234],
    ["M6", 188.256, 3.234], ["M6", 188.256, 14.034], ["M6", 188.256, 24.834], ["M6", 188.256, 35.634],
    ["M6", 188.256, 46.434], ["M6", 188.256, 57.234], ["M6", 188.256, 68.034], ["M6", 188.256, 78.834],
    ["M6", 188.256, 89.634], ["M6", 188.256, 100.434], ["M6", 188.256, 111.234],
]
sources.VSS = [
    ["M6", 14.656, 2.850], ["M6", 14.656, 13.650], ["M6", 14.656, 24.450], ["M6", 14.656, 35.250],
    ["M6", 14.656, 46.050], ["M6", 14.656, 56.850], ["M6", 14.656, 67.650], ["M6", 14.656, 78.450],
    ["M6", 14.656, 89.250], ["M6", 14.656, 100.050], ["M6", 14.656, 110.850], ["M6", 36.256, 2.850],
    ["M6", 36.256, 13.650], ["M6", 36.256, 24.450], ["M6", 36.256, 35.250], ["M6", 36.256, 46.050],
    ["M6", 36.256, 56.850], ["M6", 36.256, 67.650], ["M6", 36.256, 78.450], ["M6", 36.256, 89.250],
    ["M6", 36.256, 100.050], ["M6", 36.256, 110.850], ["M6", 57.856, 2.850], ["M6", 57.856, 13.650],
    ["M6", 57.856, 24.450], ["M6", 57.856, 35.250], ["M6", 57.856, 46.050], ["M6", 57.856, 56.850],
    ["M6", 57.856, 67.650], ["M6", 57.856, 78.450], ["M6", 57.856, 89.250], ["M6", 57.856, 100.050],
    ["M6", 57.856, 110.850], ["M6", 79.456, 2.850], ["M6", 79.456, 13.650], ["M6", 79.456, 24.450],
    ["M6", 79.456, 35.250], ["M6", 79.456, 46.050], ["M6", 79.456, 56.850], ["M6", 79.456, 67.650],
    ["M6", 79.456, 78.450], ["M6", 79.456, 89.250], ["M6", 79.456, 100.050], ["M6", 79.456, 110.850],
    ["M6", 101.056, 2.850], ["M6", 101.056, 13.650], ["M6", 101.056, 24.450], ["M6", 101.056, 35.250],
    ["M6", 101.056, 46.050], ["M6", 101.056, 56.850], ["M6", 101.056, 67.650], ["M6", 101.056, 78.450],
    ["M6", 101.056, 89.250], ["M6", 101.056, 100.050], ["M6", 101.056, 110.850], ["M6", 122.656, 2.850],
    ["M6", 122.656, 13.650], ["M6", 122.656, 24.450], ["M6", 122.656, 35.250], ["M6", 122.656, 46.050],
    ["M6", 122.656, 56.850], ["M6", 122.656, 67.650], ["M6", 122.656, 78.450], ["M6", 122.656, 89.250],
    ["M6", 122.656, 100.050], ["M6", 122.656, 110.850], ["M6", 144.256, 2.850], ["M6", 144.256, 13.650],
    ["M6", 144.256, 24.450], ["M6", 144.256, 35.250], ["M6", 144.256, 46.050], ["M6", 144.256, 56.850],
    ["M6", 144.256, 67.650], ["M6", 144.256, 78.450], ["M6", 144.256, 89.250], ["M6", 144.256, 100.050],
    ["M6", 144.256, 110.850], ["M6", 165.856, 2.850], ["M6", 165.856, 13.650], ["M6", 165.856, 24.450],
    ["M6", 165.856, 35.250], ["M6", 165.856, 46.050], ["M6", 165.856, 56.850], ["M6", 165.856, 67.650],
    ["M6", 165.856, 78.450], ["M6", 165.856, 89.250], ["M6", 165.856, 100.050], ["M6", 165.856, 110.850],
    ["M6", 187.456, 2.850], ["M6", 187.456, 13.650], ["M6", 187.456, 24.450], ["M6", 187.456, 35.250],
    ["M6", 187.456, 46.050], ["M6", 187.456, 56.850], ["M6", 187.456, 67.650], ["M6", 187.456, 78.450],
    ["M6", 187.456, 89.250], ["M6", 187.456, 100.050], ["M6", 187.456, 110.850],
]
