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

Neither revision is signed off. The figures in this section and its table
come from revision A's sign-off at `141792e` and revision B's at
`4d98b82`, unless a line names another run.

Revision A's latest sign-off is its first on the netlist of `ddd58a2`:
`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of `141792e`
(runs/signoff_cluster.rst). The command's verdict:

    SIGNOFF FAIL ptu-reva (not signed off): 24 passed; failed: antenna, clocks, rebuilt; open: slack, electrical, goals; not applicable: frozen, levels, faults, record

Routing (0 violations, 0 opens, 0 shorts), DRC, LVS, taps, port-register
spread (0.412 ns at slow), IR drop (0.886%), power and every own check
pass. Failed: one antenna net at an SRAM address pin (`ebuf[0]`'s
`addr0[6]`, ratio 18,615 against 14,598, after three antenna rounds), one
register clock pin at 695.5 ps of slew at typical (on a `clk_core` tree
net whose loads all lie 1.5 mm from its driver), and `rebuilt` (the views
committed then were those of `7d2d5a6`; they are committed from this
layout since). Open: setup -0.334 ns on 22 endpoints (the reads of
`ebuf[1]` into `u_engine/error_stage`, through 13 wire buffers over
1.7 mm), hold -0.063 ns on 4 to 5 endpoints (a capture clock 1.32 ns late
through the gated branch's long level-2 tree net), 266 slew pins at slow
(640 at `7d2d5a6`; worst `scan_out[6]`, whose last buffer stands 2 mm from
the pin) and 1 capacitance pin, and the two goals.

Revision B's latest sign-off is its second: `make signoff REVISION=B
SIGNOFF_FLAGS=--record` on a clean checkout of `4d98b82` (its views
committed from its layout drawn by the flow of `9f2dcdb`;
runs/signoff_revb_chains.rst). The command's verdict:

    SIGNOFF FAIL ptu-revb (not signed off): 27 passed; failed: placement; open: slack, electrical, goals; not applicable: levels, faults, record

The one failure is a stale pending row: the taps along the cuts now bring
every cell within 13.8 um of a tap, and the command fails a pending row
under which nothing fails; the row is removed since (`ede7741`), with no
sign-off run after it. Routing, DRC, LVS, antenna (0 nets), clocks
(port registers within 0.448 ns; clock-pin slew 127.0 ps), hold (+0.021
ns at fast), shift and capture (+0.004 ns), frozen, equivalence with
revision A's netlist, rebuilt views, IR drop (0.907%) and the own checks
(the pin comparison among them) pass. Open: setup -0.511 ns on 27 endpoints
(`bc_err_data[8]` into `u_ingress/report_dropped`; the reads of `ebuf[1]`
no longer fail), slew on 211 pins at slow, 10 at typical and none at fast
(344, 54, 13 before), 1 capacitance pin, and the two goals.

What this work changed (runs/routability.rst, from "Revision A: ECO at
the violations only" on; runs/runs.csv):

- the ECO takes up the nets round a violation only where it stands alone;
  in a cluster only the violations' own nets. Revision A's route of 11
  violations (10 in one cluster at bank 5's port) then routed clean in its
  ECO (0 after pass 30; taking up 208 nets there had stood at 176 after
  pass 13);
- the antenna stage gives back, after its incremental global route, the
  guides of every net that it does not change: that route had written
  `port_scan_en`'s guides again without the box that joined a moved pin,
  and the antenna route stopped (DRT-0218);
- the ECO thins chains of wire buffers on failing paths (the placement's
  repair puts one every 120 to 130 um; `ebuf[1]`'s read crosses 1.7 mm
  through 13 `buf_8` of 0.25 ns each) to one buffer in 500 um, the
  remaining net routed within the guides of the nets that it replaced. On
  revision A's ECO database it took the reads of `ebuf[1]` from -0.341 to
  +1.55 ns and more (trial, placement estimates on the changed nets);
  revision B's ECO ran with it (above). Revision A's ECO with it had routed
  to the end of its route when this work was landed: setup +0.054 ns,
  TNS 0, hold +0.056 ns on its extraction, 5 route violations left in bank
  5's port spot, antenna stage running;
- a port register may take a later clock in the ECO where its late arrival
  stays within 0.45 ns of the mean (trial on revision B's ECO database:
  `u_ingress/report_dropped` -0.512 to -0.37 ns); not yet in a layout;
- revision B's detailed route ended with 0 violations after 30 passes
  (2 h 21 min), which covers the review cases R5 and R6 for revision B.

Earlier history (the routability attempts, the netlist changes, the ECO
and antenna rules and every sign-off before) is in runs/routability.rst,
runs/synthesis.rst and the runs/signoff_*.rst records; runs/runs.csv has
one line a run.

No plan has routed at 42%. The 42% outline was tried with five floorplans
(126,201 to 216,301 global-route overflow). Under the statement of work's
rule the flow therefore draws revision A at a closure outline of 24%
(`UTILIZATION`, default 0.24; core 4,701.20 x 1,175.04 um, die 4,706.72 x
1,180.48 um) with the same macro order and pin order.

RTL freeze was declared at `38c30b4` and is declared afresh at the commit
that carries this paragraph. Since `38c30b4` the SRAM wrapper gained its
scan-shift gating (30 cells, 188 um2), and now the MAC lanes' product signs
are parameters of their `ptu_product_sum` copies instead of tied ports, so
that synthesis folds them (the bench, mutants and coverage pass again).
Synthesis now gives 63,386 cells and 641,569 um2 of cells (63,331 and
642,859 um2 before); the closure outline at 24% is then drawn with a core
of 4,696.60 x 1,175.04 um and a die of 4,702.12 x 1,180.48 um (4.6 um
narrower). Both revisions are drawn from this netlist (revision A's
scan-inserted netlist has the recorded hash), and the figures in the table
below come from revision A's sign-off of `141792e` and revision B's
sign-off of `4d98b82`. The outline of the freeze
(core 4,183.70 x 1,044.48 um, die 4,189.22 x 1,049.92 um, 4,398,346 um2) is
drawn by `UTILIZATION=0.42`.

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
| full scan | eight chains | 7 x 1,536 or 1,537 `clk_core` flops, 332 `clk_ring` flops; shift simulation passes every chain | `make check-scan scan-shift` in the sign-off of `141792e` | met | check-scan and scan-shift pass on its final layout (own checks of its sign-off at `4d98b82`) |
| stream | 1,024 cycles without a gap | 1024 | testbench run workload | met | same netlist |
| first pair after the strobe | 10 cycles at most | 8 in every stream of every run | testbench | met | same netlist |
| anchor update | 16 cycles at one lane | 32 at worst between two commits of a pass (one commit held a frame by the hazard rule), 16 otherwise; fill 77 cycles apart | testbench run workload (`make bench`) | pending (see below) | same netlist (32), `4d98b82` |
| cells | about 38,000 (estimate) | 63,331 synthesized at one lane (ABC speed mapping), 63,386 with the product signs as parameters (`3f000f3`; the command counts 63,376); 80,301 placed in the final layout (`141792e`) | runs/routability.rst, runs/signoff_cluster.rst | off the estimate, reported | 77,903 placed in its final layout, `4d98b82` |

`LANES` is 1: the first synthesis at two lanes gave 119,111 cells and a lane
costs about 9,800, so one lane comes nearest the estimate of 38,000. No lane
count reaches it. The bank ports and slices come out several times their
planned sizes (runs/synthesis.rst).

The limit `bench_anchor_update_cycles` (max 16) is measured as the worst
interval between the commits of successive anchors, with the pass's fill
reported apart (`bench_pass_fill_cycles`, 77 cycles). It reads 32, because
the hazard rule holds one commit of the workload a frame where a stream
reads its anchor, and every other interval is 16.

Revision B (11 rows cut at the south edge) is drawn from revision A's
scan-inserted netlist, whose hash is recorded
(`flow/revision_a_scan.sha256`, now that of `ddd58a2`; revision B's build
stops on any other), keeps its chains, and has its own sign-off
configuration (`signoff/ptu_revb.toml`, with a `[frozen]` table and
equivalence against that netlist); its `make signoff` also runs the pin
comparison. In every route of both revisions the violations gather where
the middle region meets channels 2 and 4, at the macro corners where the
port-0 pins turn into the faces. Revision B's scan stage cuts the rows and
takes the taps out there. On the new netlist, with the cut at the four
east corners (now also 20 um along the face under the macro), 22 of the
777 violations after pass 10 lay at those corners and 434 at the four
corners across the same channels (B4 235, B6 75, B7 69, B2 55); the cut
is now made at all eight (50 rows, 184 taps): global route 666 overflow
(749 with four), WNS -0.237 ns, TNS -1.807 ns, hold +0.023 ns, and the
detailed route of `a1257aa` ended with 0 violations after pass 22. The
cut left 9 cells beside it too far from a tap; the scan stage now puts
taps along the cuts within their rows (`d859c1a`, `0c698ad`), and the
layout drawn with them (`6ccdbeb` to its route, `9f2dcdb` from its ECO)
routed with 0 violations after 30 passes and has every cell within 13.8 um
of a tap.

The views of revision B (LEF abstract, Liberty at three corners, pin
order) are committed under views/revision_b/ from that layout (`4d98b82`,
generated by `make views`) and were held to their rebuilt copies in its
sign-off (`rebuilt` passed).

The views of revision A (LEF abstract, Liberty at three corners, pin order)
are committed under views/revision_a/, generated by `make views` from the
layout of `141792e` after its sign-off, whose `rebuilt` check had compared
the rebuilt views with those of `7d2d5a6` and failed. They describe that
layout; the flow at the head of this repository draws a later one (its ECO
changed), and its sign-off compares them with its own rebuilt views, so
they are committed again (`make views-commit`) from the layout that is
signed off. GDS, netlist, SPEF and the
SDC of each mode are built by `make views` and not committed.

Next work, in order:

1. Revision A's layout with the ECO of the head (the chains thinned, port
   registers' clocks): the ECO with the chains thinned (`b6b0e51`, a
   separate build cache) met timing on its extraction but left 5 route
   violations in bank 5's port spot, where channel 4 crosses the middle
   region; that spot is to be mended where its wiring is made (its own
   nets on met1 and met2), then the ECO of the head, antenna, finish,
   `make views-commit` and `make signoff` from a clean checkout.
2. The long `clk_core` tree nets, at the tree stage: the gated branch's
   level-2 nets (one `clkbuf_16` over 2.1 to 2.5 mm and up to 526 fF,
   0.70 ns slew at slow) make the hold misses (a capture clock 1.32 ns
   late) and slew misses, and a level-5 net whose loads all lie 1.5 mm
   from its driver made the clock-pin slew fail; the ECO's clock step
   leaves a net whose register pins lie in one square of 150 um, whatever
   the driver's distance.
3. The `scan_out` ports: the stitch places each chain's output buffer at
   its last flop, not at the pin (`scan_out[6]`'s last buffer stands 2 mm
   from it, 2.116 ns of slew); a buffer at the pin, without breaking the
   chains.
4. The antenna net at `ebuf[0]`'s `addr0[6]` (met3 side area), which three
   rounds with diodes at the pin left at 18,615 against 14,598.
5. Revision B: its setup misses at the `bc_err_data` inputs (the ECO's
   port-register clock step of `9079a6c` is not yet in its layout) and
   its slew misses, and a sign-off without the stale tap row.
6. The update-rate figure (32 against 16; the hazard rule holds one commit
   a frame), and release 1.0 (`signoff run --release` needs no open row).

Closed so far: the specification, interface and integration notes (doc/),
the design review with every fault and its cover (R5 and R6 of revision B
now by its detailed route), the two Murphi models (`make model`), the
bit-exact reference model (model/), the RTL, the self-checking testbench
(nine runs pass; mutants 100% and 95% in control logic; coverage 100% of
lines and 99.8% of branches, in CI), gate-level simulation, equivalence,
crossings, power and IR drop, the four-state run, constraints for `func`,
`shift` and `capture`, routing, DRC and LVS of both revisions' latest
layouts, port-register spread, and every flow stage through the hand-off
views of both revisions. Open: setup, hold, clock-pin slew, antenna and
electrical on revision A's latest layout, setup and electrical on revision
B's; the outline and
update-rate goals; the release.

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
| `make check-scan scan-shift scan-shift-case scan-shift-gate-case` | chain check and gate-level shift simulation of every chain with every SRAM port held idle, and the simulation's two bad inputs |
| `make check-clock check-clock-case` | latency, skew and port-register spread at each corner in each mode, and its bad input |
| `make signoff` | every stage from synthesis, the views, `signoff run` in every mode and corner, and the own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv; `REVISION=B` runs revision B's configuration) |
| `make drop-map` | static IR-drop picture from the sign-off run's voltage files |
