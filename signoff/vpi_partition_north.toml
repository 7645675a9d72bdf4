# ------------------------------------------------------------------
# vpi_partition_north.toml: sign-off of the south-arm partition
# ------------------------------------------------------------------
include = "signoff/vpi_partition_north.limits.toml"
design  = "designs/vpi_partition_north.json"

[files]
synth = "build/vpi_partition_north/synth.v"
def   = "build/vpi_partition_north/final.def"
gds   = "build/vpi_partition_north/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vpi_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vpi_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vpi_partition_capture.sdc"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# the top's 355 ps, its port buffer and wire, and the wider derate window at the top (specification section 7.2)
[[timing.port]]
name      = "fabric_*"
input_ns  = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3

# the top's 2250 ps plus the route from the bend
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 40

# ports toward the bend: the arm route gets 500 ps
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 40

[[timing.port]]
name      = "rst_core_n"
input_ns  = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "feed_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 40

[[timing.port]]
name      = "drain_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 40

[[timing.port]]
name      = "desc_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 40

[[timing.port]]
name      = "status_*"
output_ns = [0.0, 0.5]
load_ff   = 40

[[timing.port]]
name      = "bist_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 40

# clocks and mode inputs
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# the kit's own model ORs the write data
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# the top's buffer macro, for the bench that runs the partition in place
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]",
          "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "bits 63:57 of the partition descriptor are reserved; the top drives them to zero"
