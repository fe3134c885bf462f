top_r15_route: the top rebuilt from its tree stage, with the flow's fixes of top_r14_route
==========================================================================================

The top was rebuilt from the placed database of ``top_r14_route`` by
``make top-groute``, ``make top-route`` and ``make top-views`` with
``THREADS=8``, in a worktree that followed main from a4a775f (tree stage and
global route) over f905e87 (detailed route) to 8813459 (both ECO stages and
the views). The stage hashes of these commits agree for every stage that was
not run again, so the run rebuilds at 8813459. The bank is the signed-off one
of ``bank_r8_route``. New against ``top_r14_route``:

- balance pads and their output nets are named apart (1149b09);
- the register trees are built with ``-obstruction_aware -repair_clock_nets``
  (18219ed);
- the H-tree's pad-row links are drawn as centre-line wires inside their
  patches, so that extraction joins those nets (ff0417d);
- the route ECO stage (``5_4_eco_route``) runs for the first time in a build,
  with local clock buffers for far registers (498297c, 5ea0991, 8813459).

Stages
------

::

    stage                     time       setup WNS / TNS         hold       notes
    tree (4_cts)              1,272 s    -11.4 ps / -0.01 ns     0.0 ps     taps 288.8-300.6 ps at SS on the model, 2,382 hold buffers
    global route (5_1)        4,269 s    +0.3 ps / 0             -0.1 ps    overflow 1,141 after the first route (M6 701)
    detailed route (5_2)      8,121 s                                       335 violations after iteration 12
    ECO (5_3, extracted)      about 6 min  -101.0 to -87.5 ps     -8.5 to -6.4 ps   tap spread 14.6 to 5.1 ps at SS

The tree stage read -11.4 ps where ``top_r14_route`` read -85.2 ps, as the
scratch trial of 18219ed had shown (-10.2 ps). The taps came to 288.8 to
300.6 ps at SS on the model (11.8 ps) and the top's registers to 459.4 to
653.0 ps (mean 525.3 ps) against the banks' 523.7 ps.

At global route the repair went as in ``top_r14_route``::

    after the global route              -117.7 ps   hold -63.0 ps
    repair_design                       332 nets, 438 buffers; 727 hold buffers
    first round, after the incremental  -4.3 ps     hold -8.1 ps
    second round, after the incremental +0.3 ps     hold -0.1 ps (83 more hold buffers)

The first hold miss after the global route was a scan hop between tail
registers of two tail gates (``g_queue[14].g_sublist[2].tail_store[1]/SI``,
-63.0 ps), the same class as in ``top_r14_route``.

The detailed route in the sub-list store
----------------------------------------

The detailed route ran its 12 iterations and kept 335 violations, against 149
in ``top_r14_route``, all but two at x 280 to 310 um and y 180 to 230 um, the
middle of the sub-list store::

    by 10 um bin   (290,210) 142   (290,220) 84   (290,190) 84   (290,200) 9   (300,210) 8   (280,190) 4
    by layer       M2 140, M3 112, M4 45, M5 12, V3 11, V4 7, M6 6
    by type        end-of-line keep-out 142, short 62, metal spacing 57, end-of-line spacing 34, recheck 20, cut spacing 19

We read what stands there on ``top_r14_route``'s global-route database. In a
10 by 20 um box at the centre (x 290 to 300, y 205 to 225) stood 151
``BUFx12f``, 133 of them the buffers of the tail gates' clock trees (78 leaf
buffers and 55 first-level buffers), about 20% of the box's area. The tail
gates' trees were added in ``top_r14_route`` to meet the clock-pin slew, and
``top_r12_route``, without them, had left 6 route violations in the store.
Each sub-list's eleven tail registers are placed by bit, across the whole
store, so the centres of all 160 trees coincide and their buffers stack up
in the middle. The tree stage of this run built the same trees (318 leaf and
160 first-level ``BUFx12f`` of the tail trees, and 129 of the head trees,
between x 250 and 320 um and y 170 and 240 um).

A trial outside the flow (scratch, from ``top_r14_route``'s scan database)
placed each sub-list's head and tail registers in a block of their own, in a
17 by 10 grid of 7.0 by 6.3 um slots over the area that the placer had given
the store, fixed them, placed the rest again around them, and drove each
block from its gate without a tree. It read -23.4 ps at placement (TNS
-2.69 ns) against -14.1 ps (-1.18 ns), and 320 clock nets left the builder's
list (68 gated nets instead of 388). Before its setup repair the tree stage
read -164.3 ps at ``u_qm/u_lists/head_valid[10][4]``, where this run read
-105.2 ps, and its setup repair made no progress in an hour, so it was
stopped. The blocks make the store's read multiplexers span the whole store
for every bit. The trial is not in the flow.

Tree wiring and extraction
--------------------------

``htree_wires.tcl`` now draws each pad-row link as a wire of the path's width
from one stack to the next, with one bend, inside the patch that joins them,
and keeps the patch. On ``top_r14_route``'s routed database it took the nets
whose pins were left in separate parts after extraction from 20 to none of
80,059 (our own check of the SPEF's resistor graphs). In this run the 31
tree nets were moved to routed wiring and the first extraction took 103 s.

The first ECO
-------------

On the extracted route the tap trim swapped three tree cells and took the
spread at SS from 14.6 to 5.1 ps (taps 304.5 to 309.6 ps at SS, 196.6 to
215.0 ps at FF). The threshold swaps took setup from -101.0 ps (527
endpoints) to -87.5 ps (23 endpoints), and hold from -8.5 to -6.4 ps (1,490
cells swapped for setup, 11 for hold, SL cells 3,538 of 74,508). The worst
path now loses on clock skew, not on logic::

    Startpoint: u_admit/dec_queue[0]$_SDFF_PP0_
    Endpoint: u_qm/lk_valid[5]$_SDFF_PP0_
                          543.0  543.0   clock network delay (propagated)
                         1472.7   data arrival time
                          411.6 1435.6   clock network delay (propagated)
                          -87.5   slack (VIOLATED)

The capture register is clocked 131 ps before the launch register. The
next path, ``u_qm/u_lists/hub_pointer[8]`` to ``u_qm/pick_chase`` (-68.5
ps), is the chase loop of ``top_r14_route``.

The route ECO
-------------

The route ECO stage (``5_4_eco_route``) ran for the first time in a build.
It first stopped at its start, in the record of the H-tree's wires:
``dbWireDecoder::getRect`` takes output arguments that Tcl cannot pass. The
patches are now recorded by their place in the wire (8813459), and the stage
was run again from the first ECO's database. Its repairs, on the extracted
route with the placement estimate for every net they change::

    before: setup -87.5 ps (TNS -0.60 ns, 23 endpoints), hold -6.4 ps (34 endpoints), 541 pins over the slew limit
    eco: 5 local clock buffers
    after sizing and buffers: setup 10.1 ps (TNS 0.00 ns, 0 endpoints), hold 8.0 ps (0 endpoints), 122 pins over the slew limit
    eco: 4871 nets routed again (1176 changed, 3695 stitched on the grid inside a pin)

Its detailed route did not stay local. Track assignment took about 893,000
wires, the whole design's count, and iteration 0 reached 10% after 2 min 8 s,
where the full route of this run reached it after 1 min 14 s, so the route
would have taken about as long as the full one (2 h 15 min). The 3,695 nets
that are routed again only because a stitch lies inside one of their pins
spread the work over the whole die. The route was stopped in its first
iteration, so the stage has no database and the run has no final database
from ``make``. Making that route local (fewer
stitched nets, or routing them in a window) is the next step for this stage.

Sign-off on the first ECO's database
------------------------------------

To read the flow's fixes at sign-off, the first ECO's database was finished
outside ``make``: ``finish.tcl`` and ``stream.py`` on ``5_3_eco.odb``, with
the same arguments as ``make top-final``, into a scratch build, and
``signoff run --only`` with every layout, logic and timing check
(``build/signoff/top_r15_eco1``). The same files went through ``make checks``.
These are figures of that scratch final, not of a final built by ``make``.

.. image:: top_r15_route.png
   :width: 480

The routed top at the first ECO (``flow/image.py``, routed wires shown).

.. list-table:: Sign-off and own checks, top_r14_route against top_r15_route at the first ECO
   :header-rows: 1

   * - Check
     - top_r14_route
     - top_r15_route (first ECO)
   * - structure, crossings
     - stopped on a cell and a net of one name
     - pass
   * - power
     - stopped (same name)
     - pass
   * - parasitics
     - 56 nets with no or partial parasitics
     - pass
   * - setup at SS
     - -70.9 ps, 33 endpoints
     - -87.5 ps, 23 endpoints (u_admit/dec_queue[0] to u_qm/lk_valid[5])
   * - hold at SS, FF
     - -38.0 ps, -25.5 ps
     - -6.4 ps (4 endpoints), -5.8 ps (35 endpoints)
   * - slew pins at SS, TT, FF
     - 469, 132, 114
     - 541, 159, 134 (worst 513.3 ps at u_column1_merge/wire20000/A)
   * - clock-pin slew at TT
     - 29 pins, up to 117.1 ps
     - 22 pins, up to 135.8 ps (u_qm/wr_valid[6])
   * - port skew at SS
     - 57.0 ps against 51.2 ps
     - passes
   * - static drop, VDD and VSS
     - not measured
     - 3.74% and 3.65% against 2% (26.2 mV at u_bank6, 25.5 mV at u_bank7)
   * - LVS
     - 26 shorts
     - 37 shorts, in the sub-list store
   * - flat timing, SS func
     - stopped
     - setup -87.5 ps, hold -6.4 ps
   * - flat timing, FF func and shift
     - stopped
     - hold -5.8 ps
   * - clock tree (make checks)
     - not measured
     - insertion 718.3 ps, flop skew 255.6 ps at SS and 155.6 ps at FF, tap spread 4.8 ps at SS and 18.5 ps at FF
   * - budgets
     - not measured
     - 1,581 misses
   * - hold buffers, SLVT (top)
     - 2.31%, 4.96%
     - 1.80%, 4.75%

The drop map shows the banks at 19.5 to 26.2 mV, each nearly even over its
area, while the spine stays under about 13 mV. As in ``top_r13_route``'s own
analysis, most of the drop lies in the connection from the top's grid into
each bank, not in the top's mesh.

.. image:: top_r15_ir.png
   :width: 640

The latest register of the flat clock tree is a tail register
(``g_queue[14].g_sublist[2].tail_store[5]``, 718.3 ps at SS): the tail
trees add two ``BUFx12f`` levels after the gate, on the same crowded points
that hold the route's violations.

The two pictures were made from the scratch final: the layout by
``flow/image.py`` on its DEF with routed wires shown, and the drop map by
``flow/ir_map.py`` on the sign-off run's ``ir`` folder, as ``make
top-ir-map`` does for a final built by ``make``.

Not run or not finished
-----------------------

- The route ECO's detailed route, stopped in its first iteration (see above).
  So ``6_final`` and the views of this run were not built by ``make``.
- Sign-off's routing and DRC checks on the scratch final. After about an
  hour the DRC deck had read 70 of its windows and the routing check was
  still reading tiles, with every other check done, and both were stopped.
- A full sign-off run (with the function checks) was not made on this run.
  The function checks (bench, coverage and mutants at both levels) run in
  CI at every landing.

What the figures point to
-------------------------

- The sub-list store's tail trees cost the detailed route (335 violations
  where the trees' buffers stack up), the latest register of the flat tree
  (718.3 ps) and the hold buffers on the scan hops between tail gates. The
  word-block trial removes the trees but costs about 60 ps at the tree stage
  on the list reads. Neither is ready for the flow.
- The worst setup path loses 131 ps to clock skew between a launch and a
  capture register of the top's own trees, so the next gain is in the
  register trees' spread (459 to 653 ps at the tree stage), not in logic.
- The route ECO needs a local detailed route before it can be part of a
  build that ends in one session.
- The drop is mostly in the connection from the top's grid into the banks.
