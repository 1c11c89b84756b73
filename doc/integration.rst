Integration notes for chirripo-ptu
==================================

``ptu`` sits between the precoder datapath on its north edge and the
backchannel block on its south edge, with the register ring, the clocks,
the resets and scan on its west edge and nothing on its east edge. It is
delivered at ``LANES`` = 1. This note gives what the chip must provide and
observe. The ports and registers are specified in *Interface of
chirripo-ptu*, and the internal behaviour in *Specification of
chirripo-ptu*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift`` and ``capture``
     - relation
   * - ``clk_core``
     - 12.0 ns (83.3 MHz)
     - 50.0 ns
     - asynchronous to ``clk_ring``
   * - ``clk_ring``
     - 40.0 ns (25 MHz)
     - 50.0 ns
     - asynchronous to ``clk_core``

The two clocks need no phase or frequency relation. ``scan_en`` and
``test_mode`` must be held low in functional use.

The port budgets below are taken from the mean arrival of the clock at the
block's port registers, which are planned to lie within 0.5 ns of that mean.
On the final layout of revision A (``make check-clock`` with the extracted
parasitics, in the sign-off of ``68ed2e2``, runs/signoff_mended.rst) the
1,200 port registers of ``clk_core`` lie -0.356 to +0.611 ns from it at
the slow corner, -0.180 to +0.342 ns at typical and -0.094 to +0.190 ns
at fast. At the slow corner about 129 of them, the port registers of bank
1's slice, lie more than 0.5 ns after the mean: their clock passes a long
net of the gated branch (runs/signoff_mended.rst, Clocks), so the plan is
not met there, and the sign-off's clocks check and ``make check-clock``
fail on it. They are output registers of ``pd_coef_data``; with the late
clock counted, the outputs meet their budget inside the block (output
setup +3.742 ns at slow, the worst being a bit of bank 1's slice). The ECO stage
put five clock buffers in front of registers for clock-pin slew after the
tree was built; the latencies below include them. The insertion delay of
``clk_core`` is large, because a trunk of four buffers runs from the west
pin to the block centre before the tree:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` min / mean / max (ns)
     - ``clk_ring`` mean (ns)
   * - slow
     - 6.211 / 6.831 / 7.591
     - 1.296
   * - typical
     - 3.484 / 3.808 / 4.240
     - 0.729
   * - fast
     - 2.283 / 2.472 / 2.761
     - 0.491

Revision B has its own tree (``make check-clock REVISION=B`` on its final
layout of the previous netlist ``ddd58a2``, in its sign-off of ``4d98b82``,
runs/signoff_revb_chains.rst); its
1,198 ``clk_core`` port registers lie -0.452 to +0.367 ns from the mean at
the slow corner, -0.234 to +0.221 ns at typical and -0.137 to +0.131 ns
at fast:

.. list-table::
   :header-rows: 1

   * - corner
     - revision B ``clk_core`` min / mean / max (ns)
     - ``clk_ring`` mean (ns)
   * - slow
     - 6.099 / 6.889 / 7.444
     - 1.275
   * - typical
     - 3.418 / 3.841 / 4.168
     - 0.718
   * - fast
     - 2.233 / 2.489 / 2.687
     - 0.484

The chip's clock tree must allow for this latency at the block's clock
pins. The Liberty views of each revision give it in their arcs.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``pd_coef_data``, ``pd_coef_valid`` (out)
     - ``clk_core``
     - 5.4 ns output delay
   * - ``pd_sym_strobe`` (in)
     - ``clk_core``
     - 6.0 ns input delay
   * - ``bc_err_data``, ``bc_err_valid``, ``bc_err_last`` (in),
       ``bc_err_ready`` (out)
     - ``clk_core``
     - 4.8 ns
   * - ``ring_*``
     - ``clk_ring``
     - 16 ns

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low. Each may be asserted at
any time, asynchronously, alone or together with the other, and they may be
released in either order. Each must be held low for at least four cycles of
the slower clock, 160 ns in ``func`` mode and 200 ns in the test modes, with
both clocks running, because each reset must reach the other domain's
synchronizers. At power-up both resets should be held until both clocks run
and then for at least that length.

A core reset keeps the coefficient banks and the error buffers. It clears
every register, the staging entries, the probe store, the complete flags and
a latched set. Reports of an unfinished set must therefore be sent again
after a core reset. A ring reset leaves the core running.

The first live edges after a release are:

.. list-table::
   :header-rows: 1

   * - after
     - port
     - first live edge
   * - ``rst_core_n`` rises (E the first ``clk_core`` edge that samples it
       high)
     - ``bc_err_ready``
     - high after E+2, first beat taken at E+3
   * - ``rst_core_n`` rises
     - ``pd_sym_strobe``
     - a strobe at the seventh rising edge after the release or later
       starts a stream, the first five are ignored, and the sixth may be
       either
   * - ``rst_core_n`` rises
     - ring requests to core registers
     - answered ``RESET`` until one ``clk_core`` edge and two ``clk_ring``
       edges after E+1
   * - ``rst_ring_n`` rises (R the first ``clk_ring`` edge that samples it
       high)
     - ``ring_in_*``
     - the first word taken is the one sampled at R+2

Test modes and scan chains
--------------------------

Two pins select the mode. Both must be low in functional use.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk_core``
     - ``clk_ring``
     - what the block does
   * - ``func``
     - 0
     - 0
     - 12.0 ns
     - 40.0 ns
     - normal operation
   * - ``shift``
     - 1
     - 1
     - 50.0 ns
     - 50.0 ns
     - every chain shifts; clock gates open; both ports of every SRAM held
       idle (chip selects and write enable forced inactive)
   * - ``capture``
     - 0
     - 1
     - 50.0 ns
     - 50.0 ns
     - registers load their functional inputs; clock gates open; the SRAMs
       are read or written as the loaded state selects

With ``test_mode`` high the reset synchronizers are bypassed, so
``rst_core_n`` and ``rst_ring_n`` act on the registers directly and the
tester owns them. ``scan_out[k]`` is the last flop of chain k gated by
``scan_en``, so it is low in functional and capture mode.

Scan is full, in eight chains, each in one clock domain:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ports
   * - 0
     - ``clk_core``
     - 1,537
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1 to 6
     - ``clk_core``
     - 1,536 each
     - ``scan_in[k]``, ``scan_out[k]``
   * - 7
     - ``clk_ring``
     - 332
     - ``scan_in[7]``, ``scan_out[7]``

These are the chains of the scan-inserted netlist that both revisions are
drawn from (11,085 flops; the stitch stage orders each chain by placement
and writes the order as ``6_scan_chains.txt``). A pattern therefore needs
1,537 shift cycles. The budgets outside the block in the test modes are 40%
of the 50 ns period for ``scan_in`` (input delay) and ``scan_out`` (output
delay) and 20% for ``scan_en`` and ``test_mode`` (input delay), each taken
from the mean arrival of its clock at the chain's registers, as in
``func``. ``make check-scan`` traces every chain in the final database, and
``make scan-shift`` simulates a shift through every chain of the final
netlist. The sign-off of each revision runs both.

The ten SRAMs are not in the chains: their read data is not loaded by a
shift, so a test program must take the macros' outputs as unknown unless it
has written the macros in a capture cycle first. The two clocks are
asynchronous in every mode; the capture SDC keeps the same 12 ns bound on
the ring-to-core crossing as ``func`` does, and the flops behind the
crossing's synchronizers see the other domain's data in a capture cycle.

Symbol strobe
-------------

``pd_sym_strobe`` must be high for exactly one ``clk_core`` cycle per
symbol, because every edge that samples it high counts as a strobe. The
first pair of tones is in the output registers after the eighth edge
following the edge that samples the strobe, and ``pd_coef_valid`` stays high
for 1,024 cycles. Strobes must be at least 1,032 cycles apart. The 20.8 us
symbol is 1,733 cycles. A strobe during a stream is ignored and counted in
``STROBES_IGNORED``. A strobe during a core reset, or at the first edges
after its release, is ignored and not counted.

Report source
-------------

The backchannel block sends, for each sync symbol, one report per active
line, all with the same sync-symbol count N. A report is a header and 128
data beats with ``bc_err_last`` on the last beat only. The source holds a
beat until ``bc_err_ready`` takes it.

``bc_err_ready`` falls one edge after the beat that completes a set, and it
stays low until the set's update pass has read its last errors. At one lane
that is most of a pass, about 4,100 cycles (49 us), and longer when a
Sherman-Morrison pass runs first (about 32,800 cycles, 394 us). The source
must hold the next reports for that time. A report that is dropped
(``REPORTS_DROPPED`` counts it) must be sent again, because the set waits
for a correct report of every active line. Reports of inactive lines are
dropped.

Register ring
-------------

The ring master must:

- send four-word packets, with sop on word 0 and no idle cycle inside a
  packet,
- have at most one request to the node outstanding. A second one is
  answered ``BUSY``. The node registers (``FF00``, ``FF01``) can be read at
  any time, so ``NODE_STATUS`` can be polled while a request is pending,
- leave idle cycles between packets, because the node inserts the answer of
  an accepted request only at an idle input cycle outside a packet,
- expect every request to the node to be answered once, except after a
  ring reset, and allow one to four cycles of latency on packets that pass,
- repeat a request answered ``RESET`` after the core reset, and re-read after
  a ring reset, because a write that the core had taken completes although
  its answer is lost.

Ring loads and reads wait behind the passes and have the lowest priority. A
``COMMIT`` or ``READ`` can wait for a Sherman-Morrison pass and an update
pass, and a ``COMMIT`` of all 256 anchors takes 8,192 cycles (98 us) at one
lane. The master's time-out must allow for about 0.6 ms, and a job waits
longer while sets keep arriving. A ``COMMIT`` answered ``RESET`` may have
written a prefix of its range and must be repeated.

Initial loading
---------------

The SRAM contents are undefined at power-up, and no reset clears them. The
coefficient banks must be loaded through the ring before the first strobe
whose coefficients are used. The sixteen entries of an anchor are written to
``STAGE[0]`` to ``STAGE[15]``, and ``COMMIT`` writes them to a range of
anchors. One ``COMMIT`` with first anchor 0 and last offset 255 loads the
same matrix everywhere, for example the identity (``4000_0000`` on the
diagonal, zero elsewhere). Anchors with their own values need one ``COMMIT``
each. ``READ`` returns an anchor into ``STAGE`` for a check. The error
buffers need no loading, because a pass reads only errors that complete
reports have written.

The other registers come out of reset as ``CONTROL`` = 0 (step size 1),
``LINES`` = ``F``, ``PROBE_LENGTH`` = 128 and every ``PROBE`` word zero. With
the probe store at zero every s(j) is zero, so update passes change nothing
until the probe sequences are written. An update pass is stable only while
2^-m times the number of lines with a nonzero probe element is below 2, so
``MU_SHIFT`` must be at least 1 with two or three such lines and at least 2
with four. The step P - mu (P e) s^T has the eigenvalue 1 - mu n along s,
with n the number of lines whose probe element is +1 or -1, and with the
reset value and four probed lines the precoder diverges to saturation.

Probe length
------------

The probe element of line j for count N is element N mod L of its sequence,
with L = ``PROBE_LENGTH`` (1 to 128, and 0 or any value above 128 acts as
128). The remainder is formed when a set is latched, so a ``PROBE_LENGTH``
write acts on every set latched after it. The sequences should be written
while ``STATUS[3]`` is low, because a ``PROBE`` write while a set waits may
or may not act on that set.

Pins
----

Signal pins are on met2 on the north and south edges and on met3 on the
west edge. There are none on the east edge. The order is the same in both
revisions.

North edge, west to east, at a pitch of 2.76 um. Each slice's 128 pins (its
even tone, then its odd tone) are centred over the place where its bank's
read data arrives, which is the port-1 data pins of a north macro or the
channel that carries a south macro's data.

.. list-table::
   :header-rows: 1

   * - group
     - pins in order
     - centred over
   * - slice 0
     - ``pd_coef_data`` bits 0 to 63, then 512 to 575
     - B0 (bank 0)
   * - slice 2
     - ``pd_coef_data`` bits 128 to 191, then 640 to 703
     - channel east of column 0 (B5, bank 2)
   * - slice 1
     - ``pd_coef_data`` bits 64 to 127, then 576 to 639
     - B1 (bank 1)
   * - strobe
     - ``pd_sym_strobe``, ``pd_coef_valid``
     - engine channel west of column 2
   * - slice 3
     - ``pd_coef_data`` bits 192 to 255, then 704 to 767
     - B2 (bank 3)
   * - slice 4
     - ``pd_coef_data`` bits 256 to 319, then 768 to 831
     - engine channel east of column 2 (B6, bank 4)
   * - slice 5
     - ``pd_coef_data`` bits 320 to 383, then 832 to 895
     - B3 (bank 5)
   * - slice 7
     - ``pd_coef_data`` bits 448 to 511, then 960 to 1023
     - channel east of column 3 (B7, bank 7)
   * - slice 6
     - ``pd_coef_data`` bits 384 to 447, then 896 to 959
     - B4 (bank 6)

South edge, west to east, at a pitch of 2.76 um and centred on the edge:
``bc_err_data[0]`` to ``bc_err_data[63]``, ``bc_err_valid``,
``bc_err_last``, ``bc_err_ready``.

West edge, at a pitch of 2.72 um. ``clk_core`` is at the height of the
middle region, where its trunk starts, with ``rst_core_n`` one pitch below
it. The other pins run from half the north strip's height below the core's
north edge downwards: ``clk_ring``, ``rst_ring_n``, ``ring_in_data[0]`` to
``ring_in_data[15]``, ``ring_in_valid``, ``ring_in_sop``,
``ring_out_data[0]`` to ``ring_out_data[15]``, ``ring_out_valid``,
``ring_out_sop``, ``scan_en``, ``test_mode``, then ``scan_in[k]`` and
``scan_out[k]`` in turn for k from 0 to 7. No west pin lies in the lowest 10%
of revision A's edge, so the revision B cut removes none.

The coordinates follow from the floorplan of the synthesized netlist at the
RTL freeze. ``make views`` writes the pin order with every pin's edge,
position and layer (``9_final_pins.txt``). Revision B must keep the north and
west pins of revision A at their positions and the south pins in their order
and x positions. ``make pin-compare`` draws both revisions to the power grid
from one netlist and fails unless only the south edge moved (north and west
pins at the same place from the north-west corner, south pins in the same
order at the same x, supply straps kept but for those below revision B's
lowest row). It passes on the present netlist. The final layouts of the two
revisions have not been compared, since neither has been routed.

Supplies
--------

``ptu`` has one supply pair, VDD and VSS at 1.8 V, with pins on met5 at both
ends of its lengthwise straps on the west and east edges, where the chip's
straps continue through the block. The straps are 1.6 um wide. The first VDD
strap lies 6.8 um below the core's north edge and the first VSS strap 20.4 um
below it, and each net repeats every 27.2 um. Offsets are counted from the
north edge in both revisions, so the chip's straps must be aligned from the
north edge as well. Revision A has 43 VDD and 42 VSS straps, revision B 42
and 42.

The block's static drop limit is 3% a rail (54 mV), measured from its own
feed points, with every SRAM taken at 6 mW (an estimate from the macro's
typical model). The chip's drop up to those feed points adds to it, so the
chip's share of its total drop must be planned with the block's.

Outlines
--------

Both revisions are 4:1 rectangles from one scan-inserted netlist. The outline
of the RTL freeze (42% of the core less the macros; die 4,189.22 x 1,049.92
um) does not route, so revision A is drawn at the closure outline of 24%:

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - core (um)
     - 4,693.84 x 1,175.04
     - 4,693.84 x 1,145.12
   * - die (um)
     - 4,699.36 x 1,180.48
     - 4,699.36 x 1,150.56
   * - die area (um2)
     - 5,547,500
     - 5,406,896
   * - utilization
     - 24% synthesized
     - 11 rows (29.92 um) cut from the south

The revision A figures are those of its sign-off of ``68ed2e2``, on the
netlist of ``de130c6``. Revision B is drawn from the same scan-inserted
netlist. It moves the south edge north by 11 rows; its north
and west pins and the order and x position of its south pins are those of
revision A (``make pin-compare`` passes in its sign-off: 1,153 pins each,
north 1,026, south 67, west 58, east 0, the south pins 29.920 um further
north). Its rows and taps are cut at the eight corners where the middle
region meets channels 2 and 4, which is inside the block and changes no
pin.

Hand-off views
--------------

``make views`` writes, under ``build/flow/lanes1/`` (revision A) and, with
``REVISION=B``, under ``build/flow/lanes1_revb/`` (revision B); the
abstract, the Liberty views and the pin order of each are committed under
``views/revision_a/`` and ``views/revision_b/`` (``make views-commit``):

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``9_final.gds`` (KLayout, with the cells' and macros' GDS)
   * - abstract
     - ``9_final.lef``
   * - timing
     - ``9_final_slow.lib``, ``9_final_typical.lib``, ``9_final_fast.lib``,
       each written in a session with that corner alone
   * - netlist
     - ``9_final.v`` (no fill, decap or tap cells); the scan-inserted
       netlist before the clock tree is ``6_scan.v``
   * - parasitics
     - ``9_final_slow.spef``, ``9_final_typical.spef``, ``9_final_fast.spef``
   * - constraints
     - ``9_final_func.sdc``, ``9_final_shift.sdc``, ``9_final_capture.sdc``,
       written flat with the clock tree built, one mode a session
   * - pin order
     - ``9_final_pins.txt``

Not yet signed off
------------------

``ptu`` is not signed off. Revision A's layout of the netlist of
``de130c6`` (runs/signoff_mended.rst, sign-off of ``68ed2e2``) meets setup
at every corner and mode (+0.035 ns at slow in ``func``), has 0 DRC
markers and no open net, and its eight chains were traced on the final
database and shifted in a simulation of the final netlist. It has one
met1 short between a signal net and VSS in bank 5's port (routing and LVS
fail on it), two nets over their antenna ratio (one at the clock gate of
a word in bank 2's port, one at the SRAM pin ``ebuf[0]`` ``addr0[3]``),
port registers of ``clk_core`` up to 0.611 ns from the mean at the slow
corner (the clocks check fails), hold misses of up to 0.061 ns on 1 to 4
endpoints at every corner (a scan-input path inside bank 0's port), slew
over 0.75 ns on 298 pins and capacitance over on 2 at the slow corner. The
views of revision A under ``views/revision_a/`` come from that layout.
The static drop is 0.869% (VDD) and 0.876% (VSS) of the supply at 168.6
mW. Revision B's latest layout that has run through ``make signoff`` is of
the previous netlist
(``ddd58a2``; runs/signoff_revb_chains.rst, ``4d98b82``; its chains were
checked on the stitch stage only); it routes with no
routing, DRC, LVS or antenna fault, passes the clocks check (port
registers within 0.448 ns of the mean, clock-pin slew 127.0 ps), meets
hold and the test modes, and is proved equal to revision A's netlist;
setup misses by up to 0.511 ns on 27 endpoints at the slow corner
(``bc_err_data[8]`` into the ingress), and slew is over on 211 pins and
capacitance on 1 at the slow corner. Its views under ``views/revision_b/``
come from that layout. Its static drop is 0.856% (VDD) and 0.907% (VSS)
at 169.5 mW, from its own feed points. Every SRAM
timing and power figure rests on the macro's typical-only model and is an
estimate.
