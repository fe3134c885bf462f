function_r1: testbench, coverage and mutants at both levels
===========================================================

The sign-off's function checks were run on the RTL of this landing
(``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants``,
four jobs). Both benches pass, and the top's goals on throughput and latency
are met.

.. list-table::
   :header-rows: 1

   * - Check
     - pbm_bank
     - pbm_top
   * - bench (12 runs, bank as ``dut.u_bank0`` and its own unit bench)
     - pass
     - pass, 1.000 cells per cycle in and out, 7 cycles credit to beat
   * - coverage (lines, branches, 90% each)
     - pass (98.8% and 97.6% from the top's bench alone)
     - pass
   * - mutants, all modules (26 of 30)
     - pass
     - 21 of 30, then 22 of 30 after the bench was strengthened
   * - mutants, control logic (14 of 20)
     - pass
     - 17 of 20, then 18 of 20

The first top mutation run left nine survivors over all modules. The bench
was then given checks that follow from the interface: the cell field of every
bank's ``STAGE_MAX`` must stay 0 while every bank has free cells, every one of
the 32 queues is run past a tight threshold with zero drops required, the
buffer is driven down to F = 161 with 144-cell lossless packets, and
cut-through runs on hosts 4 to 7. That caught a bank choice that writes into
the bank being read and a queue length that never falls.

The rest survive for one of three reasons:

- The staging stall (two mutants) acts only when a link FIFO is full. The
  highest link occupancy reached from the ports is 3 of 4.
- The cell FIFO and the offers (four mutants) matter only when a cell write
  must be staged, which needs every bank but the one being read to run out of
  offers. At 2,031 cells held the banks still had about two free cells each,
  so the cell field stayed 0.
- Two change link and descriptor bits that are written as zero and never
  reach a port. One changes the status crossing of one bank in a way a
  zero-delay simulation does not show, and one touches the single-cell flag
  of one sub-list that the traffic did not reach in the right state.

The stall is covered by the pipeline model, whose variant without the stall
overflows a FIFO. The top's mutant bar is open and listed in
signoff/pending.

Bank mutants with the top's bench alone
---------------------------------------

At a release the bank's mutant bars count the top's bench alone, without the
bank's own bench. In the bank_r4_route sign-off that bench caught 23 of 30
(76.7%) and 18 of 20 in control logic. ``hot_bank`` now has a phase in which
bank 0 is the only bank with free cells while an idle host's cells are read,
so cell writes are staged and read back while staged, some beside a drained
slot holding an older cell of the same index. It also reads every bank's
``STAGE_MAX`` and requires both fields at 4 once a phase has filled them.
``signoff run --only lock,design,bench,coverage,mutants`` at both levels, on
the bench of this landing, then gave:

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Bench time (12 runs)
   * - pbm_bank, top bench alone
     - 26 of 30 (86.7%)
     - 19 of 20 (95.0%)
     - 35.8 s
   * - pbm_top
     - 27 of 30 (survivors 10, 16, 23)
     - 19 of 20 (survivor 107)
     - 37.7 s

The bench times were taken on a loaded machine and are close to the 40 s
that sign-off allows. Bank mutants 2, 7, 14, 25 and 101 still pass the top's
bench. Judging from the RTL, 2 and 101 write only the word being read, which
is freed and fully rewritten before its next read. 7 inverts a link bit that
the top writes as zero and never returns to a port. 14 needs two staged
writes to one index, which needs fewer free cells than admission ever leaves.
25 costs bank 0 one index, which changes only which bank a cell goes to, and
the interface leaves that choice open. These reasons come from reading the
RTL and were not proved.
