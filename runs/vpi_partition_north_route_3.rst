..
   ==========================================================================
   vpi_partition_north_route_3.rst: north partition as handed to the top
   ==========================================================================

==========================================
vpi_partition_north: route 3 and sign-off
==========================================

Route 3 is the north partition built by the flow as it now stands, with
the fixes of ``vpi_partition_north_route_1.rst``, the reserve of
``vpi_partition_global_route.rst`` and the router's repair after the
detailed route. It was signed off as a whole with ``--record``, which
wrote ``runs/signoff.csv``. The run took 13 minutes and 20 seconds, and
the flow from synthesis to the views 1 minute and 48 seconds on eight
threads.

Every layout and timing check passed its items: placement, macros, grid,
routing, antenna, power, IR drop, DRC, LVS, corners, parasitics, slack,
clocks, electrical, sdc, constrained and exceptions. They still show as
failed because the pending rows that covered them fail while nothing under
them fails. What fails in its own right comes from the RTL and the
testbench:

- In bench, coverage and mutants the run ``test=bist`` stops with
  ``BIST_STATUS read 1 after the BIST_CTRL write shows 0x00010000, bit 17
  clear while streams wait``.
- In gatesim, from random start states (seeds 1 and 3, and every start
  for ``test=bist`` and ``test=shift_power``), an assertion of
  ``vpi_gated_fifo`` reports an overflow in
  ``u_partition2.u_partition.u_feed_receiver.g_port_landing[1].u_landing``,
  which the bench runs as RTL, with the synthesized and the final netlist
  alike.
- Structure finds seven unread inputs, ``desc_data[57]`` to
  ``desc_data[63]``.

The BIST status fault was fixed in the RTL while this run went on, and the
east variant's run that followed passed the bench.

The slack of each mode and corner, from the sign-off report, is given in
the table below.

========  ==========  ==========  ==========  ==========  ==========  ==========
Mode      Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
          (ps)        (ps)        (ps)        (ps)        (ps)        (ps)
========  ==========  ==========  ==========  ==========  ==========  ==========
func      +31.5       +28.9       +134.8      +18.4       +182.8      +9.9
shift     +2,087.6    +28.9       +2,183.7    +18.4       +2,235.4    +9.9
capture   +390.0      +28.9       +494.0      +18.4       +542.4      +9.9
========  ==========  ==========  ==========  ==========  ==========  ==========

The other main figures are listed in the table below. The routed report of
the flow read +35.4 ps of setup at SS and +10.2 ps of hold at FF for the
same database.

=====================================  ===========
Figure                                 Route 3
=====================================  ===========
TNS, every mode and corner (ps)        0
clock latency (ps)                     418
clock skew (ps)                        31.4
port skew (ps)                         20.9
largest clock slew (ps)                27.0
static drop (%)                        0.17
power, workload (mW)                   11.9
cell area (um2)                        7,894
utilization (%)                        71.3
router and DRC violations              0
gcell edges over adjusted capacity     1
=====================================  ===========

The one gcell edge over the adjusted capacity is the open item of
``vpi_partition_global_route.rst``. Paths that touch a bank, the IR drop
and the power rest on the banks' typical-only views and estimated power,
and are estimates.
