Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the statement of work and the plan. They worked concrete
cases through it and reported only faults that they could show, each with
its failing case. The plan was then fixed. Each later change of the
architecture was reviewed the same way. The tables below keep the results,
with the fix as built and the test or run that covers each fault.

Testbench runs are the ``+test=`` runs of ``tb/ptu_tb.sv``, which CI runs
through the sign-off configuration. ``make bench-lanes`` runs the testbench
at two and three lanes, and ``make model`` runs the Murphi models.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A pass (2,048 cycles) always meets a strobe (every 1,733 cycles).
       Holding every later commit of anchor k until the stream has read k
       stalls the pass to 9 to 13 cycles an anchor.
     - high
     - A symbol uses the last commit written before the stream's first read
       of each anchor. A burst is held only when it would meet that read,
       by one frame.
     - testbench runs workload (``anchor_update_cycles`` with streams over
       every pass) and hazard, message model (make model)
   * - R2
     - A grant of anchor 0 in the strobe's own cycle writes at edges 2 and
       3, the stream's first reads. Waiting for it moves the first pair to
       edge 10 or 11.
     - high
     - Strobe registered in ``ptu_hazard``, start and grants in one
       broadcast. A burst captured at r_a - 1 is held a frame, so the first
       pair stays at edge 8.
     - testbench run hazard (grant of anchor 0 swept across the strobe),
       first pair checked in every run, pipeline model (make model)
   * - R3
     - With the operand bus full and a re-read for each correction, no two
       cycles are free in all banks for the commit, and the frame grows
       from 8 to 10 cycles.
     - high
     - One frame of 16/``LANES`` cycles with fixed read and commit slots.
       The bank port keeps its words.
     - testbench run workload (16 cycles an anchor at one lane), make
       bench-lanes (8 and 6)
   * - R4
     - From operand read to commit decision takes about 19 cycles, so a
       two-deep staging overflows when an anchor is held.
     - high
     - A four-anchor buffer in every bank port. The engine issues an anchor
       only with a slot that the hazard unit has granted.
     - pipeline and message models (make model), testbench run hazard (held
       commit)
   * - R5
     - The middle region of revision B has about 90 met3 tracks against
       about 175 lengthwise wires.
     - medium
     - Four rounded terms an anchor on the correction bus, each bank applies
       its probe signs. Banks 0 to 3 lie west of the engine and 4 to 7 east.
     - revision B's detailed route (``make REVISION=B route`` at
       ``6ccdbeb``, netlist of ``ddd58a2``): 0 violations after 30 passes,
       from a global route with 658 overflow (runs/routability.rst,
       Revision B: detailed route)
   * - R6
     - The strips would hold 85% of the logic, at 76% to 91% density.
     - high
     - Engine in the channels beside column 2, bank ports and hazard unit
       in the middle region. Strip heights and densities are derived from
       the units' area.
     - floorplan check in CI (65% a region) and the placement run of
       revision A; for revision B, whose strips are at 71% before
       placement, its detailed route of ``6ccdbeb`` (0 violations after 30
       passes)
   * - R7
     - B4 and B7 have port-1 control pins on their east faces and no channel
       east of column 4.
     - high
     - An east channel of 25 um. Every macro has access on both faces.
     - floorplan check in CI (channel widths, keep-outs), testbench run ring
       (banks 4 and 7 read back). Pin access by routing is not yet checked.
   * - R8
     - A trunk from the west pin with a tap at each column puts 1.4 to
       2.0 ns between the taps of columns 0 and 4.
     - high
     - Trunk to the centre of column 2, then an equal-length tree to the
       column taps.
     - not yet covered, because no clock tree has been built
   * - R9
     - A toggle handshake replays the last ring write after a core reset, or
       writes after a ring reset. The node accepts requests while the core
       is in reset.
     - high
     - Four-phase handshake, each reset synchronized into the other domain,
       core requests refused with ``RESET`` while the core is in reset.
     - testbench runs resets and transfer
   * - R10
     - An asynchronous core reset between the two words of a commit burst
       leaves a split anchor.
     - high
     - Synchronously asserted reset on the burst path, so a started burst
       finishes.
     - testbench run bursts, pipeline model (make model)
   * - R11
     - A short report for count N+1 overwrites half of a line's errors for
       N, and the pass for N uses them.
     - high
     - A header clears its line's complete flag, only a correct last beat
       sets it.
     - testbench run reports
   * - R12
     - Between the report that completes a set and its pass, ready stays
       high and the next report overwrites the set.
     - medium
     - ``bc_err_ready`` low from the set latch until the pass has read its
       last errors.
     - testbench runs sherman and reports
   * - R13
     - Strap offsets counted from the lower edge move every strap by 2.7 um
       in revision B.
     - medium
     - Offsets counted from the north edge.
     - ``make pin-compare`` (every met5 strap end of revision B at its
       revision A place from the north-west corner) and its case with the
       VDD straps one row lower
   * - R14
     - Rounded Sherman-Morrison arithmetic leaves row k and column k within
       one LSB of zero.
     - medium
     - Row k and column k written as zero.
     - testbench run sherman

Review of the changed plan
--------------------------

The specification that followed the plan was reviewed in the same way. The
changes that the review's findings led to are C1 to C14, each with the
numbers of its findings.

.. list-table::
   :header-rows: 1
   :widths: 8 35 8 29 20

   * - change (findings)
     - failing case
     - severity
     - fix
     - covered by
   * - C1 (1)
     - A Sherman-Morrison correction c has up to 23 bits a part, but it was
       sent as a subtraction over 16-bit parts, so large corrections wrap.
     - high
     - The engine forms P' and sends it as ``LOAD``, with ``ZERO`` for row
       and column k. The subtraction kind is gone, and the
       codes are ``TERM`` 0, ``LOAD`` 1 and ``ZERO`` 2.
     - testbench run sherman
   * - C2 (2)
     - The buffer slots were cleared by the core reset while a granted or
       grantable commit could still write them, so an anchor of zeros could
       be committed.
     - high
     - The buffers have no reset. A commit is requested only when every
       correction of the anchor is in the buffers, and a started burst
       finishes.
     - testbench run bursts, pipeline model (make model)
   * - C3 (3)
     - After a ring reset the core half could take a new request while the
       older access still ran, and answer the new request with the old
       acknowledge.
     - high
     - The core half finishes the access, raises no acknowledge for it and
       takes the next request only after it. The registers read the held
       address and data only in the ``acc_valid`` cycle.
     - testbench runs transfer and resets
   * - C4 (4)
     - The burst path and the rest of the core were released by separate
       synchronizers, in either order, and the first live edges after a
       reset were not defined.
     - high
     - The burst-path reset is taken from the core reset synchronizer's
       output, so the burst path is always released last. The live edges
       are stated.
     - testbench run resets (an access of each kind in the first cycle, a
       strobe at each of the first eight edges), pipeline model (make model)
   * - C5 (5, 11)
     - Refusals were inserted like accepted answers, so requests that
       arrived while answers waited needed storage without bound, and the
       node's own registers could be refused.
     - medium
     - ``BUSY``, ``RESET``, ``ERROR`` and node-register answers are written
       in place of the request. Only the accepted request's answer is
       inserted. The node registers are never refused.
     - testbench run ring
   * - C6 (6)
     - With no active line every line counts as complete, so sets with an
       empty mask latch and hold ready low.
     - medium
     - No set latches with an empty mask.
     - testbench run sherman (the last active line leaves and reports again)
   * - C7 (7)
     - The probe element was taken as N[6:0], which is right only for
       sequences of 128 elements.
     - medium
     - ``PROBE_LENGTH`` register and element N mod L, formed by a sequential
       remainder before the set reaches the engine.
     - testbench run reports (length 12)
   * - C8 (8)
     - A job ended before its last burst was written, so ``STATUS`` showed
       it idle early and a ``READ`` right after it could return old values.
     - medium
     - A job starts only with all four slots free and ends when its last
       commit is written.
     - testbench runs hazard (a ``READ`` behind every pass) and ring
   * - C9 (12)
     - ``MU_SHIFT`` and the probe elements were read during the pass, so a
       register write in a pass gave its anchors different updates.
     - medium
     - The pass latches the step size, the line mask and the four s(j) at
       its start.
     - testbench run workload (``MU_SHIFT`` and the probe elements of the
       running and the next count written through the ring during the
       second pass)
   * - C10 (13)
     - A header that failed its checks, or named an inactive line, cleared
       a complete flag and withdrew a finished report.
     - medium
     - Such headers change no flag. Beats up to the next last are discarded.
     - testbench run reports
   * - C11 (14)
     - w and v were clamped to 24 bits, a clamp that can never act because
       they fit in 20 and 21 bits.
     - low
     - Exact w and v without a clamp, ranges derived in the specification.
     - testbench run sherman (pivots at the overflow limit and zero)
   * - C12 (15)
     - ``COMMIT`` took a count that was clipped at anchor 255, so a range
       past the end was written in part without notice.
     - medium
     - [15:8] is the last offset, the range is inclusive, and a range past
       255 or nonzero bits 31:16 is answered ``ERROR`` with nothing written.
     - testbench run ring
   * - C13 (10, 18)
     - Sixteen corrections an anchor on a bus that carries one a cycle can't
       go one anchor a frame at two or three lanes. At three lanes row 1
       straddles lanes 0 and 1.
     - medium
     - Sherman-Morrison and ring-load anchors take whole frames, at the
       rates stated. At three lanes lane 0 continues row 1 from lane 1's
       partial sum.
     - testbench runs sherman and ring, make bench-lanes (three lanes)
   * - C14 (16, 17, 19)
     - wording of the specification
     - low
     - text changed, no design change
     - none needed

Second review of the plan
-------------------------

A second reading of the plan against the statement of work found four
cases. Nothing was run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Set completion and ``bc_err_ready`` followed different events. A set
       completed by a line being declared gone left ready high, so a new
       report mixed error sets. A set completed during a Sherman-Morrison
       pass could be withdrawn by activating another line, so its pass
       never started and ready never rose.
     - high
     - The set is latched with its line mask in one cycle whenever every
       active line is complete. Ready is low from the latch until the pass
       has read its last errors.
     - testbench runs reports (a set completed by a ``LINES`` write) and
       sherman (reports held during a Sherman-Morrison pass)
   * - 2
     - A core reset during a commit grant could leave an anchor half
       written. Only the bank ports' SRAM side had a synchronous reset, the
       grant register cleared asynchronously, and columns far from the
       hazard unit could still capture the grant.
     - high
     - The whole burst path takes the synchronously asserted reset that is
       distributed with the broadcast, and the hazard unit samples the
       engine's requests.
     - pipeline model, make model (a reset that reaches one column only is
       a seeded fault that it catches), testbench run bursts. RTL
       simulation has no wire delay and cannot show the original failure.
   * - 3
     - Ring requests that arrived while a ``COMMIT`` waited for a pass were
       lost or corrupted the staged anchor.
     - high
     - A ``COMMIT`` is answered only after it is written. A request to the
       node while another is pending is answered ``BUSY`` in place and
       counted.
     - testbench run ring
   * - 4
     - A ring reset alone could make the running core execute a cleared or
       mixed command.
     - high
     - The bridge's held command, data and response registers have no reset
       and load only for a new transfer. The core half finishes an access
       across a ring reset and discards its answer.
     - testbench run transfer (each reset at each of 24 ring cycles of a
       write)

Model-checking counterexamples
------------------------------

The Murphi models found three faults of the specification as first written.
The specification, section Model checking, gives the traces.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - P4
     - A core reset in the setup window of a commit grant, which was decided
       from the engine's asynchronously cleared request, reaches some
       columns only. The anchor is new in one bank and old in the other.
     - high
     - The hazard unit decides only from registers without an asynchronous
       reset. It samples the engine's requests, and the samples and the
       strobe register are cleared by the burst-path reset.
     - pipeline model (make model), testbench run bursts. The race needs
       wire delay, which RTL simulation lacks.
   * - P5
     - At the release of a core reset, a strobe sampled one edge before the
       columns leave reset starts a stream in the hazard unit only. No
       coefficients come for that symbol.
     - medium
     - The strobe and request registers stay clear at the edge that
       releases the hazard unit, so the first start comes when the columns
       are released too.
     - pipeline model (make model), testbench run resets (a strobe at each
       of the first eight edges after a core reset)
   * - P6
     - A column that applies the burst-path reset at the edge that captures
       it loses word 1 of a burst captured one edge earlier.
     - high
     - Every column acts on its own registered copy, one edge after the
       hazard unit, and word 1 follows word 0 regardless of the reset.
     - pipeline model (make model), testbench run bursts

Review of the changed clock tree
--------------------------------

The clock tree as built (specification, section Clock tree) replaced the
plan's column taps. It was reviewed in the same way, on the clock-tree
database of the first full pass (placement parasitics). None of the fixes
below has been made yet. Each stays open until the named run passes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - Port registers leave the 0.5 ns window at the slow corner: the
       ingress's input registers on the free tree lie 0.554 ns before the
       mean, and the slices' output registers behind their gates 0.542 ns
       after it. Typical and fast pass.
     - high
     - Balance the groups by measured latency, not by depth in cells.
     - ``make check-clock`` (fails at slow, 378 registers)
   * - K2
     - The delay of the free tree is counted in cells, but the gated groups
       differ in nanoseconds: free registers 5.35 ns on average, bank-port
       words 5.58, probe store 5.69, slices 5.80 to 6.14, engine 6.86 (one
       gate with 2,219 registers and four buffer levels).
     - high
     - Pad each group from its measured latency, and split the engine's
       gate into clones by location.
     - ``make check-clock``, sign-off clocks check
   * - K3
     - Scan links between placement neighbours on different branches
       needed hold buffers (1,114 in all, 195 of those left on SCD pins),
       and hold repair with legalization undid the setup repair (+0.002 ns
       to -1.529 ns).
     - medium
     - Fix K2, and order chains by clock group.
     - clock-tree stage log, sign-off hold in shift mode
   * - K4
     - SRAM clock pins hang on free-register leaves up to 450 um away, so
       26 clock pins on those leaves exceed 150 ps of slew at the typical
       corner.
     - high
     - Give each SRAM clock pin a buffer of its own at the pin, fed above
       the leaves and padded to the leaf latency.
     - sign-off clocks check (clock-pin slew)
   * - K5
     - The tree to the clock-gate pins spans 2,003 um from one buffer, and
       its loads see 0.964 ns of slew at the slow corner against the SDC's
       0.75 ns.
     - medium
     - Limit the distance between the builder's buffers, or place each gate
       with its registers under the register tree.
     - sign-off electrical check
   * - K6
     - Free and gated neighbours share no clock path below the trunk, so the
       worst path loses 0.26 ns to variation with only 0.203 ns of
       reconvergence credit.
     - medium
     - Hang each column's gates and free registers under one column buffer,
       as the plan's taps did.
     - clock-tree stage setup report
   * - K7
     - The insertion delay (5.9 ns mean at slow, 2.1 ns of it in the trunk)
       costs every port budget about 10% of itself, and a zero-delay input
       misses hold at the fast corner by 0.065 ns in a one-corner session.
     - medium
     - State insertion delay per corner in the budgets and the integration
       notes, read the SDC again after each repair, and shorten the tree.
     - sign-off hold at the fast corner
   * - K8
     - Scan ports are not held by the 0.5 ns rule, and their registers lie
       -0.789 to +0.977 ns from the mean.
     - low
     - The rule covers the functional ports. Scan ports fall under the
       sign-off bound of 3% of the 50 ns period.
     - sign-off port skew in shift mode
   * - K9
     - The free-tree delay is added only when the builder names a buffer
       ``clkbuf_regs_*``, and the rounding of the depth difference can
       change the structure between revisions.
     - low
     - Fail the stage when the root is not found, and derive the delay from
       measured latency.
     - clock-tree stage of revision B
   * - K10
     - In the flow's repair view, with the test pins free, a path from
       ``test_mode`` starts at the reference pin's 6.2 ns latency and has
       0.63 ns of slack under the 12 ns bound. Sign-off holds the pin by
       case analysis and has no such path.
     - low
     - Bound these endpoints from the ports in the repair view.
     - clock-tree stage setup report

Cases covered by later runs
---------------------------

R13 is covered by ``make pin-compare`` at the grid stage of both revisions.
R5 and R6 for revision B are covered by revision B's detailed route at
``6ccdbeb`` on the netlist of ``ddd58a2`` (rows cut at the eight corners
where the middle region meets channels 2 and 4, taps along the cuts): its
global route left 658 overflow (revision A: 653) and its detailed route
ended with 0 violations after 30 passes (runs/routability.rst, Revision B:
detailed route). R8 and the clock-tree faults
K1 to K10 are covered by ``make check-clock`` and the sign-off's clocks
check, which both pass on the final layout of revision A at ``514ac21``
(port registers within 0.469 ns of the mean; clock-pin slew at most
133.75 ps; runs/signoff_antenna.rst).

Three faults found after scan insertion are fixed. The first was found
while the scan shift simulation was written, the other two by the sign-off
command's own checks on the global-routed database, before detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - The SRAM chip selects and write enables come from scan flops, so
       every macro is read and written at random during shift, and the
       macro model reports a write and a read of one address in one cycle.
     - medium
     - ``ptu_sram`` ORs ``csb0``, ``csb1`` and ``web0`` with ``scan_en``.
       Capture and functional mode are unchanged.
     - ``make scan-shift`` (all three pins of every macro high at every
       shift edge) and its bad input ``make scan-shift-gate-case`` (the
       gate of ``csb0`` of bank 3 bypassed, which must fail on that pin
       alone)
   * - Every testbench run on the scan-inserted netlist ends with
       ``scan_out not low in functional mode``: the RTL ties ``scan_out``
       low, and scan insertion drove the ports from the chains' last flops.
     - high
     - An AND gate with ``scan_en`` ahead of each port buffer.
     - sign-off gatesim (18 of 18 pass), ``make check-scan`` and its bad
       input scan_gate_enable
   * - The written netlist cannot be read: the clock trunk's buffers had
       their output nets' names.
     - high
     - The buffers are named ``*_buffer_N``.
     - sign-off power and IR drop, which read the final netlist

Review of the changed floorplan and clock tree
----------------------------------------------

The engine was moved into one channel, the flow was given a closure outline
at a lower utilization, the clock tree is balanced by measured latency, every
port has a buffer and the SRAM ports are held idle in shift. This plan was
reviewed in the same way from the statement of work and the specification's
floorplan, clock, power and scan sections.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - The region, track and strap tables were those of the two-lane
       outline (246.8 um of strips, a core of 397 rows). At the one-lane
       outline of 42% the strips have 214 um, and the north strip and middle
       region are placed above the 65% bound.
     - high
     - Tables recomputed from the floorplan stage of each outline.
     - floorplan stage log and ``make check-floorplan`` of each run
   * - The channel widths still added up for two engine channels.
     - high
     - The engine's channel takes all the width that the west column does
       not (381 um at 42%).
     - floorplan stage log, ``make check-floorplan``
   * - A closure outline below 42% misses the starting utilization of
       revision A and, after the cut, the 47% of revision B.
     - high
     - No fix in the plan. The 42% outline is routed first, and a lower
       utilization is used only when that fails; it stays a listed miss
       with its figure.
     - global-route trials of the 42% outline (runs), pending rows
       ``floorplan_utilization`` and ``ptu:goals:die_area_um2``
   * - With the engine between columns 1 and 2, banks 0 to 2 lie west of
       it and banks 3 to 7 east, so at two lanes the east side would carry
       ten words an anchor on one 32-bit bus.
     - medium
     - None at one lane, where every bank feeds the one lane. The floorplan
       check holds the lane sides only from two lanes on.
     - ``make check-floorplan`` (lane rule skipped at one lane, said in its
       log)
   * - If the engine moves up the tree before the other groups are padded,
       it can end a level early, and the groups padded to the first timing's
       latest group can overshoot it.
     - medium
     - The engine moves only while late, and every group, the engine's
       included, is padded to the latest other group of the first timing.
     - clock-tree stage log (group latencies after balancing),
       ``make check-clock``
   * - The SRAM pins' buffers hang inside the free tree, so padding both in
       one round delays the SRAM clock twice.
     - medium
     - The free tree is padded alone in the first round, and the SRAM pins
       are measured again before any of their own padding.
     - clock-tree stage log
   * - The east channel has no rows, so the buffers of the port-1 clock
       pins of B4 and B7 cannot stand beside those pins.
     - low
     - The pin is on the macro's north or south face (x = 654 um of
       683 um), and its buffer stands in the strip next to it.
     - sign-off clocks check (clock-pin slew)
   * - The outline drawn from the present netlist is 0.1% larger than the
       outline of the RTL freeze.
     - low
     - None: the netlist grew by 0.4% with the new mapping. Listed with the
       outline's sign-off figure.
     - sign-off goal ``die_area_um2``
   * - The cell budget gave an unsynthesized one-lane estimate.
     - low
     - Budget replaced by the synthesized counts of the present mapping.
     - *Runs: Routability of revision A*

Review of the channel floorplan
-------------------------------

The bank ports were moved from the middle region into the channels beside
their macros' port-0 control, B1 and B3 were mirrored, channels 1 and 3
were left to wiring, the south row's read data were given buffers at both
channel mouths, and global placement spreads every region over its whole
area. This plan was reviewed from the statement of work and the
specification's floorplan section, with the floorplan and placement scripts,
and the cases were worked at the 42% outline.
E1 was mirrored in one trial, which was not kept.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - At 42% the macros leave 211.4 um of height. The south strip (60 um)
       and a middle region of 140 um leave 11.4 um for the slices, which
       need 72 um at 60%.
     - high
     - None at 42%: the script gives the north strip its 60% first, and the
       middle region comes to 72.1 um. The closure outline gives the middle
       region its 140 um.
     - floorplan stage of the 42% outline (north 79.3 um, middle 72.1 um)
   * - Each macro's port-0 data (about 70 wires) now run along the middle
       region to the channel of its bank port, so a column with two banks
       sends 140 of them one way, on top of the buses: 233 to 275 wires at
       a cut, against about 186 tracks at 42%.
     - high
     - None at 42%. At the closure outline the middle region has 140 um
       (about 410 tracks).
     - global route of each outline, middle-region overflow in
       *Runs: Routability of revision A*
   * - At 42% the west column, the engine region and the channel 4 region
       must hold 449,000 um2 of cells in 643 um of width: 78% before scan
       replacement, about 85% after.
     - high
     - None at 42%; the 42% outline stays a listed miss. The floorplan stage
       gives 86.3% for the three regions at 42% and 43.3% at 24%.
     - floorplan stage logs, ``make check-floorplan``
   * - E1 at R0 has its read control on its east face, in channel 4, about
       1.7 mm of wire from the engine.
     - medium
     - Tried: E1 mirrored (MY), so that its read control faces channel 3.
       At 24% the overflow rose from 12,514 to 14,220, so it was not kept.
       The read control's route through the middle region and channel 4
       stands.
     - global route of the mirrored trial (runs); open
   * - Channels 1 and 3 keep their rows, so the placer can put sequencer
       cells there, against the plan's "no logic".
     - low
     - Not fixed. Sequencers face those channels with every port-1 pin,
       and the plan now says that free cells may stand there.
     - none (listed weakness)
   * - The first stretch of each buffered south-row read bit is 192 to
       586 um, above the SRAM output's 27.6 fF limit, so the repair stage
       adds buffers that the plan does not count.
     - low
     - Not fixed; the repair stage's buffers are counted in the placed
       cell total.
     - placement stage log (repair counts), sign-off electrical check
   * - The routing-track table used the old strip heights, and the text
       and table gave different middle-region demand.
     - low
     - Table recomputed from the floorplan stage of the closure outline.
     - specification, Routing tracks
   * - The hazard unit was sized in the middle region but placed in the
       engine region.
     - low
     - Not fixed: 2,100 um2, 0.6% of the engine region. Counting it with the
       engine's channel moves every later column by about 5 um and would
       redraw the routed layout.
     - none (listed weakness)
   * - The plan said banks 0 to 3 lie west of the engine; bank 3 (B2) lies
       east of it.
     - low
     - Text corrected. At one lane every bank feeds the one lane.
     - specification, Macro places
   * - Revision B's figures (45.2%, 16 rows) were those of the two-lane
       netlist. At one lane an 11-row cut gives 45.9%, and 47% needs 14
       rows, which the middle region would lose.
     - low
     - Text corrected; the cut stays 11 rows, taken from the middle region.
     - floorplan stage of revision B

Review of the taller middle region, revision B's cut and the route bound
------------------------------------------------------------------------

The middle region was raised from 140 to 170 um (taken from the north
strip), revision B's 11-row cut is taken half from the north strip and half
from the middle region, the met5 straps of revision B follow revision A's,
the detailed-route search stops after pass 30, and the ECO stage extracts in
a session of its own and takes up the nets at the route's remaining
violations. This plan was reviewed from the statement of work and the
specification's Outline, Strips and regions, Routing tracks and Power grid
sections, with the floorplan, grid, route and ECO scripts. The cases worked
without a fault: revision A's outline (4.0009 : 1, 24.0%) and planned
heights; the pin depths from the north edge in both revisions (clock pin
616.42 um below it, inside revision B's middle region); the macro top edges
on the 6.9 um grid in both revisions; the met5 straps of both revisions,
including a cut of zero and the 42% outline; the ECO stage's handling of a
missing or malformed violation report and of a database with nothing to
repair.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - Revision B's middle region is 155 um; its detailed route had 632
       violations after pass 10 at the channel mouths, the pattern of
       revision A at 140 um, which stalled.
     - high
     - Open: revision B needs more height at the mouths or less wiring
       across them.
     - runs, Routability of revision A, Revision B; open
   * - The specification still said revision B's cut comes out of the
       middle region, listed 112.0 and 140.1 um for it, and said its figures
       came from the floorplan stage only.
     - low
     - Text corrected (97.0 and 155.0 um; the run record names the global
       and detailed routes of revision B).
     - specification, Outline and Strips and regions
   * - Snapping the macros draws the strips at other heights than planned;
       the south strip is 57.64 um (about 135 tracks against 134).
     - low
     - Drawn heights added to the specification. The south strip's margin
       is one track; no change.
     - specification, Strips and regions (listed weakness)
   * - Revision B's channel densities were revision A's figure (42.3%); on
       its shorter columns they are about 43.4% and 43.0%.
     - low
     - Text corrected.
     - specification, Strips and regions
   * - The middle region's demand was given as about 240 wires in one place
       and about 290 in another.
     - low
     - The specification now says about 290 throughout; the comment in the
       floorplan script still says 240 and is corrected with the script's
       next change, so that the databases made by it stay in use.
     - specification, Routing tracks
   * - The closure outline's die area was given as 5,556,270 um2; 4,706.72
       x 1,180.48 um is 5,556,189 um2.
     - low
     - Corrected in the specification, the README and the pending row.
     - specification, Outline
   * - The specification gave 40 and 39 straps, a drop estimate over 4,334.6
       um, and said no drop analysis had run; the run record placed the lost
       VSS strap 42.16 um above the core's edge (it is 39.44 um; 42.16 um is
       from the die's edge, as also in the grid commit's message).
     - low
     - Text corrected (43 and 42 straps in revision A, 42 and 42 in B;
       83.8 ohm a strap; the sign-off run's 0.86%).
     - specification, Power grid and Pins
   * - Neither the route stage nor the ECO stage fails on the violations or
       the timing miss that it leaves; the final database and the views are
       built from it.
     - medium
     - Not changed: the stages record the count (route and ECO logs,
       ``9_eco_drc.rpt``) and ``make signoff`` fails on it.
     - sign-off routing, drc and slack checks (listed weakness)
   * - The ECO stage measures timing in ``func`` only; a hold miss in
       ``shift`` or ``capture`` is not repaired there.
     - medium
     - Not changed.
     - sign-off slack check in every mode (listed weakness)
   * - The nets taken up at the route's violations get no new global route;
       the router routes them along their earlier guides.
     - low
     - None needed where the guides are kept: 75,415 of 75,481 nets of a
       routed trial database carry their guides.
     - ECO stage run on the 24% layout (see runs)

Review of revision B's frozen netlist and the ECO's route sessions
-------------------------------------------------------------------

Revision B is drawn from revision A's scan-inserted netlist (its scan stage
takes that netlist into its own floorplan and grid, its stitch stage keeps
the chains, and its sign-off configuration holds a ``[frozen]`` table and
the equivalence check against that netlist), and the ECO stage routes in
fresh sessions, takes up the nets of cells near the route's violations and
renames the channel buffers before extraction. This plan was reviewed from
the statement of work, the specification's Outline section and the scan,
stitch, ECO and sign-off configuration files, by reading and from the build
logs; no tool was run for the review. The cases worked without a fault: the
buffer and cell counts of revision B's scan stage against the
specification; the eight chain listings; each stage's changes to the
netlist against the ``frozen`` items ``ports``, ``logic`` and ``pin_order``
(names, buffers, clones, sizes, one-pin diodes and physical cells drop out;
registers keep their names); equivalence with the scan logic compared; the
renamed channel buffers in both revisions; a newer revision A netlist
rebuilding revision B from its scan stage; the access-point loop's handling
of escaped names, a repeated pin or net, another failure, ten rounds, a net
without wire and an empty report; and the outline arithmetic (45.9%, 47.1%
at 14 rows, 25.3%).

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - The jumper round after the detailed route changes nothing: the
       router's jumpers apply only to global routes, which the route
       session does not hold, so every antenna fault went on to the diode
       round (1,076 nets before and after the jumpers).
     - high
     - The ECO reports antennas and repairs none (``6470136``); repair is
       to move before the detailed route.
     - ECO run of ``1ae7822`` (runs, ECO stage on the routed layout); open
   * - The ECO stage writes its database whatever violations, antenna
       faults or timing misses it leaves; a violation within 0.44 um of a
       macro face finds no cell within 5 um that is not a macro; report
       sources other than nets are not read; the router keeps at most
       10,000 markers of a type.
     - medium
     - The stage prints each count; the rest not changed.
     - sign-off routing, antenna, drc and slack checks (listed weakness)
   * - A route session that fails after writing its database left a
       ``9_eco.odb`` newer than its inputs, which the next make takes as
       done; the stitch stage writes ``6_stitch.odb`` before ``6_scan.v``
       the same way.
     - high
     - The route session writes ``9_eco_routed.odb`` and renames it only
       after its reports; the stage deletes ``9_eco.odb`` when a session
       fails; make deletes the target of any failed stage
       (``.DELETE_ON_ERROR``).
     - ``6470136``
   * - The search for cells near a violation visits every cell for each
       violation; on a report of thousands of violations it would run for
       hours.
     - medium
     - Searched only for reports of 50 violations or fewer.
     - ``6470136``
   * - Revision B's reference follows whatever revision A's ``6_scan.v``
       is: a change to a shared script rebuilds revision A through its
       stitch stage, and revision B is then proved against a netlist that
       revision A never signed off.
     - high
     - The hash of the scan-inserted netlist of revision A's sign-off
       (16a4801) is recorded in ``flow/revision_a_scan.sha256``; revision
       B's build stops on any other netlist until the record is renewed.
     - ``make REVISION=B build/flow/lanes1/6_scan.v`` passes with the
       recorded hash and stops with one changed digit
   * - Revision B's utilization is not checked (only its 11-row cut), and
       revision B's own die-area miss is not listed.
     - medium
     - Open.
     - open
   * - The floorplan check of the 42% outline (``UTILIZATION=0.42``) fails
       on the pending row ``floorplan_utilization``, which then covers
       nothing.
     - low
     - Open.
     - open
   * - CI runs revision A only; revision B's scan and stitch stages, its
       floorplan check and its early sign-off never run on a landing.
     - medium
     - Open.
     - open
   * - The count of nets near a violation counted a renamed channel net
       twice.
     - low
     - Nets are keyed by their database names.
     - ``6470136``
   * - Revision B's port buffers are placed freely by the global placer,
       not at their pins as revision A's stitch stage places them.
     - medium
     - Open; not measured.
     - open
   * - The own clock check (``make check-clock``) takes 1,193 port
       registers of ``clk_core``, the sign-off's clocks check 1,199; the
       register that the sign-off finds 0.526 ns from the mean
       (``bank[5].column_op_data[17]``) is not among the own check's, which
       passes. Found in the sign-off run of the routed layout, not by the
       review.
     - medium
     - The check counts the scan chains' ends as port registers
       (``flow/port_registers.tcl``): the first register of each chain takes
       ``scan_in`` at its scan data pin. On the same layout it then counts
       1,199 and 289 port registers in ``func`` (1,206 and 290 in
       ``shift``), as the sign-off does, and fails on
       ``bank[5].column_op_data[17]`` at -0.525 ns.
     - ``c225a16``; own clock check on the first routed layout; ``make
       check-clock-case`` still fails on its moved register (3.967 ns) on
       the layout of ``514ac21``


Review of the closure changes: tie cells, repair margins, antenna repair and the ECO's clock buffers
----------------------------------------------------------------------------------------------------

The global-route stage now gives each constant load its own tie cell,
repairs slew and capacitance with a 20% margin on global-route parasitics
and repairs antennas on the global routes (jumpers, then diodes, five
rounds); the ECO stage puts clock buffers in front of register clock pins
for clock-pin slew, for early port registers and for setup by clock skew,
and repairs slew and capacitance before its setup and hold repair. This
plan was reviewed from the statement of work and a written description of
the changes, with the global-route, ECO and clock-check scripts, the SDC
files, the sign-off SDC procedures' mean-arrival section and the cells'
Liberty tables read to confirm single steps; no tool was run for the
review. The detail-route script, the view scripts and the run records were
not read.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - Clock-pin slew: buffering only the pins more than 100 um from the
       driver leaves the driver's long net in place; on a leaf whose driver
       sits among its sinks the far pins' centre falls near the driver and
       one buffer drives the same 700 um.
     - high
     - Every register clock pin of a net with a pin over 135 ps goes
       behind a buffer of its own 150 um square; a net inside one square is
       left and listed.
     - ECO log (clock survey after the route); sign-off clocks check
   * - Setup by clock skew: the 0.35 ns asked of the outputs is less than
       the buffers' delay at the slow corner (0.34 to 0.44 ns for clkbuf_2
       to clkbuf_8 at their group loads), so outputs with 0.35 to 0.45 ns
       could turn into misses that sizing alone does not mend.
     - high
     - The outputs must have 0.6 ns of slack.
     - ECO setup report; sign-off slack check
   * - Setup by clock skew could put a buffer before a clock gate whose
       enable misses (its only output, GCLK, has no data slack), moving
       every register behind it.
     - high
     - Flip-flops only (``sky130_fd_sc_hd__*df*``); port registers are
       left too, so that they keep their place in the window.
     - ECO log (each buffer with its reason)
   * - Port registers: clock buffers for slew and for setup can move a port
       register late, each buffer moves the mean, and ``clk_ring`` and the
       typical and fast corners are not repaired.
     - high
     - Setup by skew leaves port registers; slew buffers may move them and
       are not bounded by the window.
     - Open as a risk; own clock check and sign-off clocks check at every
       corner
   * - The ECO session read the SDC before the parasitics, so the
       register nearest the mean arrival, to which the port delays refer,
       was chosen on latencies without wires, unlike the sign-off's.
     - medium
     - The SDC is read after the parasitics in the ECO and its route
       session.
     - ECO log
   * - Hold in ``shift`` and ``capture`` after later clocks: a scan
       neighbour's path to a delayed register's SCD keeps 0 to 0.05 ns at
       the fast corner before the cell's hold time, and the ECO repairs
       hold in the flow's view only.
     - medium
     - None beyond the ECO's hold repair in the view with the test pins
       free, which times the scan data paths.
     - Sign-off slack check (hold in every mode and corner)
   * - Antennas on the nets that the ECO makes or routes again are
       reported and not repaired; the stage writes its database anyway.
     - medium
     - None.
     - Open; ECO antenna report and sign-off antenna check
   * - Antenna repair on global routes also puts diodes on clock nets,
       which shifts leaf slew and latency after the tree; and the case for
       no ratio margin rests on totals (1,170 nets on global routes, 1,076
       on detailed wires), not net by net.
     - low
     - None.
     - Open; sign-off antenna and clocks checks
   * - The ECO's slew repair had a 10% margin while the global routes
       understated routed slews by up to 20%.
     - medium
     - 20% (``fba343b``); then, as two ECO runs made the layout worse
       (wire-load values: setup -9.730 ns; placement estimates: -2.556 ns
       and 1,075 slew misses against 555 before), the ECO repairs no slew
       (``2dfd4f3``) and slew rests on the global-route stage's repair.
     - ECO runs in runs/routability.rst; sign-off electrical check
   * - Revision B gets its own clock buffers from its own measurements,
       and a buffer for one pin is made inside that pin's module, so that
       the flat netlist carries a hierarchical name.
     - low
     - None.
     - Revision B's equivalence check at sign-off
   * - The hand-off views must come from the ECO's database and the
       integration notes give the insertion delay after it.
     - low
     - The finish stage reads ``9_eco.odb``; the notes take the latency
       table from the final layout.
     - ``make views``; integration notes
   * - The flow's repair view cuts ``scan_en`` to every ``scan_out``,
       while its comment explains only ``scan_out[7]``.
     - low
     - None: the cut acts only in the flow's repair view, which no
       sign-off mode uses (case analysis holds ``scan_en`` there), and a
       change to the SDC would rebuild every stage from placement.
     - Open


Faults found after the layouts
------------------------------

Two faults of the RTL and one gap in the sign-off were found after both
revisions had been laid out. Each fix is in the RTL or the flow, and the
covering test fails on the RTL or flow before the fix.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - A report of line 2 whose line is made inactive after about 110 beats
       (``LINES`` = 1, then 5, or a ``LEAVE`` pass and a ``LINES`` write)
       and active again before its last beat sets line 2's complete flag
       (``STATUS`` = ``0000_0540``), and a report of line 0 then latches a
       set with it.
     - high
     - The ingress leaves its data state for the discard state in the first
       cycle in which the report's line is inactive. The reference model
       discards the rest of such a report too.
     - testbench run ``reports`` (its last part) and the model's tests. With
       the ingress before the fix the run reads ``STATUS`` = ``0000_0540``
       where ``0000_0500`` is expected.
   * - The asynchronous core reset reaches the commit queue's anchor and
       slot before its valid bit. The hazard unit samples the request at
       the edge that enters the commit cycle with the anchor cleared, the
       commit is granted after the fall and every bank writes slot 0's
       buffer to anchor 0. A correction on the bus to the columns can lose
       its slot the same way.
     - high
     - Only the valid bits of the engine's requests and of the correction
       bus take the asynchronous reset. Their fields (commit queue slot
       and anchor, read request anchor and no-read bit, fetch slot,
       correction kind, index, slot and probe) change only when their
       queue, job or bus moves.
     - ``make reset-commit`` (in CI), which holds the late valid bit across
       the edge. With the engine before the fix it reports anchor 0
       written with 16 of 16 new entries in every bank and a correction of
       slot 1 applied to slot 0.
   * - ``make signoff`` ran the chain check on the stitch stage's database
       and the shift simulation on its netlist, while every later stage
       edits the shift paths, and the sign-off equivalence holds
       ``scan_en`` at 0.
     - medium
     - ``make check-scan`` reads the final database and ``make
       scan-shift`` the finish stage's netlist, for each revision.
     - ``make signoff`` of each revision. Revision A's, at ``68ed2e2``
       (runs/signoff_mended.rst), traced the eight chains on the final
       database and passed the shift simulation of the finish stage's
       netlist (4,611 shift cycles). Revision B's has not run on a layout
       of the fixed RTL. ``make scan-shift-case`` and
       ``scan-shift-gate-case`` fail on their bad inputs, which edit the
       stitch stage's netlist.
