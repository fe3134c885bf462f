bank_r1_place: first placement of pbm_bank
==========================================

This is the first run of ``make bank-place`` on the bank RTL, with THREADS=8.

.. image:: bank_r1_place.png

.. list-table:: Figures
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 14,759 cells (3,477 flops), 1,966 um2, no SLVT (4,299 LVT, 10,454 RVT)
     - 25 s
   * - floorplan
     - die 145.10 x 120.69 um, core 142.94 x 117.45 um, 52% utilization
     - 23 s
   * - power grid
     - M1 and M2 rails, M5 straps, ``PSM-0040`` all shapes connected on VDD and VSS
     - 52 s
   * - scan swap
     - 3,427 flops to SDFH, 2 synchronizer flops plain, 48 ring flops plain
     - 24 s
   * - placement
     - 15,114 cells with 1,323 buffers, 54% utilization, no SLVT, chain of 3,427 flops
     - about 4 min to the checkpoint

The synthesized bank is 14,759 cells, about two thirds of the 22,000 that
were planned, so the count sits well inside the specification's 44,000.

Timing
------

Two causes make the placed slack far worse than the -50 ps target.

The worst path starts at ``scan_en``. The flow leaves it free, and
``repair_design`` fixed its slew to 3,435 loads with a chain of about 60
``BUFx16f`` buffers in series rather than a tree, 2.6 ns from the port to the
last flop::

    300.0  300.0 v input external delay
     22.7  322.7 v scan_en (in)
     53.5  376.2 v wire316/Y (BUFx16f_ASAP7_75t_R)
     54.1  430.3 v load_slew315/Y (BUFx16f_ASAP7_75t_R)
     ...
     53.8 1552.8 v load_slew250/Y (BUFx16f_ASAP7_75t_R)

Sign-off holds ``scan_en`` constant in ``func``, so this path only matters in
``shift`` at 10 ns, but the flow must build the enable as a tree (a fanout
limit before ``repair_design``, or a tree of its own) so that it stops hiding
the functional paths.

The worst register-to-register path is -274 ps, from the cell staging FIFO's
age register to the descriptor read register. The age bits fan out to every
forwarding compare, and ``repair_design`` again chained buffers in series.
Four ``BUFx2`` stages then drive long wires at 140 to 175 ps each::

     63.0   63.0 v u_cell_fifo.age[2]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)
     46.1  109.1 v wire197/Y (BUFx16f_ASAP7_75t_R)
     81.1  190.2 v load_slew196/Y (BUFx16f_ASAP7_75t_R)
     70.6  260.8 v wire195/Y (BUFx16f_ASAP7_75t_R)
    120.2  381.0 ^ _13783_/Y (INVx1_ASAP7_75t_R)
     ...
    175.5  819.2 ^ _18864_/Y (BUFx2_ASAP7_75t_L)
    139.6  958.9 ^ _18880_/Y (BUFx2_ASAP7_75t_L)
    165.2 1124.0 ^ _18881_/Y (BUFx2_ASAP7_75t_L)
     54.1 1243.4 v _18942_/Y (OR3x1_ASAP7_75t_R)
   -273.6   slack (VIOLATED)

No ``repair_timing`` was run in this stage, so -274 ps is before any sizing
for setup. Whether the forwarding select needs an RTL change (a registered
select, or a one-hot age) can only be judged after ``repair_timing`` with a
proper fanout tree on the age bits.

Placement
---------

The picture shows cells in both 18 um pin channels. The soft blockages over
them were ignored by global placement here, so the next run must use hard
blockages (or partial ones with a low density) over the channel bodies.

What failed or was not checked
------------------------------

- Global routing for the congestion figure was still in maze routing after
  nine minutes and was stopped, so overflow is not measured.
- A first attempt with M3 straps stopped in pdngen with ``PDN-0179`` (unable
  to repair all channels on M3). The grid now reaches M5 from the rails by
  stacked vias.
- The fast corner reads the SRAM Liberty that the slow corner already loaded
  (``STA-1140``), so hold at the SRAM pins is not yet trustworthy.
- ``signoff run --early`` was not run on this database.
