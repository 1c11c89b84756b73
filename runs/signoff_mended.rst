Sign-off of revision A on the mended netlist
=============================================

Sign-off of revision A's layout of the netlist of ``de130c6`` (a report
whose line goes inactive during its data beats is discarded; the fields of
the engine's requests and of the correction bus leave the asynchronous
core reset; 63,062 cells synthesized), at the 24% closure outline (die
4,699.36 x 1,180.48 um). Every stage was drawn by make from synthesis with
the flow scripts of ``de130c6`` in one build cache (runs/routability.rst,
"Mended netlist: both revisions drawn again"): detailed route 1 violation,
ECO (22 wire-buffer chains thinned), three antenna rounds (206 nets after
the ECO, then 14, 2 and 2 over their ratio, each route 1 violation),
finish and views. ``make views-commit`` put the views under
views/revision_a/ (``68ed2e2``). ``make signoff SIGNOFF_FLAGS=--record``
then ran on a clean checkout of ``68ed2e2`` with build/ linked to that
cache; its stamps matched, so make ran no layout stage again; it rebuilt
the timing views and the mode SDCs (their scripts were newer than the
cache's files) and ran the command and the own checks.

The command's verdict:

    SIGNOFF FAIL ptu-reva (not signed off): 23 passed; failed: routing, antenna, lvs, clocks; open: slack, electrical, goals; not applicable: frozen, levels, faults, record

Own checks: check-floorplan, check-feeds, check-scan and scan-shift pass;
check-clock fails (see Clocks below). The scan checks ran on the final
layout for the first time: ``check-scan`` on the final database traced
eight chains (1,537, 6 x 1,536 and 332 flops; 11,085 scan flops, scan_en
on every SCE), and ``scan-shift`` on the finish stage's netlist passed
(``SCAN PASS: 8 chains, 10 macros idle, 4611 shift cycles``).

The pending rows written from this run are keyed to the items that
failed (signoff/pending, ``ptu:``); the run itself compared the rows of
the previous netlist's sign-off, which covered whole checks.

Results by class
----------------

.. list-table::
   :header-rows: 1

   * - class
     - this sign-off
     - previous netlist (``141792e``, runs/signoff_cluster.rst)
   * - setup
     - met at every corner and mode: +0.035 ns at slow in ``func``
       (``bc_err_data[9]`` into ``u_ingress/complete_flags[3]``), +2.470
       ns typical, +3.434 ns fast; ``shift`` and ``capture`` +0.345 ns
     - -0.334 ns on 22 endpoints (the reads of ``ebuf[1]``)
   * - hold
     - -0.017 ns slow (1 endpoint), -0.061 ns typical (4, 0.112 ns in
       all), -0.026 ns fast (2), the same in every mode: worst
       ``bank[0].u_bank_port/apply_data[27]`` into the scan input (SCD)
       of ``slots[1].words[1].value[26]``
     - -0.063, -0.063, -0.023 ns on 4 to 5 endpoints
   * - routing
     - 0 of 76,026 nets open; 1 short: VSS and ``net9084`` on met1 at
       (3,836.04, 563.04) um, bank 5's port spot
     - 0 violations
   * - LVS
     - 287,920 instances, 76,372 nets and 1,153 ports compared; 0 opens;
       1 short, the router's (VSS at ``_070_/VNB``, ``net9084`` at
       ``_133_/A``)
     - clean
   * - DRC
     - 236 KLayout rules, 0 markers (SRAMs as black boxes; density not
       checked)
     - 0
   * - antenna
     - 2 nets: ``bank[2].u_bank_port/_0243_`` on met2 at the clock gate
       ``slots[3].words[1].u_gate`` (ratio 439.44 against 400) and
       ``ebuf[0].u_error_sram/net4298`` on met3 at SRAM pin ``addr0[3]``
       (18,627.6 against 10,772.4)
     - 1 net (``ebuf[0]``'s ``addr0[6]``)
   * - clocks
     - clock-pin slew 117.5 ps at typical (150 allowed), pass; port
       registers of ``clk_core`` at slow within 0.609 ns of the mean
       (0.5 allowed; 129 of 1,200 over), fail; 0.340 ns typical, 0.190
       ns fast; ``clk_ring`` within 0.041 ns
     - clock-pin slew 695.5 ps (fail); port registers within 0.412 ns
   * - slew (slow, typical, fast)
     - 298, 30, 15 pins; worst ``clkbuf_leaf_11_clk_core_trunk_4/A``
       1.834 ns at slow
     - 266, 15, 1 pins (worst ``scan_out[6]`` 2.116 ns)
   * - capacitance
     - 2 pins at slow: ``u_registers/wire8898/X`` 93.63 fF and
       ``u_registers/wire473/X`` 89.44 fF (81.49 allowed)
     - 1 pin
   * - IR drop, power
     - 0.869% VDD, 0.876% VSS (15.8 mV), 168.6 mW on the workload run
     - 0.878%, 0.886%; 169.0 mW
   * - taps, placement
     - every cell within 13.8 um of a tap; placement legal
     - the same
   * - rebuilt
     - the five committed views equal the rebuilt ones
     - fail (stale views)
   * - goals
     - die area 5,547,500 um2 against 4,398,346; anchor update 32 cycles
       against 16
     - the same (5,550,760 um2; 32)

Placed cells 79,669, cell area 922,512 um2 (69.1% of the free core area),
wire 5,728,914 um (met1 2.05 m, met2 1.86 m, met3 1.21 m, met4 0.60 m),
715,421 vias. The recorded figures are in runs/signoff.csv.

Worst paths
-----------

Setup, ``func``, slow (the timing report of the run, first path):
``bc_err_data[9]`` into ``u_ingress/complete_flags[3]``, slack +0.035 ns.
At typical and fast the worst path is the read of ``ebuf[1]``'s
``dout1[6]`` into ``u_engine/error_stage[3][6]`` (+2.470, +3.434 ns): the
ECO's thinning of the wire-buffer chains took these reads from -0.334 ns
(previous netlist) to met.

Hold, typical: ``bank[0].u_bank_port/apply_data[27]`` to
``bank[0].u_bank_port/slots[1].words[1].value[26]`` (SCD), -0.061 ns, on
a scan-input path between two registers of bank 0's port. The launch
register hangs on the ungated register tree (clock at 3.745 ns); the
capture register's clock passes the gated branch's level-2 net
``clkbuf_2_1_0_clk_core_trunk_4`` (17 loads, 675 fF), the leaf buffer
``clkbuf_leaf_9`` (0.948 ns) and the word's clock gate, and arrives at
4.390 ns.

Clocks
------

The port-register spread at slow comes from the clock of bank 1's slice.
Its registers hang behind the gated branch's level-2 net: in the removal
report at typical, ``clkbuf_2_1_0_clk_core_trunk_4`` drives 17 loads
(675 fF, 0.563 ns slew) and its leaf buffer ``clkbuf_leaf_13`` takes 0.958
ns, against about 0.25 ns for a leaf elsewhere. At slow the inputs of the
leaf buffers on such nets see 1.66 to 1.83 ns of slew, with the antenna
stage's diodes on the same nets (``ANTENNA_2733``, ``ANTENNA_OWN_22`` to
``_27``), and the slice's port registers arrive up to 7.443 ns against a
mean of 6.834 ns. The ECO's port-register clock step moves only
registers that are early; none was. The project's check-clock counts 388
port-register arrivals over 0.5 ns from the mean at slow (about 129 in
each of ``func``, ``shift`` and ``capture``; worst 0.611 ns, latest 7.591
ns against a mean of 6.831 ns) and fails with the command; at typical and
fast it passes (0.340 and 0.190 ns).

Of the 290 pins over 0.75 ns in the slow corner's slew report, 84 lie on
those long ``clk_core`` nets (59 clock-buffer inputs and 25 antenna
diodes), 111 are antenna diodes on data nets (among them
``ebuf[0]``'s address nets), 26 are wire buffers, and the rest are logic
pins of ``u_registers``, SRAM data inputs and ``scan_out[6]`` (0.941
ns).

Short and antennas
------------------

The one short stands where every route of revision A on this and the
previous netlist ended: bank 5's port spot, where channel 4 crosses the
middle region. The detailed route left a met1 short there, and the ECO's
route and the three antenna rounds each left one (``net9084`` to VSS).
The two antenna nets are what the antenna stage's third round left; the
stage stops after three rounds.

Pictures
--------

- runs/signoff_mended_layout.png: the final layout (cells and signal
  wiring) of this run.
- runs/signoff_mended_drop.png: static IR drop of this run, VDD and VSS
  (worst 15.8 mV against 54.0 mV).
