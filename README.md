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

![final layout of revision A at the 24% closure outline](runs/signoff_mended_layout.png)

Revision A at the closure outline (one lane): eight coefficient banks and
two error buffers in two rows, the slices in the north strip, the bank ports
in the west column and in the channels beside columns 2 and 4 with the
engine, and the ring, bridge and registers in the west column. The picture
shows the cells and signal wiring of the final layout whose sign-off ran
at `68ed2e2`.

## Status

Neither revision is signed off. Revision A's figures below come from
`make signoff` on a clean checkout of `68ed2e2` (runs/signoff_mended.rst),
on its layout of the netlist of `de130c6` (63,062 cells), drawn with the
flow scripts of that commit. The global-route stage (`8a252c7`) and the
ECO and antenna stages (`547b605`) have changed since, and the ECO stage
changes again at this commit (a buffer beside each SRAM output within 90%
of its capacitance limit; the clock buffers of the port-register and
setup-skew steps one to each square of 50 um, and each new net routed
within the guides of the net it leaves), so at this commit `make signoff`
draws revision A again from synthesis. On revision A's route, this ECO
ends with setup -0.048 ns, hold +0.056 ns, no clock pin over 135 ps and
1 capacitance pin on its own extraction (runs/routability.rst, ECO stage
of `f9a288e`); its antenna, finish and views stages and its sign-off have
not run. That layout has been
drawn to the end and signed off by `make signoff` on a clean checkout of
`3e54c45`; only the lines of that run's report for items that the rows of
`68ed2e2` did not cover are known here: capacitance at the SRAM output
`bank[4].u_bank_sram/u_macro/dout1[19]` (30.94 fF at typical, 27.81 fF at
fast, against 27.56), clock-pin slew 317.14 ps at typical on 6 pins in bank
5's port, and the record's `excepted_endpoints` (23,016 against the
recorded 22,992). Those items have rows of their own with that run's
figures; revision A's other rows, and the figures of the table below, are
still those of `68ed2e2`, and runs/signoff.csv still holds `68ed2e2`'s
figures, until `make signoff SIGNOFF_FLAGS=--record` has run on the new
layout here. Revision B's figures come from `make signoff
REVISION=B` on a clean checkout of `f8d7ce2`, on its layout of the same
netlist drawn with the flow of this commit (runs/signoff_revb_mended.rst).

    SIGNOFF FAIL ptu-reva (not signed off): 23 passed; failed: routing, antenna, lvs, clocks; open: slack, electrical, goals; not applicable: frozen, levels, faults, record
    SIGNOFF FAIL ptu-revb (not signed off): 26 passed; failed: antenna, clocks; open: slack, electrical, goals; not applicable: levels, faults, record

Every miss of each revision stands in signoff/pending, a row for each
failing item of the command with its figure (`ptu:` from revision A's run
of `68ed2e2`, `ptu-reva:` from the report of `3e54c45`'s run, `ptu-revb:`
from revision B's), and a row for the failing own check
(`check-clock`, both revisions).

Revision B, in short (details in runs/signoff_revb_mended.rst): routing,
LVS and DRC pass, check-scan and scan-shift pass on its final layout,
pin-compare passes; antenna fails on 3 nets; clocks fail (port registers
within 0.727 ns of the mean at slow, clock-pin slew 208.8 ps at typical on
17 pins); setup -0.134 ns at slow on 10 endpoints; hold -0.325 / -0.297 /
-0.140 ns (slow, typical, fast) inside bank 6's port, after the antenna
stage's diodes on the gated branch's clock nets; slew over on 427 / 48 /
13 pins; capacitance over on 4 pins at slow (worst `wire7047/X` 93.13 fF
against 81.49) and on 1 at typical (`dout0[4]` of bank 3's SRAM, 28.72 fF
against 27.56); goals as revision A.

| target | specification | revision A, measured (`68ed2e2`) | state | revision B, measured (`f8d7ce2`) |
| --- | --- | --- | --- | --- |
| core clock, slow corner with OCV | 12.0 ns | setup +0.035 ns in `func` (`bc_err_data[9]` into `u_ingress/complete_flags[3]`); +2.470 ns typical, +3.434 ns fast | met | setup -0.134 ns at slow on 10 endpoints in `func` (`u_ring_bridge/acc_addr[1]` into `u_registers/acc_rdata[9]`) |
| hold, every corner | no violation | -0.017 ns slow (1 endpoint), -0.061 ns typical (4), -0.026 ns fast (2): `bank[0].u_bank_port/apply_data[27]` into the scan input of `slots[1].words[1].value[26]`, in every mode | open: misses | -0.325 ns slow (36), -0.297 ns typical (176), -0.140 ns fast (115): inside bank 6's port |
| ring clock, scan shift | 25 MHz, 20 MHz | `shift` and `capture`: setup +0.345 ns; hold the misses of `func` | open: misses (hold) | `shift` and `capture`: setup -0.134 ns on 1 endpoint; hold the misses of `func` |
| port budgets | 5.4 / 6.0 / 4.8 / 16 ns | `clk_core` port registers -0.356 to +0.611 ns from the mean at slow (129 of 1,200 over 0.5 ns: bank 1's slice, behind a long net of the gated branch), within 0.342 ns at typical and 0.190 ns at fast; `clk_ring` within 0.041 ns; output setup +3.742 ns at slow | open: fails (clocks, check-clock) | `clk_core` port registers within 0.727 ns of the mean at slow (128 of 1,200 over) |
| clock-pin slew | 150 ps at typical | 117.5 ps at worst (11,085 pins); the layout of this commit's flow: 317.14 ps on 6 pins in bank 5's port (`3e54c45`'s sign-off) | open: misses | 208.8 ps at typical (17 pins over) |
| slew, capacitance | Liberty and 0.75 ns | slew over on 298 pins at slow, 30 at typical, 15 at fast (worst `clkbuf_leaf_11_clk_core_trunk_4/A` 1.834 ns, on a long `clk_core` net with an antenna diode); capacitance over on 2 pins at slow (wire buffers of `u_registers`, 93.6 fF against 81.5); the layout of this commit's flow: capacitance over at `bank[4].u_bank_sram/u_macro/dout1[19]`, 30.94 fF at typical and 27.81 fF at fast against 27.56 (`3e54c45`'s sign-off) | open: misses | slew over on 427 / 48 / 13 pins (worst 2.136 ns); capacitance over on 4 pins at slow and on 1 at typical (`bank[3].u_bank_sram/u_macro/dout0[4]`, 28.72 fF against 27.56) |
| outline | 4:1 at 42% | no 42% plan routed globally; closure outline 24%, die 5,547,500 um2 (4,699.36 x 1,180.48 um) against 4,398,346 | open: misses (statement of work's fallback) | 11 rows cut; die 5,406,896 um2 (4,699.36 x 1,150.56 um) |
| pins by edge | north, south, west; none east | held by the CI floorplan check; the sign-off's LVS compared 1,153 ports | met | same pins, south edge 29.920 um north; `make pin-compare` passes |
| layers | met1 to met4 signals, met5 straps | 0 opens; 1 met1 short (VSS and a signal net in bank 5's port, x 3,836 um, y 563 um), so routing and LVS fail; DRC 0 markers; 2 nets over their antenna ratio | open: fails (routing, lvs, antenna) | routing, DRC and LVS pass; 3 nets over their antenna ratio |
| static IR drop | 3% a rail, SRAMs at 6 mW | 0.869% VDD, 0.876% VSS (15.8 mV) at 168.6 mW, fed at the met5 strap ends | met (estimate: SRAM power) | pass; 170.06 mW |
| full scan | eight chains | 6 x 1,536 and 1 x 1,537 `clk_core` flops, 332 `clk_ring` flops; `check-scan` on the final database and `scan-shift` on the final netlist pass (4,611 shift cycles, every SRAM idle) | met | `check-scan` on the final database and `scan-shift` on the final netlist pass |
| stream | 1,024 cycles without a gap | 1024 | met | 1024 |
| first pair after the strobe | 10 cycles at most | 8 in every stream of every run | met | 8 |
| anchor update | 16 cycles at one lane | 32 at worst between two commits of a pass (one commit held a frame by the hazard rule), 16 otherwise; fill 77 cycles apart | open: misses | 32 |
| cells | about 38,000 (estimate) | 63,062 synthesized at one lane (`de130c6`); 79,669 placed in the final layout | off the estimate, reported | 77,903 placed in its final layout |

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

RTL freeze is declared at `de130c6`, whose synthesis gives 63,062 cells
and 640,800 um2 of cells (the bench, `make reset-commit`, mutants and
coverage pass). The closure outline is then a core of 4,693.84 x 1,175.04
um and a die of 4,699.36 x 1,180.48 um.

Revision B (11 rows cut at the south edge) is drawn from revision A's
scan-inserted netlist, whose hash is recorded in
`flow/revision_a_scan.sha256` (revision B's build stops on any other),
keeps its chains, and has its own sign-off configuration
(`signoff/ptu_revb.toml`, with a `[frozen]` table and equivalence against
that netlist); its `make signoff` also runs the pin comparison. Its scan
stage cuts the rows and the taps at the eight corners where the middle
region meets channels 2 and 4, and puts taps along the cuts within their
rows.

The views committed under views/ (LEF abstract, Liberty at three corners,
pin order) are written by `make views-commit` from each revision's final
layout; each sign-off's `rebuilt` check compares them with its own rebuilt
views. views/revision_a/ comes from the layout whose sign-off ran at
`68ed2e2` (`rebuilt` passes); views/revision_b/ comes from revision B's
layout of the mended netlist (`f8d7ce2`, `rebuilt` passes). GDS, netlist, SPEF and
the SDC of each mode are built by `make views` and not committed.

Next work, in order:

1. Revision A drawn with the flow of this commit: its antenna, finish
   and views stages, `make views-commit`, `make signoff
   SIGNOFF_FLAGS=--record` from a clean checkout (which renews the record
   of `excepted_endpoints`), and its pending rows with that run's figures,
   so that both revisions' figures come from one commit; then the SRAM
   output over its capacitance and the clock-pin slew in bank 5's port. The antenna stage's diodes on clock nets
   (revision B's hold misses in bank 6's port) belong to item 3.
2. Bank 5's port spot, where channel 4 crosses the middle region: every
   route of revision A ends with a met1 short among its nets, and with
   channel 2's mouth it holds most of revision B's late violations.
3. The long `clk_core` nets of the gated branch at the tree stage (the
   port registers of bank 1's slice, clock-tree slew misses, and the hold
   miss inside bank 0's port), the antenna stage's diodes on clock nets,
   and the two nets left over their antenna ratio.
4. The `u_registers` wire buffers over their capacitance and the other
   slew misses.
5. The update-rate figure (32 against 16; the hazard rule holds one commit
   a frame), and release 1.0 (`signoff run --release` needs no open row).

Closed so far: the specification, interface and integration notes (doc/),
the design review with every fault and its cover, the two Murphi models
(`make model`), the bit-exact reference model (model/), the RTL, the
self-checking testbench (nine runs pass; mutants 30 of 30 and 19 of 20 in
control logic; coverage 100% of lines and 99.8% of branches, in CI), the
core-reset testbench (`make reset-commit`, in CI), the four-state run,
constraints for `func`, `shift` and `capture`, every flow stage through the
hand-off views, and on revision A's layout setup at every corner, DRC,
IR drop and the scan chains of the final layout. Open: revision A's layout with the flow of this
commit; the antenna, port-register spread, clock-pin slew, setup, hold and
electrical misses of revision B and those of revision A's last sign-off; the outline and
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
| `make check-scan scan-shift scan-shift-case scan-shift-gate-case` | chain check of the final database and gate-level shift simulation of the final netlist, every chain with every SRAM port held idle (`check-scan-stitch` and `scan-shift-stitch` on the stitch stage), and the simulation's two bad inputs (on the stitch netlist) |
| `make check-clock check-clock-case` | latency, skew and port-register spread at each corner in each mode, and its bad input |
| `make signoff` | every stage from synthesis, the views, `signoff run` in every mode and corner, and the own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv; `REVISION=B` runs revision B's configuration) |
| `make drop-map` | static IR-drop picture from the sign-off run's voltage files |
