top_r6_route: the first global route with repair, and the merge registers spread
================================================================================

The tree stage on placement D
-----------------------------

Placement D of top_r5_place went through the tree stage against the routed
bank's views. The H-tree script stopped on its own check in the first try::

    htree: round 3, tap arrivals at SS 254.9 to 263.1 ps, spread 8.2 ps, pads 3 5 3 1 3
    clock_group0_238_pad3 and clock_group0_238 on M7 at 237.816 187.153 237.87 187.207
    Error: cts_top.tcl, 77 htree: 3 shorts or spacing faults in the drawn tree

The launch register bands now fill the rows where the spine group's pad
block used to stand, so the block was pushed east until its last buffer's
input pin lay under the group's own riser on M7. The block placer checked a
pin's M6 link against the other nets' tracks but not its VIA67 against their
M7 risers. It now does, and the tree was drawn clean::

    htree: round 3, tap arrivals at SS 254.9 to 264.6 ps, spread 9.7 ps, pads 3 5 3 1 3
    htree: 34 buffers, 848 shapes, no shorts or spacing faults against the supplies or each other
    cts: round 3, top registers 440.4 to 523.2 ps, mean 484.1, target 484.2, 10 pads
    worst slack max 125.9
    worst slack min -43.2

The tap spread is 9.7 ps at SS and 9.0 ps at FF.

Global route on placement D
---------------------------

The first global route never left its overflow loop. After each round of eight
iterations the router dropped the wide-spacing rule of a few clock nets
(``GRT-0273 Disabled NDR (to reduce congestion)``, 61 and then 25 nets) and
began the round again, about ten minutes each, and the tree builder had given
804 clock root nets that rule. We stopped it after three rounds. The global
route script now takes the rule off every clock net first (the H-tree is drawn
and keeps its own spacing), and the route ended after one round::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2504379        709647           28.34%             8 /  1 / 5308
    M4             2374022        786947           33.15%             8 /  0 / 4778
    M6             2859144        499098           17.46%             8 /  1 / 6435
    Total         17327502       4231879           24.42%            27 / 19 / 18277
    [INFO GRT-0303] Global routing runtime = 00:21:06
    worst slack max -609.1
    worst slack min -151.6

Nearly all of the overflow is horizontal and sits in two places, which we
found by summing the congestion report's overflow over 20 um squares (a short
Python count, not kept). The larger is the hub's north-east corner (x 280 to
320 um, y 200 to 260 um), where the nets named most often are the queue
manager's sub-list registers, the hub merge, the middle column's merge and the
column returns. The other is the west edge beside the ``in_tdata`` pins
(x 0 to 20 um, y 220 to 260 um).

The stage's repair then ran for about two and a half hours: ``repair_design`` inserted
1,650 buffers on 928 nets, and setup repair took the worst slack from -510.5
to -399.2 ps (2,379 endpoints) before it stopped with RSZ-0062. Hold repair
began at -167.2 ps over 2,220 endpoints, most of them scan inputs in the queue
manager, and had not ended when we stopped the stage for placement E. No
database of this stage was saved.

Placement E: the merge registers spread over the spine
------------------------------------------------------

The global placer had put the merge registers and their OR gates in one band
along the spine's north edge, so the column returns coming into the hub and
the merged bus going on to the east edge shared the top 12 um of the spine.
The placement script now puts the merge register of bit i under the middle
column's read pin of bit i, at one of eighteen heights 5.4 um apart over the
spine (clear of the launch bands), with the OR gates of the hub merge and of
the middle column beside it::

    place: 552 merge registers under the middle column's read pins, at 18 heights
    final ... -15.463  -683.3  -1523.1  191 | u_bank6/wr_index[4]

This placement was made in a scratch build folder from the committed scripts
and copied into the build, since the stage hashes do not depend on the folder.

===============================  =================  =================
figure                           D                  E
===============================  =================  =================
placed setup (bank budget views) -73.1 ps, -0.54 ns -15.5 ps, -1.52 ns
tree stage setup, hold           +125.9, -43.2 ps   +128.0, -50.0 ps
tap spread SS, FF                9.7, 9.0 ps        10.9, 12.3 ps
top registers (bank mean)        440.4 to 523.2     454.9 to 544.2
                                 (484.2) ps         (495.4) ps
congestion map, hub gcells over  522                301
global route overflow, 8 iter.   18,277             9,800
global route setup, hold         -609.1, -151.6 ps  -509.5, -151.7 ps
===============================  =================  =================

.. image:: top_r6e_congestion.png
   :width: 480

The dark line along the hub's north edge is gone. E's global route was a
measuring run in the scratch folder (the stage script's route without the
repair that follows it). Its overflow is still in the same two places, summed
as before: 4,977 at the hub's north-east corner and 3,579 at the west edge.
The next steps are the ``in_*`` pins, which stand on M6 alone in about 70 um
of the west edge and could use M4 too over the spine's full height, and the
queue manager's sub-list registers at the hub's east end.

What was not run
----------------

No top database has been routed in detail. By the rules of this flow, detailed
routing waits for a global route without overflow and with timing nearly met,
and neither holds yet. The hold misses at global route (-151.7 ps) come mostly
from scan inputs between registers of the top's own tree, whose arrivals
spread over 89 ps; that spread, and the cost of hold repair in the crowded
hub, is open. The stage's full repair on placement E was started in the build
folder at the end of this record and its figures are not here. A global route
of placement D with forty overflow iterations, to see whether more iterations
alone clear the overflow, was also still running.
