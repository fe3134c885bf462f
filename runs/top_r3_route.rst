top_r3_route: the top with an 84 um spine
=========================================

Why the last global route stalled
---------------------------------

The global route of top_r2_route was stopped after 20 minutes in the router's
overflow iterations, so that run left no congestion map. We routed its clock
tree database again with the newer router (``global_route -use_cugr
-allow_congestion``), which finishes in 82 s, and dumped the GUI's routing
heat map (``make top-congestion`` now does both)::

    Stage 1: Pattern routing.
    Nets with overflow: 33855.
    Stage 3: Maze routing on sparsified graph.
    Nets with overflow: 50520.
    Total wire overflow:   227776

.. image:: top_r2_congestion.png
   :width: 480

Every gcell of the 54 um spine was at 70 to 100% of its tracks, worst in the
hub, and the row 2 channel was nearly as full. Over the banks, where the top
has M6 and M7, usage stayed below 20%. The bank's pins all face the spine or
the row 2 channel, so the write bus, the read returns and the ingress and
egress cells all run along the spine, about 1,800 wires across it on each side
of the hub. The spine had been sized from the hub's cells alone.

Two wire faults showed up in the same database. Synthesis had left one tie
cell and a buffer behind every constant bank input (the unused upper bits of
the link and descriptor words), each net crossing all eight banks. And the
write bus kept one driver per bit over about 1,000 um of wire with a 2.1 ns
slew at the far banks, because the bank's inputs carry no slew limit of their
own that ``repair_design`` would see.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - spine 54 to 84 um, hub density 0.55 to 0.45 (hub 153.4 x 83.2 um)
     - half the spine's horizontal tracks for its 1,800 bus wires
   * - channels rounded down to the grid (11.83 and 11.88 um)
     - they had rounded up to 12.26 and 12.42 um, over the 12 um limit
   * - synthesis buffers removed before placement, one tie cell per constant
       input (``repair_tie_fanout``)
     - 354 TIELO and 7 TIEHI cells now sit beside their pins
   * - ``repair_design -max_wire_length 150``
     - repeaters on every bus bit
   * - flow SDC: scan paths get nine cycles for setup
     - the bank-to-bank scan hops at the func period (-783 ps) took the
       placement repair's effort; sign-off times them in the shift mode
   * - placement density 0.60 to 0.45, hub 0.45 to 0.40 (hub 172.4 x
       83.2 um), second attempt only
     - the first attempt packed the hub's east end to 64% (966 um2 of cells
       in a 42 x 36 um box, 2,909 of them ``u_qm``), where the router's
       worst gcells were

Runs
----

Three top runs were made in this session, all against the bank of
bank_r4_route with THREADS=8. Attempt A is commit 92f2bac (placement density
0.60), attempt B is commit 684e08f, built in a worktree of its own, and
attempt C is the admission RTL of commit 194e26f on B's settings.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_r2_route
     - A
     - B
     - C
   * - synthesized cells
     - 47,261
     - 47,451
     - 47,451
     - 48,868
   * - placed setup WNS / TNS at SS (ps, ns)
     - -727 / -1,078
     - -77.9 / -38.0
     - -63.3 / -43.8
     - -76.4 / -45.3
   * - placed hold WNS at FF (ps)
     - +0.7
     - -0.4
     - 0.0
     - -0.3
   * - placement stage time (s)
     - 2,192
     - 2,279
     - 2,116
     - 3,120
   * - tap spread at SS / FF (ps)
     - 8.6 / 8.7
     - 8.1 / 12.7
     - 2.3 / 9.2
     - not run
   * - tree stage setup / hold (ps)
     - -249.7 / -29.8
     - +30.6 / -81.1
     - +39.0 / -80.5
     - not run
   * - congestion map, total wire overflow
     - 227,776
     - 188,787
     - 162,982
     - not run

The worst placed paths of A, B and C all run from the ingress write register
``u_ingress/wr_data`` to a bank's write data pins, against the budget view's
524 ps of setup at the bank::

    Startpoint: u_ingress/wr_data[424]$_DFF_P_
    Endpoint: u_bank2 (rising edge-triggered flip-flop clocked by core_clk)
                                -63.3   slack (VIOLATED)

With the routed bank's own views from the tree stage on, every setup path of A
and B meets timing on placement parasitics. The tree stage's hold misses
(-81 ps) are left to the route stage's repair. Inside the top, before repair,
the worst endpoint is still the queue manager's staging stall
(``u_qm/g_bank[0].u_mirror/stall``, -855 ps in B and -985 ps in C), which is
the pick path. Repair brings it inside the figures above.

.. image:: top_r3_congestion.png
   :width: 480

The map of B shows the spine mostly at 50 to 80% and the hub's hot corner
gone. What is left sits along the spine's north edge at bank 4's pins, at the
corner where the channel between columns 1 and 2 meets the spine, and in the
row 2 channel in front of banks 6 and 7.

Global route
------------

Neither global route finished. A was stopped after 14 overflow iterations in
35 minutes. B's route, with eight iterations per call and congestion allowed,
went through its eight iterations three times and more over 50 minutes without
reaching the repair steps, and was still running when this record was written.
The newer router routes B in 72 s, but with 170,200 of wire overflow and
-6,966 ps of setup from its detours, so it is no substitute. The top therefore
has no routed database, GDS, views, sign-off run or flat timing in this
session.

B's route was still in its overflow iterations when this record was written,
75 of them after 2 h 40 min, and it is stopped with the session.

One more floorplan was tried in a scratch worktree and is not committed: a
4 um hard placement blockage in front of every bank's pin edge, so that each
pin can turn onto M4 and M6 without meeting the hub's own wiring. Its repair
reached -67.6 ps, but the stage then stopped on 192 cells off their rows::

    [WARNING DPL-0004] Placed in rows check failed (192).
    [ERROR DPL-0033] detailed placement checks failed.

The strips cut the rows in front of the pins into pieces that the scan lockup
latches, the tie cells beside the pins and the tap keep-outs did not fit, so
the strips need rows cut to match, as the bank's channels have. Giving the
row 2 channel's traffic a path over banks 3 and 4 on M7 is the other open
item.

Not run: detailed route, ECO, GDS, views, sign-off and the flat checks of the
top. Attempt C was placed only.
