bank_r7_route: port buffers and the ECO's timing of its own edits
=================================================================

bank_r6_route left three misses at sign-off: setup -37.3 ps at SS on 52
endpoints, hold -3.3 ps at FF on 7, and 20 pins over the 320 ps slew limit.
This run traces each back to the flow, tries changes to the placement and ECO
scripts on a trial copy of them, and reruns the bank from the floorplan with
``make THREADS=3 bank-views`` in a build folder of its own. The stage hashes
carry the thread count, so every stage from the floorplan on ran again,
although the floorplan, grid and scan scripts are unchanged. None of the
changes is in the flow, because with them the bank's ECO stopped in its
detailed route (see the end of this record).

Causes
------

The worst setup path starts at ``rd_index[2]``, whose port buffer
``input54`` (a BUFx2) sits at the north pin edge and drives an 80 um wire to
the repeater ``wire1560``. We loaded the routed database of bank_r6_route with
the SPEF that its ECO had read, and the same path in its final database with
its final SPEF::

    before the ECO  1   15.5  104.3   52.6  813.2 ^ input54/Y (BUFx2_ASAP7_75t_L)
                   13   19.1   33.8   76.6  889.8 ^ wire1560/Y (BUFx16f_ASAP7_75t_R)
                                                     41.5   slack (MET)
    after the ECO   1   27.2  181.9   60.4  826.9 ^ input54/Y (BUFx2_ASAP7_75t_L)
                   13   19.1   40.2  151.1  978.0 ^ wire1560/Y (BUFx16f_ASAP7_75t_R)
                                                    -47.4   slack (VIOLATED)

Neither cell is dont_touch, and neither moved or changed size in the ECO (the
port buffer of ``rd_valid`` had been sized up to a BUFx12f by setup repair, so
port buffers are open to repair). The path simply had 41.5 ps to spare when the
ECO's repairs looked at it. After them the ECO inserted 1,655 hold buffers,
legalized with up to 59.9 um of displacement, and rerouted 6,489 nets, and the
wire behind ``input54`` came back 11.7 fF heavier. Nothing in the ECO timed the
design after that.

The slew misses have the same shape. All 15 pins over 390 ps are loads of
input port buffers, every one a BUFx2: ``input47`` (``lk_index[4]``, to
``_22391_`` and ``u_link_fifo.entry_index[4,12,20,28]``), ``input656`` and
``input651``. Before the ECO those nets were inside the limit.

The ECO also timed its own new nets with no wire at all. It read the SPEF
without any estimate in place, so every net that its repairs created had no
parasitics (``[WARNING EST-0027] no estimated parasitics. Using wire load
models.``). Its slew buffers and its hold buffers were judged on pin loads
alone, which is the likely reason why its hold repair ended at +12.0 ps and
sign-off read -3.3 ps at the data SRAM pins. In the flow's final report the
worst of them goes through ``hold1853``, which drives 8.8 fF into
``g_data[2]``'s ``wd_in[69]``, and misses by 5.4 ps.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Script
     - Change
     - Reason
   * - ``place.tcl``
     - input ports get a ``BUFx6f`` port buffer (``buffer_ports -inputs
       -buffer_cell``), outputs keep the default BUFx2
     - a BUFx6f gives 50 ps of slew into 23 fF at SS against 137 ps for a
       BUFx2, for 1.16 fF of input pin and 0.073 um2 more per port
   * - ``eco.tcl``
     - ``estimate_parasitics -placement`` ahead of ``read_spef``
     - nets that the repairs add or change are timed on estimated wires, and
       the SPEF still holds for every routed net
   * - ``eco.tcl``
     - setup repair with ``-skip_buffer_removal``
     - with estimates in place, a buffer removal stopped the incremental
       global route (``GRT-0703``) on the first try of this run
   * - ``eco.tcl``
     - unchanged cells locked while the ECO legalizes, so only new and
       resized cells move
     - fewer nets lose their wires (3,599 against 6,193 with every cell free,
       on the same edits)
   * - ``eco.tcl``
     - slack and slew reported again after the edits
     - the ECO report shows what its own repairs left

Checked on bank_r6_route's routed database, the estimate ahead of the SPEF
leaves the SPEF's figures as they were (-30.1 ps setup, -8.9 ps hold, 41.5 ps
on the ``rd_index[2]`` path) and removes the EST-0027 warning.

Stages before the ECO
---------------------

The placement, tree and global-route stages ran in 35 s, 52 s and 249 s, and
the detailed route in 3,366 s (13 iterations, 0 violations left). The port
buffers were placed as asked::

    [INFO RSZ-0027] Inserted 657 BUFx6f_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 627 BUFx2_ASAP7_75t_L output buffers.

.. list-table:: Flow's own figures at SS (setup, slew) and FF (hold)
   :header-rows: 1

   * - Stage
     - bank_r6_route
     - this run
   * - tree stage, setup
     - -3.2 ps
     - -1.5 ps
   * - global route after repair, setup (TNS)
     - -40.1 ps (-0.32 ns)
     - -15.4 ps (-0.05 ns)
   * - global route after repair, hold
     - -8.3 ps
     - -5.8 ps
   * - global route after repair, pins over the slew limit
     - 6
     - 1
   * - extracted route before the ECO, setup (TNS)
     - -30.1 ps (-1.44 ns)
     - -24.0 ps (-0.19 ns)
   * - extracted route before the ECO, hold
     - -8.9 ps
     - -7.8 ps
   * - extracted route before the ECO, pins over the slew limit
     - 28, worst 352.7 ps
     - 33, worst 357.5 ps
   * - cell area at global route
     - 9,152 um2
     - 9,233 um2

The cell area at global route grew by 81 um2, against 48 um2 for the swap of
the port buffers alone. The extracted route has five more pins over the limit
than bank_r6_route's, with the worst within 5 ps of the old one. As in
bank_r6_route, the loads of ``input47``, ``input651`` and ``input656`` are not
among them at this point (they failed only after the ECO there). We did not
trace the remaining pins to their drivers in this run.

ECO
---

The ECO's repair now times its own edits on estimated wires and reaches its
margins (5_3_eco.rpt and log)::

    setup    0* ... -23.999  -30.6  -179.4  130 | g_data\[0\].u_sram.u_macro/wd_in[95]
         final ...  15.105    0.0     0.0    0 | rd_desc\[59\]$_DFF_P_/D
    hold     0  ... -7.751 -78.732 | g_data[3].u_sram.u_macro/wd_in[52]
         final ... 12.001   0.000   (1,721 hold buffers)

bank_r6_route's repair ended at -20.6 ps in its own view (``Unable to repair
all setup violations``), on pin loads alone. With unchanged cells locked, the
legalization moved only the 1,823 new and resized cells, and 3,599 nets were
rerouted against 6,489. After the edits the flow's view still has 10 pins over
the slew limit, worst 337.2 ps at ``_22400_/A1`` and 337.0 ps at
``u_link_fifo.entry_index[19]``, which ``repair_design`` with its 5% margin
left as they were.

The ECO stopped four times on the way:

1. With the estimate in place, setup repair stopped in its first move with
   ``[ERROR GRT-0703] No segment was found in the routing that connects to the
   pin position.`` A scratch session showed the same repair passing without the
   incremental global route, and passing with it once buffer removal was off,
   so the ECO now repairs setup with ``-skip_buffer_removal``.
2. Three times the detailed router stopped at iteration 2 with ``[ERROR
   DRT-1231] Pin u_cell_fifo.entry_data\[750\]$_DFF_P_/SI does not have access
   point``: with every cell free (6,193 nets rerouted, 16,919 violations after
   iteration 0 and 1,911 after iteration 1), with unchanged cells locked
   (3,599 nets, 7,740 and 982), and locked again with ``-or_seed 2`` (the same
   7,740 and 982). The seed was not kept. In a scratch session with the locked
   variant's edits, the flop and every cell within 3 um of it in its rows kept
   their places and masters.

To separate the edits from the database, we ran bank_r6_route's ECO script
(commit 75a8016) on this run's routed database in a scratch folder. It
repaired setup to +15.3 ps and hold to +12.0 ps with 1,883 hold buffers,
rerouted 6,480 nets, went from 15,860 to 2,112 violations in iterations 0 and
1, and stopped at iteration 2 on the same pin::

    [ERROR DRT-1231] Pin u_cell_fifo.entry_data\[750\]$_DFF_P_/SI does not have access point
    Error: eco_r6.tcl, 65 DRT-1231

So the fault follows the routed database of this run, which the new port
buffers produced, and not the ECO changes. The route stage itself left that
database with no violations.

Where this leaves the bank
--------------------------

The ECO stage did not finish, so this run has no final database, GDS, views or
sign-off figures of its own. The flow keeps bank_r6_route's placement and ECO
scripts until the router fault is understood, and the changes above are to be
applied again from the table. bank_r6_route's sign-off figures stand (setup
-37.3 ps at SS, hold -3.3 ps at FF, 20 slew pins, worst 471.4 ps). Neither
``signoff run signoff/pbm_bank.toml --only timing`` nor the full sign-off was
run on this run's layout.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - bank_r6_route
     - bank_r7_route
   * - global route after repair, setup / hold
     - -40.1 ps / -8.3 ps
     - -15.4 ps / -5.8 ps
   * - extracted route before the ECO, setup / hold
     - -30.1 ps / -8.9 ps
     - -24.0 ps / -7.8 ps
   * - the ECO's repair in its own view, setup / hold
     - -20.6 ps / +12.0 ps (new nets without wires)
     - +15.1 ps / +12.0 ps (new nets on estimates)
   * - nets rerouted by the ECO
     - 6,489
     - 3,599
   * - ECO detailed route
     - 0 violations
     - stopped at iteration 2 (DRT-1231)
   * - sign-off setup at SS
     - -37.3 ps, 52 endpoints
     - not run
   * - sign-off hold at FF
     - -3.3 ps, 7 endpoints
     - not run
   * - sign-off pins over the 320 ps slew limit
     - 20, worst 471.4 ps
     - not run

Open and unchecked:

- The ECO's router fault (DRT-1231 at ``u_cell_fifo.entry_data[750]``'s scan
  input) blocks the bank at the ECO, with the old ECO script as with the new.
  We have not found its cause.
- Whether the port buffers and the ECO changes close setup, hold and slew at
  sign-off is unknown until the ECO finishes.
- The detailed route peaked at 11.9 GB at three threads, above the 8 GB we
  aim for on the shared machine.
- Every stage ran again from the floorplan, because the stage hashes include
  the thread count (8 in bank_r6_route, 3 here).
