# ------------------------------------------------------------------
# vpi_top_shift.toml: shared top, shift workload
# ------------------------------------------------------------------
include = "signoff/vpi_top.toml"

# The window is the bench's shift window, in which every chain shifts random
# data. Each partition counts with the power of its own shift-workload run,
# and each buffer macro with 0.1 mW on top of its Liberty power, since the
# macros' clocks still toggle in shift.
[power]
mode     = "shift"
workload = "test=shift_power"
from_ns  = "shift_window_start_ns"
to_ns    = "shift_window_end_ns"
macro_mw.fakeregfile_128x64  = 0.1
macro_mw.vpi_partition_north = 14.23
macro_mw.vpi_partition_east  = 13.95
