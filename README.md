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

![final layout of revision A at the 24% closure outline](runs/signoff_cluster_layout.png)

Revision A at the closure outline (one lane): eight coefficient banks and
two error buffers in two rows, the slices in the north strip, the bank ports
in the west column and in the channels beside columns 2 and 4 with the
engine, and the ring, bridge and registers in the west column. The picture
shows the cells and signal wiring of the final layout of `141792e`.

## Status

Neither revision is signed off. The RTL was changed at `de130c6` to mend
two faults: a report whose line goes inactive during its data beats now
completes nothing and counts no drop, and the fields of the engine's
requests and of the correction bus no longer take the asynchronous core
reset, so that a commit granted after the fall of a core reset writes its
own anchor from its own slot or nothing. The testbench's `reports` run and
`make reset-commit` fail on the RTL before the mend and pass on it. Both
revisions are being drawn again from the new netlist, and neither layout
of it has reached its sign-off, so the sign-off figures below are those of
the previous netlist (`ddd58a2`).

Layout of the mended netlist, by make from synthesis with the flow
scripts unchanged (runs/routability.rst, "Mended netlist: both revisions
drawn again"; runs/runs.csv):

| stage | revision A | revision B |
| --- | --- | --- |
| synthesis | 63,062 cells, 640,800 um2 of cells (`de130c6`) | the same netlist, scan-inserted by revision A |
| global route | 665 overflow, WNS -0.230 ns, TNS -1.204 ns, hold -0.013 ns | 724 overflow, WNS -0.223 ns, TNS -1.652 ns, hold +0.030 ns |
| detailed route | 1 violation after the search (2 h 2 min at 12 threads), a met1 short in bank 5's port spot | 114 violations after pass 22 when this was written, most at bank 5's port and channel 2 |
| ECO | 22 wire-buffer chains thinned (173 buffers); its route left 1 violation (met1 short of a signal net to VSS in the same spot); on its extraction setup -0.181 ns (TNS -5.444 ns), hold +0.051 ns, 165 slew pins, 2 capacitance pins, 206 nets over their antenna ratio | not run |
| antenna | round 1: 14 nets over their ratio, round 2: 2, each route 1 violation; after round 2, on its extraction, setup -0.214 ns, hold -0.062 ns, 296 slew pins, 2 capacitance pins; round 3 running when this was written | not run |
| finish, views, sign-off | not run | not run |

The latest sign-offs are those of the previous netlist: revision A at
`141792e` (runs/signoff_cluster.rst) and revision B at `4d98b82`
(runs/signoff_revb_chains.rst), with these verdicts:

    SIGNOFF FAIL ptu-reva (not signed off): 24 passed; failed: antenna, clocks, rebuilt; open: slack, electrical, goals; not applicable: frozen, levels, faults, record
    SIGNOFF FAIL ptu-revb (not signed off): 27 passed; failed: placement; open: slack, electrical, goals; not applicable: levels, faults, record

Revision B's one failure was a stale pending row for taps, removed since.
Both ran the chain check and the shift simulation on the stitch stage's
database and netlist, so the chains of those final layouts were not
checked. `make signoff` now runs `check-scan` on the final database and
`scan-shift` on the finish stage's netlist of each revision. The pending
rows in signoff/pending give those sign-offs' figures.

The table gives the specification's targets against those sign-offs.

| target | specification | revision A, measured | run | state | revision B |
| --- | --- | --- | --- | --- | --- |
| core clock, slow corner with OCV | 12.0 ns | setup -0.334 ns on 22 of 25,005 endpoints in `func` (the reads of `ebuf[1]` into `u_engine/error_stage`); +2.240 ns typical, +3.283 ns fast | `141792e`, runs/signoff_cluster.rst | open: misses | setup -0.511 ns on 27 of 25,005 endpoints in `func` (`bc_err_data[8]` into `u_ingress/report_dropped`), `4d98b82` |
| hold, every corner | no violation | -0.063 ns (slow, typical), -0.023 ns (fast) on 4 to 5 endpoints: `bank[2].u_bank_port/burst_second` into a scan input behind the gated branch's long tree net | `141792e` | open: misses | worst +0.021 ns (fast), `4d98b82` |
| ring clock, scan shift | 25 MHz, 20 MHz | `shift` and `capture`: setup +0.489 ns; hold the same misses as `func` | `141792e` | open: misses (hold) | `shift` and `capture`: setup +0.004 ns; hold met, `4d98b82` |
| port budgets | 5.4 / 6.0 / 4.8 / 16 ns | port registers within 0.412 ns of the mean arrival at slow (1,198 of `clk_core`; `clk_ring` 0.032 ns of 290) | `141792e` | met | port registers within 0.448 ns of the mean (1,198 of `clk_core`; `clk_ring` 0.019 ns of 290), `4d98b82` |
| clock-pin slew | 150 ps at typical | 695.5 ps at `bank[0].u_bank_port/sram_din0[23]/CLK` (1 of 11,085 pins; a tree net whose loads lie 1.5 mm from its driver) | `141792e` | open: fails | at most 127.0 ps, `4d98b82` |
| slew, capacitance | Liberty and 0.75 ns | slew over on 266 pins at slow, 15 at typical, 1 at fast (worst `scan_out[6]` 2.116 ns), capacitance over on 1 pin at slow | `141792e` | open: misses | slew over on 211 pins at slow, 10 at typical, 0 at fast (worst 1.82 ns), capacitance over on 1, `4d98b82` |
| outline | 4:1 at 42% | no 42% plan routed globally; closure outline 24%, die 5,550,759 um2 (4,702.12 x 1,180.48 um) against 4,398,346 | runs/routability.rst, `141792e` | open: misses (statement of work's fallback) | 11 rows cut; die 5,410,071 um2; rows cut at the eight mouth corners with taps along the cuts; every cell within 13.8 um of a tap, `4d98b82` |
| pins by edge | north, south, west; none east | held by the CI floorplan check; `make pin-compare` passes (1,153 pins each) and fails on each of its three bad inputs | CI, runs/routability.rst | met | same pins, south edge 29.920 um north; `make pin-compare` passes in its sign-off (`4d98b82`) |
| layers | met1 to met4 signals, met5 straps | 0 routing violations; DRC 0; LVS 0 opens, 0 shorts; 1 net over its antenna ratio (`ebuf[0]`'s `addr0[6]`) | `141792e` | open: antenna fails | 0 routing violations; DRC 0; LVS 0 opens and shorts; 0 antenna nets, `4d98b82` |
| static IR drop | 3% a rail, SRAMs at 6 mW | 0.878% VDD, 0.886% VSS (15.9 mV) at 169.0 mW, fed at the met5 strap ends | `141792e` | met (estimate: SRAM power) | 0.856% VDD, 0.907% VSS (16.3 mV) at 169.5 mW, from its own strap ends, `4d98b82` |
| full scan | eight chains | 7 x 1,536 or 1,537 `clk_core` flops, 332 `clk_ring` flops; chain check and shift simulation pass on the stitch stage's database and netlist; the chains of the final layout were not checked | `make check-scan scan-shift` in the sign-off of `141792e` (then on the stitch stage) | open: final layout not checked | the same on the stitch stage of its layout, `4d98b82`; final layout not checked |
| stream | 1,024 cycles without a gap | 1024 | testbench run workload | met | same netlist |
| first pair after the strobe | 10 cycles at most | 8 in every stream of every run | testbench | met | same netlist |
| anchor update | 16 cycles at one lane | 32 at worst between two commits of a pass (one commit held a frame by the hazard rule), 16 otherwise; fill 77 cycles apart | testbench run workload (`make bench`) | pending (see below) | same netlist (32), `4d98b82` |
| cells | about 38,000 (estimate) | 63,062 synthesized at one lane from the mended RTL (`de130c6`; 63,386 before); 80,301 placed in the final layout of the previous netlist (`141792e`) | runs/routability.rst, runs/signoff_cluster.rst | off the estimate, reported | 77,903 placed in its final layout, `4d98b82` |

`LANES` is 1: the first synthesis at two lanes gave 119,111 cells and a lane
costs about 9,800, so one lane comes nearest the estimate of 38,000. No lane
count reaches it. The bank ports and slices come out several times their
planned sizes (runs/synthesis.rst).

The limit `bench_anchor_update_cycles` (max 16) is measured as the worst
interval between the commits of successive anchors, with the pass's fill
reported apart (`bench_pass_fill_cycles`, 77 cycles). It reads 32, because
the hazard rule holds one commit of the workload a frame where a stream
reads its anchor, and every other interval is 16.

No plan has routed at 42%. The 42% outline was tried with five floorplans
(126,201 to 216,301 global-route overflow). Under the statement of work's
rule the flow therefore draws revision A at a closure outline of 24%
(`UTILIZATION`, default 0.24) with the same macro order and pin order. The
outline of the RTL freeze (core 4,183.70 x 1,044.48 um, die 4,189.22 x
1,049.92 um, 4,398,346 um2) is drawn by `UTILIZATION=0.42`.

RTL freeze was declared at `38c30b4` and is declared afresh at `de130c6`,
whose synthesis gives 63,062 cells and 640,800 um2 of cells (the bench,
`make reset-commit`, mutants and coverage pass). The closure outline is
then a core of 4,693.84 x 1,175.04 um and a die of 4,699.36 x 1,180.48 um.

Revision B (11 rows cut at the south edge) is drawn from revision A's
scan-inserted netlist, whose hash is recorded in
`flow/revision_a_scan.sha256` (that of `de130c6`; revision B's build stops
on any other), keeps its chains, and has its own sign-off configuration
(`signoff/ptu_revb.toml`, with a `[frozen]` table and equivalence against
that netlist); its `make signoff` also runs the pin comparison. Its scan
stage cuts the rows and the taps at the eight corners where the middle
region meets channels 2 and 4, where every route of both revisions
gathered its violations, and puts taps along the cuts within their rows.

The views committed under views/ (LEF abstract, Liberty at three corners,
pin order) are those of the previous netlist's layouts (`141792e` and
`4d98b82`, generated by `make views`). They are committed again (`make
views-commit`) from each layout of the mended netlist before its
sign-off, whose `rebuilt` check compares them with its own rebuilt views.
GDS, netlist, SPEF and the SDC of each mode are built by `make views` and
not committed.

Next work, in order:

1. Both revisions' layouts of the mended netlist through ECO, antenna,
   finish and views, `make views-commit`, and `make signoff` of each from a
   clean checkout, with the scan checks on the final layouts; the pending
   rows then keyed to the items that fail, with their figures.
2. Bank 5's port spot, where channel 4 crosses the middle region: the
   routes and the ECO routes of revision A leave their last violations
   among its own nets on met1 and met2.
3. The long `clk_core` tree nets at the tree stage (hold misses, clock-pin
   slew and slew misses on the previous netlist's layouts), the
   `scan_out` buffers at their pins, and the antenna net at `ebuf[0]`'s
   `addr0[6]`.
4. The update-rate figure (32 against 16; the hazard rule holds one commit
   a frame), and release 1.0 (`signoff run --release` needs no open row).

Closed so far: the specification, interface and integration notes (doc/),
the design review with every fault and its cover, the two Murphi models
(`make model`), the bit-exact reference model (model/), the RTL, the
self-checking testbench (nine runs pass; mutants 30 of 30 and 19 of 20 in
control logic; coverage 100% of lines and 99.8% of branches, in CI), the
core-reset testbench (`make reset-commit`, in CI), the four-state run,
constraints for `func`, `shift` and `capture`, and every flow stage through
the hand-off views on the previous netlist. Open: every layout check of
the mended netlist, and on the previous netlist's layouts setup, hold,
clock-pin slew, antenna and electrical (revision A), setup and electrical
(revision B); the outline and update-rate goals; the release.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, KLayout (with `$PYTHON_EXE` for the
flow's layer-map script), Verilator, Icarus Verilog, Python 3 with pytest,
the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and
the Debian package rumur for `make model`.

## Test command

    signoff run signoff/ptu.toml --only lock,design,bench

`.ci/run` runs the reference model's tests, the core-reset testbench and that
command with mutants and coverage (`make ci-bench`), and the flow through
global placement with its checks and `signoff run --early` (`make ci-flow`).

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
| views/ | generated hand-off views held in the repository (LEF abstract, Liberty at three corners, pin order), written by `make views-commit` |

Every result lands under `build/`.

| target | result |
| --- | --- |
| `make bench` | sign-off bench (lock, design, bench) |
| `make ci-bench` | the same with mutants and coverage, after `make reset-commit` |
| `make reset-commit` | Icarus run of a core reset that meets a waiting commit or a correction in flight, with the valid bit that the reset reaches last held across the edge |
| `make bench-lanes` | the testbench at two and three lanes |
| `make fourstate` | Icarus four-state run: no control output unknown after reset |
| `make model` | Murphi models (outside CI, about five minutes) |
| `make synth floorplan grid scan place` | the flow stages through placement, each saving a database (`UTILIZATION=0.42 VARIANT=name` draws another outline; each stage runs at a fixed thread count, so that it repeats exactly) |
| `make stitch cts groute route eco antenna finish` | scan chains, clock tree, global routing with tie cells, slew repair and antenna repair, detailed routing, the clock and timing ECO on extracted parasitics, the antenna ECO, fill and the final database |
| `make gds views` | GDS from KLayout; LEF abstract, Liberty at each corner, netlist, SPEF, SDC of each mode and pin order |
| `make views-commit` | copies the abstract, the Liberty views and the pin order into views/ (`REVISION=B` into views/revision_b/) |
| `make ci-flow` | the flow through placement with its checks and the early sign-off |
| `make check-feeds check-feeds-case` | the sign-off configuration's supply feed points against the grid stage's, and its bad input |
| `make check-cases` | each own flow check on its bad input |
| `make check-scan scan-shift scan-shift-case scan-shift-gate-case` | chain check of the final database and gate-level shift simulation of the final netlist, every chain with every SRAM port held idle (`check-scan-stitch` and `scan-shift-stitch` on the stitch stage), and the simulation's two bad inputs (on the stitch netlist) |
| `make check-clock check-clock-case` | latency, skew and port-register spread at each corner in each mode, and its bad input |
| `make signoff` | every stage from synthesis, the views, `signoff run` in every mode and corner, and the own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv; `REVISION=B` runs revision B's configuration) |
| `make drop-map` | static IR-drop picture from the sign-off run's voltage files |
