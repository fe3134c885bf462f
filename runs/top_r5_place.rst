top_r5_place: the ingress registers put in place by the placement script
=========================================================================

Regions do not hold the placement
---------------------------------

Attempt C of top_r4_route kept the ingress registers in their regions through
the scan stage, but its timing repair started from exactly the figures of the
run without regions. We counted the members of each region that lie outside
it in that run's legalized database (a short Tcl count, not kept)::

    region hub members 32807 outside 4093
    region column0_merge members 564 outside 58
    region column2_merge members 564 outside 53

So neither the global placer, whose log names only the top-level region, nor
the legalizer holds a cell to a plain region. The placement script now puts
the ingress registers in place itself, after global placement and before any
repair, and the floorplan adds the decision stage (``stage_*``) and both
ingress clock gates to the hub, where the latency table has edges 1 and 2.

Attempt A: every region member pulled into its region
-----------------------------------------------------

The script moved each region member that the global placer had left outside
to the nearest point inside (6,360 hub cells, all 513 input registers, 109
merge cells) and went straight on to repair. ``repair_design`` then ran for 50
minutes without a progress line, where it had taken under ten before, and we
stopped it.

Attempt B: the ingress registers alone, legalized before repair
---------------------------------------------------------------

Only ``u_ingress`` cells were moved (1,101 of them into the hub, 513 into the
input strip), and the legalizer ran before repair (largest move 18.4 um).
``repair_design`` took 43 minutes. A debugger on a second copy of the run
showed why: each slew repair that resizes a scan flop (``swapMaster``)
invalidates the parasitics of every net on that flop, and two of them are the
10,636-pin ``scan_en`` net and the 556-pin egress output clock, so each resize
rebuilt their Steiner trees. Attempt B resized 2,178 cells. This is a run-time
cost only, and the flow keeps it for now.

B's placement met its aim at the row 2 channel, but the 1,104 decision and
launch flops stood in a line along the hub's north edge, against the pins of
bank 4, and the congestion map (``make top-congestion``) showed two dark spots
at the hub's corners there::

    Total wire overflow:   174149        (top_r4_route A: 154907)

    zone            gcells   over capacity   excess
    hub              48530        654          2652
    spine, rest     127655        550          3127
    row 2 channel    19205         43           197   (A: 437 and 1519)
    elsewhere       561955        184          4164

Its placed setup was -192.3 ps and -246.4 ns. The worst path is inside the
queue manager (bank 5's free-index offer to bank 4's counter through the bank
choice, with 60 ps wire buffers between the offer units, which the global
placer spreads towards their banks), and the next are the launch register to
bank 0, whose last wire spans bank 3 to the row 2 channel with a 961 ps slew.
