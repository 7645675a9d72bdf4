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

# the register port on phase 3 in shift; in capture its inputs get 200 ps,
# since its read decode was built for the 4 ns register clock
[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name      = "reg_*"
modes     = ["capture"]
input_ns  = [0.0, 0.2]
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
# Power
# ------------------------------------------------------------------
# feed points along the M9 strap under each 16 um bump pad, as written
# by the top's floorplan report; only pads wholly on the L count
[power]
sources.VDD = [
  ["M9", 12.500, 4.500],
  ["M9", 12.500, 8.500],
  ["M9", 12.500, 12.500],
  ["M9", 12.500, 16.500],
  ["M9", 12.500, 20.500],
  ["M9", 12.500, 54.500],
  ["M9", 12.500, 58.500],
  ["M9", 12.500, 62.500],
  ["M9", 12.500, 66.500],
  ["M9", 12.500, 70.500],
  ["M9", 12.500, 104.500],
  ["M9", 12.500, 108.500],
  ["M9", 12.500, 112.500],
  ["M9", 12.500, 116.500],
  ["M9", 12.500, 120.500],
  ["M9", 12.500, 154.500],
  ["M9", 12.500, 158.500],
  ["M9", 12.500, 162.500],
  ["M9", 12.500, 166.500],
  ["M9", 12.500, 170.500],
  ["M9", 12.500, 204.500],
  ["M9", 12.500, 208.500],
  ["M9", 12.500, 212.500],
  ["M9", 12.500, 216.500],
  ["M9", 12.500, 220.500],
  ["M9", 12.500, 254.500],
  ["M9", 12.500, 258.500],
  ["M9", 12.500, 262.500],
  ["M9", 12.500, 266.500],
  ["M9", 12.500, 270.500],
  ["M9", 12.500, 304.500],
  ["M9", 12.500, 308.500],
  ["M9", 12.500, 312.500],
  ["M9", 12.500, 316.500],
  ["M9", 12.500, 320.500],
  ["M9", 12.500, 354.500],
  ["M9", 12.500, 358.500],
  ["M9", 12.500, 362.500],
  ["M9", 12.500, 366.500],
  ["M9", 12.500, 370.500],
  ["M9", 12.500, 404.500],
  ["M9", 12.500, 408.500],
  ["M9", 12.500, 412.500],
  ["M9", 12.500, 416.500],
  ["M9", 12.500, 420.500],
  ["M9", 62.500, 4.500],
  ["M9", 62.500, 8.500],
  ["M9", 62.500, 12.500],
  ["M9", 62.500, 16.500],
  ["M9", 62.500, 20.500],
  ["M9", 62.500, 54.500],
  ["M9", 62.500, 58.500],
  ["M9", 62.500, 62.500],
  ["M9", 62.500, 66.500],
  ["M9", 62.500, 70.500],
  ["M9", 62.500, 104.500],
  ["M9", 62.500, 108.500],
  ["M9", 62.500, 112.500],
  ["M9", 62.500, 116.500],
  ["M9", 62.500, 120.500],
  ["M9", 62.500, 154.500],
  ["M9", 62.500, 158.500],
  ["M9", 62.500, 162.500],
  ["M9", 62.500, 166.500],
  ["M9", 62.500, 170.500],
  ["M9", 62.500, 204.500],
  ["M9", 62.500, 208.500],
  ["M9", 62.500, 212.500],
  ["M9", 62.500, 216.500],
  ["M9", 62.500, 220.500],
  ["M9", 62.500, 254.500],
  ["M9", 62.500, 258.500],
  ["M9", 62.500, 262.500],
  ["M9", 62.500, 266.500],
  ["M9", 62.500, 270.500],
  ["M9", 62.500, 304.500],
  ["M9", 62.500, 308.500],
  ["M9", 62.500, 312.500],
  ["M9", 62.500, 316.500],
  ["M9", 62.500, 320.500],
  ["M9", 62.500, 354.500],
  ["M9", 62.500, 358.500],
  ["M9", 62.500, 362.500],
  ["M9", 62.500, 366.500],
  ["M9", 62.500, 370.500],
  ["M9", 62.500, 404.500],
  ["M9", 62.500, 408.500],
  ["M9", 62.500, 412.500],
  ["M9", 62.500, 416.500],
  ["M9", 62.500, 420.500],
  ["M9", 112.500, 4.500],
  ["M9", 112.500, 8.500],
  ["M9", 112.500, 12.500],
  ["M9", 112.500, 16.500],
  ["M9", 112.500, 20.500],
  ["M9", 112.500, 54.500],
  ["M9", 112.500, 58.500],
  ["M9", 112.500, 62.500],
  ["M9", 112.500, 66.500],
  ["M9", 112.500, 70.500],
  ["M9", 112.500, 104.500],
  ["M9", 112.500, 108.500],
  ["M9", 112.500, 112.500],
  ["M9", 112.500, 116.500],
  ["M9", 112.500, 120.500],
  ["M9", 112.500, 154.500],
  ["M9", 112.500, 158.500],
  ["M9", 112.500, 162.500],
  ["M9", 112.500, 166.500],
  ["M9", 112.500, 170.500],
  ["M9", 112.500, 204.500],
  ["M9", 112.500, 208.500],
  ["M9", 112.500, 212.500],
  ["M9", 112.500, 216.500],
  ["M9", 112.500, 220.500],
  ["M9", 112.500, 254.500],
  ["M9", 112.500, 258.500],
  ["M9", 112.500, 262.500],
  ["M9", 112.500, 266.500],
  ["M9", 112.500, 270.500],
  ["M9", 112.500, 304.500],
  ["M9", 112.500, 308.500],
  ["M9", 112.500, 312.500],
  ["M9", 112.500, 316.500],
  ["M9", 112.500, 320.500],
  ["M9", 112.500, 354.500],
  ["M9", 112.500, 358.500],
  ["M9", 112.500, 362.500],
  ["M9", 112.500, 366.500],
  ["M9", 112.500, 370.500],
  ["M9", 112.500, 404.500],
  ["M9", 112.500, 408.500],
  ["M9", 112.500, 412.500],
  ["M9", 112.500, 416.500],
  ["M9", 112.500, 420.500],
  ["M9", 162.500, 4.500],
  ["M9", 162.500, 8.500],
  ["M9", 162.500, 12.500],
  ["M9", 162.500, 16.500],
  ["M9", 162.500, 20.500],
  ["M9", 162.500, 54.500],
  ["M9", 162.500, 58.500],
  ["M9", 162.500, 62.500],
  ["M9", 162.500, 66.500],
  ["M9", 162.500, 70.500],
  ["M9", 162.500, 104.500],
  ["M9", 162.500, 108.500],
  ["M9", 162.500, 112.500],
  ["M9", 162.500, 116.500],
  ["M9", 162.500, 120.500],
  ["M9", 162.500, 154.500],
  ["M9", 162.500, 158.500],
  ["M9", 162.500, 162.500],
  ["M9", 162.500, 166.500],
  ["M9", 162.500, 170.500],
  ["M9", 212.500, 4.500],
  ["M9", 212.500, 8.500],
  ["M9", 212.500, 12.500],
  ["M9", 212.500, 16.500],
  ["M9", 212.500, 20.500],
  ["M9", 212.500, 54.500],
  ["M9", 212.500, 58.500],
  ["M9", 212.500, 62.500],
  ["M9", 212.500, 66.500],
  ["M9", 212.500, 70.500],
  ["M9", 212.500, 104.500],
  ["M9", 212.500, 108.500],
  ["M9", 212.500, 112.500],
  ["M9", 212.500, 116.500],
  ["M9", 212.500, 120.500],
  ["M9", 212.500, 154.500],
  ["M9", 212.500, 158.500],
  ["M9", 212.500, 162.500],
  ["M9", 212.500, 166.500],
  ["M9", 212.500, 170.500],
  ["M9", 262.500, 4.500],
  ["M9", 262.500, 8.500],
  ["M9", 262.500, 12.500],
  ["M9", 262.500, 16.500],
  ["M9", 262.500, 20.500],
  ["M9", 262.500, 54.500],
  ["M9", 262.500, 58.500],
  ["M9", 262.500, 62.500],
  ["M9", 262.500, 66.500],
  ["M9", 262.500, 70.500],
  ["M9", 262.500, 104.500],
  ["M9", 262.500, 108.500],
  ["M9", 262.500, 112.500],
  ["M9", 262.500, 116.500],
  ["M9", 262.500, 120.500],
  ["M9", 262.500, 154.500],
  ["M9", 262.500, 158.500],
  ["M9", 262.500, 162.500],
  ["M9", 262.500, 166.500],
  ["M9", 262.500, 170.500],
  ["M9", 312.500, 4.500],
  ["M9", 312.500, 8.500],
  ["M9", 312.500, 12.500],
  ["M9", 312.500, 16.500],
  ["M9", 312.500, 20.500],
  ["M9", 312.500, 54.500],
  ["M9", 312.500, 58.500],
  ["M9", 312.500, 62.500],
  ["M9", 312.500, 66.500],
  ["M9", 312.500, 70.500],
  ["M9", 312.500, 104.500],
  ["M9", 312.500, 108.500],
  ["M9", 312.500, 112.500],
  ["M9", 312.500, 116.500],
  ["M9", 312.500, 120.500],
  ["M9", 312.500, 154.500],
  ["M9", 312.500, 158.500],
  ["M9", 312.500, 162.500],
  ["M9", 312.500, 166.500],
  ["M9", 312.500, 170.500],
  ["M9", 362.500, 4.500],
  ["M9", 362.500, 8.500],
  ["M9", 362.500, 12.500],
  ["M9", 362.500, 16.500],
  ["M9", 362.500, 20.500],
  ["M9", 362.500, 54.500],
  ["M9", 362.500, 58.500],
  ["M9", 362.500, 62.500],
  ["M9", 362.500, 66.500],
  ["M9", 362.500, 70.500],
  ["M9", 362.500, 104.500],
  ["M9", 362.500, 108.500],
  ["M9", 362.500, 112.500],
  ["M9", 362.500, 116.500],
  ["M9", 362.500, 120.500],
  ["M9", 362.500, 154.500],
  ["M9", 362.500, 158.500],
  ["M9", 362.500, 162.500],
  ["M9", 362.500, 166.500],
  ["M9", 362.500, 170.500]
]
sources.VSS = [
  ["M9", 37.500, 29.500],
  ["M9", 37.500, 33.500],
  ["M9", 37.500, 37.500],
  ["M9", 37.500, 41.500],
  ["M9", 37.500, 45.500],
  ["M9", 37.500, 79.500],
  ["M9", 37.500, 83.500],
  ["M9", 37.500, 87.500],
  ["M9", 37.500, 91.500],
  ["M9", 37.500, 95.500],
  ["M9", 37.500, 129.500],
  ["M9", 37.500, 133.500],
  ["M9", 37.500, 137.500],
  ["M9", 37.500, 141.500],
  ["M9", 37.500, 145.500],
  ["M9", 37.500, 179.500],
  ["M9", 37.500, 183.500],
  ["M9", 37.500, 187.500],
  ["M9", 37.500, 191.500],
  ["M9", 37.500, 195.500],
  ["M9", 37.500, 229.500],
  ["M9", 37.500, 233.500],
  ["M9", 37.500, 237.500],
  ["M9", 37.500, 241.500],
  ["M9", 37.500, 245.500],
  ["M9", 37.500, 279.500],
  ["M9", 37.500, 283.500],
  ["M9", 37.500, 287.500],
  ["M9", 37.500, 291.500],
  ["M9", 37.500, 295.500],
  ["M9", 37.500, 329.500],
  ["M9", 37.500, 333.500],
  ["M9", 37.500, 337.500],
  ["M9", 37.500, 341.500],
  ["M9", 37.500, 345.500],
  ["M9", 37.500, 379.500],
  ["M9", 37.500, 383.500],
  ["M9", 37.500, 387.500],
  ["M9", 37.500, 391.500],
  ["M9", 37.500, 395.500],
  ["M9", 87.500, 29.500],
  ["M9", 87.500, 33.500],
  ["M9", 87.500, 37.500],
  ["M9", 87.500, 41.500],
  ["M9", 87.500, 45.500],
  ["M9", 87.500, 79.500],
  ["M9", 87.500, 83.500],
  ["M9", 87.500, 87.500],
  ["M9", 87.500, 91.500],
  ["M9", 87.500, 95.500],
  ["M9", 87.500, 129.500],
  ["M9", 87.500, 133.500],
  ["M9", 87.500, 137.500],
  ["M9", 87.500, 141.500],
  ["M9", 87.500, 145.500],
  ["M9", 87.500, 179.500],
  ["M9", 87.500, 183.500],
  ["M9", 87.500, 187.500],
  ["M9", 87.500, 191.500],
  ["M9", 87.500, 195.500],
  ["M9", 87.500, 229.500],
  ["M9", 87.500, 233.500],
  ["M9", 87.500, 237.500],
  ["M9", 87.500, 241.500],
  ["M9", 87.500, 245.500],
  ["M9", 87.500, 279.500],
  ["M9", 87.500, 283.500],
  ["M9", 87.500, 287.500],
  ["M9", 87.500, 291.500],
  ["M9", 87.500, 295.500],
  ["M9", 87.500, 329.500],
  ["M9", 87.500, 333.500],
  ["M9", 87.500, 337.500],
  ["M9", 87.500, 341.500],
  ["M9", 87.500, 345.500],
  ["M9", 87.500, 379.500],
  ["M9", 87.500, 383.500],
  ["M9", 87.500, 387.500],
  ["M9", 87.500, 391.500],
  ["M9", 87.500, 395.500],
  ["M9", 137.500, 29.500],
  ["M9", 137.500, 33.500],
  ["M9", 137.500, 37.500],
  ["M9", 137.500, 41.500],
  ["M9", 137.500, 45.500],
  ["M9", 137.500, 79.500],
  ["M9", 137.500, 83.500],
  ["M9", 137.500, 87.500],
  ["M9", 137.500, 91.500],
  ["M9", 137.500, 95.500],
  ["M9", 137.500, 129.500],
  ["M9", 137.500, 133.500],
  ["M9", 137.500, 137.500],
  ["M9", 137.500, 141.500],
  ["M9", 137.500, 145.500],
  ["M9", 187.500, 29.500],
  ["M9", 187.500, 33.500],
  ["M9", 187.500, 37.500],
  ["M9", 187.500, 41.500],
  ["M9", 187.500, 45.500],
  ["M9", 187.500, 79.500],
  ["M9", 187.500, 83.500],
  ["M9", 187.500, 87.500],
  ["M9", 187.500, 91.500],
  ["M9", 187.500, 95.500],
  ["M9", 187.500, 129.500],
  ["M9", 187.500, 133.500],
  ["M9", 187.500, 137.500],
  ["M9", 187.500, 141.500],
  ["M9", 187.500, 145.500],
  ["M9", 237.500, 29.500],
  ["M9", 237.500, 33.500],
  ["M9", 237.500, 37.500],
  ["M9", 237.500, 41.500],
  ["M9", 237.500, 45.500],
  ["M9", 237.500, 79.500],
  ["M9", 237.500, 83.500],
  ["M9", 237.500, 87.500],
  ["M9", 237.500, 91.500],
  ["M9", 237.500, 95.500],
  ["M9", 237.500, 129.500],
  ["M9", 237.500, 133.500],
  ["M9", 237.500, 137.500],
  ["M9", 237.500, 141.500],
  ["M9", 237.500, 145.500],
  ["M9", 287.500, 29.500],
  ["M9", 287.500, 33.500],
  ["M9", 287.500, 37.500],
  ["M9", 287.500, 41.500],
  ["M9", 287.500, 45.500],
  ["M9", 287.500, 79.500],
  ["M9", 287.500, 83.500],
  ["M9", 287.500, 87.500],
  ["M9", 287.500, 91.500],
  ["M9", 287.500, 95.500],
  ["M9", 287.500, 129.500],
  ["M9", 287.500, 133.500],
  ["M9", 287.500, 137.500],
  ["M9", 287.500, 141.500],
  ["M9", 287.500, 145.500],
  ["M9", 337.500, 29.500],
  ["M9", 337.500, 33.500],
  ["M9", 337.500, 37.500],
  ["M9", 337.500, 41.500],
  ["M9", 337.500, 45.500],
  ["M9", 337.500, 79.500],
  ["M9", 337.500, 83.500],
  ["M9", 337.500, 87.500],
  ["M9", 337.500, 91.500],
  ["M9", 337.500, 95.500],
  ["M9", 337.500, 129.500],
  ["M9", 337.500, 133.500],
  ["M9", 337.500, 137.500],
  ["M9", 337.500, 141.500],
  ["M9", 337.500, 145.500]
]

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

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a top chain crosses to a later or an earlier shift phase, of the types that Auger-VPI specification, section 5.3, derives"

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
from   = ["u_cmd_crossing.gen_entry*"]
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

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_arburst[0]", "axi_arburst[1]", "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]",
          "axi_awburst[0]", "axi_awburst[1]", "axi_awsize[0]", "axi_awsize[1]", "axi_awsize[2]",
          "axi_wstrb[0]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]", "axi_wstrb[4]",
          "axi_wstrb[5]", "axi_wstrb[6]", "axi_wstrb[7]", "axi_wstrb[8]", "axi_wstrb[9]",
          "axi_wstrb[10]", "axi_wstrb[11]", "axi_wstrb[12]", "axi_wstrb[13]", "axi_wstrb[14]",
          "axi_wstrb[15]"]
reason = "every AXI4 burst is INCR of 16-byte beats with all bytes written"

[[allow]]
what   = "unread_input"
names  = ["axi_bid[2]", "axi_bid[3]", "axi_rid[2]", "axi_rid[3]", "axi_rlast",
          "reg_addr[0]", "reg_addr[1]"]
reason = "the four stream slots use IDs 0 to 3, each slot counts its R beats, and registers are word addressed"
