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
   * - `bank_r2_place <bank_r2_place.rst>`_
     - pbm_bank
     - 3_2_groute_estimate
     - +0.7 (placement estimate), -609.6 (global route)
     - 0.0 (placement), -74.5 (global route)
     - +11.9
     - 8,656
     - not run
     - 9,140 (54%)
   * - `top_r1_place <top_r1_place.rst>`_
     - pbm_top
     - 3_place
     - -2,654 (bank-to-bank ring hop on budget views), -2,206 (register to register)
     - -5,542
     - -0.9
     - not measured
     - not run
     - 150,085 (70%, with banks)
   * - `bank_r3_route <bank_r3_route.rst>`_
     - pbm_bank
     - 6_final, GDS and views, full sign-off
     - -23.9 (sign-off, SS)
     - -0.23 (sign-off, SS)
     - -4.2 (sign-off, FF)
     - 0 at global route
     - 1 (M4 spacing)
     - 9,179 (55%)
   * - `top_r2_route <top_r2_route.rst>`_
     - pbm_top
     - 4_cts; global route stopped, not converging
     - -727 (placement), -249.7 (tree stage, real bank views)
     - -1,078 (placement)
     - -29.8 (tree stage)
     - not measured (no congestion report)
     - not run
     - 149,374 (70%, with banks)
   * - `bank_r4_route <bank_r4_route.rst>`_
     - pbm_bank
     - 6_final, GDS and views, full sign-off (first ECO)
     - -37.3 (sign-off, SS)
     - -0.51 (sign-off, SS)
     - -3.3 (sign-off, FF)
     - 0 at global route
     - 0
     - 9,279 (55%)
   * - `bank_r5_route <bank_r5_route.rst>`_
     - pbm_bank
     - 6_final, GDS and views, full sign-off (second ECO)
     - -24.8 (sign-off, SS)
     - -0.27 (sign-off, SS)
     - -4.1 (sign-off, FF)
     - 0 at global route
     - 18 markers, 3 shorts (sign-off routing)
     - 9,310 (55%)
   * - `bank_r6_route <bank_r6_route.rst>`_
     - pbm_bank
     - 6_final, GDS and views, full sign-off (one ECO pass)
     - -37.3 (sign-off, SS)
     - -0.51 (sign-off, SS)
     - -3.3 (sign-off, FF)
     - 0 at global route
     - 0
     - 9,279 (55%)
   * - `top_r3_route <top_r3_route.rst>`_ B
     - pbm_top
     - 4_cts; global route not finished
     - -63.3 (placement), +39.0 (tree stage)
     - -43.8 (placement)
     - -80.5 (tree stage)
     - 162,982 wire overflow on the congestion map
     - not run
     - 150,321 (66%, with banks)
   * - `top_r3_route <top_r3_route.rst>`_ C
     - pbm_top
     - 3_place (admission RTL)
     - -76.4 (placement)
     - -45.3 (placement)
     - -0.3 (placement)
     - not measured
     - not run
     - 150,507 (66%, with banks)
   * - `top_r4_route <top_r4_route.rst>`_ A
     - pbm_top
     - 4_cts (scratch folder); global route stopped
     - -79.1 (placement), +125.4 (tree stage)
     - -48.8 (placement)
     - -50.2 (tree stage)
     - 154,907 wire overflow on the congestion map
     - not run
     - 150,753 (62%, with banks)
   * - `top_r4_route <top_r4_route.rst>`_ B
     - pbm_top
     - 3_place (ingress regions lost at the scan stage, placement as A)
     - -79.1 (placement)
     - -48.8 (placement)
     - -0.2 (placement)
     - not mapped
     - not run
     - 150,753 (62%, with banks)
   * - `top_r5_place <top_r5_place.rst>`_ A
     - pbm_top
     - 3_place stopped in repair (every region member pulled in)
     - not reached
     - not reached
     - not reached
     - not mapped
     - not run
     - not reached
   * - `top_r5_place <top_r5_place.rst>`_ B
     - pbm_top
     - 3_place (ingress registers pulled to their regions' edges)
     - -192.3 (placement)
     - -246.4 (placement)
     - -0.2 (placement)
     - 174,149 wire overflow on the congestion map
     - not run
     - 150,709 (62%, with banks)
   * - `top_r5_place <top_r5_place.rst>`_ C
     - pbm_top
     - 3_place (ingress registers under their bits' pins)
     - -312.0 (placement)
     - -721.7 (placement)
     - -0.2 (placement)
     - 166,916 wire overflow on the congestion map
     - not run
     - 150,930 (62%, with banks)
   * - `top_r5_place <top_r5_place.rst>`_ D
     - pbm_top
     - 3_place (C with the launch register's output inverters beside it)
     - -73.1 (placement)
     - -0.54 (placement)
     - -0.3 (placement)
     - 202,682 wire overflow on the congestion map
     - not run
     - 150,816 (62%, with banks)
   * - `top_r6_route <top_r6_route.rst>`_ D
     - pbm_top
     - 5_1_groute, repair stopped in hold repair
     - -399.2 (global route, after setup repair)
     - -105.0 (global route)
     - -167.2 (global route)
     - 18,277 (global route, 8 iterations)
     - not run
     - 151,456 (62%, with banks, tree stage)
   * - `top_r6_route <top_r6_route.rst>`_ E
     - pbm_top
     - 3_place, 4_cts, global route without repair
     - -15.5 (placement), +128.0 (tree, no wires but the H-tree's, see top_r7_route), -509.5 (global route)
     - -1.52 (placement), -183.2 (global route)
     - -50.0 (tree), -151.7 (global route)
     - 9,800 (global route, 8 iterations)
     - not run
     - 151,864 (62%, with banks, tree stage)
   * - `top_r7_route <top_r7_route.rst>`_ E
     - pbm_top
     - global route again on E's tree stage, settings compared
     - -300.0 (global route, critical nets first)
     - -101.1 (global route)
     - -87.0 (global route)
     - 9,800 (global route, 8 iterations)
     - not run
     - 151,864 (62%, with banks, tree stage)
   * - `top_r7_route <top_r7_route.rst>`_ F
     - pbm_top
     - 3_place, 4_cts, 5_1_groute before repair
     - -15.8 (placement), -32.2 (tree), -156.5 (global route)
     - -1.36 (placement), -0.05 (tree)
     - -0.2 (placement), 0.0 (tree), -68.2 (global route)
     - 4,056 (global route, 8 iterations)
     - not run
     - 152,056 (62%, with banks, tree stage)
   * - `top_r8_route <top_r8_route.rst>`_ F
     - pbm_top
     - 5_1_groute with setup and hold repair (rebuilt F)
     - -26.4 (setup repair's own figure), -287.5 (after the incremental route)
     - -2.87 (after the incremental route)
     - +4.6 (after the incremental route)
     - 4,056 (before repair)
     - not run
     - 152,105 (62%, with banks)
   * - `top_r8_route <top_r8_route.rst>`_ H
     - pbm_top
     - 3_place without ``-skip_io``, dropped
     - -254.3 (placement)
     - -242.6 (placement)
     - -1.6 (placement)
     - not measured
     - not run
     - 150,932 (62%, with banks)
   * - `top_r8_route <top_r8_route.rst>`_ J
     - pbm_top
     - 3_place, 4_cts, global route without repair
     - -18.5 (placement), -13.5 (tree), -249.0 (global route)
     - -2.08 (placement), -0.01 (tree), -15.9 (global route)
     - -0.2 (placement), +0.1 (tree), -33.5 (global route)
     - 3,686 (global route, 8 iterations)
     - not run
     - 152,025 (62%, with banks, tree stage)
   * - `top_r8_route <top_r8_route.rst>`_ K
     - pbm_bank
     - 3_place without ``-skip_io``, route estimate (not kept in the flow yet)
     - +6.0 (placement), -36.2 (global route estimate)
     - 0.0 (placement), -1.26 (global route estimate)
     - +11.9 (placement), +12.0 (global route estimate)
     - 0 (global route estimate)
     - not run
     - 9,028 (54%)
   * - `top_r9_route <top_r9_route.rst>`_ J
     - pbm_top
     - 5_1_groute with setup and hold repair; detailed route stopped after eleven iterations
     - -38.1 (setup repair's own figure), -193.4 (after the incremental route)
     - -0.99 (after the incremental route)
     - -1.7 (after the incremental route)
     - 3,686 (before repair)
     - 4,679 router violations after iteration 10, stopped
     - 152,098 (62%, with banks)
   * - `top_r9_route <top_r9_route.rst>`_ L
     - pbm_top
     - 5_1_groute with setup and hold repair; a detailed route from the unrepaired global route (scratch), stopped after three iterations
     - -20.3 (placement), -26.3 (tree), -146.8 (global route), -15.4 (after repair and the incremental route)
     - -2.53 (placement), -19.4 (global route), -0.03 (after repair and the incremental route)
     - -0.2 (placement), +0.1 (tree), -36.2 (global route), +2.8 (after repair and the incremental route)
     - 1,111 (global route, 8 iterations)
     - 21,345 router violations after iteration 2 (J 36,552)
     - 151,977 (62%, with banks)
   * - `top_r10_route <top_r10_route.rst>`_ L
     - pbm_top
     - 5_2_route (detailed route); the ECO's repairs ran, its incremental route had not ended
     - -151.9 (extracted route, before the ECO), -129.9 (the ECO's setup repair); flat -448.8 (scan_out in func), -296.2 (hub to bank 6)
     - -47.98 (extracted route, before the ECO), -0.64 (the ECO's setup repair); flat -103.9
     - -19.7 (extracted route, FF), +10.0 (the ECO's hold repair); flat -31.7
     - 1,111 (global route)
     - 506 router violations after iteration 12, 438 of them in a 10 x 20 um strip
     - 151,977 (62%, with banks)
   * - `top_r11_eco <top_r11_eco.rst>`_ L
     - pbm_top
     - sign-off run on the detailed route before the ECO (scratch finish); the ECO's incremental route did not end
     - -151.9 (sign-off, SS)
     - -48.11 (sign-off, SS)
     - -18.9 (sign-off, FF)
     - 1,111
     - 98 shorts; DRC 11 of 14 rule groups (743 grid stack pads, 91 H-tree widths)
     - 151,977 (62%, with banks)
   * - `top_r11_eco <top_r11_eco.rst>`_ L3
     - pbm_top
     - 5_1_groute (scratch): tail gates in a grid, no tree of their own
     - -27.0 (tree), -104.2 (global route, before repair)
     - -0.10 (tree)
     - 0.0 (tree)
     - 707 (L 1,111)
     - not run
     - 151,796 (62%, with banks)
   * - `top_r11_eco <top_r11_eco.rst>`_ M
     - pbm_top
     - 5_1_groute (scratch): tail registers gathered by sub-list
     - -137.8 (global route, before repair)
     - not read
     - not read
     - 2,730
     - not run
     - 151,891 (62%, with banks)
   * - `top_r11_eco <top_r11_eco.rst>`_ N
     - pbm_top
     - 3_place, the flow from synthesis with this run's fixes
     - -19.8 (placement)
     - -2.56 (placement)
     - +0.1 (placement)
     - not run
     - not run
     - 151,157 (62%, with banks)
   * - `top_r12_route <top_r12_route.rst>`_ N
     - pbm_top
     - 6_final and views by make, then a full sign-off run: the flow's own top to GDS for the first time
     - -21.4 (tree), -78.8 (global route), -136.3 (extracted route), -110.8 (after the threshold-swap ECO), -160.6 (sign-off, SS, the scan hop in func)
     - -0.14 (tree), -0.50 (global route), -33.01 (extracted), -2.02 (ECO), -2.24 (sign-off)
     - -6.8 (global route), -15.6 (ECO), -14.3 (sign-off, FF)
     - 520
     - 5 router violations left; routing check 65 items (about 55 at the H-tree's pads)
     - 153,029 (63%, with banks, global route)
   * - `bank_r7_route <bank_r7_route.rst>`_
     - pbm_bank
     - trial, not in the flow: 5_2_route; the ECO stopped in its detailed route (DRT-1231), no sign-off
     - -15.4 (global route), -24.0 (extracted route before the ECO), +15.1 (the ECO's setup repair)
     - -0.05 (global route), -0.19 (extracted route before the ECO)
     - -5.8 (global route), -7.8 (extracted route before the ECO), +12.0 (the ECO's hold repair)
     - 0 at global route
     - 0 after detailed route; ECO route not finished
     - 9,233 (55%, global route)
   * - `bank_r8_route <bank_r8_route.rst>`_
     - pbm_bank
     - 6_final and views by make (THREADS=4, a build folder of its own), then a recorded full sign-off run: SIGNOFF PASS
     - -14.0 (global route), +14.9 (extracted route before the ECO), +14.2 (sign-off, SS)
     - 0.00 (sign-off)
     - -3.0 (global route), -7.2 (extracted route before the ECO), +10.0 (sign-off, FF)
     - 0 at global route
     - 0 after the ECO's route; DRC and LVS pass
     - 9,293 (55%, final)
   * - `top_r13_route <top_r13_route.rst>`_
     - pbm_top
     - 5_1_groute; both detailed routes aborted at their end (13 violations left), no routed database
     - -21.4 (tree), -42.0 (global route, after two repair rounds)
     - -0.16 (tree), -0.42 (global route)
     - 0.0 (tree), -4.5 (global route)
     - 579
     - 13 router violations before the abort
     - 153,116 (63%, with banks, global route)
   * - `top_r14_route <top_r14_route.rst>`_
     - pbm_top
     - 6_final and views; sign-off without routing and DRC (FAIL)
     - -14.1 (placement), -85.2 (tree), +1.3 (global route), -123.9 (extracted route), -70.9 (sign-off, SS)
     - -0.17 (tree), 0.0 (global route), -23.82 (extracted route), -0.57 (sign-off, SS)
     - 0.0 (tree), +1.1 (global route), -38.0 (sign-off, SS), -25.5 (sign-off, FF)
     - 1,230 after the first global route
     - 149 router violations after iteration 12; 26 LVS shorts
     - 153,914 (63%, with banks, global route)
   * - `top_r15_route <top_r15_route.rst>`_
     - pbm_top
     - 5_3_eco by make; the route ECO stopped in its detailed route; sign-off and make checks on a final made from the first ECO's database outside make
     - -11.4 (tree), +0.3 (global route), -101.0 (extracted route), -87.5 (after the swaps; sign-off, SS; flat)
     - -0.01 (tree), 0.0 (global route), -12.68 (extracted route), -0.60 (after the swaps)
     - 0.0 (tree), -0.1 (global route), -6.4 (sign-off, SS), -5.8 (sign-off, FF)
     - 1,141 after the first global route
     - 335 router violations after iteration 12; 37 LVS shorts
     - 153,835 (63%, with banks, global route)
   * - `top_r16_route <top_r16_route.rst>`_
     - pbm_top
     - 5_1_groute by make at 0d139fa and 16f5be7; detailed route not finished at the landing
     - -18.7 (placement), -0.2 (tree), -3.9 (global route)
     - -1.87 (placement), 0.00 (tree), 0.00 (global route)
     - -0.2 (placement), 0.0 (tree), +4.7 (global route)
     - 2,965 after the first global route
     - 3,394 router violations after 11 of 12 iterations (4,832 of 4,909 in the sub-list store after 9)
     - 153,381 (63%, with banks, global route)
   * - `top_r17_route <top_r17_route.rst>`_
     - pbm_top
     - 5_3_eco by make at 5ed2cb2 and d325016; the route ECO by make at db551c8 stopped in its detailed route (DRT-1231)
     - -14.2 (placement), -15.5 (tree), -4.0 (global route), -115.5 (extracted route), -92.3 (after the swaps)
     - -1.54 (placement), -0.19 (tree), 0.00 (global route), -14.02 (extracted route), -0.68 (after the swaps)
     - -0.3 (placement), 0.0 (tree), +5.0 (global route), -35.1 (extracted route, FF)
     - 1,267 after the first global route
     - 241 router violations after iteration 12
     - 153,167 (63%, with banks, global route)
   * - `top_r18_route <top_r18_route.rst>`_
     - pbm_top
     - 4_cts by make at 7840a0e, again at 65c7acc (ICGx3 copies); 5_3_eco by make at 80e6c44; route ECO and 6_final by make at fad8b20, again at 678aad8 and at 6ffe755 (the build's)
     - -21.7 (placement), -36.8 (tree), +0.6 (global route), -72.3 (extracted route), -55.8 (after the swaps), -9.7 (route ECO estimate), -205.9 (fad8b20 final, sign-off), -52.6 (678aad8 final, sign-off), -78.0 (6ffe755 final, sign-off)
     - -2.16 (placement), -0.75 (tree), 0.00 (global route), -5.85 (extracted route), -0.87 (after the swaps), -0.01 (route ECO estimate), -3.86 (fad8b20 final), -0.47 (678aad8 final), -1.01 (6ffe755 final, sign-off)
     - -0.2 (placement), 0.0 (tree), +5.0 (global route), -6.9 (extracted route), +8.0 (route ECO estimate), all hold items pass (each final, sign-off)
     - 97 after the first global route
     - 0 router violations after iteration 7, and 0 after the route ECO's iteration 7 (fad8b20) or 8 (678aad8, 6ffe755); sign-off's routing check passes on the 6ffe755 final and found 12 shorts to the H-tree on the fad8b20 final
     - 153,327 (63%, with banks, global route)
   * - `bank_r9_route <bank_r9_route.rst>`_
     - pbm_bank
     - 6_final and views by make at 0d139fa (THREADS=4), then a recorded full sign-off run: SIGNOFF PASS
     - -2.4 (global route), +10.6 (extracted route before the ECO), +29.1 (sign-off, SS)
     - 0.00 (sign-off)
     - -8.7 (global route), -6.3 (extracted route before the ECO), +4.7 (sign-off)
     - 0 at global route
     - 0 after the ECO's route; DRC and LVS pass
     - 9,234 (55%, final)

The function checks (bench, coverage and mutants at both levels) are in
`function_r1 <function_r1.rst>`_ and, for the RTL of 0d139fa,
`function_r2 <function_r2.rst>`_.
