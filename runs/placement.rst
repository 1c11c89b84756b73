First placements
================

These runs took the first synthesis (119,111 cells, ``LANES`` = 2) through
the floorplan, grid, scan and placement stages in revision A. Timing is
``func`` at the slow corner, with placement parasitics, 5% OCV and 0.36 ns
of setup uncertainty, ideal clocks, and ``scan_en`` and ``test_mode`` free.

Region guidance
---------------

The first placement with a region for each part of the plan's floorplan
table stopped at once::

    [INFO GPL-0019] Utilization:                  1016.426 %
    [ERROR GPL-0301] Utilization 1016.426 % exceeds 100%.

The global placer places each region in the bounding box of its boxes,
treats every region as a fence for the cells outside it, and counts every
blockage, wherever it lies, against every region. A middle region in three
boxes became one box over the whole band, and the soft blockages at the
channel mouths took 35,000 um2 from each region. Every region is now one
rectangle, the channel mouths are kept clear by the regions stopping 20 um
short of them, and no blockage is used. The engine's region spans both
channels and column 2, and holds B2 and B6 as fixed members so that the
placer keeps off them.

With the engine left free instead, the free cells diverged::

          400 |   0.2852 |  6.412102e+06 |   +1.48% |
          600 |   0.8536 |  8.368231e+07 |   +1.49% |
         2900 |   0.8627 |  9.111386e+07 |   -0.61% |

and overflow stayed near 0.86 until the run was stopped.

Repair and legalization
-----------------------

With every scan enable joined to ``scan_en`` (11,597 pins), ``repair_design``
made no progress in 17 minutes; the process was reducing the parasitics of
that net. The scan enable is now joined with the chains after placement,
and the flow holds nets to a fanout of 20 during repair. The same stage
then took 6 minutes.

The legalizer spent over ten minutes carrying repair buffers, which belong
to no region, out of the regions they sat in. The regions are removed after
global placement and repair, and the boxes are kept in ``regions.tcl`` for
the floorplan check.

The placement check found two faults of the stage itself: 23,939 supply
pins of repair buffers left unconnected (``global_connect`` was missing
after repair), and a ``sky130_fd_sc_hd__probec_p_8`` used as a buffer,
whose shapes on every metal broke ``check_power_grid``::

    [WARNING PSM-0039] Unconnected instance wire657/VPWR at location (1684.977um, 326.095um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The probe and ``lpflow`` cells are now barred in every stage.

Constraints
-----------

``scan_en`` and ``test_mode`` first had input delays on both clocks. The
16 ns delay on ``clk_ring`` then fell under the 12 ns bound of the crossing::

    Startpoint: test_mode (input port clocked by clk_ring)
    Endpoint: bank[6].u_slice/entries[0].parts[1].odd[18]$_DFF_PN0_
                               -10.875   slack (VIOLATED)

Both pins now have one delay, on ``clk_core``, of 20% of the period.

Floorplan
---------

The south strip was first given 20 um. Beside the ingress it carries the
error-buffer write port (42 wires) and B6's read data (32), which need about
36 um of met1 and met3, so it is now 36 um in both revisions. The strips
and columns are sized on the area after scan replacement, with the west
column at the engine region's density.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - placed cell area (um2)
   * - south strip 20 um, no setup repair
     - -1.073
     - -2.9
     - 0.028
     - 961,125
   * - south strip 36 um, setup repair, legalized
     - -0.028
     - -0.028
     - 0.026
     - 959,141
   * - the same scripts on the later RTL (116,563 cells)
     - -0.185
     - -0.665
     - 0.084
     - 953,998
   * - ``LANES`` = 1 (106,667 cells)
     - -0.189
     - -0.436
     - 0.099
     - 891,546

The placed area counts taps, scan flops and repair buffers. The worst
remaining path is inside the engine, 30 cells from a pass-control register
to the first partial-product stage of lane 0::

    Startpoint: u_engine/input_cycle[1]$_DFFE_PN0P_
    Endpoint: u_engine/mac[0].u_lane/u_quadrature/partial[115]$_DFF_P_
       1.024 ^ u_engine/_13808_/X (sky130_fd_sc_hd__buf_2)
       4.645 ^ u_engine/wire1014/X (sky130_fd_sc_hd__buf_6)
      10.990 v u_engine/mac[0].u_lane/u_quadrature/partial[115]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                 -0.028   slack (VIOLATED)

It spends 3.6 ns bringing the operand select across the engine's region and
6 ns in the partial-product logic. On the later RTL the worst path is the
same, from ``u_engine/input_cycle[0]`` to
``u_engine/mac[1].u_lane/u_quadrature/partial[0][18]``, with 3.3 ns of
buffered wire between the operand multiplexer and lane 1. The RTL can
remove it by registering the selected operand beside each lane. Before setup repair the worst paths were
the ingress complete flags, 15 cells from ``bc_err_data`` at the 4.8 ns
input budget; repair brought them to positive slack.

At ``LANES`` = 1 five endpoints miss, all in the first partial-product
stage of the one lane, from ``u_engine/input_cycle[0]`` through 36 cells and
2.5 ns of buffered wire; the worst is
``u_engine/mac[0].u_lane/u_in_phase/partial[0][16]`` at -0.189 ns.

Region densities after placement (cells inside each region over its free
area):

.. list-table::
   :header-rows: 1

   * - region
     - two lanes
     - one lane
   * - north strip
     - 64.6%
     - 67.9%
   * - middle region, west of the engine
     - 70.6%
     - 81.1%
   * - engine, with column 2's middle region
     - 59.5%
     - 56.7%
   * - middle region, east of the engine
     - 68.8%
     - 80.1%
   * - south strip
     - 20.6%
     - 20.7%
   * - west column
     - 63.0%
     - 58.8%

The outline follows the total cell area at 42%, so one lane shrinks the
core by 16 um of height while the bank ports and slices in the strips keep
their size.

.. image:: placement.png
   :alt: placement density of revision A over the ten macros

The middle region either side of the engine is above the 65% that the
floorplan check allows, and at one lane the north strip too. The bank ports
there are 5.8 times their planned size, and the outline leaves no height to
give them. The picture shows the one-lane placement.

The early sign-off run on the one-lane placement passed lock, exceptions,
constrained, sdc and placement (taps) in every mode and corner, with the
additions to ``signoff/ptu.toml`` that the flow needs. The stages from
synthesis through the placement check took 6.5 minutes, the early run 1.5
and the floorplan check 10 seconds.

Not run: global routing, so there is no overflow figure; clock tree; chain
stitching; revision B.
