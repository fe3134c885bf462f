top_r4_route: a 120 um spine, and the ingress registers out of the row 2 channel
================================================================================

What the 84 um spine ran out of
-------------------------------

The 84 um spine had been sized from the buses alone. To see what really
crosses it, we took every signal net of the top_r3_route C placement, with the
positions of its pins, and counted the nets whose pins lie on both sides of a
vertical cut (a short Tcl dump of the database and a Python count, run by hand
and not kept in the flow)::

    cut x (um)     60    120    180    240    270    300    360    420
    nets crossing 1,003  1,832  2,210  2,750  3,712  2,884  1,793    904
    of them banks   223    516    440    272    274    224    240    200

At x = 270 um, inside the queue manager, 3,438 of the 3,712 nets are the hub's
own. An 84 um spine has about 3,100 usable horizontal tracks there (M2 at half,
M4 and M6 in full, less the router's 25% adjustment), so the hub's own wiring
fills it before a single bus wire is counted. The spine now follows from the
worst cut at 85% of its tracks, which gives 118 um, 120.42 um on the row grid
(the derivation is in BIRR-PBM floorplan, section Spine). The die grows from
481.14 to 517.32 um in height.

Attempt A: the taller spine alone
---------------------------------

With the 120 um spine alone, the congestion map (``make top-congestion``, the
newer router on the placed database) improved only a little::

    Stage 3: Maze routing on sparsified graph.
    Nets with overflow: 37982.
    Total wire overflow:   154907

.. image:: top_r4a_congestion.png
   :width: 480

The spine was now mostly below its limit, but the row 2 channel, between
banks 3 and 4 below it and banks 6 and 7 above it, was the worst place on the
die. The channel is 11.88 um tall and holds only the pins of banks 6 and 7, yet
the placement had put 1,539 scan flops, 2,874 BUFx16f and 516 INVx4 cells into
it. The flops were all three 512-bit data stages of ingress: the input
register (``port_data``), the decision stage (``stage_data``) and the launch
register (``wr_data``). The launch register drives the write bus, whose nets
reach all eight banks, so every position inside the die gives the same wire
length for it. The placer followed the free space into the channel and pulled
the two stages before it along. From there the write bus ran east and west
along the channel, and about 900 nets crossed a cut of the channel that has
about 520 horizontal tracks. The same placement also put the input register,
which the specification puts at the west edge, some 250 um from its pins, and
the worst setup path (-79.1 ps at placement) was that launch register to
bank 0, 490 um away at the far corner.

Attempt B: the ingress registers placed by region
-------------------------------------------------

The floorplan now holds ``u_ingress/port_*`` in a 3.46 um region at the west
end of the spine, beside the ``in_*`` pins, and puts ``u_ingress/wr_*`` (the
launch register, 552 flops) into the hub at the spine's centre. The decision
stage between them stays free, and its nets pull it along the spine.

The placement came out identical to attempt A, to the last figure (-79.1 ps
and -48.8 ns, ``port_data`` still at a median of x = 317 um, y = 380 um).
The floorplan log had found the cells::

    floorplan: hub 44127 cells, 6028 um2, region 126.576 x 119.340 um at x 174.372
    floorplan: ingress input registers, 513 cells, 150 um2, region 3.456 um wide

but the scan stage replaces every flop with its scan twin as a new instance,
and the new instance joined no region. A count of each region's members in the
databases before and after the scan stage showed it::

    after floorplan   hub 44127 insts   ingress_input 513 insts
    after scan        hub 35160 insts   ingress_input   0 insts

So no flop of the top has been inside a region in any run so far, the hub's
8,967 flops included. The scan stage now adds each twin to its flop's region,
and the same count after the fixed stage gives hub 44,127 cells with 8,967
scan flops and ingress_input 513 with 513.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_r3_route C (84 um)
     - A (120 um)
     - B (ingress regions, lost at scan)
   * - die (um)
     - 476.50 x 481.14
     - 476.50 x 517.32
     - 476.50 x 517.32
   * - hub region (um)
     - 172.4 x 83.2
     - 123.1 x 119.3
     - 126.6 x 119.3
   * - placed setup at SS, worst (ps)
     - -76.4
     - -79.1
     - -79.1
   * - placed setup at SS, total (ns)
     - -45.3
     - -48.8
     - -48.8
   * - congestion map, total wire overflow
     - not mapped (162,982 for top_r3_route B)
     - 154,907
     - same placement as A

Attempt A's placement also went through the clock tree stage in a scratch
folder, against the routed bank's views of bank_r4_route. There setup was
+125.4 ps and hold -50.2 ps, the H-tree's tap spread 10.9 ps at SS and 5.5 ps
at FF, and the top's registers arrived at 449.7 to 517.0 ps against the
banks' mean of 478.5 ps. Its global route was stopped in its second round of
overflow iterations, once the row 2 channel had been found to be the cause.
The placed setup figures are against the bank's budget views (the bank's
full 500 ps input budget), which is why the same paths meet setup at the tree
stage.

What was not run
----------------

Attempt C, the placement with the regions held through the scan stage, was
started at the end of the session and had not finished when this record was
written, so the effect of the two regions on the row 2 channel and on the
launch register's paths has not been measured. Its timing repair started from
exactly attempt A's figures (-1,020.679 ps and -810,702.8 ps over 3,128
endpoints), and its global placement log, like every earlier one, names only
the top-level region::

    [INFO GPL-0032] ---- Initialize Region: Top-level

So the global placer does not appear to read these regions at all, and the
hub's cells may have reached the hub only through legalization. Until that is
settled, the regions cannot be taken as a fix. The next step is to check where
C places ``port_data`` and ``wr_data``, and if they have not moved, to bound
them by another means, for example a placement blockage over the row 2
channel.

No global route of this floorplan has finished, so there is still no routed
top, GDS, sign-off run or flat timing. The cut counts above come from a
one-off script that is not part of the flow. The bank's second ECO pass was
rerun in this session and stopped before the end of its detailed route (see
bank_r4_route).
