Sign-off of revision B with its taps along the cuts and the chains thinned
=========================================================================

Second sign-off of revision B (11 rows cut at the south edge, drawn from
revision A's scan-inserted netlist of ``ddd58a2``). What the layout has
that the first (``a1257aa``, runs/signoff_revb.rst) had not:

- the scan stage's taps along the cuts, within their rows (``0c698ad``);
  global route 658 overflow, WNS -0.221 ns;
- its detailed route at 12 threads: 0 violations after 30 passes
  (runs/routability.rst, Revision B: detailed route);
- the ECO of ``9f2dcdb`` (wire-buffer chains thinned, 97 buffers removed
  on 14 chains; route 0 violations after pass 12) and the antenna stage
  with the guides of untouched nets given back (222, 15, 2, 0 nets over
  their ratio); runs/routability.rst, Revision B: ECO with the chains
  thinned.

Its views were committed from that layout (``4d98b82``, on a branch from
``b6b0e51`` whose flow scripts are those of ``9f2dcdb``; merged into
main), and ``make signoff REVISION=B SIGNOFF_FLAGS=--record`` ran on a
clean checkout of ``4d98b82`` with the build cache of those stages (it
rebuilt the timing views and mode SDCs, whose scripts were newer, and ran
the command and the own checks). The command's verdict:

    SIGNOFF FAIL ptu-revb (not signed off): 27 passed; failed: placement; open: slack, electrical, goals; not applicable: levels, faults, record

The one failure is the pending row of the taps, which that commit still
carried: its taps item passes (every cell within 13.8 um of a tap, 15
allowed), and the command fails a pending row under which nothing fails.
The row is removed since (``ede7741``); no sign-off has run without it.

Own checks: check-floorplan, check-feeds, check-scan, scan-shift
check-clock, fourstate and the pin comparison (`make pin-compare`: only the
south edge moved, 1,153 pins) pass.

Classes against revision B's first sign-off
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - ``a1257aa`` layout (command at ``63c41ab``)
     - this sign-off (``4d98b82``)
   * - routing, DRC, LVS
     - 0; 0; 0 opens, 0 shorts
     - the same: 0 of 74,783 nets open, 236 KLayout rules clean, 271,939
       instances and 1,153 ports compared
   * - antenna
     - 0 nets
     - 0 nets
   * - taps
     - 9 cells up to 27.6 um from a tap (15 allowed)
     - 13.8 um at most, 0 cells too far (pass; the stale pending row fails)
   * - setup, ``func``, slow
     - -0.421 ns, 28 endpoints, 3.02 ns in all
     - -0.511 ns, 27 endpoints, 2.47 ns in all: ``bc_err_data[8]`` into
       ``u_ingress/report_dropped`` (an input-port register captured 1 ns
       before the mean arrival that the input delay counts from);
       typical +2.542 ns, fast +3.474 ns. The reads of ``ebuf[1]`` no
       longer fail
   * - setup, ``shift`` and ``capture``, slow
     - +0.045 ns
     - +0.004 ns
   * - hold (slow, typical, fast)
     - +0.045 ns at fast
     - +0.190, +0.058, +0.021 ns (met)
   * - clocks
     - pass; port registers within 0.380 ns; clock-pin slew 124.83 ps
     - pass; port registers within 0.448 ns (``clk_core``, slow; 0.232
       typical, 0.135 fast), ``clk_ring`` 0.019 ns; clock-pin slew 127.0 ps
   * - slew (slow, typical, fast)
     - 344, 54, 13 pins
     - 211, 10, 0 pins; worst ``wire124/A`` and ``wire137/X`` 1.8 ns at
       slow, ``scan_out[5]`` and ``scan_out[6]`` 1.09 ns at typical
   * - capacitance
     - 4 pins at slow
     - 1 pin at slow (``wire137/X``, 99.3 fF against 81.5)
   * - frozen, equiv
     - pass
     - pass: ports, logic and pin order unchanged; 1,052 outputs, 11,085
       registers and 590 macro inputs proved equal to revision A's netlist
   * - rebuilt
     - pass
     - pass (the views committed at ``4d98b82``)
   * - IR drop, power
     - 0.855% / 0.906%, 169.3 mW
     - 0.856% VDD, 0.907% VSS (16.3 mV), 169.5 mW
   * - goals
     - die area and anchor update open
     - the same (5,410,071 um2; 32 cycles)

The recorded figures are in runs/signoff.csv (rows ``ptu-revb``). The
layout picture is ``runs/signoff_revb_chains_layout.png``.
