top_r10_route: placement L routed in detail, and the checks on the routed top
==============================================================================

Detailed route
--------------

Placement L of top_r9_route (global-route stage with repair, 1,111 of
overflow, setup -15.4 ps and hold +2.8 ps on route estimates) was routed in
detail in the build folder with ``make THREADS=8 top-route``, twelve router
threads. The route script now stops after iteration 12, since J's route had
shown that 32 iterations would take about five hours. L converged far faster
than J::

    iteration      0       1       2      3      4      5      6      7    8    9   10   11   12
    L          53,793  21,103  21,549  4,933  2,658  1,969  1,507  1,171  953  814  601  538  506
    J          68,848  36,259  36,552 14,301  9,741  8,329  7,279  6,520 5,816 5,163 4,679    -    -

The first two iterations took 17 and 20 minutes, the later ones 3 to 11, and
the stage 6,793 s in all. The antenna check found no violations. The H-tree
was moved to FIXED routed wiring afterwards, as in every run.

Where the markers are
---------------------

The route now writes its markers every second iteration, so they were read
while it ran. After iteration 1 the 21,287 markers already lay mostly in the
hub (x 200 to 320 um, y 120 to 240 um). Half of the net names in them
(20,333 of 40,890) were the queue manager's, and 18,613 of those belonged to
its sub-list storage (``u_qm/u_lists``). From
iteration 5 on, nearly all of them were in one strip at the hub's east edge.
The 506 left at the end, in 10 um bins::

    x 290-300  y 200-210   265
    x 290-300  y 210-220   173
    x 290-300  y 190-200    31
    x 280-290  y 190-200    22
    elsewhere               15

Most are end-of-line keep-outs and shorts on M2 (117 and 51), then M4 and M3.
The cell listing of the strip x = 290 to 300 um, y = 200 to 230 um on the
global-route database gave the cause::

    strip: 1018 cells, area 221.0 of 300 um2, pins 6092
    ICGx1      106   the sub-lists' tail clock gates (u_tail_gate), 106 of 160
    BUFx12f    226   the gated trees' buffers (clkbuf_0 and clkbuf_1 of each tail_clk)
    SDFHx1     218   tail pointer registers
    AO22, AO32, AO221 and others   the tail read multiplexers

The 20 um bins of the hub's centre run at 46 to 70% utilization with 15 to
25 pins per um2. This strip is at 74%, and 332 of its 1,018 cells are clock
gates and clock buffers. The tree builder moves every clock gate to the
centre of the registers that it drives. The eleven tail registers of each
sub-list are spread over about 40 um of the tail storage (1,760 registers in
about 44 x 44 um), so the centres of all 160 groups fall within a few um of
each other, and each gated net then gets two or three BUFx12f buffers for
its eleven registers.

Five scratch trials on the same placement did not remove the pile, and none
is in the flow:

- one site of placement padding on all 19,619 ``u_lists`` cells before the
  global route. Cells moved 0.1 um on average, and the global route's
  overflow went from 1,111 to 1,212.
- leaving the 384 gated nets of 16 or fewer registers to their clock gates,
  without a tree. The top's registers then spread from 500.9 to 705.0 ps at
  the tree stage, against 532.2 to 695.6 ps on L.
- two sites of padding on every clock gate and tree buffer in the tree
  stage's legalization. The strip still held 994 cells and 217.8 um2,
  against 1,011 and 220.4 um2 on L's tree stage.
- a second tree call for the gated nets with BUFx4f stopped with CTS-0065 in
  the builder's characterization.
- ``-balance_levels`` on the tree call. Its registers came out at 534.2 to
  701.9 ps in the second balancing round, exactly as without the option.

The next trial is in the placement (M, a scratch copy of the placement
script, not yet in the flow). After global placement it gathers the eleven
tail registers of each sub-list into one slot of a 16 x 10 grid over the
middle 90% of the tail storage, with slots of 2.74 x 4.46 um taken in the
order of the groups' own centres, before the first legalization. At the
start of the placement's setup repair, M stood at -923.5 ps and
-648.8 ns on 1,992 endpoints, against L's -923.5 ps and -647.7 ns on 1,943,
so the regrouping costs little at placement. After its repair M ended at
-20.2 ps, -2.46 ns and hold -0.2 ps (L -20.3 ps, -2.53 ns, -0.2 ps). The
centres of the 160 tail groups, where the tree builder will put their
gates, then spread out. The densest 10 um bin holds 12 of them, against
51 on L, and each group is about 0.3 x 2.7 um instead of 37.3 x 21.8 um.
M's tree stage (scratch, twelve threads) thinned the strip at the hub's
east edge::

    strip x 290-300, y 200-230     L            M
    cells                          1,011        850
    cell area (um2 of 300)         220.4        173.4
    tail clock gates               106          26
    BUFx12f                        225          98
    top registers (ps, SS)         532.2-695.6  532.0-679.0

M's global and detailed routes were not run before this record, so what the
router makes of the hub is not known yet.

ECO
---

The top's ECO has its own script (``flow/scripts/eco_top.tcl``). It repairs
slew, setup and hold on the extracted route, reroutes the nets that the edits
touched, and then lets the router work on the markers for at most eight
iterations. The bank's second round, which strips every net at a marker, is
left out, because in the strip it would strip most of the lists' wiring.
Timing on the extracted route before the edits was far worse than the
global-route stage had estimated::

    before the ECO      worst slack max -151.9   tns max -47,982.8 ps
                        worst slack min  -19.7   tns min -311.5 ps
                        3,518 pins over the 320 ps slew limit
    slew repair         1,018 buffers in 1,052 nets, 65 cells resized
    setup repair        -151.9 -> -129.9 ps (16 endpoints, TNS -0.64 ns), 1,304 resized, 61 cloned
    hold repair         -19.7 -> +10.0 ps, 813 hold buffers
    nets rerouted       11,001

The first try then sat for over half an hour in ``global_route
-end_incremental``, single-threaded in FastRoute's maze route. Without
``-congestion_iterations`` that command takes 50 overflow iterations. The
script now gives it eight, like the top's first global route, and the stage
was started again. The edits repeated exactly, and the incremental route had
again run for over half an hour when this record was written, so no ECO
database, GDS or view of the top exists yet, and the sign-off command has not
run on the top. The global-route stage's own incremental route has the same
50 iterations, which is likely part of its 75 to 100 minutes.

The ECO times new buffers' nets without parasitics (EST-0027, "Using wire
load models"), because the extracted parasitics cover only the nets that
existed. The bank's ECO has the same weakness.

The checks on the routed top
----------------------------

To get the project's own checks onto routed data, the finish script was run
in a scratch folder on the detailed-route database itself, without the ECO,
and ``make checks`` was pointed at its netlist and parasitics
(``TOP_NETLIST``, ``TOP_SPEF``). The figures are therefore before the ECO's
repairs::

    flat timing  slow func   setup -448.8 ps (TNS -103.9 ns)   hold -31.7 ps
                 fast func   setup -289.7 ps                   hold -26.3 ps
                 slow shift  setup +827.8 ps                   hold -23.5 ps
                 fast shift  setup +885.5 ps                   hold -26.3 ps
    clock tree   insertion 757.0 ps at SS, flop skew 229.1 ps (SS) and 197.9 ps (FF),
                 tap spread 33.7 ps at SS and 7.0 ps at FF
    budgets      20,970 misses, the first u_bank0/offer_valid hold at -225.0 ps
    cells        top hold buffers 2.56% of area, SLVT 4.77% of 68,835 cells;
                 bank 7.10% and 1.22%
    scan         the bank's chain of 3,427 and the top's four chains (9,414, 9,413, 9,414, 9,414)
                 shift intact

The worst flat path is ``u_bank7/scan_lockup`` to ``scan_out[3]`` in the
functional mode. The lockup latch launches on the falling edge, and the
port's 300 ps output budget, which the sign-off configuration applies in
both modes, leaves about 200 ps for some 500 um of wire. In the functional
mode ``scan_out`` carries nothing, so its budget there is the next question
for the constraints. The next paths are the hub to bank 6's write address
(``u_qm/lk_data[5]`` to ``u_bank6/wr_index[5]``, 304 ps of wire, a 916 ps
slew at the pin) and the queue manager's head registers. Those registers
take their clock through the tail and head clock gates at about 470 ps,
while the registers that launch into them see it at about 640 ps. The
top's register tree spreads from 539.9 to 757.0 ps at SS, against
534.2 to 695.6 ps on the tree stage's estimate, and its latest register is
the lockup latch of chain 3.

The H-tree's taps spread 33.7 ps at SS on the extracted route, against
13.6 ps at the tree stage on the drawn wires' estimate. Bank 6's tap, at the
end of the longest branch, now comes earliest (313.8 ps against 347.5 ps at
bank 4), so the branch matching needs the extracted wire.

What failed or did not run
--------------------------

- The ECO stage did not finish, so the top has no GDS, views or sign-off run.
- 506 routing violations remain, nearly all in the tail-gate strip.
- Flat setup and hold, the clock tree check (insertion, flop skew, tap
  spread) and the budgets fail on the routed top before its ECO.
