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
# budget carried over the top's wire and its clock offset to the strip, as
# the routed top gives them, and the other ports shared out from the top's
# floorplan (estimates). The first entry that matches binds each key.
[[timing.port]]
name = "completion*"
modes = ["func"]
input_ns = [0.0, 0.605]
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
    ["M6", 1.344, 2.284], ["M6", 1.344, 7.684], ["M6", 1.344, 13.084], ["M6", 1.344, 18.484],
    ["M6", 1.344, 23.884], ["M6", 1.344, 29.284], ["M6", 1.344, 34.684], ["M6", 1.344, 40.084],
    ["M6", 1.344, 45.484], ["M6", 1.344, 50.884], ["M6", 1.344, 56.284], ["M6", 1.344, 61.684],
    ["M6", 1.344, 67.084], ["M6", 1.344, 72.484], ["M6", 1.344, 77.884], ["M6", 1.344, 83.284],
    ["M6", 1.344, 88.684], ["M6", 1.344, 94.084], ["M6", 1.344, 99.484], ["M6", 1.344, 104.884],
    ["M6", 1.344, 110.284], ["M6", 1.344, 115.684], ["M6", 1.344, 121.084], ["M6", 1.344, 126.484],
    ["M6", 1.344, 131.884], ["M6", 1.344, 137.284], ["M6", 1.344, 142.684], ["M6", 1.344, 148.084],
    ["M6", 1.344, 153.484], ["M6", 1.344, 158.884], ["M6", 1.344, 164.284], ["M6", 1.344, 169.684],
    ["M6", 1.344, 175.084], ["M6", 1.344, 180.484], ["M6", 1.344, 185.884], ["M6", 1.344, 191.284],
    ["M6", 1.344, 196.684], ["M6", 1.344, 202.084], ["M6", 1.344, 207.484], ["M6", 1.344, 212.884],
    ["M6", 1.344, 218.284], ["M6", 1.344, 223.684], ["M6", 1.344, 229.084], ["M6", 1.344, 234.484],
    ["M6", 1.344, 239.884], ["M6", 1.344, 245.284], ["M6", 1.344, 250.684], ["M6", 1.344, 256.084],
    ["M6", 1.344, 261.484], ["M6", 1.344, 266.884], ["M6", 1.344, 272.284], ["M6", 1.344, 277.684],
    ["M6", 1.344, 283.084], ["M6", 1.344, 288.484], ["M6", 1.344, 293.884], ["M6", 1.344, 299.284],
    ["M6", 1.344, 304.684], ["M6", 1.344, 310.084], ["M6", 1.344, 315.484], ["M6", 1.344, 320.884],
    ["M6", 1.344, 326.284], ["M6", 1.344, 331.684], ["M6", 22.944, 2.284], ["M6", 22.944, 7.684],
    ["M6", 22.944, 13.084], ["M6", 22.944, 18.484], ["M6", 22.944, 23.884], ["M6", 22.944, 29.284],
    ["M6", 22.944, 34.684], ["M6", 22.944, 40.084], ["M6", 22.944, 45.484], ["M6", 22.944, 50.884],
    ["M6", 22.944, 56.284], ["M6", 22.944, 61.684], ["M6", 22.944, 67.084], ["M6", 22.944, 72.484],
    ["M6", 22.944, 77.884], ["M6", 22.944, 83.284], ["M6", 22.944, 88.684], ["M6", 22.944, 94.084],
    ["M6", 22.944, 99.484], ["M6", 22.944, 104.884], ["M6", 22.944, 110.284], ["M6", 22.944, 115.684],
    ["M6", 22.944, 121.084], ["M6", 22.944, 126.484], ["M6", 22.944, 131.884], ["M6", 22.944, 137.284],
    ["M6", 22.944, 142.684], ["M6", 22.944, 148.084], ["M6", 22.944, 153.484], ["M6", 22.944, 158.884],
    ["M6", 22.944, 164.284], ["M6", 22.944, 169.684], ["M6", 22.944, 175.084], ["M6", 22.944, 180.484],
    ["M6", 22.944, 185.884], ["M6", 22.944, 191.284], ["M6", 22.944, 196.684], ["M6", 22.944, 202.084],
    ["M6", 22.944, 207.484], ["M6", 22.944, 212.884], ["M6", 22.944, 218.284], ["M6", 22.944, 223.684],
    ["M6", 22.944, 229.084], ["M6", 22.944, 234.484], ["M6", 22.944, 239.884], ["M6", 22.944, 245.284],
    ["M6", 22.944, 250.684], ["M6", 22.944, 256.084], ["M6", 22.944, 261.484], ["M6", 22.944, 266.884],
    ["M6", 22.944, 272.284], ["M6", 22.944, 277.684], ["M6", 22.944, 283.084], ["M6", 22.944, 288.484],
    ["M6", 22.944, 293.884], ["M6", 22.944, 299.284], ["M6", 22.944, 304.684], ["M6", 22.944, 310.084],
    ["M6", 22.944, 315.484], ["M6", 22.944, 320.884], ["M6", 22.944, 326.284], ["M6", 22.944, 331.684],
    ["M6", 44.544, 2.284], ["M6", 44.544, 7.684], ["M6", 44.544, 13.084], ["M6", 44.544, 18.484],
    ["M6", 44.544, 23.884], ["M6", 44.544, 29.284], ["M6", 44.544, 34.684], ["M6", 44.544, 40.084],
    ["M6", 44.544, 45.484], ["M6", 44.544, 50.884], ["M6", 44.544, 56.284], ["M6", 44.544, 61.684],
    ["M6", 44.544, 67.084], ["M6", 44.544, 72.484], ["M6", 44.544, 77.884], ["M6", 44.544, 83.284],
    ["M6", 44.544, 88.684], ["M6", 44.544, 94.084], ["M6", 44.544, 99.484], ["M6", 44.544, 104.884],
    ["M6", 44.544, 110.284], ["M6", 44.544, 115.684], ["M6", 44.544, 121.084], ["M6", 44.544, 126.484],
    ["M6", 44.544, 131.884], ["M6", 44.544, 137.284], ["M6", 44.544, 142.684], ["M6", 44.544, 148.084],
    ["M6", 44.544, 153.484], ["M6", 44.544, 158.884], ["M6", 44.544, 164.284], ["M6", 44.544, 169.684],
    ["M6", 44.544, 175.084], ["M6", 44.544, 180.484], ["M6", 44.544, 185.884], ["M6", 44.544, 191.284],
    ["M6", 44.544, 196.684], ["M6", 44.544, 202.084], ["M6", 44.544, 207.484], ["M6", 44.544, 212.884],
    ["M6", 44.544, 218.284], ["M6", 44.544, 223.684], ["M6", 44.544, 229.084], ["M6", 44.544, 234.484],
    ["M6", 44.544, 239.884], ["M6", 44.544, 245.284], ["M6", 44.544, 250.684], ["M6", 44.544, 256.084],
    ["M6", 44.544, 261.484], ["M6", 44.544, 266.884], ["M6", 44.544, 272.284], ["M6", 44.544, 277.684],
    ["M6", 44.544, 283.084], ["M6", 44.544, 288.484], ["M6", 44.544, 293.884], ["M6", 44.544, 299.284],
    ["M6", 44.544, 304.684], ["M6", 44.544, 310.084], ["M6", 44.544, 315.484], ["M6", 44.544, 320.884],
    ["M6", 44.544, 326.284], ["M6", 44.544, 331.684], ["M6", 66.144, 2.284], ["M6", 66.144, 7.684],
    ["M6", 66.144, 13.084], ["M6", 66.144, 18.484], ["M6", 66.144, 23.884], ["M6", 66.144, 29.284],
    ["M6", 66.144, 34.684], ["M6", 66.144, 40.084], ["M6", 66.144, 45.484], ["M6", 66.144, 50.884],
    ["M6", 66.144, 56.284], ["M6", 66.144, 61.684], ["M6", 66.144, 67.084], ["M6", 66.144, 72.484],
    ["M6", 66.144, 77.884], ["M6", 66.144, 83.284], ["M6", 66.144, 88.684], ["M6", 66.144, 94.084],
    ["M6", 66.144, 99.484], ["M6", 66.144, 104.884], ["M6", 66.144, 110.284], ["M6", 66.144, 115.684],
    ["M6", 66.144, 121.084], ["M6", 66.144, 126.484], ["M6", 66.144, 131.884], ["M6", 66.144, 137.284],
    ["M6", 66.144, 142.684], ["M6", 66.144, 148.084], ["M6", 66.144, 153.484], ["M6", 66.144, 158.884],
    ["M6", 66.144, 164.284], ["M6", 66.144, 169.684], ["M6", 66.144, 175.084], ["M6", 66.144, 180.484],
    ["M6", 66.144, 185.884], ["M6", 66.144, 191.284], ["M6", 66.144, 196.684], ["M6", 66.144, 202.084],
    ["M6", 66.144, 207.484], ["M6", 66.144, 212.884], ["M6", 66.144, 218.284], ["M6", 66.144, 223.684],
    ["M6", 66.144, 229.084], ["M6", 66.144, 234.484], ["M6", 66.144, 239.884], ["M6", 66.144, 245.284],
    ["M6", 66.144, 250.684], ["M6", 66.144, 256.084], ["M6", 66.144, 261.484], ["M6", 66.144, 266.884],
    ["M6", 66.144, 272.284], ["M6", 66.144, 277.684], ["M6", 66.144, 283.084], ["M6", 66.144, 288.484],
    ["M6", 66.144, 293.884], ["M6", 66.144, 299.284], ["M6", 66.144, 304.684], ["M6", 66.144, 310.084],
    ["M6", 66.144, 315.484], ["M6", 66.144, 320.884], ["M6", 66.144, 326.284], ["M6", 66.144, 331.684],
]
sources.VSS = [
    ["M6", 22.144, 1.900], ["M6", 22.144, 7.300], ["M6", 22.144, 12.700], ["M6", 22.144, 18.100],
    ["M6", 22.144, 23.500], ["M6", 22.144, 28.900], ["M6", 22.144, 34.300], ["M6", 22.144, 39.700],
    ["M6", 22.144, 45.100], ["M6", 22.144, 50.500], ["M6", 22.144, 55.900], ["M6", 22.144, 61.300],
    ["M6", 22.144, 66.700], ["M6", 22.144, 72.100], ["M6", 22.144, 77.500], ["M6", 22.144, 82.900],
    ["M6", 22.144, 88.300], ["M6", 22.144, 93.700], ["M6", 22.144, 99.100], ["M6", 22.144, 104.500],
    ["M6", 22.144, 109.900], ["M6", 22.144, 115.300], ["M6", 22.144, 120.700], ["M6", 22.144, 126.100],
    ["M6", 22.144, 131.500], ["M6", 22.144, 136.900], ["M6", 22.144, 142.300], ["M6", 22.144, 147.700],
    ["M6", 22.144, 153.100], ["M6", 22.144, 158.500], ["M6", 22.144, 163.900], ["M6", 22.144, 169.300],
    ["M6", 22.144, 174.700], ["M6", 22.144, 180.100], ["M6", 22.144, 185.500], ["M6", 22.144, 190.900],
    ["M6", 22.144, 196.300], ["M6", 22.144, 201.700], ["M6", 22.144, 207.100], ["M6", 22.144, 212.500],
    ["M6", 22.144, 217.900], ["M6", 22.144, 223.300], ["M6", 22.144, 228.700], ["M6", 22.144, 234.100],
    ["M6", 22.144, 239.500], ["M6", 22.144, 244.900], ["M6", 22.144, 250.300], ["M6", 22.144, 255.700],
    ["M6", 22.144, 261.100], ["M6", 22.144, 266.500], ["M6", 22.144, 271.900], ["M6", 22.144, 277.300],
    ["M6", 22.144, 282.700], ["M6", 22.144, 288.100], ["M6", 22.144, 293.500], ["M6", 22.144, 298.900],
    ["M6", 22.144, 304.300], ["M6", 22.144, 309.700], ["M6", 22.144, 315.100], ["M6", 22.144, 320.500],
    ["M6", 22.144, 325.900], ["M6", 22.144, 331.300], ["M6", 43.744, 1.900], ["M6", 43.744, 7.300],
    ["M6", 43.744, 12.700], ["M6", 43.744, 18.100], ["M6", 43.744, 23.500], ["M6", 43.744, 28.900],
    ["M6", 43.744, 34.300], ["M6", 43.744, 39.700], ["M6", 43.744, 45.100], ["M6", 43.744, 50.500],
    ["M6", 43.744, 55.900], ["M6", 43.744, 61.300], ["M6", 43.744, 66.700], ["M6", 43.744, 72.100],
    ["M6", 43.744, 77.500], ["M6", 43.744, 82.900], ["M6", 43.744, 88.300], ["M6", 43.744, 93.700],
    ["M6", 43.744, 99.100], ["M6", 43.744, 104.500], ["M6", 43.744, 109.900], ["M6", 43.744, 115.300],
    ["M6", 43.744, 120.700], ["M6", 43.744, 126.100], ["M6", 43.744, 131.500], ["M6", 43.744, 136.900],
    ["M6", 43.744, 142.300], ["M6", 43.744, 147.700], ["M6", 43.744, 153.100], ["M6", 43.744, 158.500],
    ["M6", 43.744, 163.900], ["M6", 43.744, 169.300], ["M6", 43.744, 174.700], ["M6", 43.744, 180.100],
    ["M6", 43.744, 185.500], ["M6", 43.744, 190.900], ["M6", 43.744, 196.300], ["M6", 43.744, 201.700],
    ["M6", 43.744, 207.100], ["M6", 43.744, 212.500], ["M6", 43.744, 217.900], ["M6", 43.744, 223.300],
    ["M6", 43.744, 228.700], ["M6", 43.744, 234.100], ["M6", 43.744, 239.500], ["M6", 43.744, 244.900],
    ["M6", 43.744, 250.300], ["M6", 43.744, 255.700], ["M6", 43.744, 261.100], ["M6", 43.744, 266.500],
    ["M6", 43.744, 271.900], ["M6", 43.744, 277.300], ["M6", 43.744, 282.700], ["M6", 43.744, 288.100],
    ["M6", 43.744, 293.500], ["M6", 43.744, 298.900], ["M6", 43.744, 304.300], ["M6", 43.744, 309.700],
    ["M6", 43.744, 315.100], ["M6", 43.744, 320.500], ["M6", 43.744, 325.900], ["M6", 43.744, 331.300],
    ["M6", 65.344, 1.900], ["M6", 65.344, 7.300], ["M6", 65.344, 12.700], ["M6", 65.344, 18.100],
    ["M6", 65.344, 23.500], ["M6", 65.344, 28.900], ["M6", 65.344, 34.300], ["M6", 65.344, 39.700],
    ["M6", 65.344, 45.100], ["M6", 65.344, 50.500], ["M6", 65.344, 55.900], ["M6", 65.344, 61.300],
    ["M6", 65.344, 66.700], ["M6", 65.344, 72.100], ["M6", 65.344, 77.500], ["M6", 65.344, 82.900],
    ["M6", 65.344, 88.300], ["M6", 65.344, 93.700], ["M6", 65.344, 99.100], ["M6", 65.344, 104.500],
    ["M6", 65.344, 109.900], ["M6", 65.344, 115.300], ["M6", 65.344, 120.700], ["M6", 65.344, 126.100],
    ["M6", 65.344, 131.500], ["M6", 65.344, 136.900], ["M6", 65.344, 142.300], ["M6", 65.344, 147.700],
    ["M6", 65.344, 153.100], ["M6", 65.344, 158.500], ["M6", 65.344, 163.900], ["M6", 65.344, 169.300],
    ["M6", 65.344, 174.700], ["M6", 65.344, 180.100], ["M6", 65.344, 185.500], ["M6", 65.344, 190.900],
    ["M6", 65.344, 196.300], ["M6", 65.344, 201.700], ["M6", 65.344, 207.100], ["M6", 65.344, 212.500],
    ["M6", 65.344, 217.900], ["M6", 65.344, 223.300], ["M6", 65.344, 228.700], ["M6", 65.344, 234.100],
    ["M6", 65.344, 239.500], ["M6", 65.344, 244.900], ["M6", 65.344, 250.300], ["M6", 65.344, 255.700],
    ["M6", 65.344, 261.100], ["M6", 65.344, 266.500], ["M6", 65.344, 271.900], ["M6", 65.344, 277.300],
    ["M6", 65.344, 282.700], ["M6", 65.344, 288.100], ["M6", 65.344, 293.500], ["M6", 65.344, 298.900],
    ["M6", 65.344, 304.300], ["M6", 65.344, 309.700], ["M6", 65.344, 315.100], ["M6", 65.344, 320.500],
    ["M6", 65.344, 325.900], ["M6", 65.344, 331.300],
]
