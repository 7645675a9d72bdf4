# ------------------------------------------------------------------
# vpi_top.toml: sign-off of the shared top
# ------------------------------------------------------------------
include = "signoff/vpi_top.limits.toml"
design  = "designs/vpi_top.json"

[files]
synth = "build/vpi_top/synth.v"
def   = "build/vpi_top/final.def"
gds   = "build/vpi_top/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vpi_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vpi_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vpi_top_capture.sdc"]

# ------------------------------------------------------------------
# Port budgets outside the specification's modes
# ------------------------------------------------------------------
# fabric and AXI4 paths are the same in the scan modes
[[timing.port]]
name      = "fabric_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "axi_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.49]
output_ns = [0.0, 0.49]

# the register port on phase 3 in shift, 45% of clk_test in capture
[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name      = "reg_*"
modes     = ["capture"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]

# idle scan ports: 45% of the mode's clock
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name     = "scan_in*"
modes    = ["capture"]
input_ns = [0.0, 0.56]

[[timing.port]]
name      = "scan_out*"
modes     = ["capture"]
output_ns = [0.0, 0.56]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# the kit's models OR the write data or have the wrong ports
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "vpi_partition_north"
lef  = "build/vpi_partition_north/vpi_partition_north.lef"
gds  = "build/vpi_partition_north/final.gds"
lib  = { slow = "build/vpi_partition_north/vpi_partition_north_slow.lib", typical = "build/vpi_partition_north/vpi_partition_north_typical.lib", fast = "build/vpi_partition_north/vpi_partition_north_fast.lib" }

[[macro]]
name = "vpi_partition_east"
lef  = "build/vpi_partition_east/vpi_partition_east.lef"
gds  = "build/vpi_partition_east/final.gds"
lib  = { slow = "build/vpi_partition_east/vpi_partition_east_slow.lib", typical = "build/vpi_partition_east/vpi_partition_east_typical.lib", fast = "build/vpi_partition_east/vpi_partition_east_fast.lib" }

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "both resets assert asynchronously and reach only vpi_reset_sync in the core and register domains"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift", "capture"]
reason = "the tester holds both resets released in the scan modes, and the reset synchronizers are not scanned"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_crossing.write_gray*", "u_cmd_crossing.read_gray*"]
reason = "Gray pointers of the command crossing, one bit changes per step"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_crossing.entry*"]
reason = "a command word is written before the write pointer that covers it crosses"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_status.core_ready*", "u_core_status.descriptor_error*", "u_core_status.axi_error*",
          "u_bist_master.running*", "u_bist_master.done*"]
reason = "core ready, the sticky error bits and BIST running and done are levels"

[[crossing]]
scheme = "synchroniser"
from   = ["u_done_counter.done_gray*"]
reason = "the CMD_DONE count crosses in Gray code"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.bist_request*"]
reason = "the BIST start request is a toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.bist_seed*"]
reason = "the seed is held from before the start toggle until BIST ends"

[[crossing]]
scheme = "qualified"
from   = ["u_bist_master.fail*"]
reason = "the fail flags are static once done is set, and are taken only after done has crossed"
