First make signoff of revision A
================================

``make signoff`` ran on a clean checkout of commit ``fcef335`` (one lane,
ABC mapping). Stages are redone when the content of their inputs changes,
so synthesis, floorplan, grid and scan came from the first full pass.
Placement and scan stitching had been run from the same files just before
the commit and were found current, and the clock tree onwards ran in the
``make signoff`` run itself.
Stages ran on 8 threads (4 for scan stitching, the finishing stage and the
Liberty views). The layout does not route, and every check ran to its
verdict on that layout. Sign-off figures are the command's own, from
``build/signoff/full``.

Changes before the run
----------------------

Trials of the sign-off command on the global-routed database, before the
detailed route, found two faults that would have stopped checks on the final
netlist, and a missing configuration:

.. list-table::
   :header-rows: 1

   * - found by
     - fault
     - fix
   * - power, IR drop (Yosys read of the final netlist)
     - ``Cannot add cell `\clk_core_free_delay_1' because a signal with the
       same name was already created``: the trunk and delay buffers of the
       clock tree had their output nets' names
     - the buffers are named ``*_buffer_N``
   * - gate-level simulation, power
     - ``scan_out not low in functional mode`` in all nine testbench runs on
       the final netlist, since scan insertion drove the ports from the
       last flops while the RTL ties them low
     - each chain ends in an AND gate with ``scan_en`` ahead of its port
       buffer; gate-level simulation then passed 18 of 18 on the
       global-routed netlist
   * - crossings
     - 33,769 crossings with no entry
     - seven entries: reset pins, the bridge's synchronizers and its held
       command and response, and the test-mode reset bypass in capture mode

The detailed router now runs one pass (``-droute_end_iter 0``; the first
pass asked for 1 and got two) and skips antenna repair above 10,000
violations. The flow's repair view cuts ``scan_en`` to ``scan_out``, which
fell under the crossing bound at ``scan_out[7]`` (-7.6 ns in that view only).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - other
     - time
   * - placement
     - -0.655
     - -6.952
     - +0.042
     - 52.9% placed
     -
   * - scan stitching
     - -0.287
     - -1.533
     - +0.025
     - eight chains, 11,085 flops
     - 3.2 min
   * - clock tree, after repair
     - -1.457
     - -275.273
     - +0.092
     - 1,114 hold buffers
     - 3.5 min
   * - global route
     - -5.811
     - -1,287.143
     - -0.216
     - overflow 254,708, usage 100.92%
     - 6 min
   * - detailed route, one pass
     -
     -
     -
     - 1,580,030 violations
     - 75 min
   * - finishing stage
     -
     -
     -
     - fill, DEF, netlist, SPEF at three corners, LEF abstract
     - 3 min

Timing above is the flow's own view (slow corner, placement or global-route
parasitics). The router's lines after its pass::

    [INFO DRT-0199]   Number of violations = 1580030.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0  31510      0  38698      0  32548      0  11991
    Short                0      9 457526  21556 476622  21916 356194   6717  72324
    route: antenna repair skipped, 1580030 violations left by the search
    [INFO ANT-0002] Found 992 net violations.

The wires total 6,541,612 um with 923,694 vias, and nothing on met5.

.. image:: signoff_pass_layout.png
   :alt: routed layout of revision A, ten macros in two rows and the wired strips and channels

Why it does not route
---------------------

Two global-route trials on the placed database, with nets of more than 500
pins left out (the tree had not been built), separate placement from
demand:

.. list-table::
   :header-rows: 1

   * - placement
     - overflow
     - usage
     - met1
     - met2
     - met3
     - met4
   * - the flow's regions
     - 177,860
     - 87.4%
     - 111.8%
     - 97.1%
     - 79.9%
     - 52.5%
   * - no regions, same density target
     - 283,347
     - 100.5%
     - 124.9%
     - 114.6%
     - 86.9%
     - 69.0%

The regions help: without them overflow rises by 59% and placed WNS falls
from -0.655 to -3.250 ns. Of 102,000 signal nets, fewer than 3,000 join
two regions, so the demand is local. Horizontal tracks bind: met1 and met3
carry 94% of their supply after placement, met2 and met4 79%. The clock
tree, its 1,114 hold buffers and the scan-enable tree then add about 15% of
demand (783,429 to 904,334), which takes the layout over its supply. The
outline leaves 1.52 mm2 beside the macros for a placed 0.80 mm2 of cells;
at that density met1 to met4 do not carry this netlist's wiring.

.. image:: signoff_pass_congestion.png
   :alt: global-route congestion of the make signoff run over the ten macros

Sign-off
--------

``signoff run signoff/ptu.toml`` on the final database, GDS and netlists:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, design, bench, coverage, mutants
     - pass
     - lines 100%, branches 99.8%; mutants 100% and 95% in control logic
   * - gatesim, equiv, rtl, structure, crossings, size
     - pass
     - 91,982 synthesized cells; 36,878 crossings under seven entries
   * - placement, macros, grid
     - pass
     - die 4,398,346 um2, cells 864,499 um2 placed
   * - power, IR drop
     - pass
     - 165.9 mW (106.3 mW of it the SRAMs at 6 mW each and their Liberty
       power); worst drop 15.5 mV, 0.86% of 1.8 V, against 3%
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - 87,482 timed endpoints, 12 exceptions
   * - routing
     - fail
     - 348,088 shorts in the wire trace, 52,093 checker markers
   * - antenna
     - fail
     - 992 nets (repair skipped)
   * - drc
     - fail
     - 270,804 (m1.7 91,479, m1.2 72,758, m2.2 53,184, m2.7 25,005,
       m3.2 20,137)
   * - lvs
     - fail
     - 2,573 shorts; 557,263 wires touching the macros' inner metal
   * - slack
     - fail
     - setup -8.107 ns in ``func`` at slow (1,104 of 25,005 endpoints),
       -1.924 ns in ``shift`` and ``capture``; hold -0.406, -0.255 and
       -0.152 ns at slow, typical and fast
   * - clocks
     - fail
     - port registers 0.943 ns from the mean at slow (135 of 1,200) against
       0.5 ns; clock-pin slew 250.7 ps at typical (34 pins) against 150 ps
   * - electrical
     - fail
     - slew over 0.75 ns on 16,205 pins at slow, capacitance over on 228;
       103 ports meet logic with no buffer
   * - goals
     - open
     - anchor update 16.098 cycles against 16 (pending, see the README)
   * - record
     - error
     - no row in runs/signoff.csv yet

The verdict line::

    SIGNOFF FAIL ptu-reva (not signed off): 21 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, record; open: goals; not applicable: frozen, rebuilt, levels, faults

The command took 55 minutes, 54 of them in the kit's DRC deck. A second
run with ``--record`` on the same database wrote runs/signoff.csv.

The worst setup path in ``func`` at the slow corner runs inside a bank port,
from the applied word through the saturating add to a buffer word, as in
the first pass, now with the detours and shorts of the failed route::

    Startpoint: bank[1].u_bank_port/apply_data[3]$_SDFF_PP0_/Q
    Endpoint: bank[1].u_bank_port/slots[3].words[0].value[6]$_DFF_P_/D
      7.584 clock arrival at the launching register (propagated)
     26.119 data arrival time (32 cell stages from the register's Q)
     18.012 data required time
     -8.107 slack (VIOLATED)

In ``shift`` and ``capture`` the worst path is a clock gate's enable in the
register block, from the bridge's address through a 3.2 ns ``nor2_1`` stage
driving 136 fF. The hold misses sit at the SRAM data and address pins and on
scan links between the sequencers and the bank ports; the SRAM views are
typical only, so those figures are estimates. The port-buffer item is a
fault of the flow independent of routing: no stage puts a buffer between a
block pin and its logic.

.. image:: signoff_pass_drop.png
   :alt: static IR drop over the block, darkest at the fed strap ends and greenest at the centre

The drop map (``make drop-map`` from the IR check's voltage files, written
by flow/drop_map.py) is worst at the centre of the block, furthest from the
strap ends at the west and east edges. The macros are black: their grid
nodes are not in the files.
