# chirripo-ptu

`ptu` is the precoder tracking unit of a four-port G.fast distribution-point
vectoring chip. It holds the 4x4 downstream precoder for the 256 anchor tones
of the 2,048-tone 106 MHz profile in eight coefficient banks, streams
interpolated coefficients for all 2,048 tones to the precoder datapath once a
symbol over a 1,024-bit port, and updates the anchors from the backchannel's
error reports with an LMS step after each sync symbol, or with a
Sherman-Morrison correction when a line leaves. It is one flat sky130hd block
with ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros, clocked at 83.3 MHz
(12.0 ns) at the slow corner, and is delivered in two outlines (revision A
and revision B) from one scan-inserted netlist.

![routed layout of revision A](runs/signoff_pass_layout.png)

Revision A after the first `make signoff` (one lane): eight coefficient banks
and two error buffers in two rows, the slices in the north strip, the bank
ports in the middle region, the engine in the channels beside column 2, and
the ring, bridge and registers in the west column. The layout does not route.

## Status

The design is not signed off, and revision A does not yet route. The last
full `make signoff` was run on a clean checkout of commit `fcef335`
(runs/signoff_pass.rst), and the figures in the table below come from it
unless a row names another run. The command's verdict then:

    SIGNOFF FAIL ptu-reva (not signed off): 21 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, record; open: goals; not applicable: frozen, rebuilt, levels, faults

Since that run the netlist, floorplan and clock tree have changed, and each
change was judged at global route (runs/routability.rst; each row of
runs/runs.csv names the commit whose scripts made it, `a35e47b` to
`9002872`, marked dirty where the trial's script change was not kept or not
yet committed):

- Synthesis uses ABC's speed script without the adder map: 63,331 cells and
  642,859 um2 against 91,992 cells and 640,278 um2. Overflow on the old
  floorplan fell from 254,708 to 194,731.
- The engine stands in one channel west of column 2, and the stream
  sequencers, bank ports and slices keep to the strips. At 42% (the freeze
  outline, 42.17% with the present netlist) the strips place at 68%, and
  the middle region cannot be legalized after the clock tree's repair. The
  stitched database routes globally with 126,201 overflow.
- Closure trials with the same macro order, regions and pins at 34% and 30%
  leave 91,837 and 60,383 overflow. At 30% the layers are used at 39% to 64%
  on average, so the overflow is local: about 800 nets cross the macro rows
  upright, and the bank ports' lengthwise wiring fills the middle region.
  No outline has reached detailed routing.
- The clock tree is balanced by measured latency (158 groups within
  6.43 to 6.99 ns at slow on the 34% trial), each SRAM clock pin has a
  buffer of its own, every port has a buffer at its pin, and hold is
  repaired at the slow, typical and fast corners (479 hold buffers against
  1,114). None of this has been signed off on a routed layout.
- The SRAM ports are held idle during scan shift, and the shift simulation
  checks every macro's `csb0`, `csb1` and `web0` at each shift edge.

RTL freeze was declared at `38c30b4`. Since then the SRAM wrapper gained its
scan-shift gating (30 cells, 188 um2). The outline of the freeze is kept
(core 4,183.70 x 1,044.48 um, die 4,189.22 x 1,049.92 um, 4,398,346 um2),
because the rule lets it shrink with the netlist but never grow.

| target | specification | measured | run | state |
| --- | --- | --- | --- | --- |
| core clock, slow corner with OCV | 12.0 ns | setup -8.107 ns in `func` (1,104 of 25,005 endpoints) on the failed route; -1.457 ns after the clock tree | runs/signoff_pass.rst | open: misses |
| hold, fast corner | no violation | -0.152 ns at fast, -0.406 ns at slow, at SRAM pins and scan links (SRAM views typical only) | runs/signoff_pass.rst | open: misses |
| ring clock, scan shift | 25 MHz, 20 MHz | ring paths meet; `shift` and `capture` setup -1.924 ns at a clock-gate enable | runs/signoff_pass.rst | open: misses |
| port budgets | 5.4 / 6.0 / 4.8 / 16 ns | budgets read by the sdc check; port registers 0.943 ns from the mean at slow (sign-off) and -0.656 to +0.511 ns (`make check-clock`) against 0.5 ns; typical and fast inside | runs/signoff_pass.rst | open: misses at slow |
| outline | 4:1 at 42% | core 4,183.70 x 1,044.48 um; 42.17% synthesized with the present netlist; strips placed at 68% | runs/routability.rst | open: does not route; revision B not built |
| pins by edge | north, south, west; none east | held by the CI floorplan check | CI | met |
| layers | met1 to met4 signals, met5 straps | no signal wire on met5; 254,708 global-route overflow, 1,580,030 detailed-route violations, 348,088 shorts, 270,804 DRC violations | runs/signoff_pass.rst | open: does not route |
| static IR drop | 3% a rail, SRAMs at 6 mW | 0.86% (15.5 mV) at 165.9 mW, fed at the met5 strap ends | runs/signoff_pass.rst | met on the failed route (estimate: SRAM power) |
| full scan | eight chains | 7 x 1,536 or 1,537 `clk_core` flops, 332 `clk_ring` flops; shift simulation passes every chain | `make check-scan scan-shift` | met |
| stream | 1,024 cycles without a gap | 1024 | testbench run workload | met |
| first pair after the strobe | 10 cycles at most | 8 in every stream of every run | testbench | met |
| anchor update | 16 cycles at one lane | 32 at worst between two commits of a pass (one commit held a frame by the hazard rule), 16 otherwise; fill 77 cycles apart | testbench run workload (`make bench`) | pending (see below) |
| cells | about 38,000 (estimate) | 63,331 at one lane (ABC speed mapping) | runs/routability.rst | off the estimate, reported |

`LANES` is 1: the first synthesis at two lanes gave 119,111 cells and a lane
costs about 9,800, so one lane comes nearest the estimate of 38,000. No lane
count reaches it. The bank ports and slices come out several times their
planned sizes (runs/synthesis.rst).

The limit `bench_anchor_update_cycles` (max 16) is measured as the worst
interval between the commits of successive anchors, with the pass's fill
reported apart (`bench_pass_fill_cycles`, 77 cycles). It reads 32, because
the hazard rule holds one commit of the workload a frame where a stream
reads its anchor, and every other interval is 16.

The SDC sets no slew limit on clock paths (`set_max_transition
-clock_path`), so the own clock-path slew script that such a limit calls for
does not apply. The sign-off clocks check reads clock-pin slew at the typical
corner (34 pins over 150 ps).

The next work is still routability (runs/routability.rst). Even at 30%,
with the layers used at 39% to 65% on average, global routing leaves 60,000
to 71,000 overflow, and about 800 nets are routed over the macro rows with
one or two wires in each gcell. Moving the stream sequencers beside their
slices, fencing every unit to its column or turning the south row so that
three bank ports face the south strip did not help, and the
scan links are not the cause (16 of 11,077 links cross a macro row). The
nets over the macros are mostly nets of one strip that the router moves
out of it, and that overflow follows whichever strip is made thinner: the
strips together lack lengthwise tracks while the channels have room. The
route guides put about 250 lengthwise wires through the middle of each bank
port, against about 100 that its data need. The next steps are bit-sliced
placement of each bank port between its `dout0` and `din0` pins, and moving
the logic that need not face an SRAM pin row (the bank ports' subtract and
operand select, the slices' accumulators) into the channels, which splits
those units in the RTL. `make pin-compare` holds the two revisions' pins and
straps at the grid stage and passes. Then come the
burn-down of the sign-off classes, the update-rate figure (32 cycles with a
held commit), the ECO stage, revision B and the release.

Closed so far: the specification, interface and integration notes (doc/),
the design review with every fault and its cover, the two Murphi models
(`make model`), the bit-exact reference model (model/), the RTL, the
self-checking testbench (nine runs pass, one of them writing the step size
and probe elements during a pass; mutants 30 of 30 and 19 of 20 in control
logic; coverage 100% of lines and 99.8% of branches, in CI), gate-level
simulation, equivalence, crossings, power and IR drop on the final netlist,
the four-state run, constraints for `func`, `shift` and `capture`, and every
flow stage through the hand-off views. Open: routing and everything that
rests on it (DRC, LVS, antennas, timing, electrical), the clock tree's
spread at slow (rebuilt, not yet measured on a routed layout), the scripted
ECO stage, revision B.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, KLayout (with `$PYTHON_EXE` for the
flow's layer-map script), Verilator, Icarus Verilog, Python 3 with pytest,
the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and
the Debian package rumur for `make model`.

## Test command

    signoff run signoff/ptu.toml --only lock,design,bench

`.ci/run` runs the reference model's tests, that command with mutants and
coverage (`make ci-bench`), and the flow through global placement with its checks and
`signoff run --early` (`make ci-flow`).

## Layout

| folder | content |
| --- | --- |
| rtl/ | SystemVerilog, one module per file, top `ptu` |
| tb/, tests/ | testbench and its generated inputs (tests/gen_cases.py) |
| model/ | bit-exact reference model and its tests |
| murphi/ | the two Murphi models (`make model`) |
| constraints/ | SDC by clock and interface, one top file per mode |
| flow/ | ORFS synthesis settings and the own Tcl stages |
| signoff/ | sign-off configuration, locked limits, pending rows |
| doc/ | specification, interface, integration notes, design review |
| runs/ | table of runs and a record of each run that decided something |

Every result lands under `build/`.

| target | result |
| --- | --- |
| `make bench` | sign-off bench (lock, design, bench) |
| `make ci-bench` | the same with mutants and coverage |
| `make bench-lanes` | the testbench at two and three lanes |
| `make fourstate` | Icarus four-state run: no control output unknown after reset |
| `make model` | Murphi models (outside CI, about five minutes) |
| `make synth floorplan grid scan place` | the flow stages through placement, each saving a database (`UTILIZATION=0.30 VARIANT=name` draws a closure outline; `THREADS` sets the threads of the parallel stages, 8 by default) |
| `make stitch cts groute route finish` | scan chains, clock tree, global and detailed routing, fill and the final database |
| `make gds views` | GDS from KLayout; LEF abstract, Liberty at each corner, netlist, SPEF, SDC and pin order |
| `make ci-flow` | the flow through placement with its checks and the early sign-off |
| `make check-cases` | each own flow check on its bad input |
| `make check-scan scan-shift scan-shift-case scan-shift-gate-case` | chain check and gate-level shift simulation of every chain with every SRAM port held idle, and the simulation's two bad inputs |
| `make check-clock check-clock-case` | latency, skew and port-register spread at each corner in each mode, and its bad input |
| `make signoff` | every stage from synthesis, the views, `signoff run` in every mode and corner, and the own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make drop-map` | static IR-drop picture from the sign-off run's voltage files |
