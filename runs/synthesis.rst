First synthesis
===============

The RTL was synthesized at ``LANES`` = 2 with OpenROAD-flow-scripts for the
slow corner (``sky130_fd_sc_hd__ss_100C_1v60``, SRAM typical view), with
``SYNTH_HIERARCHICAL`` = 1, in two settings of the mapping steps:

- mapped for delay: ``ABC_AREA`` = 1, ``ADDER_MAP_FILE`` empty,
  ``SYNTH_ARGS`` = ``-noabc``,
- the platform's defaults: ABC speed script, the platform's full-adder map and
  the synthesis script's own ABC pass.

Both netlists went through the project's floorplan, grid, scan and placement
stages with the same scripts. Placed timing was read after ``repair_design``,
before any setup repair, in ``func`` at the slow corner.

.. list-table::
   :header-rows: 1

   * - setting
     - cells
     - cell area (um2)
     - cells a lane
     - clk_core WNS placed (ns)
     - failing clk_core endpoints
   * - mapped for delay
     - 119,111
     - 768,273
     - 9,794
     - -1.07
     - 4
   * - platform defaults
     - 63,105
     - 683,175
     - 4,134
     - -5.83
     - 40 or more

The platform's adder map builds ripple chains of ``fa_1`` cells, about 1 ns
each at the slow corner. The worst path of the default netlist runs through
twelve of them in the bank port's correction subtract::

    Startpoint: bank[6].u_bank_port/apply_select[0][4]$_SDFF_PP0_
    Endpoint: bank[6].u_bank_port/slots[0].words[1].value[21]$_DFF_P_
       1.087    8.165 v bank[6].u_bank_port/_3366_/COUT (sky130_fd_sc_hd__fa_1)
       1.096   13.542 v bank[6].u_bank_port/_3363_/COUT (sky130_fd_sc_hd__fa_1)
               -5.826   slack (VIOLATED)

The delay mapping is kept. It costs 89% more cells and 12% more area, and its
only failing paths are the four ingress flags described in the placement
record.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - synthesized cells
     - cell area (um2)
   * - ``ptu_bank_port`` (x8)
     - 6,000
     - 34,465
     - 210,801
   * - ``ptu_engine`` with its lanes
     - 11,000
     - 38,213
     - 235,669
   * - ``ptu_interp_slice`` (x8)
     - 12,000
     - 30,816
     - 188,371
   * - ``ptu_registers``
     - 3,500
     - 10,074
     - 83,210
   * - ``ptu_ingress``
     - 1,500
     - 2,025
     - 14,828
   * - ``ptu_ring_node``
     - 1,500
     - 1,128
     - 12,154
   * - ``ptu_stream_sequencer`` (x8)
     - 500
     - 1,488
     - 11,021
   * - ``ptu_ring_bridge``
     - 500
     - 124
     - 3,020
   * - ``ptu_hazard``
     - 500
     - 231
     - 1,872
   * - ``ptu`` (column registers), synchronizers
     -
     - 547
     - 7,329
   * - total
     - 38,000
     - 119,111
     - 768,273

Each lane is one ``ptu_mac_lane`` (454 cells) with two ``ptu_product_sum``
(4,670 each), 9,794 cells. At that rate ``LANES`` = 1 gives about 109,300
cells and ``LANES`` = 3 about 128,900, so one lane comes nearest 38,000. No
setting of ``LANES`` reaches the estimate: the bank ports are 5.7 times their
planned size, the engine 3.5 times and the slices 2.6 times.

``LANES`` is now 1. Synthesis of the later RTL gave 106,667 cells
(700,070 um2) at one lane and 116,563 (755,896 um2) at two, 9,896 cells
apart, of which 9,794 are the lane itself.

Not run: synthesis at ``LANES`` = 3.
