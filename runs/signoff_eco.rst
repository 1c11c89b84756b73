Sign-off of revision A after the ECO with no layer adjustment
=============================================================

Fourth sign-off of a routed layout of revision A (24% closure outline). The
stages up to the route are those of the sign-off before
(runs/signoff_rounds.rst, ``9de5ee4``). What changed:

- the ECO stage (``a5b7913``, ``fecf57d``): no layer adjustment in its
  incremental global route, the cells and nets at the SRAMs' signal pins
  left untouched by its repairs, and the weak repeaters of the failing
  paths sized to buf_6 before ``repair_timing`` (runs/routability.rst, ECO
  with no layer adjustment). It ran at 8 threads (``ECO_THREADS``): 116
  cells changed, 131 nets laid again, route 0 violations, setup -0.101 ns
  and hold +0.049 ns on the stage's extraction, 554 slew misses;
- the antenna stage: a net that already has a diode gets one at every gate
  input with none within 10 um. Its rounds took 192 nets to 9, 1 and 0;
  setup on the stage's extraction -0.091 ns (``scan_en`` paths, which
  sign-off holds constant), hold +0.046 ns, and 601, 639 and 640 slew
  misses after the rounds.

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
``7d2d5a6``. It reused the stages in the build cache, whose input stamps
matched the committed scripts, and ran the command and the own checks. The
ECO, antenna, finish and view stages had been run by ``make`` from the
committed scripts just before (the ECO twice: its first database kept the
dont_touch marks, on which the antenna stage stopped; the second run
reproduced the trial's figures exactly). The command's verdict:

    SIGNOFF OPEN ptu-reva (not signed off): 27 passed; open: slack, electrical, goals; not applicable: frozen, levels, faults, record

Classes against the sign-off before
-----------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - ``9de5ee4``
     - this sign-off (``7d2d5a6``)
   * - routing, DRC, LVS
     - 0 violations; DRC 0; LVS 0 opens, 0 shorts
     - the same (all items pass)
   * - antenna
     - 1 net
     - 0 nets (pass)
   * - setup, ``func``, slow
     - -0.472 ns, 6 endpoints, 1.388 ns in all
     - -0.075 ns, 3 endpoints, 0.144 ns in all
   * - setup, ``shift`` and ``capture``, slow
     - -0.472 ns, 3 endpoints, 1.325 ns in all
     - -0.065 ns, 1 endpoint
   * - hold (fast, typical, slow)
     - +0.048, +0.079, +0.166 ns
     - +0.044, +0.076, +0.171 ns
   * - clocks
     - pass; port registers within 0.474 ns (``clk_core``, slow); clock-pin
       slew 133.99 ps
     - pass; port registers within 0.496 ns (``clk_core``, slow), 4 ps
       inside the bound; clock-pin slew 133.99 ps
   * - slew (slow, typical, fast)
     - 587, 129, 67 pins
     - 640, 129, 67 pins (worst
       ``u_engine/mac[0].u_lane/u_quadrature/_3866_/A`` 2.206 ns)
   * - capacitance (slow, typical)
     - 5, 1 pins
     - 5, 1 pins (worst ``bank[1].u_bank_port/_2185_/X`` 127.9 fF against
       99.8)
   * - IR drop; power
     - 0.88% (15.9 mV VDD, 15.8 mV VSS); 169.8 mW
     - the same
   * - goals
     - die area, anchor update
     - the same

The setup misses in ``func`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ns)
   * - ``bc_err_data[60]``
     - ``u_ingress/complete_flags[0]``
     - -0.0748
   * - ``u_ring_bridge/acc_addr[0]``
     - ``u_registers/acc_rdata[9]``
     - -0.0646
   * - ``ebuf[1].u_error_sram/u_macro`` (``dout1[28]``, clock to output
       0.506 ns)
     - ``u_engine/error_stage[0][28]``
     - -0.0042

``shift`` and ``capture`` miss only the register bridge's read path
(-0.0646 ns, the same endpoint). The input path from ``bc_err_data[60]``
has 7.2 ns after its 4.8 ns input delay and spends it in the ingress's
completion logic (nor4, nand4, nor4b, or3b) and four wire buffers. The
read path keeps its wire buffers (now buf_6) and misses by 65 ps under the
12 ns bound of the ring-to-core crossing.

Slew rose from 587 to 640 pins: the antenna rounds' diodes (397, 12 and 12
on their nets) load nets that were near the limit; after the ECO's route
the count was 554. Of the 554 pins on the ECO's extraction, 198 lie on 18
constant nets of the MAC lanes (a tie cell behind a chain of buffers, eleven
loads a net: the product sign inputs ``negate_first`` and ``negate_second``
of ``ptu_product_sum``, tied in ``ptu_mac_lane``, which hierarchical
synthesis keeps as nets), 62 on the five long ``clk_core`` tree nets,
and the rest on nets of gates and repeaters whose routed wires came out
longer than their global routes. The first 220 of them already show on
placement estimates at the global-route stage, where ``repair_design``
leaves the constant nets (no timing path reaches them) and the clock nets
alone.

Own checks, all passed: ``check-floorplan`` (with the row
``floorplan_utilization`` pending), ``check-scan``, ``scan-shift`` (every
chain), ``check-clock`` and ``fourstate``. ``check-clock`` on the final
layout with its extracted parasitics (``func``; ``shift`` and ``capture``
alike):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` min / mean / max (ns)
     - port registers (1,199) from the mean (ns)
     - ``clk_ring`` mean; port registers (289) from it (ns)
   * - slow
     - 6.459 / 6.944 / 7.439
     - -0.293 to +0.495
     - 1.169; -0.063 to +0.052
   * - typical
     - 3.613 / 3.868 / 4.172
     - -0.155 to +0.304
     - 0.663; -0.038 to +0.030
   * - fast
     - 2.372 / 2.515 / 2.717
     - -0.077 to +0.202
     - 0.446; -0.027 to +0.022

The latest port register of ``clk_core`` at the slow corner
(``u_ingress/align[2].shifted[10]``) is 0.495 ns after the mean, 5 ps
inside the 0.5 ns bound (the command reads 0.496 ns); it was 0.474 ns
before. The ECO put clock buffers before 68 registers, as in the sign-off before,
so the change comes with this layout's ECO and antenna routes; which
clock nets moved has not been read. A margin of 5 ps is too small to
keep, and the next tree change has to win it back.

The layout picture of this run is ``runs/signoff_eco_layout.png``.
runs/signoff.csv holds the figures that the command recorded.
