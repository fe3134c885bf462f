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

Attempt C: the decision and launch registers under their bits' pins
-------------------------------------------------------------------

Bit i of the write bus has its pin at the same offset along every bank's pin
edge, so the script now puts the decision and launch registers of bit i under
the middle column's pin of bit i, in two bands of twelve rows about the
spine's centre line (x = 172.4 um for bit 0 to 291.0 um for the last
descriptor bit). The input register still goes to the nearest point of its
strip. The map improved where B had packed the registers::

    Total wire overflow:   166916

    zone            gcells   over capacity   excess
    hub              48530        197           594   (B: 654 and 2652)
    spine, rest     127655        309          1877   (B: 550 and 3127)
    row 2 channel    19205         42           151
    elsewhere       561955        154          2590

.. image:: top_r5c_congestion.png
   :width: 480

Placed setup, though, fell to -312.0 ps and -721.7 ns. The worst paths are
the launch register to bank 0, and the report shows why::

    u_ingress/wr_data[182]$_DFF_P_/QN (SDFHx3_ASAP7_75t_SL)   72.2
    u_ingress/wire8814/Y (BUFx16f_ASAP7_75t_SL)               39.1
    u_ingress/wire8812/Y (BUFx16f_ASAP7_75t_SL)              211.7
    u_ingress/_2034_/Y (CKINVDCx8_ASAP7_75t_SL)               32.5
    wire5997/Y (BUFx16f_ASAP7_75t_SL)                         43.3
    wire5995/Y (BUFx16f_ASAP7_75t_SL)                         63.2
    u_bank0/wr_data[182] (pbm_bank)                          319.9   slew 962.1

The kit's flops have only QN, so each bit of the write bus leaves its launch
register through an inverter, and the script had moved the register but left
its inverter where the global placer had put it, towards the row 2 channel.
Each of the 552 nets therefore ran out to the inverter and back. The script
now puts each inverter beside its register (552 found on the scan stage's
database).

The last wire into a bank is also slow in every attempt (961 ps slew, 320 ps)
where it crosses a bank row, since no repeater can stand over a bank and the
placement estimate takes the whole span at the lower layers' resistance.

Attempt D: each output inverter beside its launch register
----------------------------------------------------------

With the 552 inverters beside their registers, ``repair_design`` took 25
minutes and resized 1,783 cells, and timing repair started from 2,004
violating endpoints (A of top_r4_route: 3,128; C: 6,158). Placed setup is the
best of any top run so far::

    worst slack max -73.1
    tns max -542.0          (top_r4_route A: -48.8 ns; C: -721.7 ns)
    final ... -73.127  -300.2  -536.5  45 | u_bank0/free_index[4]

Only 45 endpoints miss, and the write bus no longer leads the list. The row 2
channel is now nearly empty on the map (6 gcells over capacity), but the
hub's column is worse, and the total overflow rose::

    Total wire overflow:   202682

    zone            gcells   over capacity   excess
    hub              48530        522          1503
    spine, rest     127655        404          2158
    row 2 channel    19205          6            22
    elsewhere       561955        156          2649

.. image:: top_r5d_congestion.png
   :width: 480

The dark line now runs along the hub's north edge, which is the pin edge of
bank 4. Every write-bus net now starts in the hub, so all of them that go
north (to banks 3 to 7) cross that edge, where bank 4's own 1,100 data pins
are also reached, and where wires must climb to M6 and M7 to pass over the
bank. The next step is to split that demand, for example a launch register
copy for each bank row, so that the northern and southern buses start at
their own edges, or a wider hub at a lower density. No global route was run on
this placement.

What was not run
----------------

Neither placement of this record went on to the clock tree or global route,
so the placed figures are against the bank's budget views only. Attempt B's
debugger trace was taken on a copy of the run, and the zone counts come from
a short Python reading of the congestion map's CSV, which is not part of the
flow.
