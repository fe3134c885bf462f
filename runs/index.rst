Runs
====

Every figure below comes from the run named in its row. Setup is at SS with
5% derates and estimated placement parasitics, ideal clocks and 30 ps of
uncertainty. Hold is at FF. Area is cells, taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `bank_r1_place <bank_r1_place.rst>`_
     - pbm_bank
     - 3_place
     - -1,267 (scan_en), -274 (register to register)
     - -1,246
     - +8.4
     - not measured
     - not run
     - 9,052 (54%)
