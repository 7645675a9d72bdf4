..
   ==========================================================================
   cell_count.rst: cells by kind at every level, causes and the chain fix
   ==========================================================================

==================
Cell count by kind
==================

1. Census
=========

The routed levels built at commit 6bb2904 hold 42,294 (north), 41,651
(east) and 69,037 (top) placed cells, about 237,000 for the block against
the plan's 120,000. The census (``scripts/cell_census.py`` on each level's
``final.def`` and ``synth.v``) sorts them by kind as in the table below,
with fillers, decaps, taps, endcaps and macros left out of the placed
cells.

=================  ==============  ==============  ==============
Kind               North           East            Top
=================  ==============  ==============  ==============
synthesized logic  13,825          13,603          25,729
scan flops         10,565          10,565          14,473
tie cells          1               1               459
port buffers       1,414           1,410           3,592
clock tree         900             655             882
delay strings      0               0               86
lockup latches     0               0               3
design repair      35              21              12,405
setup repair       3,821           3,630           7,785
hold repair        11,733          11,766          3,623
placed cells       42,294          41,651          69,037
placed area (um2)  6,951           6,924           10,544
=================  ==============  ==============  ==============

Hold repair is 28% of each partition, and design repair 18% of the top.
These two are traced below. Setup repair (9% of a partition, 11% of the
top) was not traced.

2. Causes
=========

2.1 Partition hold buffers
--------------------------

The census follows each hold buffer to the pins it feeds. In the north
partition 8,161 of the 11,733 feed scan inputs (SI), 2,567 delay ports
into their registers, 562 feed other logic, 181 feed flop D pins and 175
the bank inputs. The east partition is alike (8,467 on SI, 2,377 on ports).
The repair after the tree found 7,709 endpoints of north under its hold
margin and stopped at its buffer limit, and the repair after global routing
added 5,229 more:

::

   [INFO RSZ-0046] Found 7709 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6507 hold buffers.

The chains are stitched by location after the first global placement, long
before the tree exists. Of the 10,557 links of north, 8,550 joined flops on
two different leaf nets once the tree was built. In the routed netlist the
links between leaves carry 8,209 hold buffers, and the 1,930 links inside
one leaf carry one. The tree keeps its leaves within 40 ps of each
other. In the paths read on the tree-stage database at FF, the launching
flop sat behind a landing buffer's clock gate at about 197 ps and the
capturing flop on the ungated tree at about 231 ps:

::

   197.19 ^ ...g_port_landing[1].u_landing.g_entry[1].stored[63]$_DFF_P_/CLK
   238.63 v ...stored[63]$_DFF_P_/QN
   255.15 v hold10846/Y (BUFx2_ASAP7_75t_R)
   231.04 ^ ...u_input_port.chunk_complete$_DFFE_PP_/CLK
     8.00   clock uncertainty
   -16.64   clock reconvergence pessimism
     8.02   library hold time
   230.43   data required time
    24.75   slack (MET)

Without its buffer the link meets hold by about 8 ps, below the flow's hold
margin of 15 ps, so each such link takes a buffer and the worst take two or
three.

The 2,567 port buffers come from the constraints. Every input from the arm
or the fabric has a minimum delay of 0 from the mean clock arrival, which
the SDC finds at a landing buffer's register (198 ps at FF), while the port
registers are clocked about 35 ps later (``feed_data[5]`` into
``beat_data[5]`` at 233 ps, ``desc_data[3]`` into ``held[3]`` at 234 ps).
Both paths read carry about 57 ps of hold buffers at FF, three BUFx4 on
the first and five BUFx2 on the second.

2.2 Top's own logic
-------------------

The plan's 16,000 cells for the top included its 3,096 band buffers. The top
synthesizes to 40,453 cells at the RTL freeze, 14,491 of them flops, and
8,096 of those flops are bits of registers 128 bits wide or wider. A run
with the units' hierarchy kept (41,611 cells) gives the memory stream
engine 12,013 cells, the dispatcher 6,669, the recurrence engine 5,904, the
crossbar 5,838, the four drain receivers 7,431 and the command crossing
1,574. The specification's estimate is corrected to about 41,000
(*Auger-VPI specification*, section 1.2).

2.3 Top's design repair
-----------------------

Nearly all of the top's 12,405 design-repair buffers are added by the
repair after global routing, which buffered 11,068 nets while it counted
only 293 slew violations and 1,173 wires over the length limit. Traced from
their drivers, about 5,100 sit on the nets to and from the partitions
(3,129 on the drain buses, 1,188 and 1,102 of them for the far partitions
u_partition1 and u_partition3, and 1,126 on the feed buses), about 850 on
the scan_enable tree, and about 6,400 on nets between the top's own cells.
The router also reported some 10,700 nets into or over the partitions that
it holds to sharper edges, a rule of its own that no sign-off limit sets.
That rule is the likely cause of most of the buffered nets that had no
violation, which was not tested. The arm buses need their
repeaters, since the far partitions' pins lie about 250 um from the bend.
The repeaters on the top's own nets were not traced further.

3. Fix
======

Each partition chain is now reordered once the tree is built
(``flow/common/scan_order.tcl``, called from the tree hook before timing
repair). The chain keeps its flops, its first and last flop and so its
ports and buffers. Its inner flops are grouped by the leaf net on their
clock pin, the groups follow the mean old place of their flops, and each
group keeps the old order inside. SI nets that lose their loads are removed
with the buffers that only drove them, and the chain is traced again and
must match the new order or the step fails. The runs were
``make BUILD=/var/cache/auger-vpi/h-census/exp final-LEVEL views-LEVEL`` at
commit 51991ec:

::

   [INFO FLW-0963] Scan links between clock leaves: 8550 before and 1316 after.
   [INFO RSZ-0046] Found 1545 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3565 hold buffers.

The results against the layouts of commit 6bb2904 are listed in the table
below. Slack is the routed report's, functional mode, setup at SS and hold
at FF.

=========================  ==============  ==============  ==============  ==============
Figure                     North before    North after     East before     East after
=========================  ==============  ==============  ==============  ==============
scan links between leaves  8,550           1,316           8,415           1,186
hold buffers               11,733          4,425           11,766          4,292
of which on SI             8,161           942             8,467           1,014
of which on ports          2,567           2,562           2,377           2,360
setup repair               3,821           4,177           3,630           4,372
placed cells               42,294          35,329          41,651          34,793
placed area (um2)          6,951           6,349           6,924           6,320
setup WNS, SS (ps)         +27.0           +28.5           +36.2           +28.9
hold WNS, FF (ps)          +10.4           +15.1           +8.2            +10.1
=========================  ==============  ==============  ==============  ==============

Each partition loses about 7,000 cells (16%) and 600 um2 of cells, and the
block falls from about 237,000 to 209,281 placed cells with the top as it
was. Setup repair adds 350 to 750 cells, and the east variant's setup slack
falls by 7 ps but stays met. The hold slack of the scan modes at FF rose
from +10.4 to +14.1 ps (north) and from +6.7 to +8.6 ps (east).

4. Checks and open items
========================

Sign-off's slack, electrical and clocks checks passed on both new layouts
(``signoff run`` with ``--only slack,electrical,clocks`` on copies of the
variants' configurations that point to the new build). Sign-off's worst
slack is +42.0 ps setup and +14.5 ps hold on north, and +39.7 ps and
+11.0 ps on east. The netlist shift, BIST and unknown-output checks
(``tools/netlist.mk``) passed on both netlists, the shift with every chain
at its old length.

The whole sign-off runs and flat timing of the top on the new partitions
were not run, and the top was not rebuilt on them. Its count above is that
of the layout at 6bb2904.

The port-input hold buffers (about 2,500 a partition) and the top's design
repair on its own nets are left as they are. The first needs the port
registers clocked nearer the mean arrival, or a minimum input delay that
the top's registers and arm wires justify, and the second a change to the
router's repair settings for the top.
