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

The picture is the placed top of run agc-4 (west band, FFT partition, east
band with the accumulator, history and exponent macros), drawn by
`flow/scripts/picture.py` during `make place` and reduced to 600 x 300
pixels.

## Targets and results

The testbench, mutant and coverage figures come from `signoff run
signoff/LEVEL.toml --only ...` on commit `dc63c3f` and its CI run on
`720d1ff`; the layout figures come from the placement runs in the run
table under `runs/` (fft-3 on `658bd31`, agc-4 on the commit that adds this
README). Timing at placement uses ideal clocks.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | partition +107.6 ps (fft-3); top -417.0 ps (agc-4, core reset to the detectors) | open: the top misses; placement only |
| Ring clock | 10 ns | more than 5 ns of slack at placement | open: placement only |
| Hold at FF | 0 ps | -19.6 ps partition, -8.6 ps top, before any hold repair | open |
| Gain command after its beat | 5 cycles | 5 (workload) | met in RTL simulation |
| Beat in to beat out | 14 cycles | 10 (workload) | met in RTL simulation |
| Exponent table after the symbol's last sample | 12,000 cycles | 9,464 (workload) | met in RTL simulation |
| Throughput | 122.88 Msps | 122.88 (workload) | met in RTL simulation |
| Outline, 2:1 at 56% utilization | 56% | 330 x 165 um, 54.3% of the core at width 12; not yet fixed (RTL freeze) | open |
| Signals on M1 to M7, M8 and M9 for power | | set in the flow; not routed | open |
| Static IR drop per rail | 3% (2% top, 1% partition) | not run | open |
| SLVT share of cells | 35% | 33.9% partition, 27.9% top of all cells | open: about 41% in the partition without scan tie cells |
| Bus plan and its check | pass | not written | open |
| Hand-off views | built | not built | open |
| SIGNOFF PASS at every level | | lock, design, bench, mutants pass at both levels; no full run yet | open |

Testbench, mutants and coverage (both levels): all twelve runs pass,
27 of 30 mutants over all modules and 18 of 20 in control logic are caught,
and coverage is 99.5% of lines and 99.2% of branches. The open items, each
with its figure and cause, are listed in `signoff/pending`.

## Status

Closed: the specification and review table, the RTL of every unit at full
size, the reference model and the self-checking testbench, constraints of
both modes, and both levels synthesized and placed from `make place`. The
partition meets the core clock at placement.

Open: the top misses the core clock at placement by 417 ps (the core reset
reaches the detectors through long wires; the best top run, agc-2, missed by
87 ps in `func`), only the west station of the output bus is placed at its
planned site, and nothing has been through scan stitching, clock-tree
synthesis, routing, extraction or a full sign-off run. The design is not
signed off; every open check is listed in `signoff/pending`.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command: checks the tools and runs `make ci` |
| `make ci` | signoff lock, design, bench and mutants at both levels, the partition through placement with its checks, the floorplan and scan check and its bad case, and `signoff run --early` at both levels |
| `make place` | synthesis and the project's stages through placement at both levels, under `build/` |
| `make views` | the partition's LEF and Liberty views for the top, one corner a session |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases` from the reference model |

`build/` may be a link to a folder outside the checkout. Every stage is
redone when the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is its sign-off: every check
of a level is `signoff run signoff/LEVEL.toml`. It also uses
OpenROAD-flow-scripts (in `$FLOW_HOME`) with its ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator, KLayout and Python 3 with NumPy.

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
