bank_r4_route: the bank with a gap in the SRAM stack
====================================================

The only routing marker of bank_r3_route was an M4 spacing fault between the
link SRAM's lowest pin and the descriptor SRAM, which sat flush below it. The
link SRAM now stands 1.08 um (four rows) above the descriptor SRAM. Its
channel blockage stops at the data SRAMs' top, because a blockage taken up to
the link SRAM's new top cut the rows beside it a second time, and placement
stopped on end caps that were off their rows::

    [WARNING DPL-0004] Placed in rows check failed (7).
     PHY_EDGE_ROW_315_1_Right_0
    [ERROR DPL-0033] detailed placement checks failed.

The ECO now also repairs slew with a 5% margin, since sign-off had read six
pins up to 330 ps against the 320 ps limit. The route and ECO stages print
their counts as numbers again.

First ECO
---------

``make bank-views`` at commit 477d859 (THREADS=8): detailed route 1,873 s,
``detailed route: 0 violations left``, and the ECO rerouted 6,489 nets and
left no routing violations. ``signoff run signoff/pbm_bank.toml --record``
(-j 4) then passed 24 checks, routing among them, so the pending routing row
was removed. Slack and slew came out worse than in bank_r3_route, though:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - bank_r3_route
     - first ECO
   * - setup at SS (ps)
     - -23.9 (21 endpoints)
     - -37.3 (52 endpoints)
   * - hold at FF (ps)
     - -4.2 (3 endpoints)
     - -3.3 (7 endpoints)
   * - pins over the 320 ps slew limit at SS
     - 6, worst 330 ps
     - 20, worst 471 ps
   * - routing markers
     - 1
     - 0

The worst setup path runs from the hub input ``rd_index[2]`` to
``u_cell_fifo.match[1]``, and the worst slew is at the far loads of the input
buffer of ``lk_index[4]``, a BUFx2 over 37 fF::

     5   37.0  245.8   52.0  818.9 ^ input47/Y (BUFx2_ASAP7_75t_L)
                471.4  148.6  967.5 ^ u_link_fifo.entry_index[12]$_DFF_P_/D

Before the ECO the worst slew was 330 ps, so the ECO's own reroute of the
nets it touched made these wires longer after its repair had judged them. The
flow therefore gets a second ECO pass (5_4_eco), which extracts the first
pass's result and repairs it again.

The top's tree stage of top_r3_route used this first ECO's views (mean register
arrival 226.5 ps at SS, 170.8 ps at TT and 139.6 ps at FF).

Second ECO
----------

``make bank-views`` at commit 8fd6305 reran the first ECO pass (same result:
6,489 nets rerouted, no routing violations) and started the second. The second
pass's extraction read the first pass's result as -47.4 ps setup and -5.4 ps
hold, with the same 471 ps slew at the loads of ``lk_index[4]``, which
confirms sign-off's figures. The second pass was still in detailed routing
when that session ended.

It ran again from the start in the next session. Its repair, on the first
pass's extracted wires, went as follows (5_4_eco.log)::

    setup    0* ... -47.359   -135.7  ...  175 | u_cell_fifo.match\[1\]$_SDFF_PP0_/D
          final ... -22.374    -22.4  ...    4 | u_cell_fifo.g_slot\[3\].u_icg.u_cell/ENA
    slew     Found 21 slew violations. Inserted 35 buffers in 21 nets.
    hold     0 ... -5.351 -26.618 | g_data[2].u_sram.u_macro/wd_in[69]
         final ... 12.008   0.000   (605 hold buffers)
    eco: 4173 nets rerouted

The detailed router then went from 12,466 violations after its first
iteration to 81 after the eleventh and 21 after the 45th, and stayed at 21
through the 50th. With three other jobs on the machine each iteration took
about ten minutes, so the run was stopped at the 50th of 64 iterations to land
this session's work. The second pass therefore has no routed result, no views
and no sign-off figures, and the bank's views are still those of the first
pass. The figures above from its repair are estimates on the first pass's
wires, before its own reroute. That reroute touched 4,173 nets, so a pass of
this kind again moves wires that its repair had judged.
