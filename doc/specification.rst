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

The parameter ``LANES`` sets the number of MAC lanes in the update engine.
The block is delivered at ``LANES`` = 1, with a frame and an anchor update of
16 cycles, because one lane comes nearest the cell estimate. The RTL also
builds at two and three lanes, and the pipeline figures below are given for
all three.

The ports, registers and packet formats are given in *Interface of
chirripo-ptu*, and the rules for the surrounding chip in *Integration notes
for chirripo-ptu*.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``ptu``
     - top: macro instances, column registers of the lengthwise buses, the
       burst-path reset copy of every column, ``pd_coef_valid``
   * - ``ptu_ingress``
     - report intake, header check, scale alignment, error-buffer writes on
       port 0, complete flags, set latch and ``bc_err_ready``
   * - ``ptu_engine``
     - job sequencer, ``LANES`` x ``ptu_mac_lane``, term rounding, the
       Sherman-Morrison datapath with ``ptu_product_sum`` and
       ``ptu_reciprocal``, ring load and read jobs, commit queue
   * - ``ptu_bank_port`` (x8)
     - port 0 of one coefficient bank: four-anchor buffer, correction
       apply with saturation, operand output, read and commit bursts
   * - ``ptu_hazard``
     - strobe register, frame counter, slot table, read and commit grants,
       stream start, hold rule, the broadcast to every column
   * - ``ptu_stream_sequencer`` (x8, one beside each bank)
     - port-1 read schedule, slice control
   * - ``ptu_interp_slice`` (x8)
     - two entries of one bank for both tones of a pair, output registers
   * - ``ptu_ring_node``
     - 16-bit ring on ``clk_ring``, packet decode, answers in place and by
       insertion, refusal counter, node registers
   * - ``ptu_ring_bridge``
     - four-phase request and acknowledge between ``clk_ring`` and
       ``clk_core``, held command and response
   * - ``ptu_registers``
     - control and status registers, counters, bank staging, probe store,
       probe remainder
   * - ``ptu_sram``, ``ptu_clock_gate``, ``ptu_sync``, ``ptu_reset_sync``
     - wrappers of the SRAM macro, ``sky130_fd_sc_hd__sdlclkp_1``, a
       two-stage synchronizer and a reset synchronizer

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
     - ``bank[b].u_bank_sram``
     - ``ptu_bank_port`` b: operand and ring reads, commit writes
     - ``ptu_stream_sequencer`` b: stream reads
   * - error buffer 0 and 1
     - ``ebuf[0].u_error_sram``, ``ebuf[1].u_error_sram``
     - ``ptu_ingress``: writes
     - ``ptu_engine``: error reads

The macro registers its inputs on the rising edge and gives read data after
the falling edge of the same cycle, so data read at edge e is captured by a
register at edge e+1. This half-cycle read time comes from the macro's
typical-only timing model and is an estimate. A port-0 write and a port-1
read of one address in one cycle are never issued in functional mode. The
contents of every macro are undefined at power-up and are kept through both
resets and through scan shift. Every macro sits behind ``ptu_sram``, which
holds both of its ports idle while ``scan_en`` is high (see Scan and clock
gating). The probe
sequences (four lines, 128 elements of two bits) are flip-flops in
``ptu_registers``.

Number formats
--------------

Every complex word is 32 bits, I in bits 31:16 and Q in bits 15:0, each a
16-bit two's complement number. Coefficients have 14 fraction bits (range
-2 to just under +2) and aligned errors have 15 fraction bits (range -1 to
just under +1).

Rounding is half up: round(x / 2^s) = (x + 2^(s-1)) >> s with an arithmetic
shift, for s of at least 1. sat16 clamps to the signed range of 16 bits. The
I and Q parts are handled alike unless a formula says otherwise.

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
the set back from the engine for eighteen cycles. The pass latches m, the
line mask and the four s(j) when it starts, so that register writes during a
pass act on the next pass.

A line that is inactive when the pass starts, or that is not in the set's
line mask, has e(j) = 0 and s(j) = 0.

Sherman-Morrison pass
~~~~~~~~~~~~~~~~~~~~~

When line k leaves, every anchor is corrected with P' = P - c, where
c(i,j) = P(i,k) v(j), v(j) = P(k,j) w and w = conj(P(k,k)) / \|P(k,k)\|^2. With
a and b the integer I and Q parts of P(k,k):

- d = a^2 + b^2,
- Q = min(floor(2^44 / d), 2^24 - 1), and Q = 2^24 - 1 when d = 0. The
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

No intermediate needs saturation. Q is at most 2^24 - 1 and \|a\| Q is at most
2^34, so each part of w fits in 20 bits and each part of v in 21 bits. Each
part of c fits in 23 bits. The engine holds the anchor, forms P' itself and
sends it to the bank ports as ``LOAD`` corrections, so the correction bus
never carries c.

Interpolation
~~~~~~~~~~~~~

Tone t = 8a + u (u = 0 to 7) lies between anchors a and a+1. With
diff = P(a+1) - P(a) for a below 255 and diff = 0 for a = 255, its value is
floor((8 P(a) + 4 + u diff) / 8). A slice holds its accumulators with three
fraction bits, adds the rounding offset 4 once at the start of an interval,
advances each accumulator by 2 diff a cycle and outputs the truncated bits.

Stream path
-----------

The strobe pin is registered in ``ptu_hazard``. In the following cycle the
hazard unit decides the stream start, and every stream sequencer captures it
at the next edge, in the same broadcast as the read and commit grants. The
sequencer drives the port-1 inputs of its macro from registers, and each of
its slice controls is registered one edge before the edge at which it acts.

Cycle c of the stream carries tones 2c (``pd_coef_data[511:0]``) and 2c+1
(``pd_coef_data[1023:512]``), with entry n at bits 32n+31:32n within each
tone. ``pd_coef_valid`` is high for exactly 1,024 consecutive cycles, and
``pd_coef_data`` is zero while it is low, because the outputs are the
accumulators themselves and these are cleared after every stream.

Edges are counted from the edge that samples the strobe (edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - strobe in the hazard register
   * - 1
     - start captured by every sequencer
   * - 2, 3
     - port-1 reads of anchor 0, words 0 and 1
   * - 4, 5
     - port-1 reads of anchor 1
   * - 3, 4, 5, 6
     - read data captured beside the macro, word 0 of the following anchor
       moved to its own register at 4 and 6
   * - 5
     - anchor 0 in the anchor registers
   * - 7
     - step of interval 0 formed
   * - 8
     - first pair in the output registers, ``pd_coef_valid`` high after
       this edge
   * - 4a, 4a+1 (a from 2 to 255)
     - port-1 reads of anchor a, captured at 4a+1 and 4a+2
   * - 4a+4 (a from 1 to 255)
     - anchor a in the anchor registers
   * - 4a+7
     - step of interval a formed (zero for a = 255)
   * - 4a+8
     - accumulators loaded for interval a, then advanced at 4a+9 to 4a+11
   * - 1031
     - last pair (tones 2046 and 2047) in the output registers
   * - 1032
     - accumulators cleared, ``pd_coef_valid`` low

The first pair is at edge 8 in every case, also with a commit burst in
flight (see the hazard rule). A stream runs from edge 1 to edge 1031. A
strobe sampled at edge 1032 or later starts the next stream, and one sampled
while a stream runs is ignored and counted.

Update path
-----------

Frame
~~~~~

All bank ports follow one frame of F = ceil(16 / ``LANES``) cycles, counted
in ``ptu_hazard``. A broadcast is decided in one cycle and captured by every
column at the edge that ends it (edge g). The bank port drives the macro
from registers, so port 0 reads or writes word 0 at edge g+1 and word 1 at
g+2. Read grants are decided in frame cycle 0 and commit grants in frame
cycle C = F/2. Because C and F - C are at least 3, the two bursts of a frame
never overlap.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - F
     - C
     - update, cycles an anchor
     - Sherman-Morrison, cycles an anchor
     - ring load, cycles an anchor
   * - 1 (delivered)
     - 16
     - 8
     - 16
     - 128
     - 32
   * - 2
     - 8
     - 4
     - 8
     - 112
     - 24
   * - 3
     - 6
     - 3
     - 6
     - 108
     - 18

An update pass issues one anchor a frame. A Sherman-Morrison anchor takes
the smallest multiple of F of at least 98 + F cycles, and a ring-load anchor
the smallest multiple of F of at least 17 cycles, because both send sixteen
corrections over a bus that carries one a cycle. No target limits those two
jobs.

Hazard unit
~~~~~~~~~~~

No register of the hazard unit that feeds the broadcast has an asynchronous
reset. They are cleared by ``sreset``, the hazard unit's register of the
synchronized burst-path reset (see the core reset).

.. list-table::
   :header-rows: 1

   * - register
     - content
     - cleared by ``sreset``
   * - ``sreset``
     - burst-path reset, one edge after its synchronizer, sent to the
       columns as ``bc_sreset``
     - (is the reset)
   * - ``strobe``
     - ``pd_sym_strobe`` sampled at every edge
     - yes
   * - ``frame_cycle``
     - 0 to F-1, free running
     - held at 0
   * - ``read_pending``, ``commit_pending``
     - the engine's ``rd_req_valid`` and ``cm_req_valid`` sampled at every
       edge
     - yes
   * - ``read_anchor``, ``read_noread``, ``commit_slot``, ``commit_anchor``
     - the request fields sampled at every edge
     - no
   * - ``read_meets``
     - a commit of the requested anchor, granted in the next cycle, would
       be captured at edge r_a - 1 of the running stream
     - no
   * - ``stream_edge``
     - 0 when idle, 1 to 1031 while a stream runs
     - yes
   * - ``slot_busy[3:0]``
     - slot table
     - yes
   * - ``strobe_ignored``
     - pulse, one edge after the decision
     - asynchronous core reset

Every decision is made from these registers in cycle X and captured by the
columns at edge g = X+1.

.. list-table::
   :header-rows: 1

   * - decision
     - condition in cycle X
   * - start
     - ``strobe``, no stream running, ``sreset`` low
   * - read grant
     - ``read_pending``, frame cycle 0, a free slot, ``sreset`` low. The
       lowest free slot is taken.
   * - hold
     - start with a commit of anchor 0, or ``read_meets``
   * - commit grant
     - ``commit_pending``, frame cycle C, no hold, ``sreset`` low
   * - slot table at edge g
     - a read grant takes its slot, a commit grant or the engine's release
       frees one
   * - ``strobe_ignored`` at edge g
     - ``strobe`` while a stream runs, ``sreset`` low

Because the requests are sampled, the engine must hold a request from the
cycle before the grant cycle, and it holds every request until it is
granted. A request raised in a grant cycle waits a frame.

Bank port
~~~~~~~~~

Read burst, broadcast captured at edge g:

.. list-table::
   :header-rows: 1

   * - edge
     - event in bank port b
   * - g
     - chip select, read, address {anchor, 0}
   * - g+1
     - macro reads word 0, address {anchor, 1}
   * - g+2
     - macro reads word 1, word 0 into the slot's buffer
   * - g+3
     - word 1 into the buffer, operand delay loaded with k_b + 1, where
       k_b = 2b mod F
   * - g+4+k_b
     - word 0 in the operand output register
   * - g+5+k_b
     - word 1 in the output register, word 0 in the column register
   * - g+6+k_b
     - word 0 in the engine's input register

Commit burst, broadcast captured at edge g:

.. list-table::
   :header-rows: 1

   * - edge
     - event in every bank port
   * - g
     - chip select, write, address {anchor, 0}, write data from buffer word 0
   * - g+1
     - macro writes word 0, address {anchor, 1}, write data from word 1
   * - g+2
     - macro writes word 1, port idle

Word 1 follows word 0 whatever the burst-path reset does, so a started
burst always finishes. The buffers have no reset.

A correction leaves the engine's output register at edge h, passes the
column register at h+1 and the bank port's input register at h+2, and is
written into the buffer at h+3. The read-modify-write takes one cycle, so
corrections to one word in consecutive cycles are exact.

Operand bus
~~~~~~~~~~~

Entry n goes to lane l = n / F in frame cycle n mod F, so bank b sends entry
2b in frame cycle k_b and entry 2b+1 in k_b + 1. At one lane every entry
uses lane 0 and the bus is 32 bits wide. Each word passes exactly three
registers: the bank port's output register, one column register in ``ptu``
and the engine's input register. Entry n is in the engine's input register
after edge g + 6 + (n mod F). The bus carries no valid bit, because the
engine times the operands from its grant, and an idle bank port drives
zero.

Engine
~~~~~~

An update anchor runs through the engine as follows, with g the edge that
captures its read grant.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - g
     - slot taken, error address of line 0 registered
   * - g+1 to g+3
     - error addresses of lines 1 to 3
   * - g+2 to g+5
     - errors of lines 0 to 3 captured, zero for lines outside the mask
   * - g+6
     - the four errors loaded for the anchor, entries of frame cycle 0 in
       the input registers
   * - g+6+k
     - entries l F + k in the input registers (k from 0 to F-1)
   * - g+7+k, g+8+k
     - first and second stage of the product tree for entry k
   * - g+8+K(i)
     - row i complete, K(i) being the frame cycle of its last entry
   * - g+9+S(i)
     - term stage 1: carries resolved
   * - g+10+S(i)
     - term stage 2 in the output register: shift by m, clamp, ``TERM``
       correction of row i
   * - g+13+S(i)
     - correction in the bank buffers
   * - g+13+S(last)
     - commit request raised

Every row starts from the rounding offset 2^(14 + m), so the shift of the
resolved sum by 15 + m is round(y / 2^(15 + m)) exactly. S(i) equals K(i)
for rows that finish in lane 0. Rows of other lanes finish in the same cycle
as a lane-0 row and wait one cycle in a hold register. At three lanes row 1
has two entries in lane 0 and two in lane 1, and lane 0 continues from the
partial sum that lane 1 parks in its hold register.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - rows in output order, S(i)
     - commit request
     - commit grant
     - anchors in flight at the grant
   * - 1
     - 0 (3), 1 (7), 2 (11), 3 (15)
     - g+28
     - g+40
     - 3
   * - 2
     - 0 (3), 2 (4), 1 (7), 3 (8)
     - g+21
     - g+28
     - 4
   * - 3
     - 0 (3), 3 (4), 1 (5), 2 (6)
     - g+19
     - g+21
     - 4

With no hold, the commit grant frees the slot that the fifth read needs at
g + 4F, so a pass issues one anchor a frame. At one lane the pass takes
255 F = 4,080 cycles from its first to its last read grant and 40 more to its
last commit grant. Commit requests wait in a queue of four in anchor order,
and a held commit delays the next read by a frame once four slots are in
use.

Pass timing
~~~~~~~~~~~

A pass is timed from the edge E that takes the beat completing its set. The
first commit of the pass follows from the set latch, the probe remainder and
the pipeline above.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - E
     - set-completing beat taken
   * - E+1
     - set latched, ``bc_err_ready`` low after this edge
   * - E+2
     - remainder division loaded with N and L
   * - E+3 to E+18
     - sixteen division steps, one bit of N an edge
   * - E+19
     - remainder formed, probe column registered
   * - E+20
     - pass starts, when the engine is idle and no Sherman-Morrison pass
       waits: m, the line mask and the four s(j) latched, read of anchor 0
       requested
   * - E+21
     - request sampled by the hazard unit
   * - g_r, E+22 to E+21+F
     - read grant of anchor 0 captured, one edge after the first frame
       cycle 0 that sees the request
   * - g_r + L
     - commit grant of anchor 0 captured, with L = 40, 28 and 21 edges at
       one, two and three lanes
   * - g_r + L + 2
     - word 1 of anchor 0 written

Read grants are captured at edges E0 + 5 + kF, with E0 the first edge that
samples ``rst_core_n`` high, so the position of E in the frame decides the
wait for g_r. The fill of a pass, from E to the edge that writes word 1 of
anchor 0, is g_r - E + L + 2.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - fill (cycles)
     - last commit written, from E (cycles)
   * - 1
     - 64 to 79
     - 4,144 to 4,159
   * - 2
     - 52 to 59
     - 2,092 to 2,099
   * - 3
     - 45 to 50
     - 1,575 to 1,580

After the fill, each anchor is committed one frame after the one before, so
the interval between the commits of successive anchors is F. A commit that
the hazard rule holds waits one more frame and moves the rest of the pass
with it, so its interval is 2F. The pass ends when word 1 of anchor 255 is
written, at the fill plus 255 intervals. Ready returns six edges after the
read grant of anchor 255, which is 34, 22 and 15 edges before the commit
grant of anchor 255 when no commit is held.

Commits are not visible at the ports. A stream that overtakes a pass shows
which anchors were committed before it read them (see the hazard rule), and
the testbench fits the commit edges above to what every such stream shows.

Correction bus
~~~~~~~~~~~~~~

The engine sends one correction a cycle over a 32-bit data bus with its
control: kind, index, slot and the four probe elements.

.. list-table::
   :header-rows: 1

   * - kind
     - code
     - index
     - effect in the bank ports that hold the entries
   * - ``TERM``
     - 0
     - row i
     - both words of banks 2i and 2i+1: P = sat16(P - s(j) t), and no write
       where s(j) = 0
   * - ``LOAD``
     - 1
     - entry n
     - P = data
   * - ``ZERO``
     - 2
     - entry n
     - P = 0

Code 3 is not used and is ignored. An update pass sends four ``TERM``
corrections an anchor. A Sherman-Morrison pass sends sixteen ``LOAD`` or
``ZERO`` corrections an anchor, and a ring load sixteen ``LOAD``
corrections.

Commit
~~~~~~

The engine requests a commit three edges after the last correction of the
anchor has left its output register, when that correction is in the
buffers. The hazard unit grants it in the broadcast decided at frame cycle
C, unless the hold rule applies, and every bank writes word 0 and word 1 at
the next two edges. Commits are requested and granted in the order of the
read grants, so a held commit also holds the ones behind it.

Sherman-Morrison sequence
~~~~~~~~~~~~~~~~~~~~~~~~~

The pass takes one anchor at a time, with line k from ``LEAVE``.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - content
   * - request and grant
     - 1 to F
     - read of the anchor, granted at frame cycle 0
   * - fetch
     - 6 + F
     - the sixteen entries into the anchor register file
   * - reciprocal
     - 31
     - d on the product tree, then 24 cycles of restoring division for Q,
       with the overflow flag when d is at most 2^20
   * - weight
     - 8
     - the two parts of w
   * - vector
     - 14
     - the eight parts of v(0) to v(3)
   * - corrections
     - 38
     - the 32 parts of P', sent as ``ZERO`` for row and column k and as
       ``LOAD`` otherwise
   * - commit
     - overlapped
     - requested three edges after the last correction, while the next
       anchor is already requested

Every operation passes a decode register, an issue register, the two tree
stages, one carry resolve of 42 bits and the write of its result. The old
entry rides in the addend row of a correction, so the tree forms P - c with
its rounding offset directly. A pass takes 256 anchors of 128, 112 or 108
cycles, about 32,800, 28,700 and 27,700 cycles at one, two and three lanes.
With g the edge that captures an anchor's read grant and no commit held, a
Sherman-Morrison anchor's commit grant is captured at g + 120, g + 116 and
g + 111.

Ring load and read
~~~~~~~~~~~~~~~~~~

A ring load (``COMMIT``) takes a slot for each anchor of its range without
reading the bank, sends the sixteen staged entries as ``LOAD`` corrections
at g+1 to g+16, requests the commit and requests the next anchor. A ring
read (``READ``) fetches the anchor like a Sherman-Morrison anchor, writes the
sixteen entries to the staging registers in sixteen cycles and then frees
its slot through the release input of the hazard unit. With g the edge
that captures an anchor's read grant and no commit held, a ring-load
anchor's commit grant is captured at g + 24, g + 28 and g + 21 at one, two
and three lanes.

Hazard rule
-----------

A symbol uses, for every anchor, the value of the last commit written before
the stream's first read of that anchor. The stream reads each anchor once,
word 0 at edge r_a and word 1 at r_a + 1 (r_0 = 2, r_1 = 4 and r_a = 4a for
a of 2 or more). A burst captured at edge g writes word 0 at g+1 and word 1
at g+2.

- With g of r_a - 2 or less both words are new when read.
- With g of r_a or more both words are old when read.
- With g = r_a - 1, word 0 would be written in the cycle in which it is
  read. The hazard unit never grants such a burst. It is held to the next
  frame, and the held commit stalls the engine through the slot table.

A commit granted at or before edge 0 therefore has g of 0 or less and is
seen by the symbol, for every anchor including anchor 0. A grant of anchor
0 decided in the start cycle is the case g = r_0 - 1 and is held. For anchors
1 and up the hazard unit compares the commit request's anchor with the
stream position one edge early, in ``read_meets``, to keep the broadcast
path short. Because no other burst can meet the stream's first reads, the
first pair stays at edge 8 with a burst in flight.

A stream reads an anchor every four cycles and a pass commits one anchor a
frame, so a stream overtakes a running pass at most once, and a commit is
held at most once. Such a symbol sees the new values for a prefix of the
anchors and the old values for the rest, and never a mixed anchor. Between
anchors a and a+1 it interpolates from a new anchor a to an old anchor a+1,
which is allowed. An anchor can be committed more than once before the
stream reads it, for example by the last commits of a pass and then by a
waiting ring ``COMMIT``, and the symbol then uses the last of them.

Sets and passes
---------------

A report for line l with count N clears line l's complete flag when its
header is accepted. A correct last beat sets the flag with N. With E the
edge that takes a beat:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - E
     - beat taken, complete flag set or cleared, first alignment register
       loaded from the pins
   * - E+1
     - port-0 registers of both error buffers loaded. A set is latched here
       if the flags after E complete it, and ``bc_err_ready`` is low after
       this edge.
   * - E+2
     - both macros write the beat

The latch condition is evaluated in every cycle from the flags, the counts
and the active mask: at least one line is active and every active line is
complete with the count of the lowest active line. When it holds, the set
(N and the active mask) is latched in one cycle, every flag is cleared and
``bc_err_ready`` falls. A set therefore also completes when a line leaves or
a ``LINES`` write removes the last incomplete line. An inactive line's flag
is held clear, so making a line active again does not restore it. No set is
latched while no line is active. A header that fails the checks changes no
flag, and a header of an inactive line clears nothing. A report leaves its
data state for the discard state in the first cycle in which its line is
inactive, so it writes no further beat, sets no flag and counts no drop,
whatever the mask is at its last beat. Because ready falls
one edge after the set-completing beat, one more beat can be taken at E+1,
and it can only be the header of the next report, which writes nothing.

Ready stays low until the update pass of that set has read its last errors.
The engine flags the last error read of anchor 255 at the fifth edge after
that anchor's read grant, and ready is high again after the sixth.

The engine runs one job at a time, in this order of priority: a
Sherman-Morrison pass, an update pass of the latched set, a ring load, a
ring read. It starts a job only when every slot is free. A waiting job
starts, with its first read request, at the edge after the previous job
ends. A job ends two
edges after the edge that captures the grant of its last commit, when word 1
of that burst has been written and every slot is free, or when a ring read has filled the staging
registers. ``STATUS`` bits 0 and 1 are high until then, and a ``READ``
after a pass returns the pass's values. The update pass uses the lines of
the set's mask that are still active when it starts.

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
only. Each reset is asserted asynchronously and released through its own
``ptu_reset_sync``, which ``test_mode`` bypasses.

Core reset
~~~~~~~~~~

Most of the core domain takes the output of the core reset synchronizer as
an asynchronous reset: the registers, counters, staging entries, probe store
and remainder, the ingress, the engine's control, the core half of the
bridge, the slices' accumulators and ``pd_coef_valid``. The coefficient banks
and the error buffers keep their contents.

The burst path takes a synchronously asserted reset instead. It is the
hazard unit's broadcast registers, the column registers, the bank ports'
SRAM-side registers and the stream sequencers. The source is the output of
the core reset synchronizer, passed through a two-stage ``ptu_sync`` and
registered in the hazard unit (``sreset``), and every column registers its
own copy one edge later. The burst path is therefore always released after
the rest of the core.

With A the first edge after ``rst_core_n`` falls:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - at once
     - engine, ingress, registers and bridge core half in reset. The engine
       drops its requests, and ``bc_err_ready``, ``pd_coef_valid`` and
       ``pd_coef_data`` go low.
   * - A
     - a grant decided from requests sampled before the fall is still
       captured (also at A+1 when the fall is close to A), and its burst
       completes
   * - A+1
     - burst-path synchronizer set
   * - A+2
     - ``sreset`` set, no start or grant is decided after this edge
   * - A+3
     - column copies set, sequencers and bank-port controls cleared at the
       next edge

A commit granted after the fall carries an anchor whose corrections were
all in the buffers when it was requested, so it writes a whole anchor. Of
each request and of the correction bus only the valid bit takes the
asynchronous reset. The fields that the hazard unit and the columns sample
with it (the commit queue's slot and anchor, the read request's anchor and
no-read bit, the fetch slot, and the correction's kind, index, slot and
probe) change only when their queue, job or bus moves, so an edge near the
fall cannot take some bits of a request cleared and others not. A strobe sampled at A+1 or earlier can start the sequencers, but
``pd_coef_valid`` and the outputs stay low, and the sequencers are cleared
with the burst path. A strobe during a core reset is not counted.

With E the first edge that samples ``rst_core_n`` high (the first edge after
the release, or the second when the synchronizer's first stage misses it):

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - E+1
     - core released: registers, ingress, engine, bridge core half,
       accumulators, which first change at E+2
   * - E+2
     - ``bc_err_ready`` high after this edge, so the first beat is taken at
       E+3
   * - E+3
     - burst-path synchronizer clear
   * - E+4
     - ``sreset`` clear, with the strobe and request registers still clear at
       this edge
   * - E+5
     - first strobe sample that starts a stream (first pair at E+13), column
       copies clear
   * - E+5+F
     - earliest read grant captured, at the second frame cycle 0
   * - one ``clk_core`` and two ``clk_ring`` edges after E+1
     - the ring node stops answering core requests with ``RESET``

Counted from the release of the pin, a strobe at one of the first five
rising edges of ``clk_core`` is ignored and not counted, one at the seventh
edge or later starts a stream, and one at the sixth edge does either (it
starts one in RTL simulation).

Ring reset
~~~~~~~~~~

``rst_ring_n`` clears the ring node and the ring half of the bridge at once,
and ``ring_out_valid`` is low. An answer that has not yet been sent is lost.
Within three ``clk_core`` edges of the assertion the core half marks an
access in progress as orphan. The access completes, raises no acknowledge, and the
core half takes a new request only after it. The core keeps running, and
passes, streams and reports are not affected.

With R the first ``clk_ring`` edge that samples ``rst_ring_n`` high, the
node is released after R+1, and words that arrive at R+1 or earlier are
lost. A request can start with a word sampled at R+2.

Both resets together clear both halves of the bridge. They can be released
in either order.

Bridge
~~~~~~

The ring half holds the request flag and the command (write, address, write
data). The core half holds the acknowledge flag, a busy flag, an orphan flag
and the response (read data, status). The held command and response have no
reset. The command loads only when the node raises a request, which it does
only while the request flag and the synchronized acknowledge are both low,
and the response loads only at the end of an access. Request and
acknowledge each pass a two-stage ``ptu_sync``, and each domain's reset
reaches the other through a further ``ptu_sync`` of a flag that the reset
clears.

A register access without resets, with r0 the ``clk_ring`` edge that samples
the request's fourth word, c1 the first ``clk_core`` edge after it, and r1
the first ``clk_ring`` edge after c5:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - r0
     - node accepts, bridge loads the command and raises the request flag
   * - c1, c2
     - request through the core synchronizer
   * - c3
     - core half takes the access (busy set, ``acc_valid`` for one cycle).
       A ring reset that falls before c1 drops the request, and one that
       falls after c1 lets the access complete.
   * - c4
     - ``ptu_registers`` executes the access. A read returns the register
       state after c3, and a write takes effect at c4. ``acc_done`` is high
       after c4, for ``COMMIT`` after g + 1 with g the edge that captures
       its last anchor's commit grant, and for ``READ`` after the edge that
       writes the sixteenth staging entry (g + 39, g + 31 and g + 29 after
       its read grant at one, two and three lanes).
   * - c5
     - response held, acknowledge raised, busy cleared
   * - r1, r2
     - acknowledge through the ring synchronizer
   * - r3
     - response valid for one cycle, request flag dropped
   * - r4
     - node holds the answer, which goes out at the next opening (r5 at the
       earliest)
   * - three ``clk_core`` edges after r3
     - acknowledge dropped
   * - two ``clk_ring`` edges later
     - bridge idle, a new transfer can start

In ``func`` mode a register access takes about five ring cycles from the
fourth request word to the response. ``ptu_registers`` uses the held address
and write data only in the ``acc_valid`` cycle and copies what a job needs.

A core reset drops the core half at once. The ring half sees it after two
``clk_ring`` edges and at the next edge answers the open request with
``RESET``, unless the acknowledge has already been seen, in which case the
core's response is used. The core half never takes that request again,
because the request flag is low before the core is released.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - what must complete
     - time in ``func`` mode
   * - core
     - ring half sees the reset, answers ``RESET`` and drops the request
     - 3 ``clk_ring`` edges, 120 ns
   * - core
     - burst-path reset reaches the hazard unit before the engine is
       released
     - the pin low across 2 ``clk_core`` edges
   * - ring
     - core half marks the access orphan, an unmarked acknowledge falls
     - 3 ``clk_core`` edges, 36 ns

Each reset must therefore be held for at least four cycles of the slower
clock, 160 ns in ``func`` mode and 200 ns in the test modes, with both clocks
running.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Scan is full, in eight chains. Chain 7 holds the ``clk_ring`` domain and
chains 0 to 6 the ``clk_core`` domain, balanced and stitched by placement.
``scan_out`` is tied low in the RTL. Scan insertion drives each from the
last flop of its chain through an AND gate with ``scan_en``, so the ports
stay low in functional and capture mode, as in the RTL. No
chain ends on the first stage of a synchronizer. The clock gates are
``sky130_fd_sc_hd__sdlclkp_1`` cells behind ``ptu_clock_gate``, with the test
enable driven by ``scan_en`` or ``test_mode``. They cover the engine (one
gate), every buffer word of the bank ports, the five register groups of
each slice and every word of the probe store. The SRAM clock pins are not
gated.

The chip selects and the write enable of the macros (``csb0``, ``csb1`` and
``web0``) come from scan flops, which hold random data during shift.
``ptu_sram`` therefore ORs each of the three with ``scan_en``, so that both
ports of every macro are idle at every shift edge and shift neither reads
nor writes a macro. In capture mode (``scan_en`` low, ``test_mode`` high)
and in functional mode the three pass unchanged. A capture edge therefore
reads or writes a macro as the loaded flop state selects, which can include
a port-0 write and a port-1 read of one address. The shift simulation
(``make scan-shift``) checks that ``csb0``, ``csb1`` and ``web0`` of every
macro are high at every rising edge of ``clk_core``.

Ring node
---------

The node decodes a request at the edge t+3 that samples its fourth word
(word 0 at edge t). The answers that are written in place, and those that
go through the bridge, are given in Interface of chirripo-ptu, Register
ring. Word 0 of the
answer enters the output register at t+3 and words 1 to 3 follow at t+4 to
t+6, so the answer and the traffic behind it leave three cycles later than
the request would have passed. Passing words wait in a delay buffer of
three entries. The backlog of buffered words and answer words still to go
never exceeds three, because an answer starts with three words to go, every
cycle removes one word and adds at most one, and the request's own words
add none.

An accepted request is pending from its acceptance until its answer starts
to go out, and for as long as the bridge is still busy. The bridge's
response is held at the edge after it arrives and inserted at an opening:
an edge with the input idle, no passing packet open (from its sop to its
fourth word), the delay buffer empty and no answer going out. A request cut
by a gap or a new sop is decided when the cut is seen. Its ``ERROR`` answer
is longer than what arrived, so it is held in one entry and inserted like
an accepted answer. The accepted answer goes first when both wait.

Model checking
--------------

The hazard check and the update pipeline form a memory-ordering protocol,
and two Murphi models check it. ``make model`` generates each verifier with
rumur, compiles it with ``-O2 -mcx16``, runs it with four threads and a limit
of 300 s, and fails on an error or on a run that does not finish. It is not
part of CI.

The message model (``murphi/ptu_messages.m``) has one rule per message or
step, interleaved freely: the ring node with one request at a time
(``COMMIT`` of a range, ``READ``), the set latch and the job priority, the
engine's slot requests, operands, corrections and commit requests, the
hazard unit's slot table, grants, hold rule and release, the strobe and
stream start, the two-word burst in every column, the stream reads, and the
core reset with the burst-path reset following it. A message that a state
does not expect is an assertion. It checks ownership (every owned slot
belongs to one anchor in flight, no ring job during a pass), data (no split
anchor, every commit granted before the strobe seen, both words of a burst
or neither, banks agree, no lost update), order (commits of a job in anchor
order, a symbol sees a prefix of new anchors) and deadlock (every request
is granted, every pass ends, the ring is answered, every stream ends). It
uses four anchors, four slots and two columns. Time is not modelled, so two
rates are written in as guards: a burst granted before the stream reaches
its anchor is written before the stream reads it, and the stream moves on
by at least one anchor between two commit grants. It leaves out the
Sherman-Morrison pass (taken as a job like the update pass), the correction
values and the ingress.

The pipeline model (``murphi/ptu_bank_pipeline.m``) has one rule per
``clk_core`` edge and follows the tables of this specification: the frame,
the four-slot buffers, the strobe register and start, the stream reads at
r_a, the hold rule and the core reset through both synchronizers, with a
first stage that may miss an edge and a pin that is low for at least 13
edges. The engine reads anchors in turn whenever it chooses and finishes
its corrections in order after both words are in every buffer. It checks
that no port-0 write meets a port-1 read, no anchor is split, every commit
granted at or before edge 0 is seen, no update is lost, both words of a
burst are written or neither (also across a reset), the banks agree, the
slot table matches the engine, every column follows the hazard unit's
stream with the first pair at edge 8, no commit is held for more than one
frame, and the engine's queue drains. It uses four anchors, of which the
stream reads three, and two columns, and each stream ends one frame after
its last modelled read. It leaves out the operand and correction buses,
the engine's arithmetic, the ring jobs, the release and the
Sherman-Morrison pass, which the message model covers.

A reset is always enabled, and it lets every liveness property escape, so
each model also runs without the core reset. The runs of ``make model`` for
this revision:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
   * - ``ptu_messages``
     - 2,801,521
     - 15,875,130
     - 53 s
   * - ``ptu_messages_without_reset``
     - 2,548,944
     - 11,208,672
     - 59 s
   * - ``ptu_bank_pipeline`` (F = 8)
     - 1,940,530
     - 5,690,531
     - 30 s
   * - ``ptu_bank_pipeline_without_reset``
     - 235,438
     - 574,254
     - 4 s
   * - ``ptu_bank_pipeline_frame6``
     - 1,324,037
     - 4,173,715
     - 21 s
   * - ``ptu_bank_pipeline_frame16`` (delivered frame)
     - 4,791,902
     - 12,740,629
     - 65 s

The whole target took 4 min 10 s. Every check was also seen to fail on a
copy with a seeded fault.

The models found three faults of the specification as first written, and
each one settled a rule of the design.

- P4, an anchor split across banks by a core reset. The grant was a
  combinational decision from the engine's commit request, which the core
  reset clears asynchronously, and each of the eight columns captured it.
  A reset within the setup window of that edge stopped the grant at some
  columns only, and every later symbol streamed the anchor new in one bank
  and old in the other. The stream start raced the same way through the
  strobe register. Rule: the hazard unit decides only from registers without
  an asynchronous reset. It samples the engine's requests, and the samples
  and the strobe register are cleared by the burst-path reset.
- P5, a stream start lost at the release. The hazard unit was released one
  edge before the columns' copy of the burst-path reset, so a strobe sampled
  at that edge started a stream in the hazard unit that no column followed.
  No coefficients came for that strobe, and the hazard unit counted a stream
  for 1,031 edges. Rule: the strobe and request registers stay clear at the
  edge that releases ``sreset``, so the first start or grant comes one edge
  later, when the column copies are released too. This gives the strobe
  rule after a core reset stated above.
- P6, word 1 of a burst lost. The specification did not say at which edge a
  column applies the burst-path reset. If it clears its registers at the
  edge that captures the reset, a burst captured one edge earlier loses word
  1. Rule: every column acts on its own registered copy, one edge after the
  hazard unit, which decides nothing while its reset register is set, and
  word 1 follows word 0 regardless of the reset.

The models also fixed four smaller rules. A commit requested before a core
reset can still be granted at the first or second edge after the fall, and
writes a whole anchor, so a ring ``COMMIT`` cut by a core reset is answered
``RESET`` with a prefix of its range written, each anchor whole. Commits are
granted in the order of the read grants. The hold compares a commit only
with the stream's reads of its own anchor, and a commit is held at most once
because streams start at least 1,032 edges apart. The core side alone needs
the pin low across two edges, so the minimum reset length is set by the ring
side. One further trace was real behaviour and not a fault: an anchor can be
committed twice before the stream reads it (the hazard rule covers it).

Each counterexample is a testbench case: P4 and P6 in the run ``bursts`` (a
core reset in every cycle of a frame during a pass, then both sides of the
cut read back and the next symbol checked), and P5 in the run ``resets`` (a
strobe at each of the first eight edges after a core reset). The run
``transfer`` cuts a ``COMMIT`` of eight anchors by a core reset at twelve
points and checks that a prefix of whole anchors was written. Zero-delay RTL
simulation cannot show the race of P4, which rests on the model and on the
rule above.

Floorplan
---------

The sizes below are computed by the floorplan script from the synthesized
netlist, which at ``LANES`` = 1 has 63,331 cells and 642,859 um2 of standard
cells (ABC speed mapping, run *Runs: Routability of revision A*).

Outline
~~~~~~~

Utilization is the synthesized standard-cell area C over the core area less
the macro area M. Revision A starts at 42%:

- M = 10 x 683.1 um x 416.54 um = 2,845,385 um2,
- core area = M + C / 0.42,
- at 4:1 the height is rounded to whole rows of 2.72 um and the width to
  whole sites of 0.46 um,
- the die adds 2.76 um at the west and east and one row at the north and
  south.

At the RTL freeze (C = 640,278 um2) this gave a core of 384 rows
(1,044.48 um) by 4,183.70 um and a die of 4,189.22 um by 1,049.92 um
(4,398,346 um2). The outline may shrink with the netlist but never grow.
The present netlist (C = 642,859 um2, 0.4% more) would give 385 rows, so
the freeze outline is kept, at 42.17%.

The same rule gives a closure outline at a lower utilization, with the same
macro order, regions and pin order (``make UTILIZATION=...``). No plan
routed at 42% (see *Runs: Routability of revision A*), so the flow draws
revision A at 24%: a core of 432 rows (1,175.04 um) by 4,701.20 um and a
die of 4,706.72 um by 1,180.48 um (5,556,189 um2). This misses the outline
target, which stays a listed miss.

Revision B removes 11 rows (29.92 um, 2.8% of the height) at the south
edge. On the 42% outline of the one-lane netlist the utilization is then
45.9%, not 47%, because the cut gives 47% only when the macros fill about
72% of the core and here they fill 65%. 47% would need 14 rows (38.08 um,
3.6% of the height). The cut is set by the height, about 3%, and comes out
of the middle region and the north strip, which would be left with less than
they need at 14 rows. On the 24% closure outline the same 11 rows are 2.5% of the height
and give 25.3%. There the cut is taken half from the north strip and half
from the middle region (see Strips and regions).

Revision B is drawn from revision A's scan-inserted netlist (the stitch
stage's ``6_scan.v``), which is frozen. Its floorplan and grid are sized
from the synthesized area by the rule above, as in revision A, so that the
two outlines and their pins follow from one rule. The scan stage of revision
B then replaces the synthesized cells with the frozen netlist. It leaves out
the 192 channel buffers, which placement inserts again at revision B's own
channel mouths, and the 7,611 repair buffers of revision A's placement and
stitch, which were sized for revision A's wires, and the 968 buffers of the
scan-enable tree, which was grouped on revision A's placement. The port
buffers and the scan-out gates stay. The stitch stage of revision B
stitches nothing: it traces the eight chains, fails unless their listing
equals revision A's, and builds the scan-enable tree on revision B's
placement as revision A's stitch stage does. Revision B's final netlist is held to the
frozen one by the sign-off's equivalence check and its ``[frozen]`` table
(ports, logic and pin order).

Macro places
~~~~~~~~~~~~

The macros stand in two rows of five, aligned in columns. Logical banks are
mapped to places so that banks 0 to 3 lie in columns 0 to 2 and banks 4 to
7 in columns 2 to 4. At one lane every bank feeds the one lane, and the
mapping keeps the lengthwise operand traffic on each side to one 32-bit bus.

.. list-table::
   :header-rows: 1

   * - row
     - column 0
     - column 1
     - column 2
     - column 3
     - column 4
     - orientation
   * - north
     - B0: bank 0
     - B1: bank 1
     - B2: bank 3
     - B3: bank 5
     - B4: bank 6
     - R0, port 1 north; B1 and B3 MY (port-0 control east)
   * - south
     - B5: bank 2
     - E0: error buffer 0
     - B6: bank 4
     - E1: error buffer 1
     - B7: bank 7
     - banks MX (port 0 north), error buffers R0 (port 1 north)

The top edge of every macro sits 0.8 um above a multiple of 6.9 um. Each
macro has a keep-out of 2.76 um at its sides and 5.44 um at its pin faces.
Every macro needs access on the face with its port-0 control (west, or east
when mirrored) and on the opposite face (port-1 control), so the width left
by five macros is split into a west column, four channels and an east
channel. Channel c lies west of column c. The east channel carries only the
port-1 controls of B4 and B7 and has no rows.

B1 and B3 are mirrored so that their port-0 control faces the channel east
of them. The bank ports then stand in three wide channels instead of five
narrow ones (see below). Mirroring moves a macro's data pins along its face
(``dout1`` centre 346.0 um from the west edge instead of 337.1 um) and
leaves its pin faces toward the strips unchanged.

Strips and regions
~~~~~~~~~~~~~~~~~~

Each unit is assigned to a region, and the regions are sized from the units'
area with every flip-flop counted at the size of its scan twin. A bank port
stands in the channel beside the face of its macro that carries the port-0
control, where its own wiring can run both ways and only its SRAM data run
lengthwise. In a strip a unit's own nets run lengthwise, in a narrow channel
upright, and in both cases they left their region over the macros in global
routing (*Runs: Routability of revision A*).

.. list-table::
   :header-rows: 1

   * - region
     - place
     - contents
   * - north strip
     - above the north row, the whole width but the west column
     - the eight slices
   * - west column
     - west of column 0, full height
     - ring node, bridge, registers, synchronizers, bank ports 0 and 2
       (B0, B5)
   * - engine region
     - channel 2, less 20 um at each mouth
     - engine, hazard unit, bank ports 1, 3 and 4 (B1, B2, B6)
   * - channel 4 region
     - channel 4, less 20 um at each mouth
     - bank ports 5, 6 and 7 (B3, B4, B7)
   * - middle region
     - between the rows
     - the sequencers, each column's two placed in the middle region under
       that column, and the cells of no unit, which the placer keeps
       outside every region
   * - south strip
     - below the south row
     - the ingress and the error buffers' wrappers

The west column, the engine region and the channel 4 region are filled to
one density. Channels 1 and 3 hold no logic and keep 50 um for their wiring:
the read data of B5 and B6 on their way north, the port-1 control of B1 and
B3, and the error buffers' write control. The middle region carries the
port-0 data of both rows and the engine's buses lengthwise, about 290 wires
at a column (see Routing tracks), and is 170 um high. At 140 um the wires that enter channel 2
from it crossed the channel's west edge one or two tracks over supply in
global routing, and the detailed router stalled at the two macro corners of
that mouth (*Runs: Routability of revision A*, "Taller middle region"). The south strip carries about 74 wires
lengthwise (error-buffer writes one way, B6's read data the other) and about
60 of the ingress's own, and is 60 um high. The north strip takes the rest
of the height, and at least what fills it to 60%.

The read data of the south-row banks leave their macros on the south face.
Each bit gets a ``buf_4`` at both mouths of the channel that it climbs
(B5 channel 1, B6 channel 3, B7 channel 4), 192 buffers in all, so that each
stretch of the net has a path along a strip or up the channel within its own
span. The global router searches only a little beyond a net's span and took
these nets straight across both macro rows without them.

Figures of the floorplan stage:

.. list-table::
   :header-rows: 1

   * - item
     - 42% (freeze outline)
     - 24% (closure outline)
     - 24%, revision B
   * - north strip (um)
     - 79.3
     - 112.0
     - 97.0
   * - middle region (um)
     - 72.1
     - 170.0
     - 155.0
   * - south strip (um)
     - 60.0
     - 60.0
     - 60.0
   * - west column, channels 1 to 4, east channel (um)
     - 187.7, 50.1, 345.8, 50.1, 109.5, 25.0
     - 334.9, 50.1, 629.6, 50.1, 196.0, 25.0
     - 334.9, 50.1, 629.6, 50.1, 196.0, 25.0
   * - density of the west column and channels 2 and 4
     - 86.3%
     - 42.3%
     - 42.3%

At 42% the logic regions would be filled far above the 65% bound of the
floorplan check. At 24% the north strip is filled to 38.1%, and in
revision B to 44.3%. The densities of the channels are computed on revision
A's height; on revision B's shorter columns they come to about 43.4% (west
column) and 43.0% (channels 2 and 4). The heights are those the script
plans; snapping the macros' top edges to the 6.9 um grid draws revision A's
north strip 114.36 um, its middle region 169.96 um and its south strip
57.64 um (revision B: 98.24, 156.16 and 57.64 um).

Global placement uses a target density of 30%, below every region's own
density. The placer raises the target of a region whose cells do not fit
under it to that region's uniform density, so each region spreads over its
whole area instead of filling part of it to the target.

Routing tracks
~~~~~~~~~~~~~~

Routing over a macro is blocked on met1 to met4, so lengthwise wiring uses
met1 (0.34 um pitch) and met3 (0.68 um pitch) in the strips. The supply
counts 40% of the met1 tracks, which the cells' pins and rails share, and
80% of the met3 tracks, 2.35 tracks for each micron of strip height.

The widest lengthwise demand of each strip, counted from the plan's buses:

- middle region, at a column with two banks: the port-0 data of both macros
  on their way to the bank ports' channel (din0, dout0, wmask0 and two
  address bits, 70 wires each), the operand bus (32), the correction bus
  (data 32, kind 2, index 4, slot 2, probe 8, valid 1), the broadcast
  (start, read and commit grants with slot and anchor, burst-path reset,
  24) and the error-buffer read port of E0 or E1 (data 32, address 9, chip
  select 1), about 290 wires,
- south strip: the error-buffer write port from the ingress at the centre to
  E0 or E1 (42 wires), the read data of B6 (32) on its way to channel 3, and
  about 60 of the ingress's own nets, about 134 wires,
- north strip: the core reset, test mode and scan wiring, about 20 wires,
  and each slice's own nets. The slices' data and controls arrive upright.

.. list-table::
   :header-rows: 1

   * - strip
     - demand (wires)
     - 42% (um, tracks)
     - 24% (um, tracks)
     - 24%, revision B (um, tracks)
   * - north strip
     - 20 and the slices' own
     - 79.3, 186
     - 112.0, 263
     - 97.0, 228
   * - middle region
     - 290
     - 72.1, 169
     - 170.0, 399
     - 155.0, 364
   * - south strip
     - 134
     - 60.0, 141
     - 60.0, 141
     - 60.0, 141

The south strip is drawn 57.64 um high (about 135 tracks), one track above
its demand. The track count alone does not predict the middle region's
routing: at 140 um (329 tracks) and at 155 um (364) the detailed route
stalled at channel 2's mouth, where the crossing into the channel, not the
lengthwise supply, runs short.

At 42% the middle region cannot carry its buses, and the regions that hold
the logic would be filled to 86.3% (floorplan stage). The units' own nets
are not in the table. In global routing they set most of the overflow
(*Runs: Routability of revision A*).

Clock tree
~~~~~~~~~~

``clk_core`` enters on the west edge at the height of the middle region. A
trunk of four ``clkbuf_16`` buffers, placed at equal steps along the middle
region, carries it to the block centre (about 2,090 um). Below the centre
the tree builder makes a tree to the free registers, a tree to the clock
pins of the clock gates, and a tree below each clock gate. It balances each
net on its own, so the groups are then balanced by measured latency at the
slow corner on placement wires. A group is the free registers, the
registers behind one clock gate, or one SRAM clock pin.

- The engine's gate (2,219 registers behind one gate, four buffer levels)
  is late, and its clock pin is moved up the tree one level at a time while
  its group is more than 0.1 ns later than the latest other group.
- Every other group gets one ``clkbuf_4`` at its root for each 0.3 ns that
  it lies before the latest group of the first timing. The free tree goes
  first, since the SRAM pins' buffers hang inside it.
- Each SRAM clock pin has a ``clkbuf_8`` of its own beside the pin, fed from
  the net above the nearest leaf of the free register tree, so that it sees
  a short wire and about the leaf's latency.

This replaces the plan's split at the centre into two equal branches with a
tap at each column. The builder's tree below the centre already has equal
depth to every leaf, and taps placed by hand would still leave the gated
subtrees unbalanced. Balancing by depth in cells, as first built, left the
engine 1.1 ns and the slices 0.4 ns later than the free registers.

Port registers on the north, south and west edges must lie within 0.5 ns
of the mean arrival, which the port budgets assume. ``clk_ring`` enters on
the west edge and has a tree of its own in the west column. Clock routing
uses met3 and met4. ``flow/check_clock.tcl`` measures insertion delay, skew
and the port registers' spread at each corner in each mode.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
     - extent
   * - met1
     - rails on every row
     - 0.48
     - 2.72
     - rows
   * - met4
     - upright straps
     - 1.6
     - 27.14
     - outside the macros and their keep-outs
   * - met5
     - lengthwise straps, VDD and VSS alternating
     - 1.6
     - 27.2 for each net
     - the whole width, from the west to the east die edge

The first met5 strap (VDD) lies 6.8 um below the core's north edge and the
first VSS strap 20.4 um below it, alternating every 13.6 um down to the
lowest VDD and VSS pair. Revision B draws every strap of revision A that its
cut leaves inside the core, at the same distance from the north edge, so
its lowest strap is a VSS strap. At the 24% closure outline revision A has
43 VDD and 42 VSS straps and revision B 42 and 42 (grid stage). The macros' vccd1 and vssd1 run upright on met4 at both
sides of each macro and are joined to every met5 strap that crosses them.
The block is fed at both ends of every met5 strap, where the chip's straps
continue, and the grid stage checks that every supply shape is connected.

The drop limit is 3% of 1.8 V, 54 mV for each rail, with every SRAM taken at
6 mW (60 mW for the ten macros, an estimate from the macro's typical
model). With P the block's total power, each of the 43 VDD straps of the
24% outline carries P / (1.8 V x 43), spread along its length and fed at
both ends, and drops I R / 8 at its middle. R = 0.0285 ohm/sq x 4,706.72 um
/ 1.6 um = 83.8 ohm. The met5 drop is therefore 0.135 mV for each milliwatt
of block power, 8 mV for the SRAMs alone and 27 mV (half the budget) at 200
mW. The sign-off run of commit ``fcef335`` (42% outline, a layout that did
not route) measured 0.86% (15.5 mV) at 165.9 mW; no drop analysis has been
run on the 24% outline yet.

Cell budget
~~~~~~~~~~~

The synthesized counts at ``LANES`` = 1 with ABC's speed mapping (every
unit's own cells, submodules included).

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - cells
     - area (um2)
     - ratio
   * - ``ptu_bank_port`` (x8)
     - 6,000
     - 19,557
     - 188,652
     - 3.3
   * - ``ptu_engine``
     - 11,000 at two lanes
     - 15,805
     - 162,254
     - 1.4
   * - ``ptu_interp_slice`` (x8)
     - 12,000
     - 18,178
     - 160,132
     - 1.5
   * - ``ptu_registers``
     - 3,500
     - 5,674
     - 83,604
     - 1.6
   * - ``ptu_ingress``
     - 1,500
     - 1,656
     - 15,411
     - 1.1
   * - ``ptu_ring_node``
     - 1,500
     - 744
     - 11,420
     - 0.5
   * - ``ptu_stream_sequencer`` (x8)
     - 500
     - 949
     - 9,346
     - 1.9
   * - ``ptu_ring_bridge``
     - 500
     - 115
     - 3,013
     - 0.2
   * - ``ptu_hazard``
     - 500
     - 194
     - 1,881
     - 0.4
   * - ``ptu``, wrappers and synchronizers
     - 
     - 459
     - 7,146
     - 
   * - total
     - 38,000
     - 63,331
     - 642,859
     - 1.7

The bank ports are 3.3 times their plan. Each holds 389 flip-flops (the
four-anchor buffer of 256 bits, the port-0 data and operand registers and
the correction input register), four 17-bit subtracts with saturation, and
the 8-to-1 selects of the buffer onto the port-0 data and the operand bus.
The plan's 750 cells a port did not count the buffer's flip-flops and
selects. The count is below the ceiling of 76,000 cells and above the
estimate of 38,000.

Pins
~~~~

The pin order and the pin rules of both revisions are given in *Integration
notes for chirripo-ptu*, section Pins.

Signal pins are fixed by the floorplan stage and the supply pins by the grid
stage, and no later stage moves them. ``make pin-compare`` draws both
revisions through the grid stage from one synthesized netlist, writes their
DEF and compares the pins with the two outlines aligned at the north-west
corner. It fails unless every north and west pin and every supply pin shape
keeps its layer and its place from that corner, and every south pin keeps
its layer, its x, its place in the order along the edge and its height above
the south edge. It also fails on a signal pin on the east edge and on a pin
added or lost. Revision B may lose only the met5 strap ends that lie below
its core. ``make pin-compare-cases`` checks that the comparison fails on a
north pin moved by one met2 track, on two south pins swapped and on the VDD
straps moved one row lower.

At the 24% closure outline the comparison passes (commit ``4f82c23``). Both
revisions have 1,153 pins (1,026 north, 67 south, 58 west and the two
supplies), the south edge of revision B lies 29.92 um further north, and
revision B keeps 42 of revision A's 43 VDD straps and all 42 of its VSS
straps.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - stream
     - 1,024 cycles without a gap
   * - first pair
     - edge 8 after the strobe edge (10 at most)
   * - anchor update
     - 16 cycles at one lane (8 at two, 6 at three)
   * - SRAM read
     - data after the falling edge, half a cycle, from the typical-only
       model with a 10% derate (estimate)
   * - slow-corner logic
     - products in two carry-save tree stages with the carries resolved in
       a later stage, the lengthwise buses registered at each column, the
       broadcast captured directly by every column
   * - IR drop
     - 3% a rail, SRAMs at 6 mW each (estimate)
