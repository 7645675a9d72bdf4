..
   ==========================================================================
   partition_shift_ir.rst: partition power and IR drop in scan shift
   ==========================================================================

=====================================
Partition IR drop in scan shift
=====================================

1. Run
======

The second IR workload has every chain shifting random data with the
scratchpad banks idle. Sign-off's power check takes one workload per
configuration, so each partition has a second configuration
(``signoff/vpi_partition_north_shift.toml`` and
``signoff/vpi_partition_east_shift.toml``). It includes the partition's own
configuration and adds a ``[power]`` table in mode shift, with the bench run
``+test=shift_power``, the window from ``shift_window_start_ns`` to
``shift_window_end_ns`` and 0.1 mW on each bank. The runs were made on the
routed partitions of north route 5 and east route 4 in the table of runs::

    signoff run signoff/vpi_partition_north_shift.toml --only power,ir --out build/ir/north_shift -j 3
    signoff run signoff/vpi_partition_east_shift.toml --only power,ir --out build/ir/east_shift -j 3

Both ended in SIGNOFF PARTIAL with power and ir passed. The window is
2,000 ns (400 shift cycles). Sign-off annotated 100% of the pins and found
clk_shift at 5.0 ns, as the shift constraints give it, while clk_core has no
activity inside the window.

2. Results
==========

The figures of both workloads are listed in the table below. The drop is
the static drop at the workload's power, against the partition's share of
0.6% in the specification's IR budget.

=====================  ==========  ==========  ==========  ==========
Figure                 north       north       east        east
                       workload    shift       workload    shift
=====================  ==========  ==========  ==========  ==========
power_mw               11.61       14.23       11.56       13.95
macro_power_mw         6.36        1.54        6.37        1.54
clock_power_mw         1.32        1.94        1.29        1.88
drop VDD (%)           0.126       0.058       0.227       0.100
drop VSS (%)           0.126       0.056       0.297       0.089
=====================  ==========  ==========  ==========  ==========

The shift workload takes more power than the functional one but gives
about half its drop. The functional drop peaks at the leaf buffers of the
1.125 GHz clk_core tree, whereas in shift the power is spread over all
10,565 flip-flops and their logic at 200 MHz.

3. Caveats
==========

The banks are not idle in shift. Their clock follows clk_shift and their
ce_in and we_in come from scanned registers, so the shift toggles them
(ce_in at 1e8 to 2e8 transitions per second). Their Liberty power (0.67 mW per
bank) is therefore counted in addition to the 0.1 mW each, and the macro
figure is an estimate from a typical-only model. Holding the macro enables
low while test_mode is high would make the banks idle as the requirement
assumes.

The window covers 400 of the 1,320 cycles needed to fill a chain, so random
data reaches only the first 400 flip-flops of each chain. The chains link
QN to SI, so the reset state shifts as an alternating pattern, and 73% of
the flip-flops toggle in every shift cycle (mean 1.85e8 transitions per
second against 1e8 for random data). The flip-flop switching is therefore
above that of random data, and the figures above are on the safe side.

The top has no routed database, so its share of the shift drop (1.8%) is
not checked yet.
