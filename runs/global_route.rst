Global route of revision A
==========================

The one-lane placement of revision A (106,667 cells, no clock tree) was
routed globally by ``make groute``. Signals use met1 to met4, with layer
adjustments of 0.6, 0.45, 0.2 and 0.15 from met1 up, the same 40% of met1
and 80% of met3 that the floorplan's track count assumes. The router ran on
8 threads with its default 50 congestion iterations. The SDC is read after
routing, so ``clk_core`` and ``u_engine/gated_clk`` were routed as signals.

Result
------

The design does not route. The router's own lines::

    [INFO GRT-0019] Found 0 clock nets.
    [WARNING GRT-0281] Net clk_core has a large fanout of 2900 terminals.
    met1       Horizontal     478148        168841          64.69%
    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            168841        282678          167.42%            89 /  4 / 150163
    met2            226377        323122          142.74%             5 / 64 / 130120
    met3            259874        247985           95.43%            39 /  4 / 81878
    met4            163379        128588           78.71%             3 / 13 / 24045
    Total           818471        982373          120.03%            136 / 85 / 386206
    [INFO GRT-0018] Total wirelength: 9826752 um
    [WARNING GRT-0115] Global routing finished with congestion.

Demand exceeds the supply of the whole block by 20%, so no placement within
this outline can route at these adjustments. The congestion iterations made
it worse: the same script stopped after 5 iterations gave 245,209 overflow
and 102.85% usage in 1.6 minutes.

.. image:: global_route.png
   :alt: routing congestion of revision A over the ten macros

Congestion by region, from the router's heat map (6.9 um cells, all layers):

.. list-table::
   :header-rows: 1

   * - region
     - placed density
     - mean usage
     - cells over 100%
   * - middle region, west of the engine
     - 81.1%
     - 134%
     - 80%
   * - middle region under column 2
     - 56.7%
     - 158%
     - 79%
   * - middle region, east of the engine
     - 80.1%
     - 128%
     - 75%
   * - north strip
     - 67.9%
     - 104%
     - 47%
   * - engine channels
     - 56.7%
     - 103 to 104%
     - 35 to 40%
   * - west column
     - 58.8%
     - 118%
     - 52%
   * - south strip
     - 20.7%
     - 103%
     - 32%
   * - over the macros (met3 and met4 gaps)
     -
     - 110%
     - 64%

Cause
-----

The overflow sits in the middle region on met1 and met2 first. Lengthwise
wires were counted from the route guides across upright cuts, on met1 and
met3, against the supply of the strip between the macro edges:

.. list-table::
   :header-rows: 1

   * - strip
     - height (um)
     - supply (tracks)
     - demand, worst cut
     - demand at the engine's channel
     - planned demand
   * - middle region
     - 107.9
     - 254
     - 424 (x = 3,900 um)
     - 239
     - 147
   * - north strip
     - 82.9
     - 195
     - 258 (x = 560 um)
     - 199
     - 20
   * - south strip
     - 36.9
     - 87
     - 168 (x = 2,200 um)
     - 87
     - 74

The worst cuts lie in the middle of the macro columns, not at the engine's
channel, where the plan put the widest demand. The wiring there is the bank
ports' own: about 76% of the net names in the congestion report belong to
nets inside a unit (bank ports, slices, engine, registers). The top-level
buses are a small share. The most frequent are ``pd_coef_data`` (2,889
entries), the SRAM port-0 pins (``sram_din0``, ``sram_dout0``,
``sram_addr0``, 3,205), the operand bus (``op_data`` and
``column_op_data``, 2,006), the correction bus (``cr_*`` and ``column_cr_*``,
1,043), ``clk_core`` (895) and the broadcast (``bc_*``, 300), against 137,888
entries inside units. Most of the other top-level entries (27,461) are nets
of repair buffers. The strips are placed at 68% to 81%, before the clock
tree and its repairs add to them, and the bank ports and slices in them are
5.7 and 2.6 times their planned size.

Nets also detour over the macros, where only the gaps between the SRAM's own
met3 and met4 shapes are free. The floorplan treats met1 to met4 as blocked
there.

Proposed floorplan
------------------

At 2.35 tracks a micron and 90% usage, the measured demand needs:

.. list-table::
   :header-rows: 1

   * - strip
     - now (um)
     - needed (um)
   * - middle region
     - 107.9
     - 200
   * - north strip
     - 82.9
     - 122
   * - south strip
     - 36.9
     - 79

That is 173 um more height (16% of the core), which revision A's 4:1
outline at 42% does not have. The region bound of the floorplan check
should also come down from 65% to below the engine region's 57%, which
already runs at 103%. Both changes need fewer cells in the strips
(bank ports and slices nearer their planned size) or a larger outline.
Within the present outline the engine channels (248.9 um each) cannot give
width to the strips, since they are full as well.

Timing on the congested global-route parasitics, with ideal clocks, was
-2.192 ns WNS, -141.779 ns TNS and 0.103 ns hold at the fast corner. It
rests on detoured wires and is given only for the table.

The run took 42.9 minutes, of which 42.2 were global routing.

Not run: pin access before routing, clock tree, detailed routing, and any
change to the floorplan or placement. The heat map could not be split by
layer, so the per-layer figures are the router's totals only. The
congestion report lists 20,000 cells, not all of them.
