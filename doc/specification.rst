Specification of chirripo-ptu
=============================

chirripo-ptu is the precoder tracking unit of a four-port G.fast
distribution-point vectoring chip. It holds the 4x4 downstream precoder
for the 256 anchor tones (every eighth tone) of the 2,048-tone 106 MHz
profile, streams interpolated coefficients for all 2,048 tones to the
precoder datapath once per symbol, and updates the anchors from the error
reports of the backchannel block after each sync symbol. The block is
``ptu``, one flat sky130hd block with ten ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros, clocked at 83.3 MHz (12.0 ns) at the slow corner. It is built in two
outlines, revision A and revision B, from one scan-inserted netlist.

The ports, registers and packet formats are given in the interface
description. This document gives the units, the number formats, the
pipelines cycle by cycle, the resets and modes, the floorplan and the
budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
     - planned cells
   * - ``ptu``
     - top: macro instances, column registers of the lengthwise buses,
       parameter ``LANES`` (1 to 3, default 2)
     -
   * - ``ptu_ingress``
     - report intake, header check, scale alignment, error-buffer writes on
       port 0, complete flags, set latch and ``bc_err_ready``
     - 1,500
   * - ``ptu_engine``
     - pass sequencer, ``LANES`` x ``ptu_mac_lane``, term rounding, the
       Sherman-Morrison datapath with ``ptu_reciprocal``, ring load and read
       jobs
     - 11,000 at two lanes
   * - ``ptu_bank_port`` (x8)
     - port 0 of one coefficient bank: four-anchor buffer, correction
       apply with saturation, operand output, commit burst
     - 6,000 in all
   * - ``ptu_hazard``
     - strobe register, frame counter, slot table, read and commit grants,
       stream start, hold rule, the broadcast to every column
     - 500
   * - ``ptu_stream_sequencer`` (x8, one beside each bank)
     - port-1 read schedule, slice control
     - 500 in all
   * - ``ptu_interp_slice`` (x8)
     - two entries of one bank for both tones of a pair, output registers
     - 12,000 in all
   * - ``ptu_ring_node``
     - 16-bit ring on ``clk_ring``, packet decode, response insertion,
       refusal counter
     - 1,500
   * - ``ptu_ring_bridge``
     - four-phase request and acknowledge between ``clk_ring`` and
       ``clk_core``, held command and response
     - 500
   * - ``ptu_registers``
     - control and status registers, counters, bank staging, probe store
     - 3,500
   * - ``ptu_sram``, ``ptu_clock_gate``, ``ptu_sync``, ``ptu_reset_sync``
     - wrappers of the SRAM macro, ``sky130_fd_sc_hd__sdlclkp``, a two-stage
       synchronizer and a reset synchronizer
     -

The estimate is about 38,000 cells at two lanes, and each lane adds or
removes about 4,500.

Memories
--------

A matrix entry P(i,j) is complex. Row i is the output line, column j the
input line, and the entry index is n = 4i + j. Logical bank b (0 to 7) holds
entries n = 2b and 2b+1 of every anchor, which are row b/2, columns 0 and 1
(b even) or 2 and 3 (b odd). The bank address is {anchor[7:0], n[0]}.

Error buffer 0 holds the errors of the even anchors and error buffer 1 those
of the odd anchors, at address {line[1:0], anchor[7:1]}. One report beat
therefore writes both buffers in one cycle.

.. list-table::
   :header-rows: 1

   * - store
     - instance
     - port 0
     - port 1
   * - coefficient bank b
     - ``u_bank_sram[b]``
     - ``ptu_bank_port`` b: operand and ring reads, commit writes
     - ``ptu_stream_sequencer`` b: stream reads
   * - error buffer 0 and 1
     - ``u_error_sram[0]``, ``u_error_sram[1]``
     - ``ptu_ingress``: writes
     - ``ptu_engine``: error reads

The macro registers its inputs on the rising edge and gives read data after
the falling edge of the same cycle, so data read at edge e is captured by a
register at edge e+1. A port-0 write and a port-1 read of one address in one
cycle are never issued. The probe sequences (four lines, 128 elements of two
bits) are flip-flops in ``ptu_registers``.

Number formats
--------------

Every complex word is 32 bits, I in bits 31:16 and Q in bits 15:0, each a
16-bit two's complement number. Coefficients have 14 fraction bits (range
-2 to just under +2) and aligned errors have 15 fraction bits (range -1 to
just under +1).

Rounding is half up: round(x / 2^s) = (x + 2^(s-1)) >> s with an arithmetic
shift, for s of at least 1. sat16 clamps to the signed range of 16
bits. The I and Q parts are handled alike unless a formula says
otherwise.

Scale alignment
~~~~~~~~~~~~~~~

A report carries a signed four-bit scale exponent x (-8 to +7). Each raw part
r is aligned to

- sat16(r << x) for x of 0 or more,
- round(r / 2^(-x)) for negative x.

Update pass
~~~~~~~~~~~

For each anchor, with e(j) the aligned errors and s(j) the probe elements of
the set's count N:

- y(i) = sum over j of P(i,j) e(j), exact (products with 29 fraction bits),
- t(i) = sat16(round(y(i) / 2^(15 + m))), with m the step-size shift
  ``MU_SHIFT`` (0 to 15), so that t(i) has 14 fraction bits,
- P'(i,j) = sat16(P(i,j) - s(j) t(i)), where s(j) t(i) is t(i), 0 or -t(i).

The probe element of line j for count N is element N mod L of its sequence,
with L the sequence length ``PROBE_LENGTH``. The remainder is formed once for
each latched set by a sixteen-step division in ``ptu_registers``, which holds
the set back from the engine for eighteen cycles, and the pass latches m, the line mask and the four s(j)
when it starts, so that register writes during a pass act on the next pass.

A line that is inactive when the pass starts, or that is not in the set's
line mask, has e(j) = 0 and s(j) = 0.

Sherman-Morrison pass
~~~~~~~~~~~~~~~~~~~~~

When line k leaves, every anchor is corrected with P' = P - c, where
c(i,j) = P(i,k) v(j), v(j) = P(k,j) w and w = conj(P(k,k)) / |P(k,k)|^2. With
a and b the integer I and Q parts of P(k,k):

- d = a^2 + b^2,
- Q = min(floor(2^44 / d), 2^24 - 1), and Q = 2^24 - 1 when d = 0; the
  reciprocal overflows when d is at most 2^20, and each anchor whose
  reciprocal overflows is counted once,
- w = (round(a Q / 2^16), round(-b Q / 2^16)), with 14 fraction bits,
- v(j) = round(P(k,j) w / 2^14) for each part of the complex product, with
  14 fraction bits,
- c(i,j) = round(P(i,k) v(j) / 2^14), not saturated,
- P'(i,j) = sat16(P(i,j) - c(i,j)) for i and j other than k,
- P'(i,k) = 0 and P'(k,j) = 0.

Row k and column k are written as zero, because the rounded arithmetic
leaves them within a few LSB of zero. Line k is inactive from the start of
the pass.

No intermediate needs saturation. Q is at most 2^24 - 1 and |a| Q is at most
2^34, so each part of w fits in 20 bits and each part of v in 21 bits. Each
part of c fits in 23 bits. The engine holds the anchor, forms P' itself and
sends it to the bank ports as ``LOAD`` corrections, so the 16-bit correction
bus never carries c.

Interpolation
~~~~~~~~~~~~~

Tone t = 8a + u (u = 0 to 7) lies between anchors a and a+1. With
diff = P(a+1) - P(a) for a below 255 and diff = 0 for a = 255, its value is
floor((8 P(a) + 4 + u diff) / 8). A slice holds its accumulators with three
fraction bits, adds the rounding offset 4 once at the start of an interval,
advances each accumulator by 2 diff a cycle and outputs the truncated bits.

Stream path
-----------

The strobe pin is registered in ``ptu_hazard``. In the cycle after that
edge the hazard unit decides the stream start, and the start is captured by
registers at every bank column at the next edge, in the same broadcast as
the commit grants. The column registers drive the macro inputs directly.

Each slice holds anchors a and a+1 of its bank's two entries, forms the
step and two accumulators (even and odd tone) and loads the output
registers. Cycle c of the stream carries tones 2c (``pd_coef_data[511:0]``)
and 2c+1 (``pd_coef_data[1023:512]``), with entry n at bits 32n+31:32n
within each tone. ``pd_coef_valid`` is high for exactly 1,024 consecutive
cycles, and ``pd_coef_data`` is zero while it is low.

Edges are counted from the edge that samples the strobe (edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - strobe in the hazard register
   * - 1
     - start captured at every column (address of anchor 0, word 0)
   * - 2, 3
     - port-1 reads of anchor 0, words 0 and 1
   * - 4, 5
     - port-1 reads of anchor 1
   * - 3 to 6
     - read data captured beside the macro
   * - 7
     - step of interval 0 formed
   * - 8
     - first pair in the output registers; ``pd_coef_valid`` high after
       this edge
   * - 4a, 4a+1 (a of 2 or more)
     - port-1 reads of anchor a
   * - 4a+7
     - step of interval a formed
   * - 8+4a to 11+4a
     - output of interval a (tones 8a to 8a+7)
   * - 1031
     - last pair (tones 2046 and 2047) in the output registers
   * - 1032
     - ``pd_coef_valid`` low

The first pair is therefore at edge 8, which the figure
``first_pair_cycles`` reports. A commit burst in flight at the strobe does
not move it (see the hazard rule). A stream is running from edge 1 to edge
1031, and a strobe sampled while a stream runs is ignored and counted. A
strobe sampled during a core reset is ignored and not counted.

Update path
-----------

Frame
~~~~~

All bank ports follow one frame of F cycles, F = ceil(16 / ``LANES``): 16 at
one lane, 8 at two and 6 at three. The frame counter is in ``ptu_hazard``.
Port 0 has fixed slots in it.

.. list-table::
   :header-rows: 1

   * - frame cycle of the broadcast edge
     - port-0 use
   * - 0
     - operand or ring read of an anchor: words 0 and 1 at the next two edges
   * - C = F/2
     - commit burst of an anchor: words 0 and 1 at the next two edges

A pass issues one anchor a frame, so the anchor update takes F cycles: 16,
8 or 6.

Slots and the four-anchor buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank port has a buffer of four slots, each with the bank's two words of
one anchor. A word stays in its slot from its read to its commit and is
updated in place. The slot table is in ``ptu_hazard``, the same for every
bank. A read is granted only when a slot is free, and the engine issues an
anchor only with the slot that the grant gives it. A slot is freed by its
commit burst, or by the engine where no commit follows (ring read).

Operand bus
~~~~~~~~~~~

Entry n goes to lane l = n / F in frame cycle k = n mod F. Bank b sends
entry 2b at cycle k_b = (2b) mod F and entry 2b+1 at k_b + 1. The bus is
32 x ``LANES`` bits wide and runs lengthwise. Every bank's word passes through
exactly three registers: the bank port's output register, one column
register in ``ptu``, and the engine's input register. With a read broadcast
captured at edge g, entry n is in the engine's input register after edge
g + 6 + (n mod F).

Logical banks are mapped to bank places so that each lane's banks lie on
its own side of the engine (see the floorplan). At two lanes, lane 0 takes
rows 0 and 1 (banks 0 to 3) and lane 1 rows 2 and 3 (banks 4 to 7).

Correction bus
~~~~~~~~~~~~~~

The engine sends one correction a cycle over a 32-bit data bus with its
control: kind, index, slot and the four probe elements. The bus passes the
engine's output register, one column register in ``ptu`` and the bank
port's input register, and the bank port writes the result into its buffer
at the following edge. A correction sent from the engine's register at edge
h is therefore in the buffer after edge h + 3.

.. list-table::
   :header-rows: 1

   * - kind
     - index
     - effect in the bank ports that hold the entries
   * - ``TERM``
     - row i
     - both words of banks 2i and 2i+1: P = sat16(P - s(j) t)
   * - ``ZERO``
     - entry n
     - P = 0
   * - ``LOAD``
     - entry n
     - P = data

The kind codes are 0 for ``TERM``, 1 for ``LOAD`` and 2 for ``ZERO``. Code 3
is not used and is ignored. An update pass sends four ``TERM`` corrections an
anchor. A Sherman-Morrison pass sends sixteen ``LOAD`` or ``ZERO``
corrections an anchor, and a ring load sixteen ``LOAD`` corrections. Those
two jobs therefore need at least sixteen cycles an anchor, and issue their
anchors more slowly than one a frame, which no target limits.

Commit
~~~~~~

When the last correction of an anchor is in the buffers, the engine asks
``ptu_hazard`` for its commit. The buffers have no reset, and the hazard unit
grants only a request that the engine drives in that cycle, so a core reset
stops new grants at once and never writes a cleared slot. The hazard unit grants it in the broadcast at
frame cycle C, unless the hold rule applies, and every bank writes word 0
and word 1 at the next two edges. A granted burst always finishes.

Hazard rule
-----------

A symbol uses, for every anchor, the value of the last commit written before
the stream's first read of that anchor. The stream reads each anchor once,
word 0 at edge r_a and word 1 at edge r_a + 1 (r_0 = 2, r_1 = 4 and
r_a = 4a for a of 2 or more). A burst whose broadcast is captured at edge g
writes word 0 at g+1 and word 1 at g+2.

- With g of r_a - 2 or less both words are new when read.
- With g of r_a or more both words are old when read.
- With g = r_a - 1, word 0 would be written in the cycle in which it is
  read. The hazard unit never grants such a burst: it is held to the next
  frame, and a held commit stalls the engine through the slot table.

A commit granted at or before edge 0 therefore has g of 0 or less and is
seen by the symbol, for every anchor including anchor 0. A grant decided in
the same cycle as the stream start (captured at edge 1) for anchor 0 is the
case g = r_0 - 1 and is held. Because no other burst can meet the stream's
first reads, the first pair stays at edge 8 with a burst in flight.

The stream reads anchors four cycles apart and a pass commits one anchor a
frame, so a stream overtakes a running pass at most once. Such a symbol
sees the new values for a prefix of the anchors and the old values for the
rest, and never a mixed anchor.

Sets and passes
---------------

A report for line l with count N clears line l's complete flag when its
header is accepted. A correct last beat sets the flag with N. When every
active line is complete with one count N, the ingress latches the set (N and
the line mask) in one cycle, clears the flags and drives ``bc_err_ready``
low. Ready stays low until the update pass of that set has read its last
errors. The check runs in every cycle, so a set also completes when a line
leaves or is made inactive.

No set is latched while no line is active. A header that fails the checks
changes no flag, and a header of an inactive line clears nothing.

The engine runs one job at a time, in this order of priority: a
Sherman-Morrison pass, an update pass of the latched set, a ring load or
read. A running job always finishes, and a job ends when its last commit is
written and all four slots are free, so a ``READ`` after a pass returns the
pass's values. The update pass uses the lines of the set's mask that are
still active when it starts.

A stream that overtakes a pass interpolates between a new anchor a and an
old anchor a+1 in the tones 8a+1 to 8a+7. This is allowed: each anchor is
whole, and the next symbol shows the new values throughout.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk_core``
     - ``clk_ring``
   * - ``func``
     - 0
     - 0
     - 12.0 ns
     - 40.0 ns
   * - ``shift``
     - 1
     - 1
     - 50.0 ns
     - 50.0 ns
   * - ``capture``
     - 0
     - 1
     - 50.0 ns
     - 50.0 ns

The two clocks are asynchronous in every mode. Registers are rising-edge
only.

Core reset
~~~~~~~~~~

``rst_core_n`` is asserted asynchronously and released through
``ptu_reset_sync`` (two stages). Everything in the core domain that does
not start or carry a burst is cleared at once. The burst path is the hazard
unit's frame counter, slot table, pending grant and broadcast decision, the
column registers, the bank ports' SRAM-side registers and burst counters,
and the stream sequencers. It takes a synchronously asserted reset: the pin
through a two-stage ``ptu_sync``, registered once more in the hazard unit
and sent to every column in the broadcast, so that it takes effect at every
column at the same edge. A burst that has started finishes, and no column
starts a burst that another column does not. The synchronizers are bypassed
by ``test_mode``.

The burst-path reset is taken from the output of the core reset
synchronizer, not from the pin, so the burst path is always released after
the rest of the core and never before it.

During a core reset ``bc_err_ready`` and ``pd_coef_valid`` are low, the
strobe is ignored and the ring node answers core requests with the status
``RESET``. The coefficient banks and the error buffers keep their contents.
The registers, counters, probe store, complete flags and set latch return to
their reset values.

Ring reset
~~~~~~~~~~

``rst_ring_n`` is asserted asynchronously and released through its own
``ptu_reset_sync``. It clears the ring node and the ring half of the bridge.
The core keeps running. A ring access in progress is lost, and any command
that the core has already taken completes.

Bridge
~~~~~~

The bridge is a four-phase handshake: the ring half raises the request, the
core half takes the command and raises the acknowledge when the access is
done, the ring half takes the response and drops the request, and the core
half drops the acknowledge. Request and acknowledge each pass a two-stage
``ptu_sync``. Each reset is also synchronized into the other domain and
clears the handshake flags of both halves. The held command, address and
write data of the ring half and the held response of the core half have no
reset. They change only when a new transfer starts, which needs both flags
of both halves low.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held for at least four cycles of the slower clock (160 ns
in ``func`` mode, 200 ns in the test modes). That covers the other domain's
two-stage synchronizer and one more edge, the two-stage synchronous reset of
the burst path and the two edges of a burst.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Scan is full, in eight chains. Chain 7 holds the ``clk_ring`` domain and
chains 0 to 6 the ``clk_core`` domain, balanced and stitched by placement.
No chain ends on the first stage of a synchronizer. The clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells behind ``ptu_clock_gate``, with the test
enable driven by ``scan_en`` or ``test_mode``. They cover the engine, the
bank ports, the slices and the probe store. The SRAM clock pins are not
gated.
