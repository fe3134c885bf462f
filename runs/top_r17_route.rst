top_r17_route: the top with a padded sub-list store
===================================================

This run lays out the top again on the RTL of 0d139fa, over the banks of
bank_r9_route, to make the sub-list store routable. top_r16_route's detailed
route left 3,394 violations in the store after 11 iterations. Its global
route put the store's 10 um bins at 55 to 86% of cell area, 65.9% on average
over the 20 x 40 um box at x 260 to 280 um, y 180 to 220 um where most
markers lay, while the bins just east of the hub region's edge at x 310 um
held 5 to 12%.

We changed two things at placement (5ed2cb2):

- the global placer pads every cell by one site on each side, and the
  store's cells (``u_qm/u_lists``) keep one site on each side in every
  legalization of placement, the tree stage and the global route;
- the hub region is sized at a density of 0.32 instead of 0.36, which makes
  it 162.4 um wide instead of 144.7 um (x 156.4 to 318.9 um).

The detailed route now runs on fourteen threads (b09b96a). The build ran
``make top-cts`` and then ``make top-eco`` at ``THREADS=12`` in a worktree
at those commits, from synthesis on, because the settings file that holds
the padding is an input of every stage.

Stages
------

::

    stage                  time      setup WNS / TNS        hold      notes
    synthesis              96 s                                       49,183 cells with the eight banks, as in top_r16_route
    placement (3_place)    3,112 s   -14.2 ps / -1.54 ns    -0.3 ps   area 151,197 um2 (62%)
    tree (4_cts)           1,315 s   -15.5 ps / -0.19 ns    0.0 ps    2,721 hold buffers; taps 292.3-307.4 ps at SS
    global route (5_1)     4,166 s   -4.0 ps / 0.00 ns      +5.0 ps   overflow 1,267 after the first route; area 153,167 um2 (63%)

Against top_r16_route, placement is 4.5 ps better and the tree stage
15.3 ps worse, and the global route's own repair takes it to -4.0 ps, about
where top_r16_route ended (-3.9 ps). The global route took 69 minutes
against 114::

    top_r16_route    after the global route -141.0 ps, hold -105.6 ps;  759 buffers, 1,919 hold buffers; overflow 2,965 (M6 1,621)
    top_r17_route    after the global route -123.5 ps, hold  -72.4 ps;  412 buffers,   769 hold buffers; overflow 1,267 (M6 885)

The global route still leaves 28 pins over the 320 ps slew limit (42 in
top_r16_route), the worst 512.6 ps at ``wire18233/A``, then ten inputs of
``u_qm/u_lists`` at 385 to 416 ps.

Store density
-------------

Cell area per 10 um bin, as a share of the bin, from a database script of
our own (not in the flow) on each run's global-route database:

.. list-table::
   :header-rows: 1

   * - Area
     - top_r16_route
     - top_r17_route
   * - x 260 to 280 um, y 180 to 220 um, mean and worst bin
     - 65.9%, 86%
     - 61.5%, 78%
   * - x 250 to 300 um, y 170 to 240 um, mean and worst bin
     - 56.7%, 86%
     - 48.6%, 78%

The worst bins are still the row at y 190 um, where the ingress decision and
launch registers stand in their two bands under the middle column's pins and
the store crosses them. The congestion map of the global route is lighter
over the hub than top_r16_route's, and the hottest column, at about
x 290 um, has fewer full gcells:

.. image:: top_r17_congestion.png
   :width: 480

The first route's overflow is still densest at x 260 to 280 um, y 180 to
260 um (388 of the 676 in the congestion report's listed regions), and at the
west edge where the ingress inputs enter (99).

Clock arrivals at the tree stage
--------------------------------

A timing session of our own on the tree stage's database (placement
estimate, the H-tree's own SPEF, SS) read the top's 10,252 register clock
pins at 460.0 to 576.6 ps, 1% to 99% at 484.9 to 565.8 ps. The latest are
the tail registers behind their local buffers (570 to 577 ps), the earliest
the offer registers of ``u_qm/g_bank[5]`` on one leaf of the east root
(460.0 ps). The banks' registers see about 518 to 533 ps (taps 292.3 to
307.4 ps and the bank's own 225.8 ps). Across the hierarchy that is about
117 ps of flop skew, against 100 ps, before the route adds its own. The scan
lockup latches of chains 1 and 3 read 574.8 and 622.4 ps, through
``clock_local_1`` and ``clock_local_2``, beside the banks' scan inputs; the
latter is over the 600 ps insertion limit.

Detailed route
--------------

The detailed route ran its 13 iterations (0 to 12) at fourteen threads in
1 h 58 min (the stage 7,294 s, with the tree's wiring and the save), and
left 241 violations, against 335 in top_r15_route::

    iteration           0       1       2       3      4      5      6      7      8      9     10       11   12
    top_r17_route  44,205  16,871  17,117   4,179  2,319  1,621  1,154    922    733    495    443      353  241
    top_r16_route  62,797  32,017  34,692  14,498  9,657  7,603  6,428  5,528  4,909  4,366  3,394  stopped    -

Every one of the 241 lies in x 240 to 280 um, y 180 to 220 um, 210 of them
in x 260 to 280 um, y 180 to 200 um (end-of-line keep-out 90, shorts 64,
metal spacing 36, cut spacing 24, on M2 to M4 mostly). That is where the
ingress decision and launch bands cross the middle of the store. In the
10 x 8 um box at x 264 to 274 um, y 186 to 194 um, cells take 91.7% of the
area on the global route's database: 156 store cells (32.9 um2), 104
ingress cells (30.4 um2), 29 of the tail gates' local buffers (4.2 um2),
28 hold buffers and 8 tail gates. The local buffers gather there because
each tail gate's registers lie over the whole store, so the centres of
their 40 um groups fall near its middle, as the tail trees' buffers did in
top_r15_route.

.. image:: top_r17_route.png
   :width: 480

The routed top (``flow/image.py`` on a DEF of the detailed route's
database, routed wires shown).

Threshold ECO
-------------

The first ECO (``5_3_eco``, 154 s) read the extracted route and swapped
thresholds only::

    before                 setup -115.5 ps (TNS -14.02 ns, 580 endpoints), hold -35.1 ps (296 endpoints)
    tap trim               6 tree cells swapped, tap spread at SS 18.2 to 3.8 ps
    after six setup rounds setup -92.3 ps (TNS -0.68 ns, 27 endpoints), hold -35.1 ps (296 endpoints)
    after two hold rounds  setup -92.3 ps (TNS -0.68 ns, 27 endpoints), hold -35.1 ps (81 endpoints)
    eco: 1528 threshold swaps for setup, 221 for hold, SL cells 4494 of 74740 (limit 17937)

The worst slew pin is still ``wire18233/A`` (544.0 ps against 320 ps). The
route ECO (``5_4_eco_route``), whose detailed route costs about a full
route, was not started, because it could not finish before the landing.

Clock arrivals on the extracted route
-------------------------------------

A timing session of our own on the detailed route's database with the first
ECO's extraction (``5_3_eco_before.spef``) read the top's registers at 469.0
to 743.2 ps at SS (1% to 99%: 493.7 to 687.8 ps) and 275.7 to 417.1 ps at FF.
The banks' clock pins read 297.9 to 316.1 ps at SS and 177.3 to 188.6 ps at
FF, so their registers see about 524 to 542 ps and 315 to 327 ps. The 300
latest registers at SS are all tail registers behind their local buffers,
the latest behind ``clock_tail_40`` with 80.2 ps of clock slew. Against the
tree stage's 577 ps, the tail gates' nets and local buffers lost about
170 ps in the route through the store. So insertion is about 743 ps against
600 ps and flop skew about 274 ps at SS against 100 ps, as bad as
top_r15_route's (718.3 and 255.6 ps).

Sign-off on a scratch final
---------------------------

To read the drop with the new bump sources and the timing at sign-off, the
first ECO's database was finished outside ``make``: ``finish.tcl`` and
``stream.py`` on ``5_3_eco.odb`` with the arguments of ``make top-final``,
into a scratch build, without the route ECO and its fill. ``signoff run
signoff/pbm_top.toml --only power,ir`` and ``--only slack,clocks,electrical``
then ran on it, each with an output folder of its own. These are figures of
that scratch final, not of a final built by ``make``.

.. list-table::
   :header-rows: 1

   * - Check
     - top_r15_route (first ECO)
     - top_r17_route (first ECO)
   * - power
     - pass
     - pass, each bank counted at the 52.02 mW of bank_r9_route
   * - static drop, VDD and VSS
     - 3.74% and 3.65%, one M9 strap fed under each bump
     - 3.40% and 3.02% (23.8 and 21.1 mV at ``u_bank7``), every strap of
       the bump's net fed under its pad
   * - setup at SS
     - -87.5 ps, 23 endpoints
     - -92.3 ps, 25 endpoints (``u_qm/u_lists/hub_pointer[6]`` to
       ``u_qm/pick_pointer[6]``); ``credit_ready`` output -9.4 ps
   * - hold at SS, TT, FF
     - -6.4 ps at SS, -5.8 ps at FF
     - -18.3 ps (5 endpoints), -30.9 ps (14), -35.0 ps (87), the worst
       ``u_qm/free_index[4]`` to ``u_qm/free_index[5]/SI``
   * - slew pins at SS, TT, FF
     - 541, 159, 134
     - 543, 120, 116 (worst 544.0 ps at ``wire18233/A``)
   * - register clock pins over 60 ps at TT
     - 22, up to 135.8 ps
     - 407, up to 128.4 ps (a tail register)
   * - port skew of ``core_clk`` at SS
     - passes
     - 59.5 ps against 51.2 ps (``u_ingress/beat_host[1]``)

The drop is now worst at the banks, each 19 to 24 mV, against at most 16 mV
at the top's own cells. Sign-off draws each bank's current at the centres
of its M5 supply pins, which lie on one line across the bank (y 446.85 um
for ``u_bank7``), and the current files show it leaving that line on the
M9 straps, up to 4.9 mA on a strap near ``u_bank7``, towards bumps 22 to
28 um above and below. So the remaining drop is mostly in M9 between the
banks' pin centre lines and the nearest bumps of each net.

The project's flat checks (``make -f checks/checks.mk check-flat check-clock
check-budgets`` in the scratch build) on the same final:

.. list-table::
   :header-rows: 1

   * - Check
     - Reading
   * - flat timing, func
     - setup -92.3 ps at SS (TNS -6.11 ns), 150.3 ps at FF; hold -18.3 ps
       at SS, -35.0 ps at FF (TNS -0.80 ns)
   * - flat timing, shift
     - setup met (773.2 ps at SS); hold -18.3 ps at SS, -35.0 ps at FF
   * - clock tree
     - insertion 743.2 ps at SS (476.8 ps at FF); flop skew 274.2 ps at SS,
       157.8 ps at FF; tap spread 3.8 and 12.7 ps; the banks' registers at
       512.1 to 599.4 ps at SS, the top's at 469.0 to 743.2 ps
   * - bank budgets, both sides at SS and FF
     - 2,043 misses over the eight positions; 58 of the 194 rows (port,
       corner, mode and side, worst position) miss, 14 of them hold-side
       rows at SS, for example ``u_bank4/rd_desc[35]`` min -36.1 ps at SS
       func; the worst are ``scan_in`` max in shift (-5,240.9 ps at SS, the
       lockup latch launching half a cycle late) and ``lk_index`` max
       -229.3 ps at SS (``u_bank6``)

``budgets.py --derive`` on the same runs (into a scratch file) stopped with
``no delay takes its value from a budget file``, because the bank's SDC
states its budgets as values, so no set of budgets was derived.

Route ECO change
----------------

The route ECO (bac2699) now moves each scan lockup latch to the nearest top
flop whose clock comes from ``core_clk`` through no clock gate, and joins
that flop's leaf net. A scratch session on this run's global-route
database (placement estimate and the H-tree's SPEF, SS) read the four
latches at 558.3, 555.5, 525.4 and 567.8 ps with the step, against 557.6,
574.6, 492.6 and 622.7 ps without it, and every scan path through them met
setup and hold. The step has not run in a build.

Route ECO by make
-----------------

``make top-eco-route THREADS=12`` at db551c8 (the stage inputs up to the first
ECO unchanged since d325016) ran the route ECO on this run's first ECO
database. Its repairs on the extracted route read:

.. code-block:: text

   eco: 4 scan lockup latches moved to free clock leaves
   [INFO RSZ-0038] Inserted 146 buffers in 285 nets.
   after sizing and buffers: setup -18.8 ps (TNS -0.03 ns, 2 endpoints), hold 8.0 ps (0 endpoints), 132 pins over the slew limit
   [INFO RSZ-0032] Inserted 1130 hold buffers.
   eco: 2936 nets routed again (2808 changed, 128 stitched on the grid inside a pin)

Its detailed route then stopped in its first optimization iteration, 56 min
into the stage:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22468.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 17520 violations.
   [ERROR DRT-1231] Pin htree_group0_394_first/Y does not have access point
   Error: eco_route_top.tcl, 343 DRT-1231

``htree_group0_394_first`` is an H-tree buffer at (237.3, 190.1) um, in the
middle of the band where the ingress registers cross the sub-list store. Its
output net ``clock_group0_394_feed`` is one of the 32 nets of the tree, all
FIXED wiring, and none of them has a wire end on the gcell grid inside a pin
(a scratch read of the first ECO database), so the stitch rule of the route
ECO does not explain it. Pin access at the stage's start found an access
point for every pin (``#stdCellPinNoAp = 0``). The cause is not found, so the
route ECO has no result and no final was made by ``make``.

Bump rows (scratch)
-------------------

A scratch ``bumps.tcl`` moved the bump rows to 8.5 um plus a multiple of the
50 um pitch, which puts every bank's pin centre line within 12 um of a row
(22 um before for the north banks). ``signoff run --only power,ir`` on the
scratch final read 3.61% on VDD (``u_bank6``) and 3.23% on VSS (``u_bank1``),
worse than the 3.40% and 3.02% of the rows at 25 um, with 41 and 42 sites
instead of 46 and 47, as the rows at the die's edges lost their straps. The
rows were left as they were. The current file shows each bank pin's M5
carrying about 2 mA over the 0.76 um to the nearest stack at the pins'
centre line, and each stack about 1.6 mA.

Bank straps (scratch)
---------------------

To tell the parts of the drop apart, the power grid of the scratch final was
drawn again from ``pdn_top.tcl`` in a scratch session, once as it is and once
with the banks' own M8 straps at a 1.6 um pitch (0.2 um apart, twice the
stacks on each bank pin) instead of 3.2 um. ``signoff run --only power,ir``
read:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - drawn again as it is
     - 3.47% (24.3 mV, ``u_bank7``)
     - 3.02% (21.1 mV, ``u_bank7``)
   * - bank straps at 1.6 um
     - 2.53% (17.7 mV, ``u_bank7``)
     - 2.26% (15.8 mV, ``u_bank6``)

So about 6.6 mV of the drop at ``u_bank7`` lies in the stacks and the M5
near each bank's pin centre line. The denser straps break the deck's M8.S.8
rule (1 um between M8 edges of 1 um or more), so they cannot be used as
drawn. The rest, about 17 mV, lies between the banks' M8 straps and the bumps.

Not run
-------

A final by ``make``, the full sign-off (routing, antenna, DRC, LVS and the
rest), the cell-share, scan-shift and scan-entry checks and the views were not
run on this layout. The flat checks above ran on the scratch final only.
