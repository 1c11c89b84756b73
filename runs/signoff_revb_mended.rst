Sign-off of revision B on the mended netlist
=============================================

Sign-off of revision B's layout of the netlist of ``de130c6`` (runs/
routability.rst, "Revision B, ECO and antenna stages of ``547b605``"):
global and detailed route of ``8a252c7``'s flow (detailed route stopped
after pass 18, 155 violations), ECO (route 9 violations) and three antenna
rounds of ``547b605`` (515, 33, 8 nets before each; every route 0
violations; 3 nets left), finish and views. ``make views-commit
REVISION=B`` wrote views/revision_b/ (``f8d7ce2``). ``make signoff
REVISION=B SIGNOFF_FLAGS=--record`` then ran on a clean checkout of
``f8d7ce2`` with build/ linked to that build cache; make ran no layout
stage again (it rebuilt the timing views and mode SDCs) and ran the
command and the own checks.

    SIGNOFF FAIL ptu-revb (not signed off): 26 passed; failed: antenna, clocks; open: slack, electrical, goals; not applicable: levels, faults, record

The run compared the pending rows of the previous netlist's sign-off,
which covered whole checks; the rows written from it (signoff/pending,
``ptu-revb:``) are keyed to the items that failed. Own checks:
check-floorplan, check-feeds, check-scan (final database), scan-shift
(finish stage's netlist), fourstate and pin-compare pass; check-clock
fails (385 port-register arrivals over 0.5 ns at slow, worst 0.728 ns).

.. list-table::
   :header-rows: 1

   * - class
     - this sign-off
   * - routing, LVS, DRC
     - pass (routing 6 of 6 items, LVS 10 of 10, DRC 3 of 3)
   * - antenna
     - fail: 3 nets, ``net629`` on met1 at ``u_engine/_4439_/B`` (409.47
       against 400), ``ebuf[0].u_error_sram/net2298`` and ``net2304`` on
       met3 at the SRAM's ``addr0[8]`` and ``addr0[6]`` (12,217.2 and
       12,180.8 against about 11,842)
   * - setup (slow)
     - -0.134 ns in ``func`` on 10 endpoints (0.545 ns in all),
       ``u_ring_bridge/acc_addr[1]`` into ``u_registers/acc_rdata[9]``;
       ``shift`` and ``capture`` 1 endpoint, the same path
   * - hold
     - -0.325 ns slow (36 endpoints), -0.297 ns typical (176), -0.140 ns
       fast (115), every mode: worst ``bank[6].u_bank_port/apply_data[28]``
       into ``slots[0].words[0].value[28]``, whose capture clock passes
       ``clknet_2_3_0_clk_core_trunk_4``, which the first antenna round
       gave diodes at seven leaf-buffer inputs (the ECO's extraction had
       hold +0.051 ns)
   * - clocks
     - port registers of ``clk_core`` within 0.727 ns of the mean at slow
       (128 of 1,200 over 0.5 ns; bank 6's slice); clock-pin slew 208.8 ps
       at typical on ``u_ingress/complete_flags[0]`` (17 of 11,085 pins
       over 150 ps)
   * - slew, capacitance
     - slew over 0.75 ns on 427, 48 and 13 pins (slow, typical, fast;
       worst ``clkbuf_leaf_25_clk_core_trunk_4/A`` and its antenna diode,
       2.136 ns); capacitance over on 4 pins at slow (worst
       ``wire7047/X`` 93.13 fF) and 1 at typical (``bank[3]``'s
       ``dout0[4]``)
   * - IR drop, power, frozen, equivalence, rebuilt, gate-level runs
     - pass; power 170.06 mW
   * - goals
     - die area 5,406,896 um2 (4,699.36 x 1,150.56 um) against 4,398,346; anchor update 32 against 16

Recorded figures: runs/signoff.csv. Layout picture:
runs/signoff_revb_mended_layout.png (cells and signal wiring, from the
finish stage).
