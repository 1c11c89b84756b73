First sign-off of revision B
============================

Revision B is revision A's scan-inserted netlist of ``ddd58a2`` (the hash
in ``flow/revision_a_scan.sha256``) drawn in the outline 11 rows shorter
from the south, with rows and taps cut at the eight corners where the
middle region meets channels 2 and 4 (runs/routability.rst, Revision B:
eight corners). Its stages ran by ``make REVISION=B`` at the fixed thread
counts: detailed route 0 violations after pass 22; the ECO of ``a1257aa``
(runs/routability.rst, Revision B: the ECO) 0 violations, setup -0.445 ns
and hold +0.051 ns on its own extraction; three antenna rounds (13, 3, 0
nets over their ratio); finish and views.

The sign-off ran three times on a clean checkout whose build folder was
the cache that holds those stages, each time on the same layout:

- ``make signoff REVISION=B SIGNOFF_FLAGS=--record`` at ``a1257aa``, with
  the pending rows of revision A only. Every own check of ``make signoff``
  passed: check-floorplan, check-feeds, check-scan, scan-shift (8 chains,
  10 macros idle through 4,611 shift cycles), check-clock, fourstate and
  pin-compare (1,153 pins in each revision; north 1,026, south 67, west
  58, east 0; the south edge moved north by 29.920 um; 0 faults). The
  command's verdict:

      SIGNOFF FAIL ptu-revb (not signed off): 27 passed; failed: placement, slack, electrical, goals; not applicable: levels, faults, record

- the same at ``84bea31``, whose pending rows gave revision B's figures in
  the rows named ``ptu:``, and its tap reach as ``ptu-revb:placement:taps``
  (the finish stage ran again there, since its input stamp differed from
  a finish trial that was dropped; see Tap reach below). The rows named
  ``ptu:`` do not cover the configuration ``ptu-revb``:

      SIGNOFF FAIL ptu-revb (not signed off): 27 passed; failed: slack, electrical, goals; open: placement; not applicable: levels, faults, record

  Its own checks were stopped after check-floorplan, check-feeds and
  check-scan (pass), when the checkout moved on to the next commit.

- at ``63c41ab``, whose pending rows name revision B's items
  ``ptu-revb:``, the command alone, as ``make signoff`` calls it
  (``signoff run signoff/ptu_revb.toml -D flow=lanes1_revb -D
  revision_a=lanes1 --record``): from ``d859c1a`` on, revision B's scan
  stage puts taps along its cuts, so ``make`` at that commit would draw
  revision B again. The own checks are those of the first run:

      SIGNOFF OPEN ptu-revb (not signed off): 27 passed; open: placement, slack, electrical, goals; not applicable: levels, faults, record

Classes
-------

.. list-table::
   :header-rows: 1

   * - class
     - revision B (``a1257aa`` layout)
   * - lock, rebuilt, design, size, bench, structure, coverage, mutants
     - pass (the views committed at ``a1257aa`` equal their rebuilt copies)
   * - frozen, equiv
     - pass: ports, logic and pin order kept against revision A's stitch
       database; the final netlist proved equivalent
   * - routing, DRC, LVS, antenna
     - pass
   * - placement
     - fails on taps: 9 cells farther than 15 um from a tap along one well,
       the worst ``bank[5].u_bank_port/sram_din0[8]`` at x 3,798.22, y
       456.96 um, 27.6 um
   * - setup, ``func``, slow
     - -0.421 ns on 28 of 25,005 endpoints, 3.02 ns in all:
       ``bc_err_data[8]`` into ``u_ingress/report_dropped``
   * - setup, ``shift`` and ``capture``, slow
     - +0.045 ns (``u_ring_bridge/acc_addr[1]`` to
       ``u_registers/acc_rdata[11]``)
   * - hold (fast, typical, slow)
     - +0.045, +0.085, +0.247 ns
   * - clocks
     - pass; ``clk_core`` port registers -0.311 to +0.380 ns from the mean
       at slow (1,198), clock-pin slew at most 124.83 ps at typical
   * - slew (slow, typical, fast)
     - 344, 54, 13 pins (worst ``bank[7].column_op_data[25]/SCD`` and
       ``wire3335/A``, 4.011 ns at slow)
   * - capacitance (slow, typical)
     - 4, 1 pins (worst ``bank[7].column_op_data[27]/Q``, 450.9 fF against
       194.1)
   * - IR drop; power
     - VDD 0.855% (15.4 mV), VSS 0.906% (16.3 mV), both at
       ``bank[3]``'s SRAM (x 2,720.67, y 841.33 um), against 3%; 169.3 mW
   * - goals
     - die area 5,410,070 um2 against 4,398,346 at most; anchor update 32
       cycles against 16

Figures recorded (runs/signoff.csv): cell area 910,054 um2, core area
5,378,170 um2, die area 5,410,070 um2, wire length 5,682,310 um, 72,479
cells in the netlist that the configuration names for synthesis (revision
A's scan-inserted netlist, with its scan and repair cells), 87,482 timed
endpoints.

Pictures: the final layout (runs/signoff_revb_layout.png, cells and
signal wiring, written by the finish stage) and the static drop over the
block (runs/signoff_revb_drop.png, ``make drop-map REVISION=B`` from the
command's voltage files of the run at ``63c41ab``: 543,994 nodes, worst
16.3 mV against 54.0 mV, highest in the middle of the block between the
west and east feed points).

Clock latency at the block's registers (``make check-clock REVISION=B``,
extracted parasitics), ``clk_core`` min / mean / max: slow 6.211 / 6.864 /
7.432 ns, typical 3.488 / 3.833 / 4.156 ns, fast 2.281 / 2.488 / 2.682 ns;
``clk_ring`` mean 1.248, 0.702 and 0.474 ns.

Tap reach
---------

The scan stage of revision B takes the rows and the taps out over the
mouth-corner cuts. A cell in the row beside a cut shares one of its wells
with the cut row, so only its own row's taps reach that well, and in the
checkerboard those stand 27.6 um apart: ``sram_din0[8]`` sits at the row's
west end (x 3,798.22 um, the channel's edge), and the nearest tap of its
row is at x 3,825.82 um, 27.6 um from the cell's west edge. A tap step in
the finish stage was tried (a tap in place of the fill cell nearest each
cell that no tap reaches within 14 um): it placed 41 taps and still left
8 cells out of reach, because the rows beside the cuts are full there and
a nearer tap would move placed and routed cells; the stage stopped, as
written, and the step was dropped. The fix belongs before placement, in
the scan stage that makes the cut: it now puts the row's own taps at most
13.8 um apart (30 sites) over every stretch within 30 um of a cut that has
no row across one of its wells (``d859c1a``, runs/routability.rst, Revision
B: taps along the cuts). Revision B has not been drawn again with it, so
the item stands in signoff/pending for revision B.

Not run
-------

``signoff run --release`` (it needs nothing open). Revision A's layout of
the new netlist has no sign-off yet (runs/routability.rst).
