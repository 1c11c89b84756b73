Sign-off of revision A after the antenna and clock ECOs
=======================================================

Second sign-off of a routed layout of revision A (24% closure outline).
The stages that changed since the first one (runs/signoff_closure.rst):

- global route (``7941135``): a tie cell for each constant load,
  ``repair_design`` with 20% margins on global-route parasitics, antenna
  repair on the global routes (2,671 diodes, 349 jumpers);
- detailed route: zero violations after pass 19;
- ECO (``2dfd4f3``): clock buffers before 68 registers (clock-pin slew,
  early port registers, setup by clock skew), sizing and hold repair; no
  slew repair (runs/routability.rst, two runs with it made the layout
  worse);
- antenna ECO (``c162be0``): 373 diodes on the 195 nets left, every other
  cell locked, routed to zero violations after pass 12.

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
``514ac21``. It reused the stages in the build cache, whose input stamps
matched the committed scripts (the ECO and antenna databases had been made
by the same scripts, byte for byte, as trials at the stages' thread counts
and copied in with the stages' input records), built the final database,
the GDS and the views, and ran the command and the own checks. The
command's verdict:

    SIGNOFF OPEN ptu-reva (not signed off): 26 passed; open: antenna, slack, electrical, goals; not applicable: frozen, levels, faults, record

The pending rows of that checkout carried the figures of the run before
(on the ECO database of ``2dfd4f3``, without the antenna ECO); their texts
were renewed with this run's figures afterwards, with the same keys. That
run (``2ac7a59``) ended ``SIGNOFF FAIL ... failed: clocks`` only because
nothing failed under the row ``ptu:clocks`` any more; the row was removed.

Own checks, all passed: ``check-floorplan`` (with the row
``floorplan_utilization`` pending), ``check-scan``, ``scan-shift`` (every
chain), ``check-clock`` and ``fourstate``. ``check-clock`` on the final
layout with its extracted parasitics (``func``; ``shift`` and ``capture``
alike, with 1,206 and 290 port registers in ``shift``):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` min / mean / max (ns)
     - port registers (1,199) from the mean (ns)
     - ``clk_ring`` mean; port registers (289) from it (ns)
   * - slow
     - 6.460 / 6.943 / 7.411
     - -0.293 to +0.468
     - 1.173; -0.063 to +0.053
   * - typical
     - 3.611 / 3.867 / 4.157
     - -0.155 to +0.290
     - 0.664; -0.038 to +0.031
   * - fast
     - 2.372 / 2.515 / 2.709
     - -0.077 to +0.194
     - 0.447; -0.027 to +0.022

Classes against the first sign-off
----------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - first sign-off (``16a4801``)
     - this sign-off (``514ac21``)
   * - routing, DRC, LVS
     - 0 violations; DRC 0; LVS 0 opens, 0 shorts
     - the same (all items pass)
   * - antenna
     - 1,076 nets
     - 15 nets
   * - setup, ``func``, slow
     - -0.121 ns, 24 endpoints, 1.595 ns in all
     - -0.464 ns, 7 endpoints, 1.445 ns in all
   * - setup, ``shift`` and ``capture``, slow
     - met
     - -0.464 ns, 3 endpoints (the same crossing paths)
   * - hold, every mode and corner
     - +0.036 ns
     - +0.048 ns (fast); +0.081 typical, +0.174 slow
   * - clocks
     - one port register 0.526 ns from the mean at slow; clock-pin slew
       388 ps on 17 pins at typical
     - pass: port registers within 0.469 ns; clock-pin slew at most
       133.75 ps
   * - slew over 0.75 ns, slow / typical / fast
     - 7,678 / 587 / 398 pins
     - 595 / 130 / 67 pins
   * - capacitance, slow / typical / fast
     - 107 / 65 / 18 pins
     - 5 / 1 / 0 pins
   * - power, IR drop
     - 169 mW; 0.88% (15.8 mV)
     - 169.8 mW; 0.88% (15.9 mV)
   * - goals
     - die area, anchor update
     - the same

Remaining misses
----------------

Setup. Three endpoints, in every mode at the slow corner, are the
register bridge's read path: ``u_ring_bridge/acc_addr[1]`` (``clk_ring``)
to ``u_registers/acc_rdata[9]``, ``[10]`` and ``[11]`` (``clk_core``) under
the 12 ns bound of the crossing (``set_max_delay -ignore_clock_latency``).
The path runs through ten address buffers, the registers' read
multiplexers (``mux4_2``, ``a222oi_1``) and a chain of 13 wire buffers
(seven of them ``clkbuf_1``), 11.536 ns against 11.072 ns. It met in the
first sign-off; which of the changes since made it slower was not traced.
The other four in ``func``: ``ebuf[1]`` read data into
``u_engine/error_stage`` (-0.045, -0.033 and -0.014 ns; -0.721 ns before
the antenna ECO routed the SRAM pin's net again) and ``bc_err_data[60]``
into ``u_ingress/complete_flags[0]`` (-0.039 ns).

Worst path (``timing/func/ss_100C_1v60/setup.rpt``, excerpt, delays and
arrival times in ns)::

    Startpoint: u_ring_bridge/acc_addr[1]$_DFFE_PP_ (clk_ring)
    Endpoint: u_registers/acc_rdata[9]$_DFFE_PP_ (clk_core)
    Path Group: path delay
      0.9054    0.9054 ^ u_ring_bridge/acc_addr[1]$_DFFE_PP_/Q (sedfxtp_2)
      ...                ten address buffers (buf_2 to buf_12)
      0.4301    5.1988 ^ u_registers/_4383_/X (buf_6)
      0.7983    5.9972 v u_registers/_4493_/X (mux4_2)
      0.5432    6.5403 ^ u_registers/_4494_/Y (a222oi_1)
      ...                13 wire buffers (clkbuf_1, buf_2, buf_6)
      0.1698   10.3151 ^ u_registers/wire456/X (buf_6)
      0.4344   10.7495 v u_registers/_4501_/Y (o221ai_4)
      0.4577   11.2072 v wire342/X (buf_8)
      0.3258   11.5330 v wire341/X (buf_6)
               11.5358   data arrival time
      12.0000  max_delay; -0.9281 library setup time; 11.0719 required
               -0.4639  slack (VIOLATED)

Antenna. 15 nets, among them ``bank[4].op_data[7]`` on met1 at a scan data
pin (ratio 776, limit 400) and ``bank[4].u_slice/_1385_`` on met1 (1,058).
They are nets that the antenna ECO's route left or made.

Electrical. 595 pins at slow, the worst in the engine's quadrature MAC
lane (``_3866_/A``, 2.206 ns); 5 capacitance misses at slow.

.. image:: signoff_antenna_layout.png
