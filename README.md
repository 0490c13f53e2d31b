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

![routed top](doc/images/pipit_agc_1_2_routed.png)

The routed top of clean run agc-1.2 (west band, FFT partition, east band
with the accumulator, history and exponent macros), drawn from its final
DEF by `flow/scripts/picture.py` at 600 x 300 pixels (the fill hides the
wires).

## Sign-off: clean run of commit 74de79d (fft-1.2 and agc-1.2)

One `make signoff NUM_CORES=8` of commit `74de79d` ran in a fresh clone
with an empty HOME and an empty build folder, 03:18 to 07:28 UTC on
2026-12-28 (record "Clean run of commit 74de79d" in `runs/release.rst`).
Make ended with status 0:

- `pipit_fft` (fft-1.2): SIGNOFF PASS, 26 checks passed.
- `pipit_agc` (agc-1.2): SIGNOFF PASS, 28 checks passed.
- In both, `lock` had no lock to compare beside the clean clone and was
  not applicable; in the project's checkout the same limit files pass it
  at both levels (`signoff run --only lock`). `record` is not applicable
  in a run with `--record`, which wrote the figures to `runs/signoff.csv`.
- Project checks, all pass: scan shift through all 25 chains, four-state
  simulation of the RTL and both final netlists, SLVT share (26.3%),
  utilization (55.3%), flat timing (setup +14.0 ps at SS, hold +4.4 ps at
  FF, both modes) and the bus plan.
- Hand-off views of both levels were built in the run (`make handoff`).

`signoff/pending` is empty. The partition's final DEF is fft-1.1's, and
the top's routes are agc-1.1's, byte for byte: the flow changed only in
the top's ECO stage after the clean run of `7b6d7e1`. The top's ECO,
final database and netlist are those of trial agc-r14, which tried that
stage on agc-1.1's routes.

## Release 1.0

Release 1.0 is the design of commit `d47a7f7` as one `make signoff
NUM_CORES=8` builds it from a fresh clone with an empty HOME
(`runs/release.rst`, 10:26 to 14:34 UTC on 2026-12-27). It was not signed
off:

- `pipit_fft` (run fft-1.0): SIGNOFF PASS, 26 checks passed.
- `pipit_agc` (run agc-1.0): SIGNOFF OPEN, 27 checks passed, open on the
  slew of 29 pins of the output bus across the partition.
- Project checks: scan shift through all 25 chains, four-state simulation,
  SLVT share and the bus plan pass. Utilization and flat timing fail.
- Hand-off views of both levels were built in the run (`make handoff`).

The release note is `doc/release.rst`. Commits after `d47a7f7` add the
`history` test case, stronger ring checks in the testbench and documents,
and change the flow as the next sections say; no RTL or constraint
changed.

## Clean run of commit 7b6d7e1 (fft-1.1 and agc-1.1)

One `make signoff NUM_CORES=8` of commit `7b6d7e1` ran in a fresh clone
with an empty HOME and an empty build folder, 22:09 UTC on 2026-12-27 to
02:03 UTC on 2026-12-28 (record "Clean run of commit 7b6d7e1" in
`runs/release.rst`). It was not signed off:

- `pipit_fft` (fft-1.1): SIGNOFF PASS, 26 checks passed.
- `pipit_agc` (agc-1.1): SIGNOFF FAIL. `slack` failed on hold at FF by
  0.085 ps at one scan link in the ring (`u_ring/shadow[222]` to
  `u_ring/commit_pending` SI), in both modes. `electrical` failed only on
  its stale pending row: no pin was over a limit.
- Project checks: all pass except flat timing, on the same hold miss.

What the flow changed after release 1.0, each at its cause (records "Size
and FFT width", "Partition routing" and "Top clock tree and routing" in
`runs/`):

- partition synthesis folds the constant bits of the Booth rows into the
  twiddle multipliers' compressor trees (`SYNTH_OPT_HIER`): 34,178 cells
  against 40,034, and 5,502 um2 of standard cells against 6,750;
- every net across the partition crosses in a lane of its own, with its
  driver and far repeater held on the lane's row and its global-route
  guides written straight along it. The exponent pins stand below the
  exponent table;
- the ECO stage of both levels gives a stronger cell to the driver of a pin
  over its slew limit on the extracted parasitics, and routes the level
  again whole when a net changes;
- the top's ECO stage keeps 9 ps more hold margin from the input ports. It
  also takes surplus hold buffers out of input-port paths that are short
  of setup.

The hold miss was the top ECO stage's. It put its hold buffers in to 0 ps
on nets estimated from placement. The whole-top route that follows moved
that link from +0.7 to -0.1 ps, and its cells had no slower flavour left.

## The flow after the clean run of 7b6d7e1

Commit `5c33c7f` changes the top's ECO stage only:

- hold buffers go in to the stage's 5 ps hold margin;
- a last session swaps flavours on the parasitics of the final routes,
  which moves no wire;
- the flavour steps leave alone every cell that drives a clock. A clock
  gate that became slower delayed every register behind it, and in the
  clean run of `7b6d7e1` the second flavour round took hold at FF from
  -15.8 to -21.0 ps.

Trial agc-r14 ran that stage on agc-1.1's routes, and the clean run of
`74de79d` reproduced it byte for byte (record "Hold after the whole-top
ECO route" in `runs/top_route.rst`): 113 flavour swaps (-22.3 to
-13.4 ps at FF), 25 hold buffers, the whole-top route to no violation in
9 passes (hold +3.5 ps at FF), and the last flavour step to +4.4 ps.

## Targets and results

Every figure is from the clean run of commit `74de79d` (fft-1.2 and
agc-1.2) unless the row names another run.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | partition +55.9 ps; top +14.0 ps in func, +737.8 ps in shift | met |
| Ring clock | 10 ns | met in both modes with the core clock's figures | met |
| Hold at FF, TT and SS | 0 ps | partition +7.3, +13.8, +14.8 ps; top +4.4, +9.6, +5.5 ps | met |
| Gain command after its beat | 5 cycles | 5 (workload, RTL and both final netlists) | met |
| Beat in to beat out | 14 cycles | 10 (workload, RTL and both final netlists) | met |
| Exponent table after the symbol's last sample | 12,000 cycles | 9,464 (workload, RTL and both final netlists) | met |
| Throughput | 122.88 Msps | 122.88 (workload) | met |
| Outline, 2:1 at 56% utilization | 56% within 1 point, die at most 52,812.5 um2 | 325 x 162.5 um (52,812.5 um2); 55.3% of the core | met (own check) |
| Signals on M1 to M7, M8 and M9 for power | | no routing violation at either level | met |
| Static IR drop per rail | 3% (2% top, 1% partition) | worst rail: partition 0.44%, top 1.28% | met |
| Signal slew | 320 ps | no pin over the limit at either level (release run: 29 pins at the top, up to 380 ps) | met |
| Clock-pin slew at TT | 60 ps | partition 39.5 ps; top 34.1 ps | met |
| Port-register skew | 47.1 ps | partition 23.3 ps; top 42.3 ps | met |
| SLVT share of cells | 35% | 26.3% of both levels (top 24.4%) | met (own check) |
| Bus plan and its check | pass | stations and all buses pass on the routes | met (own check) |
| Flat timing across the hierarchy | pass | both levels' parasitics joined at the partition's pins: setup +14.0 ps at SS in func, +737.8 ps in shift; hold +4.4 ps at FF in both modes | met (own check) |
| Hand-off views | built | both levels: GDS, LEF, Liberty of each mode at SS, TT and FF, SDC of each mode, netlist, SPEF (one extraction corner serves all three) and the model against the netlist at SS (largest difference +396.6 ps at `rst_n` setup on the top, +25.2 ps on the partition) | met |
| SIGNOFF PASS at every level | | partition PASS (26 checks); top PASS (28 checks) | met |

![routed partition](doc/images/pipit_fft_r8b_routed.png)

The routed partition fft-1.2, whose final DEF is fft-1.1's and trial
fft-r8b's (the SRAM banks of stages 1 to 3 in the north half, the
two-port column at the east edge, stage 4's SRAM in the south), drawn by
`flow/scripts/picture.py` at 600 x 300 pixels (the fill hides the wires).

The testbench passes all twelve runs on the RTL and, in the clean runs, on
the final netlists of both levels from four starts each. `r5_overrun` also
drives exponents past the clamp at 15. Mutants caught in the clean run of
`74de79d`: 27 of 30 over all modules and 18 of 20 in control logic at the
top, 29 of 30 and 16 of 20 in the partition; every survivor is of a kind
listed as out of reach in `doc/verification.rst`. The top's draw at seed 2
catches 24 of 30 (bar 26) after the `history` case took one survivor, and
its six survivors are out of reach too. Coverage at the top is 99.5% of
lines and 99.2% of branches (clean run of `74de79d`). Continuous
integration (`.ci/run` on a fresh clone with an empty HOME) passed on
commit `acbca80` in 1,344 s, on `6efbe9b` in 1,152 s, on `15cdde7` in
1,022 s, on `7b65d20` (the flow of `5c33c7f`) in 1,080 s and on `59def18`
(the records of the clean run of `74de79d`) in 1,206 s.

## Status

Closed: the specification and review table, the RTL of every unit at full
size, the reference model and the self-checking testbench, constraints of
both modes, the stations of every long bus at their planned sites, scan
stitching with its shift simulation on the final netlists, clock trees,
routing without violations, fill and GDS at both levels, the hand-off
views, and sign-off: SIGNOFF PASS at both levels in both modes from one
clean `make signoff` (commit `74de79d`), with every project check passing,
each seen to fail on its bad case.

RTL freeze is declared at commit `0e90bc1` with the outline of
325 x 162.5 um (52,812.5 um2 of die, 51,685 um2 of core). Later RTL changes
need a reason from a report, a review or a failing test.

The partition's clock stage clocks each SRAM ahead of the registers that
write it and repairs scan links within a leaf to 10 ps. The top plans each
net across the partition: a driver and a far-edge repeater held on a lane
(placement row) of its own, clear of the grid's M6 pads, with its
global-route guides written straight along the lane. With that, the top
routes to no violation in 7 passes, and no pin is over the slew limit. The
attempts before the lanes (a spacing rule, an ECO reroute, lanes without
hold or guides) are in "Top clock tree and routing". The top's ECO stage
works on the extracted parasitics:
- hold is mended by threshold flavour, which moves no cell and no wire,
  and then by buffers to the 5 ps hold margin;
- on input-port paths short of setup, it takes out the hold buffers that
  the clock-tree stage put in on placement estimates and that the routed
  tree no longer needs;
- it routes the whole top again, and a last flavour step mends hold on the
  final routes.

Open: no target. `signoff/pending` has no row.

Margins are thin at the top: hold +4.4 ps at FF and setup +14.0 ps at SS.
A change of any stage input rebuilds from that stage, and a rebuilt top
has to be signed off again.

Weaknesses found and not yet fixed:
- The clock-tree stage's hold repair runs on placement estimates of the
  clock tree and puts in 4,906 hold buffers at the top (agc-1.1). On the
  routes some of them are surplus: on agc-r13 six sat between `sym_strobe`
  and its register, with +73.2 ps of hold at FF and -3.5 ps of setup. The
  ECO stage takes such buffers out only on input-port paths short of
  setup; the rest stay.
- The final stage's own timing report reads the SPEF for one corner only,
  so its hold figure (-6.5 ps on agc-r8) is not sign-off's (+3.4 ps);
  sign-off reads each corner.
- The flavour step's setup floor let the worst setup fall from +28.4 to
  +12.1 ps on agc-r8.
- The ECO stage's offsets for the flat mean clock arrival are fixed
  numbers, each read on one run: 9 ps of hold from the input ports
  (agc-1.0) and 15 ps of setup (agc-r13: 10.1 ps). The stage does not
  derive them.
- In fft-r5 a clock gate's pin reads 117 ps and a clock buffer's input
  245 ps at TT, which sign-off's clock-pin figure, taken at the registers,
  does not show.
- No case reaches exponent values of 32 or more before the clamp.
- The hand-off timing model reads up to 41 ps optimistic on the top's
  input setup and hold against its netlist. The 5% derates act on the
  netlist's clock and data paths and not on the model's check arcs
  (`doc/integration.rst`).
- The crossing-net list is written twice, in `flow/scripts/crossings.tcl`
  and in the partition's shared ECO stage, since a change of that stage
  rebuilds the partition.
- The testbench's own weaknesses (history bits below bit 6 that no case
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
