# Pipit-AGC

Pipit-AGC is the uplink digital AGC of one eight-antenna receive group of a
100 MHz NR carrier, between the DDC and the low-PHY. It compensates each
antenna's analog gain steps on the exact sample where they land, sends
fast-attack gain commands to the AFE control, transforms the compensated
samples with a 1024-point FFT, sums bin powers per resource-block group,
flags jammers and out-of-carrier blockers, and writes a 4-bit
block-floating-point exponent per PRB and antenna for the fronthaul
compressor. It is built in SystemVerilog for ASAP7 at 1.0625 GHz, as a top
(`pipit_agc`) around a hardened FFT partition (`pipit_fft`), with 22 SRAM
macros.

![routed top](doc/images/pipit_agc_routed.png)

The routed top of the release run (west band, FFT partition, east band with
the accumulator, history and exponent macros), drawn from its final DEF by
`flow/scripts/picture.py` at 600 x 300 pixels.

## Release 1.0

Release 1.0 is the design of commit `d47a7f7` as one `make signoff
NUM_CORES=8` builds it from a fresh clone with an empty HOME
(`runs/release.rst`, 10:26 to 14:34 UTC on 2026-12-27). The design is not
signed off:

- `pipit_fft` (run fft-1.0): SIGNOFF PASS, 26 checks passed.
- `pipit_agc` (run agc-1.0): SIGNOFF OPEN, 27 checks passed, open on the
  slew of 29 pins of the output bus across the partition. The `lock` check
  had no lock to compare beside the clean clone and was not applicable
  there; it passes in the project's checkout.
- Project checks: scan shift through all 25 chains, four-state simulation,
  SLVT share and the bus plan pass. Utilization and flat timing fail.
- Hand-off views of both levels were built in the run (`make handoff`).

The release run's figures equal those of runs fft-r7 and agc-r8 in every
row of `runs/signoff.csv`. The release note is `doc/release.rst`. Commits
after `d47a7f7` add the `history` test case, stronger ring checks in the
testbench and documents, and change the flow as the next section says; no
RTL or constraint changed.

## After release 1.0: the committed flow and its trials

The flow committed after the release changes both levels. It has not yet
been run as one `make signoff` from a clean checkout; its figures come from
trial runs in a second checkout, partition fft-r8b and top agc-r13 around
it (records "Partition routing", "Top clock tree and routing" and "Size
and FFT width" in `runs/`).

- Partition: synthesis pushes the constant bits of the Booth rows into the
  twiddle multipliers' compressor trees (`SYNTH_OPT_HIER`), where fft-1.0
  had tied 4,872 pins with cells of their own: 34,178 cells against
  40,034, 5,502 um2 of standard cells against 6,750. fft-r8b routed to no
  violation in 6 passes and passes every sign-off check but `record`, which
  compares its figures with fft-1.0's as recorded (setup +55.9 ps, hold
  +7.3 ps at FF, port skew 23.3 ps, drop 0.44%). The ECO stage gives the
  driver of a pin over its slew limit on the extracted parasitics a
  stronger cell, and routes the whole partition again when a net changes.
- Top: every net across the partition crosses in a lane of its own, its
  planned driver and far repeater held on the lane's row, and the global
  route's guides of those nets are written straight along the lanes. The
  exponent pins stand below the exponent table. agc-r13 routed to no
  violation in 8 passes (31 minutes), and its far-edge repeaters read
  213.6 ps at most on the routes (release: 380.0 ps, 29 over 320 ps).
  Its ECO stage mended hold (-28.7 ps at scan links between clock
  branches) with 306 flavour swaps and 15 buffers and routed the whole top
  again to no violation; two pins stay over the slew limit (405.9 and
  380.3 ps), the repair buffers before four events-station registers,
  whose nets were planned at the clock-tree stage in lanes 120 um above
  their loads and had no far repeater. Every net in a lane now ends at a
  far repeater on its lane's row; that change has not been run.
  Sign-off of agc-r13 (`signoff run` without `--record`, on the trial
  checkout): 26 checks passed, electrical open on those 2 pins, and
  `record` and `levels` failed only because the trials' figures were not
  recorded (the partition's `record` compares with fft-1.0's). Setup
  +8.0 ps at SS in func and +736.4 ps in shift, hold +0.2, +11.9 and
  +2.5 ps at FF, TT and SS, port skew 41.5 ps, clock-pin slew 31.2 ps,
  drop 1.28%, power 157.8 mW. The hold margin at FF is thin.
- Utilization of fft-r8b with the release's top is 55.2% (pass); with
  agc-r13 also 55.2%.
- The top's ECO stage keeps 9 ps more hold margin on paths from the input
  ports, by flavour, for flat timing's earlier mean clock arrival. Flat
  timing on fft-r8b and agc-r13 passes hold (+0.2 ps at FF) and the shift
  mode, and fails func setup at SS by 3.4 ps at `sym_strobe`: its register
  is clocked 114 ps before the flat mean arrival that the port budget
  counts from, and the path carries six hold buffers.
- Project checks on the trials: SLVT share 26.3% and the bus plan pass;
  scan shift and four-state simulation of the trials' netlists: scan shift through all 25 chains (8 in the partition, 17 at the top) and four-state simulation of both final netlists pass (0 unknown of 2,436 control samples after reset).
- Continuous integration passed on commit `6efbe9b` of this flow in 1,152 s, and on `15cdde7` (the last change to a flow script) in 1,022 s; later commits change documents only.

## Targets and results

Every figure is from the release run (fft-1.0 and agc-1.0, commit `d47a7f7`)
unless the row names another run.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | partition +55.3 ps; top +12.1 ps in func, +668.5 ps in shift | met |
| Ring clock | 10 ns | met in both modes with the core clock's figures | met |
| Hold at FF, TT and SS | 0 ps | partition +5.7, +19.6, +33.1 ps; top +3.4, +10.5, +5.1 ps | met |
| Gain command after its beat | 5 cycles | 5 (workload, RTL and both final netlists) | met |
| Beat in to beat out | 14 cycles | 10 (workload, RTL and both final netlists) | met |
| Exponent table after the symbol's last sample | 12,000 cycles | 9,464 (workload, RTL and both final netlists) | met |
| Throughput | 122.88 Msps | 122.88 (workload) | met |
| Outline, 2:1 at 56% utilization | 56% within 1 point, die at most 52,812.5 um2 | 325 x 162.5 um (52,812.5 um2); 57.6% of the core | open: 0.6 points over |
| Signals on M1 to M7, M8 and M9 for power | | no routing violation at either level | met |
| Static IR drop per rail | 3% (2% top, 1% partition) | partition 0.44% VDD, 0.36% VSS (run fft-r5; the grid is unchanged since); top 1.07% VDD, 1.46% VSS | met |
| Signal slew | 320 ps | partition met; top 380 ps at SS on 29 pins, the far-edge repeaters of the output bus | open at the top |
| Clock-pin slew at TT | 60 ps | partition 31.3 ps; top 33.7 ps | met |
| Port-register skew | 47.1 ps | partition 35.7 ps; top 39.6 ps | met |
| SLVT share of cells | 35% | 28.9% of both levels (partition 32.9%, top 24.5%) | met (own check) |
| Bus plan and its check | pass | stations and all buses pass on the routes | met (own check) |
| Flat timing across the hierarchy | pass | both levels' parasitics joined at the partition's pins: setup +12.1 ps at SS in func, +668.5 ps in shift; hold +4.0 ps at FF in shift; hold -1.3 ps at FF in func at `scan_in[4]` | open (own check) |
| Hand-off views | built | both levels in the release run: GDS, LEF, Liberty of each mode at SS, TT and FF, SDC of each mode, netlist, SPEF (one extraction corner serves all three) and the model against the netlist at SS (largest difference +388.8 ps at `rst_n` setup on the top, +28.2 ps on the partition) | met |
| SIGNOFF PASS at every level | | partition PASS; top OPEN on slew | open at the top |

![routed partition](doc/images/pipit_fft_routed.png)

The routed partition fft-r5 (the SRAM banks of stages 1 to 3 in the north
half, the two-port column at the east edge, stage 4's SRAM in the south),
drawn by `flow/scripts/picture.py` at 600 x 300 pixels.

The testbench passes all twelve runs on the RTL and, in the release run, on
the final netlists of both levels from four starts each. `r5_overrun` also
drives exponents past the clamp at 15. Mutants caught in the release draw:
27 of 30 over all modules and 18 of 20 in control logic at the top, 29 of 30
and 16 of 20 in the partition; every survivor is of a kind listed as out of
reach in `doc/verification.rst`. The top's draw at seed 2 catches 24 of 30
(bar 26) after the `history` case took one survivor, and its six survivors
are out of reach too. Coverage at the top is 99.5% of lines and 99.2% of
branches. Continuous integration (`.ci/run` on a fresh clone with an empty
HOME) passed on commit `acbca80` in 1,344 s, beside the last hour of the
release run, and on the flow after it as the section above says. The open items, each with its figure and cause, are listed in
`signoff/pending`.

## Status

Closed: the specification and review table, the RTL of every unit at full
size, the reference model and the self-checking testbench, constraints of
both modes, the stations of every long bus at their planned sites, scan
stitching with its shift simulation on the final netlists, clock trees,
routing without violations, fill and GDS at both levels, sign-off at both
levels in both modes, and the project's own checks, each seen to fail on
its bad case.

RTL freeze is declared at commit `0e90bc1` with the outline of
325 x 162.5 um (52,812.5 um2 of die, 51,685 um2 of core). Later RTL changes
need a reason from a report, a review or a failing test.

The partition passes sign-off (fft-r7, and again as fft-1.0 in the release
run). Its clock stage clocks each SRAM
ahead of the registers that write it and repairs scan links within a leaf
to 10 ps.

The top agc-r8 plans each net across the partition: a `BUFx16f` beside its
driver or at the partition's edge and a `BUFx6f` repeater at the far edge,
kept out of every repair of the design rules, which had strung the 350
crossing nets into chains of four to seven repeaters piled at the edges
(2,635 long-wire buffers in agc-r7, 583 now). With that, detailed routing
reached no violation after 11 passes (52 minutes), where agc-r6 left 11
after 25; the release run's route of the same placement took 17 passes
(63 minutes) and also reached none. The ECO stage of the top mends hold on the extracted parasitics
by threshold flavour, which moves no cell and no wire (50 cells), and
buffers only what is still below zero (none on agc-r8), so it routed
nothing again. Records: "Top placement", "Top clock tree and routing" and the run table in
`runs/`.

Open:

- Slew on 29 pins at SS (380 ps against 320 ps): the far-edge repeaters of
  the output bus, whose M6 wires run side by side at the minimum spacing
  (3.2 to 3.7 kOhm, 52 of 60 fF coupling). Tried and stopped: a spacing rule
  for all 385 crossing nets (agc-r9); an ECO route of the 66 nets over
  250 ps with the rule among held wires (agc-r8e: 1,977 violations after
  its first 20-minute pass); the rule for the output bus alone with M6
  unreduced (agc-r10a, agc-r10b: dropped on 25 nets after 50 overflow
  iterations, since the bus's 257 nets at two tracks each do not fit the
  station's 34.6 um height). Each reduction of M6 in the global route had
  wrapped 334 blocked M6 edges to 65,531 tracks (GRT-0113) in every top
  route up to agc-r8. Trial agc-r11 put the output bus's planned drivers
  and repeaters in lanes one row apart at the partition's edges (69 um of
  height) with M6 unreduced: on its routes no far repeater was over the
  limit (worst 309.1 ps; one other pin at 328.6 ps), but detailed routing
  left 2 violations at the pins, setup was -24.4 ps at SS on an
  over-buffered sample input, and the ECO stage's route of `ring_clk` ended
  with 13 violations, so the stage stopped. Trial agc-r11b took the same
  routes through the ECO stage with clock nets kept out of its reroute:
  setup +5.3 ps at SS, hold +4.8 ps at FF and one slew miss (an events
  station input, 328.6 ps) on its extracted parasitics, 2 routing
  violations left, and the route of its first check round ended with 18
  violations, so the stage stopped with no database. Trial agc-r12 (around
  the release run's partition) mended agc-r11b's faults at their causes:
  pins two tracks apart (`ring_clk` and `ring_rst_n` 6.9 um apart), a
  planned driver level with its far loads (the events input at 175.9 ps),
  and hold chains lined up from driver to loads (the sample inputs at
  +99.1 ps of setup). Its routes had 5 pins over the limit (worst
  360.1 ps, two far repeaters whose lanes the global route bent onto M7
  at the grid's M6 pads) and 2 violations at the east edge, and the ECO
  stage's whole-top reroute was stopped at 5 violations after 13 of 25
  passes. Trial agc-r13 then held every crossing on a lane of its own and
  wrote its guides straight along it: its far repeaters read 213.6 ps at
  most, and 2 other pins stay over (above, "After release 1.0"). The
  committed flow is agc-r13's with the far-repeater change that followed
  it. Records: "Top clock tree and routing".
- Utilization 57.6% in the release run against 56% within 1 point (one
  point is 517 um2); 55.2% on the trials of the committed flow, whose
  partition synthesis folds the twiddle trees' constants.
  Of the top's 3,295 hold buffers (240 um2), 2,115 sit on the 256 sample
  inputs: their `u_detect` registers hang on far leaves of the ungated tree,
  72 ps after the register at the mean arrival (behind a clock gate) at FF,
  and the repair to 14 ps at FF leaves those paths +201 ps at SS on the
  routed database ("Top placement", hold buffers on the sample inputs).
- Flat timing: on the trials of the committed flow, func setup -3.4 ps at
  SS at `sym_strobe` (above). In the release run: hold -1.3 ps at FF in
  func at `scan_in[4]`. Flat timing
  counts the port budgets from the mean clock arrival over both levels'
  registers, which at FF comes 4.2 ps before the top's own, since the
  partition's registers arrive 9 ps before the top's there (the top's tree
  is balanced to the partition's at SS). The -15.0 ps inside the partition
  that the check reported before came from the nets across the partition's
  pins, which kept only the top's piece of their parasitics: the partition's
  clock net lost its inner 25 ps. The check now joins both pieces
  (`scripts/stitch_spef.py`) and fails on any net that misses a load.
- The ECO stage's route among held wires: with 3 hold buffers on agc-r8
  its check rounds found 14, 12, 3, 3 markers (M5 spacing and line ends
  between a rerouted net and a clock net) and did not converge, which is
  why it now buffers only below zero.

Weaknesses found and not yet fixed: the final stage's own timing report
reads the SPEF for one corner only, so its hold figure (-6.5 ps on
agc-r8) is not sign-off's (+3.4 ps); sign-off reads each corner. The
flavour step takes the launching and capturing cells and clock gates on a
failing path (two clock gates went to RVT on agc-r8), and its setup floor
let the worst setup fall from +28.4 to +12.1 ps. In fft-r5 a clock gate's
pin reads 117 ps and a clock buffer's input 245 ps at TT, which sign-off's
clock-pin figure, taken at the registers, does not show. No case reaches
exponent values of 32 or more before the clamp. The hand-off timing model
reads up to 41 ps optimistic on the top's input setup and hold against its
netlist, because the 5% derates act on the netlist's clock and data paths
and not on the model's check arcs (`doc/integration.rst`). The crossing-net list is
written twice, in `flow/scripts/crossings.tcl` and in the partition's
shared ECO stage, since a change of that stage rebuilds the partition.
The testbench's own weaknesses (history bits below bit 6 that no case
shows, meetings of requests that no run reaches in the exact cycle) are
listed in `doc/verification.rst`.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command: checks the tools and runs `make ci` |
| `make ci` | signoff lock, design, bench, coverage and mutants at both levels, the partition through placement with its checks, the floorplan and scan check and its bad case, and `signoff run --early` at both levels |
| `make place` | synthesis and the project's stages through placement at both levels, under `build/` |
| `make final-pipit_fft`, `make final-pipit_agc` | a level through scan stitching, clock tree, global and detailed routing, the ECO stage, fill, extraction and GDS |
| `make eco-pipit_fft`, `make eco-pipit_agc` | the ECO stage alone: setup, hold, slew and capacitance repaired on the routed database and the changed nets routed again, with its figures in `build/LEVEL/reports/eco.rpt` |
| `make views` | the partition's LEF and Liberty views for the top from its routed database, one corner a session (`VIEW_STAGE=placed` takes the placed one) |
| `make handoff` | both levels' hand-off views from their routed databases into `build/LEVEL/handoff`: GDS, LEF, Liberty of each mode at SS, TT and FF, the SDC of each mode, the netlist without fill, decap and tap cells, the SPEF and the model's comparison with the netlist (`model_compare.rpt`) |
| `make signoff` | both levels to GDS and both levels' hand-off views, `signoff run --record` at each level (redone when its inputs change; `make signoff-LEVEL` for one), and the project's own checks |
| `signoff run signoff/pipit_agc.toml -D layout=FOLDER` | the top's sign-off on a layout kept in another folder |
| `make check-scan-shift`, `check-four-state`, `check-slvt`, `check-utilization`, `check-flat-timing`, `check-bus-plan` | the project's own checks; each has a `-bad` target that must fail |
| `make check-bench-bad` | the testbench's `r5_overrun` run against an `exp.hex` with one clamped exponent at 0, which must fail on that beat |
| `make check-compare-model-bad` | the model comparison on a hand-off SDC without port delays, which it must refuse |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases` from the reference model, except `history` |
| `python3 tests/history_case.py` | regenerates `tests/cases/history` and refuses to write it unless four planned history-bit errors each change a table |

`build/` may be a link to a folder outside the checkout. Every stage is
redone when the content of its inputs changes. Pin the thread count,
since it is part of every stage's inputs: every layout run recorded here
used 8, the Makefile's default; a `make` with another count builds both
levels again.

## Tools

The project needs the `signoff` command, which is its sign-off: every check
of a level is `signoff run signoff/LEVEL.toml`. It also uses
OpenROAD-flow-scripts (in `$FLOW_HOME`) with its ASAP7 platform, OpenROAD,
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, floorplan, verification, integration notes, review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the simulation models of the SRAM macros |
| `model/` | reference model and case generator |
| `tests/cases/` | generated test cases and the floorplan check's bad case |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS configurations and the project's Tcl stages |
| `scripts/` | CI and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table and run records |
