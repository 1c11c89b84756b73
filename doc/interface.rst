Interface of chirripo-ptu
=========================

``ptu`` talks to the precoder datapath on its north edge, to the
backchannel block on its south edge and to the register ring on its west
edge. All core-side ports are timed on ``clk_core`` and all ring ports on
``clk_ring``. The parameter ``LANES`` (1 to 3, default and delivered value 1)
sets the number of MAC lanes. It changes nothing at the ports except how
long a pass takes. The parameter ``RING_ID`` (default 1) is the node's ring
address.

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
     - ring word out, undefined while ``ring_out_valid`` is low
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
     - first word of a packet, undefined while ``ring_out_valid`` is low
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, which also holds both ports of every SRAM idle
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
     - scan chain outputs, tied low in the RTL; after scan insertion the
       last flop of each chain, gated by ``scan_en`` so that they stay low
       outside shift

Coefficient stream
------------------

A stream starts when ``pd_sym_strobe`` is sampled high (edge 0) while no
stream runs and the core is out of reset. The first pair of tones is in the
output registers after edge 8, and ``pd_coef_valid`` is high after edges 8
to 1031, exactly 1,024 cycles. Cycle c carries tone 2c in bits 511:0 and tone
2c+1 in bits 1023:512. Within a tone, entry n = 4i + j (row i, column j) is
at bits 32n+31:32n, I in the upper and Q in the lower half, each a 16-bit
two's complement number with 14 fraction bits. ``pd_coef_data`` is zero
while ``pd_coef_valid`` is low.

The strobe is sampled at every edge, so a strobe that is high for several
cycles counts as several strobes. A strobe sampled during edges 1 to 1031 of
a running stream is ignored and counted in ``STROBES_IGNORED``. A strobe
sampled at edge 1032 or later starts the next stream.

Error reports
-------------

A report is one header beat and 128 data beats. The last data beat carries
``bc_err_last``, and no other beat does. A beat is taken at a rising edge
at which ``bc_err_valid`` and ``bc_err_ready`` are both high.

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

A report is dropped and counted once in ``REPORTS_DROPPED`` when its header
has a wrong type or a nonzero reserved field, when its line is inactive,
when ``bc_err_last`` comes on the header or before beat 127, or when beat
127 lacks it. A header with a correct type and zero reserved fields, without
``bc_err_last``, of an active line clears that line's complete flag, so a
report that is then dropped leaves the flag clear. A header that fails those
checks, or names an inactive line, changes no flag. Beats after a failed
header, an inactive line's header or a missing last, and the beats of a
report from the first cycle in which its line is inactive, are taken and
discarded up to and including the next beat with ``bc_err_last``. After a last beat on
the header, the next beat is taken as a header. A correct last beat sets the
line's complete flag with the report's count.

A line's complete flag is clear while the line is inactive, so making a line
inactive clears it, and making it active again does not restore it. A report
of a line that is made inactive before its last beat completes nothing and
is not counted as dropped, also when the line is active again at that beat,
and whatever its later beats.

A set is latched at the edge after the flags and the active mask first show
every active line complete with one count N, with at least one line active.
This happens after a correct last beat, after a ``LINES`` write and when a
Sherman-Morrison pass makes its line inactive.

``bc_err_ready`` is low during a core reset and up to the second edge after
its release. It is also low after the edge that latches a set, until the
update pass of that set has read its last errors. Otherwise it is high.
Because the set latches one edge after the set-completing beat, the beat
offered at that edge is still taken, and it can only be the header of the
next report.

Register ring
-------------

Packets are four words with no gaps, sop on word 0. A request is addressed
to the node when the destination field equals ``RING_ID``. The node consumes
it and answers it once. Every other packet passes through with one cycle of
latency, and with up to three more while an answer goes out.

.. list-table::
   :header-rows: 1

   * - word
     - request
     - answer
   * - 0 (sop)
     - destination[15:12], operation[11:8], tag[7:0]
     - ``4'hF``, ``2'b00``, status[9:8], tag[7:0]
   * - 1
     - address[15:0]
     - address[15:0]
   * - 2
     - write data[31:16]
     - read data[31:16], zero for a write
   * - 3
     - write data[15:0]
     - read data[15:0], zero for a write

Operation 1 is a write and operation 2 a read. An unknown operation is
answered ``ERROR``, also while the core is in reset or a request is pending.
Destination ``4'hF`` is the ring master, and the node never consumes such a
packet.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0 ``OK``
     - done
   * - 1 ``BUSY``
     - refused: an earlier request of the node is still pending
   * - 2 ``RESET``
     - refused: the core is in reset, or the access was cut by a core reset
   * - 3 ``ERROR``
     - unknown operation or address, a refused register access, or a
       packet with a gap or a missing word

``BUSY`` and ``RESET`` answers, ``ERROR`` answers to an unknown operation or
a refused node-register access, and the answers of the node registers (from
``16'hFF00``) are written in place of the request as it passes, so they need
no storage, leave three cycles after the request would have passed, and are
never refused. Refused core accesses are answered through the bridge.
Refusals with ``BUSY`` or ``RESET`` are counted in ``RING_REFUSED``, also a
``RESET`` answer of an accepted access that a core reset cut. Data in every
answer other than ``OK`` to a read is zero.

One accepted request at a time goes to the core. It is pending from its
acceptance until its answer starts to go out, and for as long after that as
the bridge is still busy. ``NODE_STATUS[1]`` shows it. The node inserts that
answer when its input is idle, no passing packet is open (from its sop to its
fourth word), its delay buffer is empty and no other answer is going out.
Words that arrive while an answer goes out wait in a three-word buffer. The
ring master must leave idle cycles between packets for an answer to be
inserted.

A request with a gap or a missing word can't be answered in place, because
its answer is longer than what arrived. Its ``ERROR`` answer is held in one
entry and inserted like an accepted answer, with the address taken from word
1 if it arrived and zero otherwise. Words after such a request, up to the
next sop, are dropped with it. A second cut request that ends while the first
one's answer waits gets no answer and is not counted. This and a ring reset
are the only cases in which a request is not answered.

Registers
---------

Registers are 32 bits wide. Bits outside a register's listed fields read as
zero and are ignored on write (``COMMIT`` refuses a write with any of bits
31:16 set). Addresses from ``16'hFF00`` are in the ring node and answer also
while the core is in reset and while a request is pending. All others are in
the core and are answered through the bridge. Counters saturate at
``16'hFFFF``, and a write to a counter clears it and wins over an event in
the same cycle. ``STROBES_IGNORED`` counts a strobe at the second edge after
the edge that samples it, and ``REPORTS_DROPPED`` a report at the edge after
the beat that drops it. A write to a read-only register, a read of a
write-only one or any other address is answered with ``ERROR`` and changes
nothing.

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
     - [3:0] active line mask. A write changes it without a correction. A
       write and a pass start for a leaving line in one cycle give the
       written mask without the leaving line.
   * - ``0003``
     - ``LEAVE``
     - WO
     -
     - [1:0] line k: queue a Sherman-Morrison pass for line k, which is
       inactive from the start of the pass. Answered when queued, and with
       ``ERROR`` when line k is inactive or another ``LEAVE`` is queued. A
       queued ``LEAVE`` runs even if its line has been made inactive since.
   * - ``0004``
     - ``STATUS``
     - RO
     -
     - [0] update pass running, [1] Sherman-Morrison pass queued or
       running, [2] stream running, [3] set latched and not yet taken by a
       pass, [7:4] complete flags, [11:8] active mask. Bits 0 and 1 stay
       high until the pass's last commit is written. At a pass start bit 0
       rises one edge before bit 3 falls.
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
       128, and read back as written). The probe element of count N is
       element N mod L.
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
       to anchors a to a + c. Answered when the last is written, and with
       ``ERROR`` (nothing written) when a + c exceeds 255 or bits 31:16 are
       not zero.
   * - ``0111``
     - ``READ``
     - WO
     -
     - [7:0] anchor a: read its sixteen entries into ``STAGE``. Answered
       when they are there.
   * - ``0200`` to ``021F``
     - ``PROBE[8l + w]``
     - RW
     - 0
     - elements 16w to 16w+15 of line l, element e in bits
       2(e mod 16)+1:2(e mod 16). ``01`` is +1, ``11`` is -1, ``00`` and
       ``10`` are 0.
   * - ``FF00``
     - ``RING_REFUSED``
     - RO, clear on write
     - 0
     - answers with ``BUSY`` or ``RESET``
   * - ``FF01``
     - ``NODE_STATUS``
     - RO
     -
     - [0] core in reset, [1] a request pending

Resets
------

No port accepts a transfer while the logic behind it is in reset. The
minimum length of each reset, and what happens inside, are given in
*Specification of chirripo-ptu*, section Clocks, resets and modes.

.. list-table::
   :header-rows: 1

   * - event
     - core ports
     - ring ports
   * - ``rst_core_n`` asserted
     - ``bc_err_ready``, ``pd_coef_valid`` and ``pd_coef_data`` low at
       once, strobes ignored and not counted
     - after two ``clk_ring`` edges core addresses are answered ``RESET``
       and an accepted access is answered ``RESET`` unless it had finished.
       Node registers answer, and ``NODE_STATUS[0]`` is high.
   * - ``rst_core_n`` released (E the first ``clk_core`` edge that samples
       it high)
     - ``bc_err_ready`` high after E+2, and a strobe sampled at E+5 or later
       starts a stream
     - ``RESET`` answers end one ``clk_core`` edge and two ``clk_ring``
       edges after E+1
   * - ``rst_ring_n`` asserted
     - no effect
     - ``ring_out_valid`` low at once, input words ignored, an unsent
       answer lost
   * - ``rst_ring_n`` released (R the first ``clk_ring`` edge that samples
       it high)
     - no effect
     - the first word taken is the one sampled at R+2

Counted from the release of ``rst_core_n``, a strobe at one of the first
five rising edges of ``clk_core`` is ignored and not counted, and one at the
seventh edge or later starts a stream. A core reset clears every register of
the core, the staging entries, the probe store, the complete flags and a
latched set. It keeps the coefficient banks and the error buffers.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - commit burst against the stream's reads of one anchor
     - a burst captured at or before edge r_a - 2 is seen, one at or after
       r_a is not, and one at r_a - 1 is held for a frame. The anchor is
       never mixed, and every commit granted at or before edge 0 is seen.
   * - two commits of one anchor before the stream reads it
     - the symbol uses the last one written
   * - stream overtaking a pass
     - the symbol shows new values for a prefix of the anchors and old
       values for the rest, each anchor whole
   * - ring ``COMMIT`` or ``READ`` against a pass, or against a queued
       ``LEAVE`` or a latched set
     - a running job finishes first. Then a queued ``LEAVE`` goes first,
       then a set latched at least 18 cycles earlier, then ring loads, then
       ring reads. The request stays pending and is answered when its job
       ends.
   * - ring ``READ`` after a pass
     - returns the pass's values, because the pass ends when its last
       commit is written
   * - ring request while another accepted request of the node is pending
       or its answer waits
     - answered ``BUSY`` in place and counted, and the pending one is not
       affected. A cut request's waiting ``ERROR`` answer refuses nothing.
   * - node register access while a request is pending
     - answered in place, never ``BUSY``
   * - second cut request while a cut answer waits
     - no answer, not counted
   * - report beats against the pass of a latched set
     - ``bc_err_ready`` is low from the latch until the pass has read its
       last errors, so no beat overwrites the set's errors. One header can
       be taken at the latch edge.
   * - short or long report after a complete one
     - the header clears the line's flag, so the set waits for a correct
       report of that line
   * - ``LINES`` write or a pass start that makes the last incomplete line
       inactive
     - the set of the remaining active lines is latched at the next edge
   * - ``LINES`` write, ``CONTROL`` write during an update pass
     - acts on the next pass, because the running pass uses the mask, step
       size and probe elements latched at its start
   * - ``PROBE_LENGTH`` write against a set latch
     - a write executed at or before the latch edge acts on that set, a
       later one on the next set
   * - ``PROBE`` write while a set is latched and not yet taken
     - may or may not act on that set
   * - ``LEAVE`` during an update pass
     - the pass finishes with the line, and the Sherman-Morrison pass follows
   * - ``LEAVE`` during a Sherman-Morrison pass of another line
     - queued, and its pass follows
   * - ``LEAVE`` of an inactive line, or while one is queued
     - answered ``ERROR``
   * - ``LEAVE`` against a set that waits for the leaving line
     - the set of the other lines latches when the Sherman-Morrison pass
       starts and is updated after it
   * - strobe during a stream
     - ignored and counted in ``STROBES_IGNORED``
   * - strobe during a core reset, or in the first edges after it
     - ignored, not counted
   * - ring access while the core is in reset
     - answered ``RESET`` and counted, while registers from ``FF00`` answer
   * - core reset during an access
     - the access is answered ``RESET`` or completes, never executed twice.
       A ``COMMIT`` answered ``RESET`` has written a prefix of its range,
       each anchor whole.
   * - core reset during a pass
     - the anchors committed so far keep their new values and the rest
       their old ones, each whole. The latched set and the complete flags
       are lost.
   * - core reset during a commit burst
     - the burst finishes, and a commit requested before the reset can
       still be granted in its first cycle. The anchor is whole.
   * - ring reset during an access
     - the answer is lost. A command that the core has taken completes
       with the command as sent, and the core takes the next request only
       after it
   * - both resets together
     - both sides cleared, no answer for a request in flight
   * - error-buffer write against the engine's error read
     - never meet, because ready stays low until the last error read
