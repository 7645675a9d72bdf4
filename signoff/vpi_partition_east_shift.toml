# ------------------------------------------------------------------
# vpi_partition_east_shift.toml: west-arm partition, shift workload
# ------------------------------------------------------------------
include = "signoff/vpi_partition_east.toml"

# The window is the bench's shift window, in which every chain shifts random
# data. The banks' clock and enables still toggle in shift, so their Liberty
# power counts as well as the 0.1 mW each that macro_mw adds.
[power]
mode     = "shift"
workload = "test=shift_power"
from_ns  = "shift_window_start_ns"
to_ns    = "shift_window_end_ns"
macro_mw.fakeram_256x128 = 0.1
