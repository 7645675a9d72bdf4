# ------------------------------------------------------------------
# vpi_partition_north_shift.toml: south-arm partition, shift workload
# ------------------------------------------------------------------
include = "signoff/vpi_partition_north.toml"

# The window is the bench's shift window, in which every chain shifts random
# data. The banks' clock and enables still toggle in shift, so their Liberty
# power counts as well as the 0.1 mW each that macro_mw adds. The partition
# has one clock pin, which the bench runs at the core period outside the
# window and through its phase gate at 5 ns inside it. Sign-off holds the
# run's core period to the mode's, so the run is judged under the functional
# constraints. The bench fails at a core period of 5 ns.
[power]
mode     = "func"
workload = "test=shift_power"
from_ns  = "shift_window_start_ns"
to_ns    = "shift_window_end_ns"
macro_mw.fakeram_256x128 = 0.1
