bank_r5_route: the second ECO pass run to the end
=================================================

The second ECO pass of bank_r4_route had held 21 routing markers from its 45th
to its 50th detailed-route iteration, at about ten minutes an iteration, and
was stopped. The ECO stage now stops the detailed router after 32 iterations,
and then, for up to two rounds, takes every wire off the nets named at the
remaining markers and routes them again from their guides.

``make bank-views`` reran both passes from the routed database (commit
c95d101). The first pass came out as before, with 6,489 nets rerouted and no
marker after its 30th iteration. The second pass repaired exactly as in
bank_r4_route (setup -47.4 to -22.4 ps on the first pass's extracted wires,
605 hold buffers, 35 buffers on the 21 slew nets, 4,173 nets rerouted), and
its detailed route went as follows (5_4_eco.log)::

    iterations 0 to 32    13,872  1,432  ...  27  26  24   (24 markers)
    round 1, 22 nets        196    100  ...  44  41  41
    round 2, 23 nets        221     88  ...  62  59  59
    eco: 59 routing violations left

    violation type   Metal Spacing 36, Short 21, Lef58SpacingEndOfLine 2
    layer            M2 6, M3 24, M4 29

So the rounds made the result worse. Taking all wires off a net and routing it
again inside a finished layout lets the router's first pass pick paths that
the later iterations cannot clear, and each round ended with more markers than
it started with. The flow still holds the rounds at this commit, and the
next pass should either drop them or repair only the markers' own
neighbourhood.

Sign-off on this pass
---------------------

``signoff run signoff/pbm_bank.toml`` on this pass (17.6 minutes) gave
SIGNOFF FAIL: 23 checks passed, routing, drc and lvs failed, and slack and
electrical stayed open::

    FAIL  routing   rules/Metal_Spacing M2 1, M3 6, M4 4; rules/Short M2 1, M3 1, M4 5
                    shorts: g_data[0].u_sram.read_data[77] to net1898 on M2,
                    VDD to cell_write_word[250] on M3, VSS to net1733 on M4
    FAIL  drc       rule/M4.S.1: 2 at (50.17, 86.16) in pbm_bank
    FAIL  lvs       the same three shorts
    OPEN  slack     setup/func/SS -24.8 ps, 28 of 7,581 endpoints
                    hold/func/FF -4.1 ps, 6 endpoints (wr_data[359] to data SRAM 2)
    OPEN  electrical  slew/func/SS 21 pins, worst 433.6 ps at u_cell_fifo.entry_index[1]
    PASS  mutants   86.7% of all, 95.0% of control, by the design's own bench alone

.. list-table::
   :header-rows: 1

   * - Figure
     - first pass (bank_r4_route)
     - second pass (this run)
   * - setup at SS, worst
     - -37.3 ps, 52 endpoints
     - -24.8 ps, 28 endpoints
   * - hold at FF, worst
     - -3.3 ps, 7 endpoints
     - -4.1 ps, 6 endpoints
   * - slew over 320 ps at SS
     - 20 pins, worst 471 ps
     - 21 pins, worst 433.6 ps
   * - routing, drc, lvs
     - pass
     - 18 markers, 2 DRC faults, 3 shorts

The markers stand at the pin edges of data SRAMs 0, 1 and 3, where the
rounds rerouted nets from scratch. The second pass gained 12.5 ps of setup and
lost the clean routing, so the hand-off views built here (insertion 226.3 ps
at SS, 170.6 at TT, 139.4 at FF) rest on a layout with shorts. The top's runs
of this session did not use them. The bank's rows in signoff/pending give
these figures.
