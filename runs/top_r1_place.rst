top_r1_place: first synthesis and placement of pbm_top
======================================================

This is the first run of the top through placement: ``make top-synth``,
``top-abstract``, ``top-floorplan``, ``top-pdn``, ``top-scan`` and
``top-place``, with the queue manager's new files (``pbm_qm_offer``,
``pbm_qm_mirror``, ``pbm_qm_choice``, ``pbm_qm_lists``, ``pbm_sched``) added
through ``TOP_RTL``. The banks are the abstract of the bank's placed database
of that hour, timed by the budget views described in the floorplan document.
Every slack that crosses a bank is an estimate against the budgets.

.. image:: top_place.png

Synthesis
---------

The top is 55,563 cells and 7,163 um2 with its hierarchy kept (53,197 cells
and 7,038 um2 flat), of which 10,211 are flops. The first estimate was 17,000, and
the specification's ceiling for a synthesized netlist is 1.5 x 34,000 =
51,000, so both netlists are over it. The queue manager's sub-list pointers
set the count.

.. list-table:: Cells per unit, hierarchical synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``u_qm`` (of which ``u_lists`` 25,464, ``u_sched`` 1,702, ``u_choice`` 1,616, offers 3,200)
     - 33,521
     - 4,291
   * - ``u_admit``
     - 12,286
     - 1,470
   * - ``u_ingress``
     - 3,615
     - 589
   * - ``u_egress``
     - 2,838
     - 452
   * - ``u_regs``
     - 1,554
     - 207
   * - ``u_column0_merge`` to ``u_column2_merge``
     - 3 x 564
     - 3 x 49
   * - ``u_reset``
     - 57
     - 7
   * - total
     - 55,563
     - 7,163

Floorplan, grid and scan
------------------------

The die is 480.38 x 449.28 um with a 155.52 x 131.22 um notch, and the spine
is 54.27 um. The hub region holds 49,209 cells (6,261 um2) in 214.3 x 53.2 um.
``pdngen`` first stopped twice with ``PDN-0179 Unable to repair all
channels``. The first time the M2 rails had no way up, because M2 and M8 are
parallel, so M5 straps were added to the top's rows. The second time the
stacks at the spine's centre met the H-tree reservation, which is now lifted
while the grid is built. After that, check_power_grid gave ``PSM-0040 All
shapes on net VDD are connected`` and the same for VSS.

The scan stage swapped 9,983 core flops, kept 8 plain (four two-flop
synchronizers, two reset synchronizers and the reset unit's two asynchronous
flops), and left 228 ring flops alone. The chains have 2,496, 2,495, 2,496
and 2,496 top flops.

Placement
---------

.. list-table:: Figures, THREADS=4
   :header-rows: 1

   * - Item
     - Result
   * - global placement
     - 8,636 um2 placed, finished at iteration 414
   * - repair_design
     - 550 input and 575 output buffers, 8,259 buffers and 1,621 resizes for 2,574 slew, 77 fanout and 40 capacitance misses
   * - setup WNS, TNS (SS)
     - -2,653.8 ps, -5,542 ns
   * - worst ``core_clk`` path (SS)
     - -2,205.8 ps
   * - hold WNS (FF)
     - -0.9 ps
   * - area
     - 150,085 um2 with the banks, 70% of the core
   * - time
     - 341 s

The worst slack is not a real path. It is a ring hop from ``u_bank5`` to
``u_bank6`` with nothing between, which the budget views time as 6,000 ps of
clock to output plus 6,000 ps of setup in a 10 ns period. The bank's ring
budgets (4 ns outside at each port) cannot hold for a direct hop between two
banks, so the budgets need a ring figure for bank-to-bank hops.

The worst functional path is in the RTL and placement cannot close it. It
runs from the admission decision through the sub-list update, the staging
mirror and the scheduler's pick to the pick pointer, 45 stages and 3,177 ps
against 971 ps required::

    161.4  161.4 ^ u_admit/dec_queue[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     ...
    153.3 1061.0 ^ u_qm/u_lists/_34960_/Y (BUFx2_ASAP7_75t_R)
     70.6 1582.9 v u_qm/g_bank[0].u_mirror/_099_/Y (AO221x2_ASAP7_75t_R)
     ...
     83.6 2602.4 ^ u_qm/u_sched/_2292_/Y (BUFx2_ASAP7_75t_L)
     41.2 3168.0 v wire1128/Y (BUFx6f_ASAP7_75t_L)
      8.7 3176.7 v u_qm/pick_pointer[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -2205.8   slack (VIOLATED)

Six levels of ``BUFx2`` on the enqueue decode take 630 ps before the sub-list
logic starts. No ``repair_timing`` was run in this stage.

The slew report still lists about 45 drivers in ``u_qm`` and ``u_ingress`` at
970 ps against a 320 ps limit after detailed placement, which were not
traced.

Not done or not checked
-----------------------

The congestion estimate (``make top-route-estimate``) did not run through
make. Its first attempt stopped at ``ORD-0007 build/bank/3_place.odb does not
exist`` while the bank was being placed again, and a direct run on this
database was started too late to be recorded here. No overflow figure exists
yet. The layout picture shows rows and bank outlines, not placed cells, so it
says nothing about how the hub region was honoured. Whether global placement
kept the hub and merge cells inside their regions was not checked.
