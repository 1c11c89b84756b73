Sign-off of revision A after three antenna rounds
=================================================

Third sign-off of a routed layout of revision A (24% closure outline). The
stages up to the ECO are those of the sign-off before
(runs/signoff_antenna.rst, ``514ac21``); the ECO stage ran again from the
route stage's database and reproduced that run exactly (90 cells, 111 nets
laid again). What changed is the antenna stage (``8ed137e``,
``2778071``): three rounds of diodes with every other cell locked, with a
diode at each named pin of a net that already has one (runs/routability.rst,
Antenna rounds). The stage's own check counted 195 nets over their ratio
before it and 13, 1 and 1 after its rounds.

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
``9de5ee4``. It reused the stages in the build cache, whose input stamps
matched the committed scripts, and ran the command and the own checks. The
ECO, antenna, finish and view stages had been run by ``make`` from the
committed scripts just before; the stages up to the route are those of the
sign-off before. The command's verdict:

    SIGNOFF OPEN ptu-reva (not signed off): 26 passed; open: antenna, slack, electrical, goals; not applicable: frozen, levels, faults, record

Classes against the sign-off before
-----------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - ``514ac21``
     - this sign-off (``9de5ee4``)
   * - routing, DRC, LVS
     - 0 violations; DRC 0; LVS 0 opens, 0 shorts
     - the same (all items pass)
   * - antenna
     - 15 nets
     - 1 net (``net5285``, ratio 517.19 against 400 at ``wire5287/A``)
   * - setup, ``func``, slow
     - -0.464 ns, 7 endpoints, 1.445 ns in all
     - -0.472 ns, 6 endpoints, 1.388 ns in all
   * - setup, ``shift`` and ``capture``, slow
     - -0.464 ns, 3 endpoints
     - -0.472 ns, 3 endpoints (the same crossing paths), 1.325 ns in all
   * - hold (fast, typical, slow)
     - +0.048, +0.081, +0.174 ns
     - +0.048, +0.079, +0.166 ns
   * - clocks
     - pass; port registers within 0.469 ns; clock-pin slew 133.75 ps
     - pass; port registers within 0.474 ns (``clk_core``, slow); clock-pin
       slew 133.99 ps
   * - slew (slow, typical, fast)
     - 595, 130, 67 pins
     - 587, 129, 67 pins (worst
       ``u_engine/mac[0].u_lane/u_quadrature/_3866_/A`` 2.206 ns)
   * - capacitance (slow, typical)
     - 5, 1 pins
     - 5, 1 pins (worst ``bank[1].u_bank_port/_2185_/X`` 128.2 fF against
       99.8)
   * - IR drop; power
     - 0.88% (15.9 mV); 169.8 mW
     - 0.88% (15.9 mV VDD, 15.8 mV VSS); 169.8 mW
   * - goals
     - die area, anchor update
     - the same

The setup misses in ``func`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ns)
   * - ``u_ring_bridge/acc_addr[1]``
     - ``u_registers/acc_rdata[9]``
     - -0.4717
   * - ``u_ring_bridge/acc_addr[1]``
     - ``u_registers/acc_rdata[10]``
     - -0.4535
   * - ``u_ring_bridge/acc_addr[1]``
     - ``u_registers/acc_rdata[11]``
     - -0.4001
   * - ``ebuf[1].u_error_sram/u_macro`` (``dout1[28]``)
     - ``u_engine/error_stage[0][28]``
     - -0.0268
   * - ``bc_err_data[60]``
     - ``u_ingress/complete_flags[0]``
     - -0.0208
   * - ``ebuf[1].u_error_sram/u_macro``
     - ``u_engine/error_stage[3][28]``
     - -0.0147

The first three run under the 12 ns bound of the ring-to-core crossing
through ten address buffers, the read multiplexers and a chain of 13
clkbuf_1 and buf_6 wire buffers (runs/signoff_antenna.rst). A second ECO
round fixed them on the final database before a route, but its route laid
one net of that path through guides 1 mm wide (runs/routability.rst,
Second timing round).

Own checks, all passed: ``check-floorplan`` (with the row
``floorplan_utilization`` pending), ``check-scan``, ``scan-shift`` (every
chain), ``check-clock`` and ``fourstate``. ``check-clock`` on the final
layout with its extracted parasitics (``func``; ``shift`` and ``capture``
alike, with 1,206 and 290 port registers in ``shift``):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` min / mean / max (ns)
     - port registers (1,199) from the mean (ns)
     - ``clk_ring`` mean; port registers (289) from it (ns)
   * - slow
     - 6.455 / 6.948 / 7.422
     - -0.300 to +0.474
     - 1.173; -0.063 to +0.053
   * - typical
     - 3.610 / 3.870 / 4.162
     - -0.160 to +0.291
     - 0.664; -0.038 to +0.031
   * - fast
     - 2.370 / 2.516 / 2.710
     - -0.080 to +0.194
     - 0.447; -0.027 to +0.022

The latest port register of ``clk_core`` at the slow corner
(``u_ingress/align[2].shifted[10]``) is 0.474 ns after the mean, 26 ps
inside the 0.5 ns bound; the sign-off's clocks check reads the same.

The layout picture of this run is ``runs/signoff_rounds_layout.png``.
runs/signoff.csv holds the figures that the command recorded.
