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

![placed top](doc/images/pipit_agc_placed.png)

The picture is the placed top of run agc-7 (west band, FFT partition, east
band with the accumulator, history and exponent macros), drawn by
`flow/scripts/picture.py` and reduced to 600 x 300 pixels.

## Targets and results

Figures come from the runs in `runs/` and from `signoff run` on the
databases that those runs built. `make signoff` ran from a clean checkout
of commit `8d43e0e` at both levels (fft-r2 and agc-r3), with SIGNOFF OPEN
at both. Since then:

- The partition's chain build fft-r5 (commit `95d42e7`) passes sign-off
  (`make signoff-pipit_fft`, SIGNOFF PASS). fft-r6 (commit `70dff6a`,
  built in a second checkout) passes with 3,138 fewer hold buffers, and
  fft-r7, fft-r6 through the ECO stage of commit `3e41541` (the current
  scripts), passes with hold at +5.7 ps.
- The top agc-r6 (commit `95d42e7`, around fft-r5) was routed by the make
  chain, whose ECO stage then failed on it. Its routed database was passed
  through the final stage by hand, without the ECO stage, and judged with
  `signoff run signoff/pipit_agc.toml -D layout=FOLDER`: SIGNOFF FAIL. The
  FAIL items are pending rows that name checks which now pass, and the
  record check, whose figures are still agc-r3's since the run was not
  recorded. The checks that stay open are hold at FF, slew at 20 pins, and
  routing, DRC and LVS at one spot.

Top figures below are agc-r6's without the ECO stage unless named
otherwise. The command's figures are in `runs/signoff.csv`.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | partition +55.4 ps (fft-r5), +55.3 ps (fft-r6); top +10.9 ps | met |
| Ring clock | 10 ns | setup met in both modes; ring registers' hold at FF down to -3.7 ps | open: hold |
| Hold at FF, TT and SS | 0 ps | partition +8.3 ps (fft-r5), +10.4 ps (fft-r6), +5.7 ps (fft-r7); top +2.8 ps at SS, -9.0 ps at FF on 33 endpoints | met in the partition, open at the top |
| Gain command after its beat | 5 cycles | 5 (workload) | met in RTL simulation and on the final netlists of both levels |
| Beat in to beat out | 14 cycles | 10 (workload) | met |
| Exponent table after the symbol's last sample | 12,000 cycles | 9,464 (workload) | met |
| Throughput | 122.88 Msps | 122.88 (workload) | met |
| Outline, 2:1 at 56% utilization | 56%, die at most 52,812.5 um2 | 325 x 162.5 um (52,812.5 um2); 56.0% at placement, 58.6% routed (fft-r5 and agc-r6); fft-r6 saves 237 um2 (0.46 points) | open: the routed design is over |
| Signals on M1 to M7, M8 and M9 for power | | partition on M2 to M5 without violations (fft-r5 to fft-r7); top on M2 to M7 with 9 violations at one spot in the west band | met in the partition, open at the top |
| Static IR drop per rail | 3% (2% top, 1% partition) | partition 0.44% VDD, 0.36% VSS; top 1.08% VDD, 1.73% VSS | met |
| Clock-pin slew at TT | 60 ps | partition 41.0 ps (fft-r5), 31.3 ps (fft-r6); top 35.1 ps | met |
| Port-register skew | 47.1 ps | partition 34.8 ps (fft-r5), 35.7 ps (fft-r6); top 44.1 ps | met |
| SLVT share of cells | 35% | 28.0% of both levels (fft-r5 31.2%, agc-r6 24.4%) | met (own check) |
| Bus plan and its check | pass | stations and all 27 buses pass on agc-r6's routes | met (own check) |
| Hand-off views | built | GDS, netlist, SPEF and DEF of both levels and the partition's LEF and Liberty; the top's views from `make handoff` ran only on agc-r3 | open |
| SIGNOFF PASS at every level | | partition PASS (fft-r5, fft-r6, fft-r7); top FAIL (agc-r6 without the ECO stage) | met in the partition, open at the top |

![routed partition](doc/images/pipit_fft_routed.png)

The routed partition fft-r5 (the SRAM banks of stages 1 to 3 in the north
half, the two-port column at the east edge, stage 4's SRAM in the south),
drawn by `flow/scripts/picture.py` at 600 x 300 pixels.

The testbench passes all twelve runs on the RTL and on the final netlists of
both levels. Its traffic cases now set blocker flags, after the blocker
level was tied to the FFT width, and the verification document argues each
surviving mutant that the ports cannot observe. `r5_overrun` now also
drives exponents past the clamp at 15, and that version of the case has run
on the RTL only. Mutants caught: 27 of 30
over all modules and 17 of 20 in control logic at the top (agc-r3), and the
partition's mutant and coverage checks passed in fft-r5's sign-off.
Coverage is 99.2% of lines and 98.9% of branches at the top, 99.5% and
99.5% in the partition. The open items, each with its figure and cause, are
listed in `signoff/pending`.

## Status

Closed: the specification and review table, the RTL of every unit at full
size, the reference model and the self-checking testbench, constraints of
both modes, both levels placed within the target of the trial netlist,
the stations of every long bus at their planned sites, scan stitching with
its shift simulation on the final netlists, clock trees, routing, fill and
GDS at both levels, sign-off runs at both levels in both modes, and the
project's own checks (four-state reset simulation, SLVT share,
utilization, flat timing and the bus plan, each seen to fail on its bad
case).

RTL freeze is declared at commit `0e90bc1` with the outline of
325 x 162.5 um (52,812.5 um2 of die, 51,685 um2 of core), which puts the
placed design at 56.0%. Later RTL changes need a reason from a report, a
review or a failing test.

The partition passes sign-off. Its grid has strap pairs beside every row
end next to a macro and a 1.35 um pitch over the two-port column (static
drop 0.44%). Its clock stage moves late port registers up the tree, gives
late leaves and registers across a macro from their driver copies of the
driver, and, since fft-r6, clocks each SRAM ahead of the registers that
write it and repairs scan links within a leaf to 10 ps. fft-r6 has 4,396
hold buffers against 7,534, +10.4 ps of hold and clock pins within 31.3 ps
at TT. Through the current ECO stage (fft-r7) its hold is +5.7 ps. The top
has not been built around fft-r6 or fft-r7, so the next `make` rebuilds
the top from its floorplan.

The top agc-r6 routes the nets across the partition straight on M6,
repairs slew after global routing, holds the stations in their columns,
and clocks the SRAMs ahead of their launching registers. It reached global
route with +2.1 ps of setup, +2.4 ps of hold, no overflow and 4,666 hold
buffers, and detailed routing left 11 violations after 25 passes. Without
the ECO stage it meets setup (+10.9 ps), static drop (1.08% and 1.73%),
clock-pin slew, port skew, the RTL check and the bus plan, and the power
grid's DRC markers of agc-r3 are gone. It misses hold at FF by 9.0 ps on 33
endpoints (scan links and the `in_data` registers at the west edge, and
ring registers by up to 3.7 ps), slew on 20 pins of long-wire buffers (442
ps against 320 ps), and has 9 routing violations at one strap pair's via
stacks among `u_feed` nets (x 36.7 to 37.0 um), which give its DRC markers
and 2 LVS shorts.

The ECO stage repairs setup by sizing, hold, slew and capacitance with
buffers, and routes the changed nets again among the kept wires, which it
holds as fixed metal. On the partition it routed single violations clean.
On agc-r6 it added 139 buffers (hold +5.0 ps estimated) and routed 534
nets again among 49,542 held ones, which ended at 414 violations after 10
passes, so the stage stopped and `make final-pipit_agc` fails there. Of its
cells, 20 were slew buffers on nets across the partition that the
legalizer moved back beside their drivers, and the rest hold buffers in
the densest spots of the west band. The stage now keeps nets across the
partition out of its slew repair and leaves the wires around each change
free for the router to move. On a copy of agc-r6's routed database that
ended at 193 violations (41.7 minutes, 20.7 GB), so the top's ECO route
still does not converge, and the 20 crossing nets stay over the slew limit.
On the partition it routed fft-r6's one short clean, but its check
rounds' routes took hold from +10.4 to +5.7 ps (fft-r7).

Open: hold at FF, slew on 20 pins, routing, DRC and LVS at the top, the
top's ECO stage (193 violations in its trial), utilization (58.6%), flat timing (hold -21.2 ps at FF in
func), and the top's hand-off views from the chain. The design is not
signed off. Every open check is listed in `signoff/pending`.

Weaknesses found and not yet fixed: in fft-r5 a clock gate's pin
(stage 2's slot gate) reads 117 ps and a clock buffer's input 245 ps at
TT, which sign-off's clock-pin figure, taken at the registers, does not
show. About 1,870 top hold buffers sit on the `din_data` inputs into
`u_detect`, and about 1,100 between the gated and ungated trees of the
top, which the tree builder balances as separate trees. No case reaches
exponent values of 32 or more before the clamp. The partition's hold of
+5.7 ps in fft-r7 is about what flat timing across the hierarchy costs
inside a block (4 to 6 ps).

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command: checks the tools and runs `make ci` |
| `make ci` | signoff lock, design, bench, coverage and mutants at both levels, the partition through placement with its checks, the floorplan and scan check and its bad case, and `signoff run --early` at both levels |
| `make place` | synthesis and the project's stages through placement at both levels, under `build/` |
| `make final-pipit_fft`, `make final-pipit_agc` | a level through scan stitching, clock tree, global and detailed routing, the ECO stage, fill, extraction and GDS |
| `make eco-pipit_fft`, `make eco-pipit_agc` | the ECO stage alone: setup, hold, slew and capacitance repaired on the routed database and the changed nets routed again, with its figures in `build/LEVEL/reports/eco.rpt` |
| `make views` | the partition's LEF and Liberty views for the top from its routed database, one corner a session (`VIEW_STAGE=placed` takes the placed one) |
| `make handoff` | the top's hand-off views from its routed database: LEF, Liberty at each corner, the SDC of each mode and the netlist without fill, decap and tap cells |
| `make signoff` | both levels to GDS and the top's hand-off views, `signoff run --record` at each level (redone when its inputs change; `make signoff-LEVEL` for one), and the project's own checks |
| `signoff run signoff/pipit_agc.toml -D layout=FOLDER` | the top's sign-off on a layout kept in another folder |
| `make check-scan-shift`, `check-four-state`, `check-slvt`, `check-utilization`, `check-flat-timing`, `check-bus-plan` | the project's own checks; each has a `-bad` target that must fail |
| `make check-bench-bad` | the testbench's `r5_overrun` run against an `exp.hex` with one clamped exponent at 0, which must fail on that beat |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases` from the reference model |

`build/` may be a link to a folder outside the checkout. Every stage is
redone when the content of its inputs changes. Pin the thread count,
since it is part of every stage's inputs: the Makefile's default of 4 is
what continuous integration uses, and every layout run recorded here used
`NUM_CORES=8`, so a `make` without it builds both levels again.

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
