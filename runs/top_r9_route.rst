top_r9_route: J into detailed route, and placement L through the global-route stage
===================================================================================

J's global-route stage
----------------------

Placement J of top_r8_route ran the whole global-route stage in the build
folder (``make THREADS=8 top-groute`` at commit ce7a3f2, 75 minutes). The
route left the same 3,686 of overflow as the route without repair, and repair
went much further than on F::

    before repair      worst slack max -249.0   worst slack min -33.5
    setup repair       -249.0 -> -38.1 ps (4 endpoints), 118 buffers, 681 cells resized
    hold repair        -33.5 -> +0.3 ps, 12 hold buffers
    after the incremental route and a fresh estimate:
    worst slack max -193.4
    tns max -989.7
    worst slack min -1.7

As on F, the incremental route took the setup back. The worst path is F's
again, from a late queue manager register to bank 0 on a long wire with a
very slow edge::

     654.3  654.3   clock network delay (propagated)
      61.9  716.2 ^ u_qm/free_index[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
     105.0  904.3 v wire9733/Y (BUFx24_ASAP7_75t_SL)      76.4 fF
     398.9 1303.2 v u_bank0/free_index[0] (pbm_bank)       slew 1202.4
    -193.4   slack (VIOLATED)

The slew list is led by the column 1 merge's wire buffers (up to 906.1 ps
against the limit of 320 ps), all on the read returns that come down over
the middle column.

J's detailed route
------------------

The detailed route of J (``make THREADS=8 top-route``, twelve threads) was
started on that database, with the overflow still in place, because the
first full pass needed a routed top. It converged too slowly. The violation
count after each iteration was::

    iteration      0       1       2       3      4      5      6      7      8      9     10
    violations 68,848  36,259  36,552  14,301  9,741  8,329  7,279  6,520  5,816  5,163  4,679

The first iteration took 22 minutes, the second 37 and the later ones 7 to
14. From the fifth on, each removed about a tenth of what was left, so the 32
iterations of the script would have ended with some hundreds of violations
after about five hours in all. We stopped it in its twelfth iteration, after
2 h 58 min, to give the machine to L. After the ninth iteration the
violations were mostly on M2 to M4::

    Viol/Layer      M2     M3     M4    M5    M6
    eolKeepOut     747    559    922   266    72
    Short          648    432    379    84    33
    Metal Spacing  136    243     79    34    14
    EOL            192    165    156    45     8

The router writes its marker file only at the end, so where these lie was
not read, and no routed top database exists yet.

Placement L
-----------

The overflow of J was read again by net, on the cell listing of the placed
database. Two groups of cells that the placement script did not place were
still in the band along the spine's north edge:

- the OR gates of the outer columns' merges. All 564 of column 2 lay at
  y = 245 to 250 um, so its returns entered the hub from the east in that
  band. Column 0's lay at y = 242 to 250 um.
- the reset gates in front of the egress output registers (an OR of the
  synchronous reset and the inverted merge bit, one per bit). The global
  placer had left all 555 at x = 200 to 290 um, y = 239 to 247 um, so J had
  only moved the egress bus's turn to the east edge, not spread it.

L keeps each outer column gate at its x and gives it the height of the merge
register of its bit, puts each reset gate beside its output register, and puts
the registers' clock gate (``u_egress/u_output_gate``) at the east edge at
their middle height. It was first built in a scratch folder, four threads for
placement and two for the tree, and then by ``make THREADS=8`` in the build
folder, whose placement repair began from the same figures (-923.5 ps,
TNS -760.7 ns).

.. list-table::
   :header-rows: 1

   * - Stage
     - J
     - L
   * - Placement, setup WNS and TNS
     - -18.5 ps, -2.08 ns
     - -20.3 ps, -2.53 ns
   * - Placement, hold
     - -0.2 ps
     - -0.2 ps
   * - Tree stage, setup WNS
     - -13.5 ps
     - -26.3 ps
   * - Tree stage, tap spread at SS and FF
     - 11.4 ps, 15.1 ps
     - 13.6 ps, 13.4 ps
   * - Top registers after the tree, late arrival (tap report)
     - 532.0 to 683.6 ps, mean 579.6
     - 532.2 to 695.6 ps, mean 582.1
   * - Global route overflow (eight iterations)
     - 3,686
     - 1,111
   * - Global route wire demand
     - 4,144,311
     - 3,886,411
   * - Global route, setup before repair
     - -249.0 ps, -15.9 ns
     - -146.8 ps, -19.4 ns
   * - Global route, hold before repair
     - -33.5 ps
     - -36.2 ps

L's global-route stage with repair was run in the scratch folder (two
threads, 1 h 38 min), and it reached far better timing than J's::

    before repair      worst slack max -146.8   worst slack min -36.2
    setup repair       -146.8 -> -57.8 ps (3 endpoints), 84 buffers, 846 cells resized
    hold repair        -36.2 -> +5.0 ps, 438 hold buffers
    after the incremental route and a fresh estimate:
    worst slack max -15.4
    tns max -26.1
    worst slack min 2.8

This time the incremental route gave slack back rather than taking it. The
worst path is now a write index to bank 6 (``u_qm/lk_data[5]`` to
``u_bank6/wr_index[5]``, 235.4 ps on the last wire, slew 709.0 ps), and the
slew list is still led by the column 1 merge's wire buffers (up to 731.7 ps).
The same stage in the build folder (``make THREADS=8 top-groute``) gave the
same placement, the same tree report and the same route before repair
(1,111 overflow, -146.8 ps), and was stopped during repair. The scratch
database, from the same scripts and inputs, was put in its place, so that
the build folder holds L through the global-route stage.

A detailed route of L was started in the scratch folder, on the global route
before repair, to compare its first iterations with J's, and stopped after
the third::

    iteration           0        1        2
    J (repaired)   68,848   36,259   36,552
    L (unrepaired) 55,158   21,688   21,345

L left a fifth fewer violations after the first iteration and two fifths
fewer after the next two. Most are still end-of-line keep-outs and shorts on
M2 to M4 (after the third iteration 4,068, 1,771 and 3,280 keep-outs, 1,298,
1,043 and 1,089 shorts), so the hub's north-east corner was only part of
their source. Where they lie must be read from the router's markers, which
the top's route script now writes every second iteration.

The two tiles at the hub's north-east corner went from 1,337 and 1,320 to 174
and 302, and the largest left is 151 at the west end of the spine's north
edge. M6 still holds most of it (670), then M2 (218) and M4 (205). The top
registers' latest arrival rose by 12 ps, since the output registers, now at
the east edge, are the farthest from the spine's centre.

Other work
----------

The scan shift check now simulates in Verilator with cell models that Yosys
builds from the kit's SS Liberty. On the top's tree-stage netlist of J with
the final bank netlist, all four chains shifted intact (``scan_in[0]`` to
``[3]`` of 9,414, 9,413, 9,414 and 9,414 flops) in 7 minutes, nearly all of
it the Verilator build. The bank's final netlist gave the same samples as in
Icarus, cycle for cycle. The top's final netlist has not been checked, since
it does not exist yet.

The bank's full sign-off was run again into its default folder, which the
top's configuration reads for the levels check, with bank_r6_route's verdict
and figures (SIGNOFF OPEN, setup -37.3 ps, hold -3.3 ps).

Not done, and still open
------------------------

- No top database is routed in detail. L's detailed route comes next, with
  a marker report at each iteration so that the M2 violations can be
  located. The ECO, GDS, views, top sign-off, flat timing and the own checks
  on routed data all wait for it.
- Where J's detailed-route violations lie was not read, so it is not known
  how many belong to the hub's north-east corner that L relieved.
- The top registers' spread (about 160 ps) and the insertion limit are
  untouched, and L's output registers are now the latest.
- The overflow listing by net and the cell listing were one-off scripts in a
  scratch folder and are not kept.
