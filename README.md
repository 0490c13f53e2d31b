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

![routed top](doc/images/pipit_agc_r16_routed.png)

The routed top of run agc-r17, of the repaired RTL (west band, FFT
partition, east band with the accumulator, history and exponent macros),
drawn from its final DEF by `flow/scripts/picture.py` at 600 x 300 pixels
(the fill hides the wires). The picture of agc-r16, from which agc-r17
differs in two clock nets, is the same.

## Status

The repaired design passes sign-off at both levels, but it is not done: the
bus-plan check fails every bus. The RTL was repaired after freeze (commit
`5eb293a`). One `make signoff NUM_CORES=8` of commit `8070351` built it to
GDS and hand-off views; there the partition passed and the top failed two
items. Commit `71c6fcc` mends both, and its `make signoff` gives SIGNOFF
PASS at both levels (section below). The commits after `71c6fcc` change
only documents and run records, so its figures stand for the head.

Closed at this commit:

- RTL repair (record "RTL repair after freeze" in `runs/`). A step lands on
  CP sample `min(LANDING, 127)` and never on a strobe beat. An exponent
  table carries its own symbol's count for any number of strobes, and no
  table is lost to tag wrap. A late classification sets the blocker flags
  when it ends, however many strobes came since. The interface
  specification states each rule.
- Cases `short_cp_landing`, `strobe_burst_17` and `late_blockers` fail on
  the RTL before the repair and pass after it. `zero_cp` reaches the power
  unit's `busy` mutant, which is no longer waived. `held_blockers` makes
  the detectors hold two results at once and catches mutant 104 of the
  seed 2 draw. The model follows the new landing rule.
- The top's floorplan and scan-target check runs in continuous integration
  on the top's power-grid database, with a bad top that must fail it by
  name, and in `make signoff` on both final databases, where it passes.
- The bus-plan check fails a bus whose routed length off its planned layers
  exceeds what its pins need to reach them (each pin's via stack, from the
  kit's pitches and minimum areas: 0.2 um at most a pin), wherever the bus
  lies, and a bad case must fail it.
- Bit 23 of a gain command is constant 0 since the repair (the landing
  sample is at most 127). The top's configuration lists it, with that
  reason, beside bits 31 to 24.
- Port-register skew at the top. On agc-r16 `u_detect/in_strobe` sat on a
  late leaf, 48.6 ps from the mean at FF against 47.05 ps. The top's
  clock-pin stage (commit `71c6fcc`, between the ECO and final stages)
  moves a port register whose clock arrival lies more than 40 ps from the
  mean onto another leaf of its own tree, routes the two clock nets again
  and times the result. On agc-r17 it moved that register, and sign-off
  reads at most 33.3, 36.8 and 40.0 ps at SS, TT and FF.

Open:

- The bus plan, a miss listed in `signoff/pending`. On the detailed routes
  of agc-r16 and agc-r17 the nine stations pass and every one of the 18
  buses fails, for example `exponent_table` with 571 um of 1,314 um off M4
  and M5 against 17 um of pin access. The flow holds only the nets across
  the partition to their layers and leaves the layers of every other bus
  net to the router. Trial agc-r18 (record "Trial agc-r18: buses on their
  layers, routed" in `runs/top_route.rst`, patch
  `runs/bus_layers_trial.patch` against commit `fa37480`, outside the
  build and CI) moved every bus net's global-route guides onto its pair and
  routed the top through its ECO stage. Each bus then had 73 to 99% of its
  length on its pair, and `exponent_table` 69 um off against 17 um, but all
  18 buses still failed, mostly on the detailed router's pin access of
  about 0.5 to 2 um a pin below the pair, and setup at SS fell to -0.1 ps
  after the ECO stage (+28.2 ps on agc-r16). It is not in the flow.
- The seed 2 mutant draw catches 25 of 30 against its bar of 26, with 20
  of 20 in control logic (`doc/verification.rst`, section Mutant results).
  Its five survivors are judged out of reach there, and no test catches
  them.
- The bench's twelve runs take about 55 s in the top's sign-off against
  their budget of 40 s, which slows gatesim and mutants.
- Continuous integration takes about 28 minutes (1,761 s on commit
  `fa37480`), above its aim of 20 minutes.

## Sign-off of commit 71c6fcc (fft-r9 and agc-r17)

One `make signoff NUM_CORES=8` of commit `71c6fcc` ran in a fresh clone
with an empty HOME, from 06:31 UTC on 2026-12-30, on a copy of the build
folder of the sign-off run of `8070351`, in which fft-r9 and agc-r16 had
been built from an empty folder. Every stage whose inputs had not changed
was kept: the top ran again from its new clock-pin stage (run agc-r17), and
the partition's sign-off verdict of the earlier run stood (record "RTL
repair after freeze" in `runs/`).

- `pipit_fft` (fft-r9): SIGNOFF PASS, 26 checks passed (run of `8070351`,
  whose partition inputs are the same).
- `pipit_agc` (agc-r17): SIGNOFF PASS, 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record.
- In both, `lock` had no lock to compare beside the clean clone and was
  not applicable; in the project's checkout the limit files pass it.
  `record` is not applicable in a run with `--record`, which wrote the
  figures to `runs/signoff.csv`.
- Project checks: scan shift through all 25 chains (8 + 17), four-state on
  the RTL and both final netlists (0 unknown of 2,436 control samples), SLVT
  27.1%, utilization 55.3%, flat timing, and the floorplan and scan-target
  check on both final databases pass. The bus-plan check fails all 18 buses
  (a listed miss), so `make signoff` ended with status 2.
- Hand-off views of both levels were built (`make handoff`).

The first run of the repaired design, of commit `8070351`, failed the top
on the constant gain command bit and on port-register skew; its figures are
in the same record. The last sign-off of the RTL before its repair, the
clean run of commit `74de79d` (fft-1.2 and agc-1.2, SIGNOFF PASS at both
levels), is recorded in `runs/release.rst`, with release 1.0 (commit
`d47a7f7`, `doc/release.rst`) before it.

## Targets and results

Every figure is from the sign-off run of commit `71c6fcc` (partition fft-r9,
top agc-r17), unless the row names another run.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | partition +55.9 ps; top +28.5 ps in func, +537.6 ps in shift | met |
| Ring clock | 10 ns | met in both modes with the core clock's figures | met |
| Hold at FF, TT and SS | 0 ps | partition +7.3, +13.8, +14.8 ps; top +3.4, +6.3, +11.1 ps | met |
| Gain command after its beat | 5 cycles | 5 (workload, RTL and both final netlists) | met |
| Beat in to beat out | 14 cycles | 10 (workload, RTL and both final netlists) | met |
| Exponent table after the symbol's last sample | 12,000 cycles at 122.88 Msps | 9,464 (workload, RTL and both final netlists); at slower beat rates see the interface specification, Exponent port | met |
| Throughput | 122.88 Msps | 122.88 (workload) | met |
| Outline, 2:1 at 56% utilization | 56% within 1 point, die at most 52,812.5 um2 | 325 x 162.5 um (52,812.5 um2); 55.3% of the core | met (own check) |
| Signals on M1 to M7, M8 and M9 for power | | no routing violation at either level, no signal net above M7 | met |
| Static IR drop per rail | 3% (2% top, 1% partition) | partition VDD 0.44%, VSS 0.36%; top VDD 1.07%, VSS 1.28% | met |
| Signal slew | 320 ps | no pin over the limit at either level | met |
| Clock-pin slew at TT | 60 ps | partition 39.5 ps; top 42.7 ps | met |
| Port-register skew | 47.05 ps | partition 23.3 ps; top 33.3 ps at SS, 36.8 ps at TT, 40.0 ps at FF (agc-r16: 48.6 ps at FF) | met |
| SLVT share of cells | 35% | 27.1% of both levels' cells | met (own check) |
| Bus plan and its check | pass | the nine stations pass; all 18 buses fail, each with more of its routed length off its planned layers than its pins need | missed (own check, listed in `signoff/pending`) |
| Flat timing across the hierarchy | pass | both levels' parasitics joined at the partition's pins: setup +28.5 ps at SS in func, +537.6 ps in shift; hold +3.4 ps at FF in both modes | met (own check) |
| Hand-off views | built | both levels: GDS, LEF, Liberty of each mode at SS, TT and FF, SDC of each mode, netlist, SPEF (one extraction corner serves all three) and the model against the netlist at SS (largest difference +402.4 ps at `rst_n` setup on the top, +25.2 ps on the partition) | met |
| SIGNOFF PASS at every level | | partition PASS (26 checks); top PASS (28 checks) | met |

![routed partition](doc/images/pipit_fft_r8b_routed.png)

The routed partition of trial fft-r8b, whose sign-off figures runs fft-1.2
and fft-r9 repeat (the SRAM banks of stages 1 to 3 in the north half, the
two-port column at the east edge, stage 4's SRAM in the south), drawn by
`flow/scripts/picture.py` at 600 x 300 pixels (the fill hides the wires).

In the sign-off run of `71c6fcc` the testbench passed all twelve runs on
the RTL and on the final netlists of the top from four starts each, and
caught 27 of 30 mutants over all modules and 18 of 20 in control logic at
the top, with 99.8% of lines and 99.7% of branches covered; the partition's
run of `8070351` caught 29 of 30 and 16 of 20. The seed 2 draws are in
`doc/verification.rst` (section Mutant results). `r5_overrun` also drives exponents past the clamp at 15.
Continuous integration (`.ci/run` on a fresh clone with an empty HOME)
passed on commit `acbca80` in 1,344 s, on `6efbe9b` in 1,152 s, on
`15cdde7` in 1,022 s, on `7b65d20` (the flow of `5c33c7f`) in 1,080 s and
on `59def18` (the records of the clean run of `74de79d`) in 1,206 s; after
the repair, on `dccccc1` in 2,018 s, on `8070351` in 1,945 s, on `71c6fcc`
in 1,817 s, on `51aede2` in 1,664 s and on `fa37480` in 1,761 s.

## Design notes

RTL freeze is declared at commit `0e90bc1` with the outline of
325 x 162.5 um (52,812.5 um2 of die, 51,685 um2 of core). The repair of
commit `5eb293a` is the one RTL change after it, with its reasons in
"RTL repair after freeze".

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
  shows, meetings of requests that no run reaches in the exact cycle, the
  15- and 16-strobe bursts left out of the twelve runs for time, the late
  blocker case's window) are listed in `doc/verification.rst`. Its twelve
  runs take longer than their 40 s budget on a loaded machine (56 s).
- The exponent latency at slower beat rates and the behaviour with
  `ring_clk` stopped come from simulations outside the testbench, which
  the repository does not hold, so those figures in the interface
  specification and the integration notes cannot be rerun from it.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command: checks the tools and runs `make ci` |
| `make ci` | signoff lock, design, bench, coverage and mutants at both levels, the partition through placement with its checks, the top through its power grid, the floorplan and scan check of both levels with a bad case of each, and `signoff run --early` at both levels |
| `make place` | synthesis and the project's stages through placement at both levels, under `build/` |
| `make final-pipit_fft`, `make final-pipit_agc` | a level through scan stitching, clock tree, global and detailed routing, the ECO stage, fill, extraction and GDS |
| `make eco-pipit_fft`, `make eco-pipit_agc` | the ECO stage alone: setup, hold, slew and capacitance repaired on the routed database and the changed nets routed again, with its figures in `build/LEVEL/reports/eco.rpt` |
| `make views` | the partition's LEF and Liberty views for the top from its routed database, one corner a session (`VIEW_STAGE=placed` takes the placed one) |
| `make handoff` | both levels' hand-off views from their routed databases into `build/LEVEL/handoff`: GDS, LEF, Liberty of each mode at SS, TT and FF, the SDC of each mode, the netlist without fill, decap and tap cells, the SPEF and the model's comparison with the netlist (`model_compare.rpt`) |
| `make signoff` | both levels to GDS and both levels' hand-off views, `signoff run --record` at each level (redone when its inputs change; `make signoff-LEVEL` for one), and the project's own checks |
| `signoff run signoff/pipit_agc.toml -D layout=FOLDER` | the top's sign-off on a layout kept in another folder |
| `make check-scan-shift`, `check-four-state`, `check-slvt`, `check-utilization`, `check-flat-timing`, `check-bus-plan`, `check-floorplan-final` | the project's own checks; each has a `-bad` target that must fail (`check-floorplan-bad` and `check-floorplan-top-bad` for the floorplan check, and `check-bus-plan-layers-bad` on a routed top for the bus plan's layers) |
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
