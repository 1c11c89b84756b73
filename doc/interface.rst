Interface of chirripo-ptu
=========================

``ptu`` talks to the precoder datapath on its north edge, to the
backchannel block on its south edge and to the register ring on its west
edge. All core-side ports are timed on ``clk_core`` and all ring ports on
``clk_ring``. The parameter ``LANES`` (1 to 3, default 2) sets the number of
MAC lanes and changes nothing at the ports. The parameter ``RING_ID``
(default 1) is the node's ring address.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - core clock, 12.0 ns
   * - ``rst_core_n``
     - in
     - 1
     -
     - west
     - core reset, active low, asynchronous assertion
   * - ``clk_ring``
     - in
     - 1
     -
     - west
     - ring clock, 40.0 ns, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     -
     - west
     - ring reset, active low, asynchronous assertion
   * - ``pd_coef_data``
     - out
     - 1024
     - ``clk_core``
     - north
     - coefficients of two tones, zero while ``pd_coef_valid`` is low
   * - ``pd_coef_valid``
     - out
     - 1
     - ``clk_core``
     - north
     - high for the 1,024 cycles of a stream
   * - ``pd_sym_strobe``
     - in
     - 1
     - ``clk_core``
     - north
     - symbol start, one cycle high
   * - ``bc_err_data``
     - in
     - 64
     - ``clk_core``
     - south
     - report beat
   * - ``bc_err_valid``
     - in
     - 1
     - ``clk_core``
     - south
     - beat valid
   * - ``bc_err_last``
     - in
     - 1
     - ``clk_core``
     - south
     - last beat of a report
   * - ``bc_err_ready``
     - out
     - 1
     - ``clk_core``
     - south
     - a beat is taken when valid and ready are high at a rising edge
   * - ``ring_in_data``
     - in
     - 16
     - ``clk_ring``
     - west
     - ring word in
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - west
     - word valid
   * - ``ring_in_sop``
     - in
     - 1
     - ``clk_ring``
     - west
     - first word of a packet
   * - ``ring_out_data``
     - out
     - 16
     - ``clk_ring``
     - west
     - ring word out
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - west
     - word valid
   * - ``ring_out_sop``
     - out
     - 1
     - ``clk_ring``
     - west
     - first word of a packet
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - test mode: reset synchronizers bypassed, clock gates open
   * - ``scan_in``
     - in
     - 8
     -
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - west
     - scan chain outputs, tied low in the RTL and connected by scan
       insertion

Coefficient stream
------------------

A stream starts eight cycles after the edge that samples ``pd_sym_strobe``
and lasts exactly 1,024 cycles. Cycle c carries tone 2c in bits 511:0 and tone
2c+1 in bits 1023:512. Within a tone, entry n = 4i + j (row i, column j) is at
bits 32n+31:32n, I in the upper and Q in the lower half, each a 16-bit two's
complement number with 14 fraction bits.

Error reports
-------------

A report is one header beat and 128 data beats. The last data beat carries
``bc_err_last``, and no other beat does.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 7:0
     - report type, ``8'hE5``
   * - 9:8
     - line
   * - 11:10
     - zero
   * - 15:12
     - scale exponent, signed, -8 to +7
   * - 31:16
     - sync-symbol count N
   * - 63:32
     - zero

Data beat d (0 to 127) carries the raw error of anchor 2d in bits 31:0 and of
anchor 2d+1 in bits 63:32, I in the upper and Q in the lower 16 bits of each
word. The aligned errors are written to the error buffers as the beats
arrive.

A report is dropped and counted in ``REPORTS_DROPPED`` when its header has a
wrong type or a nonzero reserved field, when its line is inactive, when
``bc_err_last`` comes before beat 127 or on the header, or when beat 127
lacks it. A header with a correct type and zero reserved fields, without
``bc_err_last``, of an active line clears that line's complete flag, so a
report that is then dropped leaves the flag clear. A header that fails those
checks, or names an inactive line, changes no flag. Making a line inactive
clears its complete flag. Beats after a failed header, an inactive line's
header or a missing last are taken and discarded up to and including the
next beat with ``bc_err_last``.

``bc_err_ready`` is low during a core reset, and from the cycle after a set
is latched until the update pass of that set has read its last errors.
Otherwise it is high.

Register ring
-------------

Packets are four words. A request is addressed to the node when the
destination field equals ``RING_ID``. The node consumes it and later inserts
its response. Every other packet passes through with one cycle of latency,
or more while a response is being inserted.

.. list-table::
   :header-rows: 1

   * - word
     - request
     - response
   * - 0 (sop)
     - destination[15:12], operation[11:8], tag[7:0]
     - ``4'hF``, status[11:8], tag[7:0]
   * - 1
     - address[15:0]
     - address[15:0]
   * - 2
     - write data[31:16]
     - read data[31:16], zero for a write
   * - 3
     - write data[15:0]
     - read data[15:0], zero for a write

Operation 1 is a write and operation 2 a read. Destination ``4'hF`` is the
ring master, and the node never consumes such a packet.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0 ``OK``
     - done
   * - 1 ``BUSY``
     - refused: an earlier request of the node is still pending
   * - 2 ``RESET``
     - refused: the core is in reset
   * - 3 ``ERROR``
     - unknown operation or address, or a packet with a gap or a missing word

The node answers every request addressed to it exactly once, unless a ring
reset intervenes. ``BUSY``, ``RESET`` and ``ERROR`` answers and the answers of
the node's own registers (from ``16'hFF00``) are written in place of the
request as it passes, so they need no storage and are never refused. A
refused request is counted in ``RING_REFUSED``. The one accepted request at a
time is answered later: the node inserts that response when its input is
idle outside a passing packet and its delay buffer is empty. Words that
arrive during the insertion are delayed through a three-word buffer, so the
node adds at most three cycles to passing traffic. The ring master must leave
idle cycles between packets for a response to be inserted.

A request is pending from its acceptance until its answer starts to go out,
and ``NODE_STATUS[1]`` shows it. A request with a gap or a missing word can't
be answered in place, because its answer is longer than what arrived. Its
``ERROR`` answer is held in one entry and inserted like an accepted answer,
with the echoed address taken from word 1 if it arrived and zero otherwise.
Words after such a request, up to the next sop, are dropped with it. A second
cut request that ends while the first one's answer waits gets no answer and
is not counted. This is the only exception to the rule that every request is
answered once.

Registers
---------

Registers are 32 bits wide. Addresses from ``16'hFF00`` are in the ring node
and answer while the core is in reset. All others are in the core and are
answered through the bridge. Counters saturate at ``16'hFFFF`` and are
cleared by any write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - ``0000``
     - ``ID``
     - RO
     - ``5054_0100``
     - block identifier
   * - ``0001``
     - ``CONTROL``
     - RW
     - 0
     - [3:0] ``MU_SHIFT``, the step size 2^-m of the update
   * - ``0002``
     - ``LINES``
     - RW
     - ``F``
     - [3:0] active line mask; a write changes it without a correction
   * - ``0003``
     - ``LEAVE``
     - WO
     -
     - [1:0] line k: queue a Sherman-Morrison pass for line k, which is
       inactive from the start of the pass; answered when queued
   * - ``0004``
     - ``STATUS``
     - RO
     -
     - [0] update pass running, [1] Sherman-Morrison pass running or
       queued, [2] stream running, [3] set latched, [7:4] complete flags,
       [11:8] active mask
   * - ``0005``
     - ``LAST_COUNT``
     - RO
     - 0
     - [15:0] count N of the last update pass started
   * - ``0006``
     - ``PROBE_LENGTH``
     - RW
     - ``80``
     - [7:0] sequence length L (1 to 128; 0 and values over 128 act as
       128); the probe element of count N is element N mod L
   * - ``0008``
     - ``STROBES_IGNORED``
     - RO, clear on write
     - 0
     - strobes sampled while a stream was running
   * - ``0009``
     - ``REPORTS_DROPPED``
     - RO, clear on write
     - 0
     - reports dropped
   * - ``000A``
     - ``RECIP_OVERFLOWS``
     - RO, clear on write
     - 0
     - anchors whose reciprocal overflowed in a Sherman-Morrison pass
   * - ``000B``
     - ``PASSES``
     - RO, clear on write
     - 0
     - update passes completed
   * - ``0100`` to ``010F``
     - ``STAGE[n]``
     - RW
     - 0
     - staged entry n of one anchor
   * - ``0110``
     - ``COMMIT``
     - WO
     -
     - [7:0] first anchor a, [15:8] last offset c: write the staged entries
       to anchors a to a + c; answered when the last is written, and with
       ``ERROR`` (nothing written) when a + c exceeds 255 or bits 31:16 are
       not zero
   * - ``0111``
     - ``READ``
     - WO
     -
     - [7:0] anchor a: read its sixteen entries into ``STAGE``; answered
       when they are there
   * - ``0200`` to ``021F``
     - ``PROBE[8l + w]``
     - RW
     - 0
     - elements 16w to 16w+15 of line l, element e in bits
       2(e mod 16)+1:2(e mod 16); ``01`` is +1, ``11`` is -1, ``00`` and
       ``10`` are 0
   * - ``FF00``
     - ``RING_REFUSED``
     - RO, clear on write
     - 0
     - answers with ``BUSY`` or ``RESET``, including accepted accesses that a
       core reset aborted
   * - ``FF01``
     - ``NODE_STATUS``
     - RO
     -
     - [0] core in reset, [1] a request pending

A write to a read-only register, a read of a write-only one or any other
address is answered with ``ERROR`` and changes nothing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - commit burst against the stream's reads of one anchor
     - a burst captured at or before edge r_a - 2 is seen, one at or after
       r_a is not, and one at r_a - 1 is held for a frame; the anchor is
       never mixed
   * - ring ``COMMIT`` or ``READ`` against a pass
     - waits until the pass ends; the request stays pending and later
       requests are answered ``BUSY``
   * - report against a pass
     - the set's errors are protected by ``bc_err_ready``, low from the set
       latch until the pass has read its last errors
   * - strobe during a stream
     - ignored and counted in ``STROBES_IGNORED``
   * - strobe during a core reset
     - ignored, not counted
   * - ``LEAVE`` during an update pass
     - the pass finishes with the line; the Sherman-Morrison pass follows
   * - ``LEAVE`` of an inactive line, or while one is queued
     - answered ``ERROR``
   * - ring access while the core is in reset
     - answered ``RESET`` and counted; registers from ``FF00`` answer
   * - ring reset during an access
     - the response is lost; a command that the core has taken completes,
       and the core takes the next request only after it
   * - core reset during an access
     - the access is answered ``RESET`` or completes, never executed twice;
       a ``COMMIT`` answered ``RESET`` may have written part of its range
   * - two ring requests to the node
     - the second, while the first is pending, is answered ``BUSY``
