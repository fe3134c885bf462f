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

The detailed route (12 iterations at fourteen threads) started at 00:52.
