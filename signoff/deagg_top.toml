# ============================================================================
# deagg_top.toml : sign-off of the top level with hardened partitions
# ============================================================================

include = "signoff/deagg_top.limits.toml"
design = "designs/deagg_top.json"

[files]
synth = "build/deagg_top/1_synth.v"
def   = "build/deagg_top/6_final.def"
gds   = "build/deagg_top/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "deagg_slice"
lef  = "build/deagg_slice/abstract/deagg_slice.lef"
gds  = "build/deagg_slice/6_final.gds"
lib  = { slow = "build/deagg_slice/abstract/deagg_slice_slow.lib", typical = "build/deagg_slice/abstract/deagg_slice_typical.lib", fast = "build/deagg_slice/abstract/deagg_slice_fast.lib" }

[[macro]]
name = "deagg_resequencer"
lef  = "build/deagg_resequencer/abstract/deagg_resequencer.lef"
gds  = "build/deagg_resequencer/6_final.gds"
lib  = { slow = "build/deagg_resequencer/abstract/deagg_resequencer_slow.lib", typical = "build/deagg_resequencer/abstract/deagg_resequencer_typical.lib", fast = "build/deagg_resequencer/abstract/deagg_resequencer_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/deagg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deagg_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Ports that the specification leaves free in a mode, as the constraints
# give them. The first entry that matches binds each key.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.085]
output_ns = [0.0, 0.085]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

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
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "apb_reset_n"]
modes = ["func"]
reason = "Each reset is asserted asynchronously at its domain's reset synchronizer and released through it; the core reset then reaches the partitions through a registered tree."

[[crossing]]
scheme = "other"
from = ["core_reset_n", "apb_reset_n"]
modes = ["shift"]
reason = "In test mode the synchronizer cells take the reset pins directly, so that the tester controls them, and every synchronous reset is held inactive."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "Four-phase request from the APB slave into the core domain, through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge"]
reason = "Acknowledge of the four-phase handshake back into the APB domain, through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_address", "u_apb_slave.request_data"]
reason = "The command registers are loaded in the idle state and held while the request is up; the core samples them only on the synchronized request's rising edge."

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.core_running"]
reason = "Level that tells the APB slave whether the core domain is out of reset, through a two-flop synchronizer; it changes only at a core reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.interrupt_level"]
reason = "Interrupt level from the core-domain status and enable registers into the APB domain, through a two-flop synchronizer ahead of the interrupt output register."

[[crossing]]
scheme = "qualified"
from = ["u_register_file.response_data"]
to = ["u_apb_slave.apb_prdata"]
reason = "Read data is loaded before the acknowledge rises and held until the request falls; the APB slave samples it only once the synchronized acknowledge is seen."

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "No register holds more than four bits of write data (IRQ_STATUS and IRQ_ENABLE), and a write to a counter clears it whatever the data, so write data bits 31 to 4 are never read."

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bumps every 50 um in both directions, VDD and VSS alternating, each read
# as four points on the M9 strap of its net under a 16 um pad.
[power]
sources.VDD = [
    ["M9", 28.600, 12.000], ["M9", 28.600, 16.000], ["M9", 28.600, 20.000], ["M9", 28.600, 24.000],
    ["M9", 28.600, 112.000], ["M9", 28.600, 116.000], ["M9", 28.600, 120.000], ["M9", 28.600, 124.000],
    ["M9", 28.600, 212.000], ["M9", 28.600, 216.000], ["M9", 28.600, 220.000], ["M9", 28.600, 224.000],
    ["M9", 28.600, 312.000], ["M9", 28.600, 316.000], ["M9", 28.600, 320.000], ["M9", 28.600, 324.000],
    ["M9", 71.800, 62.000], ["M9", 71.800, 66.000], ["M9", 71.800, 70.000], ["M9", 71.800, 74.000],
    ["M9", 71.800, 162.000], ["M9", 71.800, 166.000], ["M9", 71.800, 170.000], ["M9", 71.800, 174.000],
    ["M9", 71.800, 262.000], ["M9", 71.800, 266.000], ["M9", 71.800, 270.000], ["M9", 71.800, 274.000],
    ["M9", 115.000, 12.000], ["M9", 115.000, 16.000], ["M9", 115.000, 20.000], ["M9", 115.000, 24.000],
    ["M9", 115.000, 112.000], ["M9", 115.000, 116.000], ["M9", 115.000, 120.000], ["M9", 115.000, 124.000],
    ["M9", 115.000, 212.000], ["M9", 115.000, 216.000], ["M9", 115.000, 220.000], ["M9", 115.000, 224.000],
    ["M9", 115.000, 312.000], ["M9", 115.000, 316.000], ["M9", 115.000, 320.000], ["M9", 115.000, 324.000],
    ["M9", 179.800, 62.000], ["M9", 179.800, 66.000], ["M9", 179.800, 70.000], ["M9", 179.800, 74.000],
    ["M9", 179.800, 162.000], ["M9", 179.800, 166.000], ["M9", 179.800, 170.000], ["M9", 179.800, 174.000],
    ["M9", 179.800, 262.000], ["M9", 179.800, 266.000], ["M9", 179.800, 270.000], ["M9", 179.800, 274.000],
    ["M9", 223.000, 12.000], ["M9", 223.000, 16.000], ["M9", 223.000, 20.000], ["M9", 223.000, 24.000],
    ["M9", 223.000, 112.000], ["M9", 223.000, 116.000], ["M9", 223.000, 120.000], ["M9", 223.000, 124.000],
    ["M9", 223.000, 212.000], ["M9", 223.000, 216.000], ["M9", 223.000, 220.000], ["M9", 223.000, 224.000],
    ["M9", 223.000, 312.000], ["M9", 223.000, 316.000], ["M9", 223.000, 320.000], ["M9", 223.000, 324.000],
    ["M9", 266.200, 62.000], ["M9", 266.200, 66.000], ["M9", 266.200, 70.000], ["M9", 266.200, 74.000],
    ["M9", 266.200, 162.000], ["M9", 266.200, 166.000], ["M9", 266.200, 170.000], ["M9", 266.200, 174.000],
    ["M9", 266.200, 262.000], ["M9", 266.200, 266.000], ["M9", 266.200, 270.000], ["M9", 266.200, 274.000],
    ["M9", 331.000, 12.000], ["M9", 331.000, 16.000], ["M9", 331.000, 20.000], ["M9", 331.000, 24.000],
    ["M9", 331.000, 112.000], ["M9", 331.000, 116.000], ["M9", 331.000, 120.000], ["M9", 331.000, 124.000],
    ["M9", 331.000, 212.000], ["M9", 331.000, 216.000], ["M9", 331.000, 220.000], ["M9", 331.000, 224.000],
    ["M9", 331.000, 312.000], ["M9", 331.000, 316.000], ["M9", 331.000, 320.000], ["M9", 331.000, 324.000],
    ["M9", 374.200, 62.000], ["M9", 374.200, 66.000], ["M9", 374.200, 70.000], ["M9", 374.200, 74.000],
    ["M9", 374.200, 162.000], ["M9", 374.200, 166.000], ["M9", 374.200, 170.000], ["M9", 374.200, 174.000],
    ["M9", 374.200, 262.000], ["M9", 374.200, 266.000], ["M9", 374.200, 270.000], ["M9", 374.200, 274.000],
    ["M9", 417.400, 12.000], ["M9", 417.400, 16.000], ["M9", 417.400, 20.000], ["M9", 417.400, 24.000],
    ["M9", 417.400, 112.000], ["M9", 417.400, 116.000], ["M9", 417.400, 120.000], ["M9", 417.400, 124.000],
    ["M9", 417.400, 212.000], ["M9", 417.400, 216.000], ["M9", 417.400, 220.000], ["M9", 417.400, 224.000],
    ["M9", 417.400, 312.000], ["M9", 417.400, 316.000], ["M9", 417.400, 320.000], ["M9", 417.400, 324.000],
    ["M9", 482.200, 62.000], ["M9", 482.200, 66.000], ["M9", 482.200, 70.000], ["M9", 482.200, 74.000],
    ["M9", 482.200, 162.000], ["M9", 482.200, 166.000], ["M9", 482.200, 170.000], ["M9", 482.200, 174.000],
    ["M9", 482.200, 262.000], ["M9", 482.200, 266.000], ["M9", 482.200, 270.000], ["M9", 482.200, 274.000],
]
sources.VSS = [
    ["M9", 25.400, 62.000], ["M9", 25.400, 66.000], ["M9", 25.400, 70.000], ["M9", 25.400, 74.000],
    ["M9", 25.400, 162.000], ["M9", 25.400, 166.000], ["M9", 25.400, 170.000], ["M9", 25.400, 174.000],
    ["M9", 25.400, 262.000], ["M9", 25.400, 266.000], ["M9", 25.400, 270.000], ["M9", 25.400, 274.000],
    ["M9", 68.600, 12.000], ["M9", 68.600, 16.000], ["M9", 68.600, 20.000], ["M9", 68.600, 24.000],
    ["M9", 68.600, 112.000], ["M9", 68.600, 116.000], ["M9", 68.600, 120.000], ["M9", 68.600, 124.000],
    ["M9", 68.600, 212.000], ["M9", 68.600, 216.000], ["M9", 68.600, 220.000], ["M9", 68.600, 224.000],
    ["M9", 68.600, 312.000], ["M9", 68.600, 316.000], ["M9", 68.600, 320.000], ["M9", 68.600, 324.000],
    ["M9", 133.400, 62.000], ["M9", 133.400, 66.000], ["M9", 133.400, 70.000], ["M9", 133.400, 74.000],
    ["M9", 133.400, 162.000], ["M9", 133.400, 166.000], ["M9", 133.400, 170.000], ["M9", 133.400, 174.000],
    ["M9", 133.400, 262.000], ["M9", 133.400, 266.000], ["M9", 133.400, 270.000], ["M9", 133.400, 274.000],
    ["M9", 176.600, 12.000], ["M9", 176.600, 16.000], ["M9", 176.600, 20.000], ["M9", 176.600, 24.000],
    ["M9", 176.600, 112.000], ["M9", 176.600, 116.000], ["M9", 176.600, 120.000], ["M9", 176.600, 124.000],
    ["M9", 176.600, 212.000], ["M9", 176.600, 216.000], ["M9", 176.600, 220.000], ["M9", 176.600, 224.000],
    ["M9", 176.600, 312.000], ["M9", 176.600, 316.000], ["M9", 176.600, 320.000], ["M9", 176.600, 324.000],
    ["M9", 219.800, 62.000], ["M9", 219.800, 66.000], ["M9", 219.800, 70.000], ["M9", 219.800, 74.000],
    ["M9", 219.800, 162.000], ["M9", 219.800, 166.000], ["M9", 219.800, 170.000], ["M9", 219.800, 174.000],
    ["M9", 219.800, 262.000], ["M9", 219.800, 266.000], ["M9", 219.800, 270.000], ["M9", 219.800, 274.000],
    ["M9", 284.600, 12.000], ["M9", 284.600, 16.000], ["M9", 284.600, 20.000], ["M9", 284.600, 24.000],
    ["M9", 284.600, 112.000], ["M9", 284.600, 116.000], ["M9", 284.600, 120.000], ["M9", 284.600, 124.000],
    ["M9", 284.600, 212.000], ["M9", 284.600, 216.000], ["M9", 284.600, 220.000], ["M9", 284.600, 224.000],
    ["M9", 284.600, 312.000], ["M9", 284.600, 316.000], ["M9", 284.600, 320.000], ["M9", 284.600, 324.000],
    ["M9", 327.800, 62.000], ["M9", 327.800, 66.000], ["M9", 327.800, 70.000], ["M9", 327.800, 74.000],
    ["M9", 327.800, 162.000], ["M9", 327.800, 166.000], ["M9", 327.800, 170.000], ["M9", 327.800, 174.000],
    ["M9", 327.800, 262.000], ["M9", 327.800, 266.000], ["M9", 327.800, 270.000], ["M9", 327.800, 274.000],
    ["M9", 371.000, 12.000], ["M9", 371.000, 16.000], ["M9", 371.000, 20.000], ["M9", 371.000, 24.000],
    ["M9", 371.000, 112.000], ["M9", 371.000, 116.000], ["M9", 371.000, 120.000], ["M9", 371.000, 124.000],
    ["M9", 371.000, 212.000], ["M9", 371.000, 216.000], ["M9", 371.000, 220.000], ["M9", 371.000, 224.000],
    ["M9", 371.000, 312.000], ["M9", 371.000, 316.000], ["M9", 371.000, 320.000], ["M9", 371.000, 324.000],
    ["M9", 414.200, 62.000], ["M9", 414.200, 66.000], ["M9", 414.200, 70.000], ["M9", 414.200, 74.000],
    ["M9", 414.200, 162.000], ["M9", 414.200, 166.000], ["M9", 414.200, 170.000], ["M9", 414.200, 174.000],
    ["M9", 414.200, 262.000], ["M9", 414.200, 266.000], ["M9", 414.200, 270.000], ["M9", 414.200, 274.000],
    ["M9", 479.000, 12.000], ["M9", 479.000, 16.000], ["M9", 479.000, 20.000], ["M9", 479.000, 24.000],
    ["M9", 479.000, 112.000], ["M9", 479.000, 116.000], ["M9", 479.000, 120.000], ["M9", 479.000, 124.000],
    ["M9", 479.000, 212.000], ["M9", 479.000, 216.000], ["M9", 479.000, 220.000], ["M9", 479.000, 224.000],
    ["M9", 479.000, 312.000], ["M9", 479.000, 316.000], ["M9", 479.000, 320.000], ["M9", 479.000, 324.000],
]

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "lane_context"
text = ["default: begin"]
reason = "step takes only its six named states from reset on, so the default arm of its case is never entered"

[[coverage.exclude]]
module = "lane_aligner"
text = ["end else if (current.open && head_psdu_last) begin"]
reason = "a lost entry always has psdu_last = 0 (specification, section 2.4), so a lost head never ends the PSDU in this arm"
