Sign-off of revision A on the netlist of ddd58a2
================================================

First sign-off of a routed layout of revision A drawn from the netlist of
``ddd58a2`` (the MAC lanes' product signs as parameters; 63,386 cells
synthesized), at the 24% closure outline (die 4,702.12 x 1,180.48 um).
``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
``141792e``, whose stamps matched the stages in the build cache; it
rebuilt the timing views and the mode SDCs (their scripts were newer) and
ran the command and the own checks. The stages:

- placement, stitch, tree and global route of ``ddd58a2``'s flow, run
  again by make and byte-identical in their reports (653 overflow, WNS
  -0.380 ns); its detailed route (11 violations after 30 passes) taken
  over (runs/routability.rst, Revision A: the stitch's spread taken out);
- the ECO of ``364940f`` (only the nets at the violations in a cluster
  taken up; route 0 violations after pass 30; runs/routability.rst,
  Revision A: ECO at the violations only);
- the antenna stage of ``141792e`` (the guides of the nets that it leaves
  alone given back; 199 nets over their ratio, then 12, 2 and 1 after its
  three rounds, each route 0 violations), finish and views.

The command's verdict:

    SIGNOFF FAIL ptu-reva (not signed off): 24 passed; failed: antenna, clocks, rebuilt; open: slack, electrical, goals; not applicable: frozen, levels, faults, record

Own checks: check-floorplan, check-feeds, check-scan, scan-shift,
check-clock and fourstate pass.

Classes against the sign-off before
-----------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - ``7d2d5a6`` (netlist before ``ddd58a2``)
     - this sign-off (``141792e``)
   * - routing, DRC, LVS
     - 0 violations; DRC 0; LVS 0 opens, 0 shorts
     - the same: 0 of 76,600 nets open, 0 shorts, 236 KLayout rules
       clean, 288,990 instances and 1,153 ports compared
   * - antenna
     - 0 nets
     - 1 net: ``ebuf[0].u_error_sram/net4322`` on met3 at the SRAM pin
       ``addr0[6]`` (ratio 18,615 against 14,598), with diodes already at
       that pin; the stage's third round left it
   * - setup, ``func``, slow
     - -0.075 ns, 3 endpoints
     - -0.334 ns, 22 endpoints, 3.217 ns in all: the reads of ``ebuf[1]``
       into ``u_engine/error_stage`` (13 wire buffers over 1.7 mm); typical
       +2.240 ns, fast +3.283 ns
   * - hold (slow, typical, fast)
     - +0.171, +0.076, +0.044 ns
     - -0.063, -0.063, -0.023 ns on 4 to 5 endpoints:
       ``bank[2].u_bank_port/burst_second`` into the scan input of
       ``slots[0].words[0].value[13]``, whose clock comes 1.32 ns later
       through the gated branch ``clkbuf_2_0_0_clk_core_trunk_4`` (13
       loads, 526 fF, 0.70 ns slew at slow) and ``clkbuf_leaf_4`` (1.28
       ns)
   * - clocks
     - pass
     - port registers within 0.412 ns of the mean (``clk_core``, slow;
       0.213 typical, 0.136 fast), pass; clock-pin slew 695.5 ps at
       typical at ``bank[0].u_bank_port/sram_din0[23]/CLK`` (1 of 11,085
       pins), fail: that register hangs on
       ``clknet_5_14_0_clk_core_trunk_4_regs``, a ``clkbuf_16`` at (1,821,
       641) driving nine leaf buffers and the register 1.5 mm away at
       (116 to 323, 1,046 to 1,150) um; the ECO's clock step leaves a net
       whose register pins lie in one square of 150 um
   * - slew (slow, typical, fast)
     - 640, 129, 67 pins
     - 266, 15, 1 pins; worst ``scan_out[6]`` 2.116 ns at slow, then
       ``clkbuf_leaf_2_clk_core_trunk_4/A`` 1.33 ns
   * - capacitance
     - 5 pins at slow, 1 at typical
     - 1 pin at slow: ``bank[5].u_bank_sram/u_macro/dout0[9]`` 27.74 fF
       against 27.56
   * - rebuilt
     - pass
     - fail: the committed views were those of ``7d2d5a6``; they are
       committed from this layout since
   * - IR drop, power
     - 0.88%, 169.8 mW
     - 0.878% VDD, 0.886% VSS (15.9 mV), 169.0 mW
   * - taps
     - pass
     - 13.8 um at most (15 allowed), pass
   * - goals
     - die area and anchor update open
     - the same (5,550,760 um2; 32 cycles)

The recorded figures are in runs/signoff.csv (17 figures). The layout
picture of this run is ``runs/signoff_cluster_layout.png``.

What the next layout of revision A changes
------------------------------------------

- The ECO thins the wire-buffer chains on failing paths (``7f640e1``,
  ``9f2dcdb``; runs/routability.rst, Wire-buffer chains). Its run on this
  route removed 157 buffers in 60 groups on 18 chains and read WNS -0.396
  ns after the thinning, on the ``scan_en`` paths that sign-off holds
  constant; its route and later stages had not ended when this record
  was written.
- A port register may take a later clock where its late arrival stays
  within 0.45 ns of the mean (``9079a6c``).
- Not yet addressed: the hold misses and the clock-pin slew both come from
  long ``clk_core`` tree nets (the gated branch's level-2 net, and a
  level-5 net whose loads all lie 1.5 mm from its driver); the antenna
  net at an SRAM address pin; ``scan_out[6]``'s slew.
