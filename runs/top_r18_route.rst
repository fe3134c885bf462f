top_r18_route: ingress bands held during global placement, cloned tail gates
=============================================================================

This run lays out the top again on the RTL of 0d139fa, over the banks of
bank_r9_route, with two changes from top_r17_route (7840a0e):

- the ingress decision and launch registers, with their output inverters and
  clock gates (1,658 cells), are put in their bands under the middle column's
  pins before global placement and held there while it runs;
- the tree stage clones each tail gate, one ``ICGx1`` for every group of its
  registers within 20 um, at the group's centre, and the tail gates' local
  buffers are gone.

top_r17_route's detailed route left all 241 of its violations where the bands
crossed the middle of the sub-list store, and its extracted route put the
tail registers up to 743 ps at SS, behind ``ICGx3`` gates that drove 53 fF at
296 ps of slew to their local buffers. The build ran ``make top-eco
THREADS=12`` in a worktree at 7840a0e, from placement on (synthesis,
floorplan, power grid and scan were unchanged).

Stages
------

::

    stage                  time      setup WNS / TNS        hold      notes
    placement (3_place)    3,498 s   -21.7 ps / -2.16 ns    -0.2 ps   area 151,105 um2 (62%)
    tree, ICGx1 copies     2,520 s   -36.8 ps / -0.75 ns    0.0 ps    3,894 hold buffers; taps 286.9-291.5 ps at SS
    tree (4_cts)           2,393 s   -36.8 ps / -0.75 ns    0.0 ps    ICGx3 copies; 3,893 hold buffers; taps 286.9-291.5 ps at SS

Placement is 7.5 ps worse than top_r17_route's (-14.2 ps, -1.54 ns), with
the worst path now into ``u_egress/merge_data[324]``. The tree stage made
650 tail gates for the 160 sub-lists, and its far-register step added no
local clock buffer (three on two nets in top_r17_route), although the tail
registers' clock slew was high (below). Its centre root's 6,334 registers came to 471.3 to 582.8 ps
on that estimate against a target of 514.4 ps. Setup at the tree stage is
21.3 ps worse than top_r17_route's (-15.5 ps), the worst path into
``u_qm/read_bank[6]``, and the hold repair placed 3,894 buffers against
2,721.

Density at placement
~~~~~~~~~~~~~~~~~~~~

Cell area in 10 um bins (a scratch read of ``3_place.odb``, standard cells
only), top_r17_route / top_r18_route, in the rows where the bands cross the
store:

::

    y \ x (um)   200    220    240    250    260    270    280
    190-200     65/50  61/51  66/49  66/53  68/48  67/51  64/57
    180-190     51/39  47/36  49/40  57/39  53/41  55/43  53/50

No bin that holds more than 20 um2 of the store is over 60% (four in
top_r17_route, up to 67.7%), and the fullest such bin is at 52.3%.

Congestion at placement
~~~~~~~~~~~~~~~~~~~~~~~

.. image:: top_r18_congestion.png
   :width: 360

``make top-congestion`` on ``3_place.odb`` (a CUGR global route for the map
only, at two threads). Against ``top_r17_congestion.png``, the dark bins in
the middle of the hub, where the bands crossed the store, are mostly gone.
The CUGR route itself is not the flow's global route, and its overflow
figures are not comparable with the stage's.

Tail gates' copies
~~~~~~~~~~~~~~~~~~

A scratch read of the first tree stage's database (placement estimate and
the H-tree's SPEF, SS, late) put the tail registers where they belong, but
not their slew:

::

    registers             clock arrival (ps)                    clock slew (ps)
    tail, 1,760           475.4 to 550.0, median 513.8          12.6 to 161.6, median 73.2, 961 over 70
    other top, 8,492      469.1 to 587.0, median 509.5          at most 70, one over 60

The tree stage again with ``ICGx3`` copies (65c7acc), read the same way:

::

    registers             clock arrival (ps)                    clock slew (ps)
    tail, 1,760           480.5 to 522.8, median 497.5          10.1 to 58.6, median 29.5
    other top, 8,492      469.1 to 587.4, median 509.5          at most 62.3, one over 60

Setup, hold and the taps at the tree stage came out as with the ``ICGx1``
copies.

An ``ICGx1`` is too weak for its two or three registers and their wire, so
the copies are ``ICGx3`` now (65c7acc), and the run was stopped in its global
route and started again from the tree stage. The global route figures below
are of that first attempt, which did not finish.

Global route
~~~~~~~~~~~~

The stopped global route's first route reads an overflow of 97 (M6 62, M4 24, M2 11)
against top_r17_route's 1,267, and before repair setup -162.8 ps and hold
-20.9 ps (top_r17_route -123.5 ps and -72.4 ps):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             2779737        400476           14.41%             3 /  0 / 62
   Total         16832400       3862148           22.94%             6 /  0 / 97
   [INFO GRT-0303] Global routing runtime = 00:11:03

The global route after the tree stage with ``ICGx3`` copies read the same
first-route overflow of 97 (max 5 horizontal, 1 vertical), and setup
-169.4 ps and hold -32.3 ps before its repair. ``make top-eco THREADS=12``
at 80e6c44 then ran the stages below from the global route on.

::

    stage                  time      setup WNS / TNS        hold      notes
    global route (5_1)     5,065 s   +0.6 ps / 0.0 ns       +5.0 ps   first route overflow 97; after the first repair round -30.8 ps, +1.7 ps
    detailed route (5_2)   5,081 s                                    0 violations after iteration 7 (40,381 after iteration 0)
    extraction (5_3)          93 s
    threshold ECO (5_3)      143 s   -55.8 ps / -0.87 ns    -6.9 ps   on the extracted route; before it -72.3 ps / -5.85 ns, -6.9 ps

The global route's figures are on its own estimate (``5_1_groute.rpt``). Its
last incremental route ends with 97 overflows (M6 52, M4 25, M2 19, M7 1),
4 slew pins (worst 534.3 ps on ``u_column1_merge/wire13854/A``).

Detailed route
~~~~~~~~~~~~~~

The route met the deck's rules in the router's own check after eight
iterations (0 to 7) of the twelve it may run, and ``check_antennas`` found no
net or pin violation (``5_2_droute.rpt``). The counts after each iteration:

::

    iteration   0       1       2      3     4    5    6    7
    violations  40,381  11,132  9,564  515   73   35   35   0

top_r17_route's route still held 241 violations after 13 iterations, all
where the bands crossed the sub-list store.

Threshold ECO
~~~~~~~~~~~~~

On the extracted route (``5_3_eco.rpt``) setup read -72.3 ps (TNS -5.85 ns,
302 endpoints) and hold -6.9 ps (393 endpoints) before the ECO. The tap trim
swapped one tree cell and brought the tap spread at SS from 7.3 to 4.0 ps,
with the banks' taps at 293.7 to 297.7 ps at SS and 187.3 to 203.5 ps at FF.
Six setup rounds put 994 cells on a faster threshold and one hold round 347
on a slower one, with no cell added or moved and no wire changed:

::

    after: setup -55.8 ps (TNS -0.87 ns, 45 endpoints), hold -6.9 ps (51 endpoints)
    SL cells 4,494 of 76,135 (limit 18,272)
    353 pins over the 320 ps slew limit at SS, worst 502.6 ps on wire18182/A

The slew pins are on long wires' repeaters, and the route ECO repairs them.

Route ECO
~~~~~~~~~

``make top-eco-route THREADS=12`` at fad8b20, which keeps the H-tree nets
special nets while the detailed router runs, took 4,541 s. On the estimate
of the rerouted nets (``5_4_eco_route.rpt``):

::

    before: setup -55.8 ps (TNS -0.87 ns, 45 endpoints), hold -8.4 ps (401 endpoints), 353 pins over the slew limit
    after sizing and buffers: setup -9.7 ps (TNS -0.01 ns, 1 endpoints), hold 8.0 ps (0 endpoints), 108 pins over the slew limit
    eco: 2555 nets routed again (2439 changed, 116 stitched on the grid inside a pin)
    eco: 0 H-tree nets with changed wires
    eco: 0 routing violations left

The repair added 114 slew buffers, 31 setup buffers and 133 hold buffers and
resized 208 cells. The four scan lockup latches moved to free clock leaves
and no local clock buffer was needed. The detailed route ran through
iteration 1, where top_r17_route's stopped with DRT-1231, and met the
router's own check after iteration 7:

::

    iteration   0       1      2      3    4   5  6  7
    violations  15,550  2,256  1,386  157  20  8  5  0

Final
~~~~~

``make top-final`` (finish 249 s, stream 22 s) wrote ``6_final.gds``. Its
report on the extracted final (``6_final.rpt``) reads setup -205.9 ps at SS
(TNS -3.87 ns) and hold +5.4 ps, against -9.7 ps on the route ECO's
estimate. The same report gives ``core_clk`` a setup skew of 420.3 ps, from
652.5 ps at ``u_qm/wr_valid[7]`` to 256.9 ps at ``u_bank7/core_clk``.

The worst path, read with ``report_checks`` on the final and its SPEF, runs
from ``u_qm/u_lists/later_sublist_hit[2]`` to ``u_qm/u_lists/later_tail[1]``.
Its launch clock is 534.6 ps and its capture clock 476.8 ps at SS. 387.4 ps
of it is the stage from ``u_qm/u_lists/load_slew26994`` (a BUFx16f driving
66.5 fF) to ``u_qm/u_lists/_16465_``. That buffer's net, ``net26992``, has
its 18 pins between y = 202.5 and 221.4 um, and its routed wire runs down to
y = 133.6 um, about 70 um south of the lowest pin and back. The route ECO
routed that net again. The cause of the detour, in the ECO's global route or
its detailed route, has not been read.

Sign-off readings
~~~~~~~~~~~~~~~~~

``signoff run signoff/pbm_top.toml --only slack,clocks,electrical,power
--out build/signoff/top_r18_timing -j 4`` on that final:

::

    OPEN  slack        35 of 36 items passed, 518 s
            fail setup/func/SS: -0.20592 ns, u_qm/u_lists/later_sublist_hit[2]$_DFF_P_/QN to u_qm/u_lists/later_tail[1]$_DFF_P_/D; 54 of 26474 endpoints miss, by 3.858 ns in all
    OPEN  electrical   7 of 13 items passed, 517 s
            fail slew/func/SS: 202 pins over; worst u_qm/u_lists/_15408_/B2 0.6896 ns (at most 0.32)
            fail slew/func/TT: 153 pins over; fail slew/func/FF: 137 pins over (shift the same)
    PASS  power        4 of 4 items passed, 580 s

Every hold item passes, at every corner and in both modes.

A full ``signoff run signoff/pbm_top.toml -j 8`` then ran on a copy of the
same final, from a worktree of the project at 5dbff3b outside the checkout
(so its lock check had nothing to compare, and read N/A). It took 4,910 s:

::

    PASS  size, placement, design, structure, grid, crossings, equiv, bench, coverage, macros, rtl,
          gatesim, power, parasitics, corners, exceptions, constrained, sdc, mutants, levels, goals
    OPEN  slack        35 of 36 items passed (setup/func/SS -205.9 ps, as above)
    OPEN  electrical   7 of 13 items passed (202 / 153 / 137 slew pins at SS / TT / FF)
    OPEN  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.054744 ns (at most 0.0512), u_egress/output_data[179]$_SDFF_PP1_/CLK at 0.4314, mean 0.4861; 337 of 1099 port registers over
    OPEN  lvs          6 of 7 items passed
            fail shorts: 3 shorts: clock_group0_394_feed to net17291 to net26212 to net26275, clock_trunk to net27077, clock_group0_82_feed to net15050
    OPEN  routing      4 of 11 items passed (0 of 82,269 signal nets open)
            fail shorts: 12 shorts: clock_trunk to net27077 on M3 at 247.725 189.594 um, clock_group0_82_feed to net15050 on M6 at 226.212 191.808 um, ...
            fail rules: Short M6 13, Metal_Spacing M6 14, Short M3 1, Metal_Spacing M2 1, Cut_Spacing V2 1, Lef58EolKeepOut M2 1
    OPEN  drc          3 of 5 items passed (258 rules run)
            fail rule/M6.AUX.3: 14 of 'M6 may not bend' at (287.94, 192.48) in pbm_top, ...
            fail rule/V2.S.1: 1 at (247.73, 189.60) in pbm_top
    OPEN  ir           0 of 2 items passed (3.399% on VDD, 3.021% on VSS, at u_bank7)
    FAIL  record       15 of 19 items passed (cell area, exceptions 9 against 8 recorded, excepted endpoints, setup slack)

Every routing, DRC and LVS marker is on the H-tree: on the M6 line of
``clock_group0_394_feed`` at y = 192.5 um, on ``clock_group0_82_feed`` and on
``clock_trunk``. The route ECO had made the tree's nets special while the
router ran, and the router reads a special net's shapes from its special
wiring only, while the tree had been rewritten as routed wiring after the
first detailed route. So the ECO's router did not see the tree and routed
other nets over it.

The clocks check's only miss is the output registers behind
``u_egress/u_output_gate``: its 13 leaf buffers put their 555 registers at
431.4 to 438.2 ps at SS (a scratch read of the check's own arrivals), while
the mean over all registers is 486.1 ps. Every clock pin meets the 60 ps slew
limit at TT (worst 52.5 ps).

The detour of the worst path's net comes from the ECO's global route: the
guides that it saved for ``net26992`` run from y = 215 um down to 133.4 um and
back. The global router counts each routed wire's tracks as used from the
start of the incremental route, and frees them only for a net that it routes
again while the net still has its wire. The ECO took the touched nets' wires
off before the incremental route ended, so the 2,555 old wires stayed counted
beside their new routes, in the store where the repairs are densest. A
scratch survey of wire length against each net's pin bounding box found 27
of the rerouted nets over 1.5 times a Steiner estimate, by 2,173 um in all.

Route ECO, second run
~~~~~~~~~~~~~~~~~~~~~

At 678aad8 the route ECO ends its incremental global route before the
touched nets lose their wires, and gives each tree net a copy of its routed
wiring as special wiring while the detailed router runs (31 nets: 351 wires,
401 vias and 40 patch rectangles, removed after the route). ``make
top-eco-route THREADS=12`` and ``make top-final THREADS=12`` ran again from
the same threshold ECO database, in a worktree at 678aad8. The route ECO
took 4,075 s; its repairs were the same as the first run's (-9.7 ps, hold
+8.0 ps, 108 slew pins on the estimate), its global route ended with no
congestion warning (the first run's gave GRT-0115), and its detailed route
met the router's own check after iteration 8, with the tree unchanged:

::

    iteration   0       1      2      3    4   5   6   7   8
    violations  13,367  2,258  1,733  268  73  19  17  17  0

The same scratch survey finds 5 rerouted nets over 1.5 times their estimate,
by 261 um in all (27 and 2,173 um in the first run), and ``net26992`` now
has 74.3 um of wire (283.7 um). The final (finish 196 s, stream 17 s) reads
setup -52.6 ps at SS (TNS -0.49 ns) and hold +4.5 ps in ``6_final.rpt``.

``signoff run signoff/pbm_top.toml --only routing,lvs,slack,electrical -j
4`` ran on a copy of that final, from a worktree at 678aad8 (a DRC run on
the same copy was stopped after 110 of its 500 windows, to free the cores
for the next route ECO):

::

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.052613 ns, u_admit/dec_queue[4]$_SDFF_PP0_/QN to u_qm/g_bank[0].u_mirror/stall$_SDFF_PP0_/D; 22 of 26474 endpoints miss, by 0.4687 ns in all
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 114 pins over; worst wire18182/A 0.503 ns (at most 0.32) (93 at TT, 91 at FF)
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row pbm_top:lvs: remove the row
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row pbm_top:routing: remove the row

LVS finds no short and no open, and the routing check no marker, so their
pending rows were stale. The worst
path launches at 531.7 ps and is captured at 414.5 ps: the registers of
``u_qm/g_bank[0].u_mirror`` are on an early leaf, and the route ECO's
estimate had read the same path within 9.7 ps. The worst slew pins are the
inputs of repeaters at the far end of two-pin nets that cross a bank column,
for example ``max_length2778`` at y = 248.4 um to ``wire18182`` at
y = 376.7 um. The first detailed route laid such nets at about twice their
pins' distance (``u_column1_merge/net19883``: 128.0 um apart, 277.9 um of
wire), and the route ECO did not route them again.

Route ECO, third run
~~~~~~~~~~~~~~~~~~~~

At 6ffe755 the route ECO also puts delay buffers after a clock gate whose
port registers come early (``flow/scripts/clock_ports.tcl``). ``make
top-eco-route THREADS=12`` took 4,599 s and ``make top-final THREADS=12``
204 s, in a worktree at 6ffe755, from the same threshold ECO database. The
build's ``5_4_eco_route`` and ``6_final`` are this run's. From
``5_4_eco_route.rpt``:

::

    clock_ports: 1095 port registers, mean clock arrival 524.5 ps at SS over 10252 registers, trigger 30.7 ps
    clock_ports: u_egress/u_output_gate/u_cell, 555 port registers at 466.1 to 473.2 ps, 0 buffers
    clock_ports: u_egress/u_output_gate/u_cell, 555 port registers at 506.1 to 513.3 ps, 3 buffers
    eco: 3 clock delay buffers after gates of early port registers
    after sizing and buffers: setup -9.7 ps (TNS -0.01 ns, 1 endpoints), hold 8.0 ps (0 endpoints), 108 pins over the slew limit
    eco: 1453 nets routed again (1337 changed, 116 stitched on the grid inside a pin)
    eco: 31 tree nets held as special wiring while the router runs (351 wires, 401 vias, 40 patches)
    eco: 0 H-tree nets with changed wires
    eco: 0 routing violations left

::

    iteration   0       1      2      3    4   5   6  7  8
    violations  13,078  2,184  1,706  215  18  12  6  6  0

The scratch survey finds 5 rerouted nets over 1.5 times their estimate, by
253 um in all, none of them in the sub-list store. The final's report reads
setup -78.0 ps at SS (TNS -1.04 ns) and hold +4.4 ps. Its worst path is the
second run's, with the same cells and clock arrivals within 0.1 ps; the difference is in
the rerouted wires of the store, where ``u_qm/u_lists/_28395_`` (an OR5x2)
went from 136.8 to 155.7 ps and ``fanout2209`` from 70.9 to 76.7 ps. So the
route ECO's estimate of a rerouted net in the store can be out by 20 ps or
more from one route to the next, and the repair's 10 ps setup margin does
not cover it.

Sign-off of the final
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pbm_top.toml --record -j 8`` on the build's final
(6ffe755), from the checkout, took 4,520 s:

::

    PASS  lock, size, placement, design, structure, crossings, grid, equiv, bench, coverage, macros, rtl, gatesim,
          parasitics, corners, power, exceptions, constrained, sdc, mutants, levels, goals
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.077978 ns, u_admit/dec_queue[4]$_SDFF_PP0_/QN to u_qm/g_bank[0].u_mirror/stall$_SDFF_PP0_/D; 33 of 26474 endpoints miss, by 1.012 ns in all
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 114 pins over; worst wire18182/A 0.503 ns (at most 0.32) (93 at TT, 91 at FF; shift the same)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.399 % (at most 2), 23.8 mV at u_bank7 (238.092, 446.85)
            fail drop/VSS: 3.0206 % (at most 2), 21.1 mV at u_bank7 (237.9, 446.843)
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row pbm_top:clocks: remove the row
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pbm_top (not signed off): 25 passed; failed: clocks; open: ir, slack, electrical

Every hold item passes. The clocks check failed only on its stale pending
row: the port skew at SS now passes, with the egress output registers
behind their three delay buffers. The row was removed and the check ran
again alone (``--only clocks --out build/signoff/top_final_clocks -j 3``):
PASS, 16 of 16 items in 3,403 s, with the port skew of
``core_clk`` at 35.4 ps at SS (at most 51.2 ps; 54.7 ps on the first
final), 28.9 ps at TT and 39.7 ps at FF, and the worst clock pin slew
51.9 ps at TT. The recorded figures moved from top_r17_route's: cell area
13,115.9 um2 (12,759.9), setup -78.0 ps (-160.6 ps), hold +7.1 ps
(-14.3 ps), and 9 timing exceptions over 600 endpoints (8 over 592); the
ninth is the false setup path on the banks' ``scan_in`` pins in func
(15e1ca1), which the exceptions check passes.

The project's checks, ``make checks THREADS=4`` on the same final
(``build/checks``):

::

    FAIL: flat timing slow func: negative slack (setup wns -78.0 ps tns -2251.8 ps, hold wns 14.2 ps tns 0.0 ps)
    PASS: flat timing fast func: setup wns 110.5 ps tns 0.0 ps, hold wns 7.1 ps tns 0.0 ps
    PASS: flat timing slow shift: setup wns 783.4 ps tns 0.0 ps, hold wns 12.5 ps tns 0.0 ps
    PASS: flat timing fast shift: setup wns 890.6 ps tns 0.0 ps, hold wns 7.1 ps tns 0.0 ps
    FAIL: clock tree: slow func: insertion delay 652.2 ps above 600 ps; slow func: flop skew 177.1 ps above 100 ps; fast func: flop skew 136.2 ps above 100 ps
    FAIL: budgets: 1314 misses, first: slow func u_bank0/offer_valid: min -8.3 ps against 0.0
    PASS: cells bank: hold 5.53% of area, SLVT 0.31% of 18732 cells
    PASS: cells top: hold 2.85% of area, SLVT 6.00% of 76673 cells
    PASS: scan bank: 1 chains shift intact (scan_in 3427)
    PASS: scan top: 4 chains shift intact (scan_in[0] 9414, scan_in[1] 9414, scan_in[2] 9414, scan_in[3] 9414)
    PASS: scan entry: with scan_en low every bank's first scan flop takes D, never scan_in

The tree's tap spread is 3.8 ps at SS and 16.3 ps at FF. The top's registers
run from 475.1 to 652.2 ps at SS and the banks' from 500.4 to 587.3 ps; the
latest register is ``u_qm/wr_valid[7]`` and the earliest
``u_qm/u_choice/free_cells[7][0]``. The budget misses fall in 44 of the 194
port, corner, mode and side rows (58 on top_r17_route's final): max-side
misses at SS on the banks' data ports, led by ``lk_index`` at -189.7 ps on
``u_bank6``, min-side misses on ``offer_valid`` and ``offer_index`` of
``u_bank4`` (-25.8 and -26.3 ps at SS), and the scan ports in shift.
``make THREADS=12 top-views`` wrote the top's views from this final.

.. image:: top_r18_final.png
   :width: 480

The final (``flow/image.py`` on a DEF of ``6_final.odb``, routed wires
shown).

.. image:: top_r18_route.png
   :width: 480

The routed top (``flow/image.py`` on a DEF of ``5_2_route.odb``, routed
wires shown).

