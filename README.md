# Gadulka-SAC

Gadulka-SAC is a four-anode time-of-flight spectrum accumulator with lock-mass calibration, for the acquisition chip of
a portable mass spectrometer. It takes one 22-bit time stamp per cycle from each of four TDC channels at 115 MHz,
converts it to mass with a quadratic calibration, splits each count between two neighbouring bins of a 2,048-bin
spectrum, corrects the calibration against a lock mass between pushes, and streams the summed spectrum to the host over
a 64-bit valid/ready link. It is closed on IHP SG13G2 with the new memory release (512 x 32 two-port SRAMs only) in two
levels: four hardened `gsac_anode` partitions and the `gadulka_sac` top, with 18 SRAM macros.

![Routed top: four partitions around the spine](doc/gadulka_sac_routed.png)

## Status

Both levels are signed off: the installed sign-off command says SIGNOFF PASS for `gsac_anode` (30 checks) and for
`gadulka_sac` (31 checks, including `levels`, which requires the partition's own passing run on the same GDS and
RTL), with nothing open in `signoff/pending`. The figures below come from those runs (partition run anode-11, top
run top-09, both on commit 1487011 of the RTL and flow) and from the project's own checks on the same layouts. The
RTL is frozen at commit 40a822b; the one change since, which holds a push that finds the input FIFO full, was made
for a failing testbench run and names it.

What the sign-off left out, as it reports: the kit's extra DRC rules and the density rules at the top
(`decks.extra_rules = false`, allowed over 10,000 cells), and 140 compare points of the partition's RTL check that
rest on 20,000 random cycles rather than proof. Two mutants at the top survive because they need millions of events
(a 2^24 overflow and a counter's saturation), and six others, three at each level, change no output that any input
can reach; *Verification* gives the reason for each.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | 8.695 ns | setup slack +0.765 ns (partition), +1.001 ns (top), +0.764 ns flat across both | anode-11, top-09, `make flat-timing` |
| Hold at fast, 0.05 ns uncertainty | no violation | +0.119 ns (partition), +0.063 ns (top), +0.058 ns flat | same |
| AXI4-Lite clock, host clock | 17.39 ns, 10 ns | met in the top's slack at every corner | top-09 |
| Scan shift mode, every clock | 25 MHz | setup +1.98 ns (partition), +6.73 ns (top); every chain shifts exactly | anode-11, top-09, `make check-scan-top` |
| Port budgets | time stamps 5.65 ns, push 4.3 ns, AXI4-Lite 7.8 ns, host stream 4.0 ns | held by the SDC and met | top-09 `sdc`, `slack` |
| Size | about 73,000 placed cells, 18 SRAM macros | 70,796 at the first placement (4 x 13,881 + 15,272), 80,249 after the trees and repair (4 x 15,292 + 19,081); 16 + 2 macros of 512 x 32 | anode-05, top-03, anode-11, top-09 |
| Withdrawn 1,024 x 32 macro | in no netlist | none in 26 netlists of both levels | `make check-withdrawn-netlists` |
| Outline | rectangle, aspect at most 1.5:1 | 2,157.1 x 2,646.0 um, 1.23:1 | top-09 |
| Partition starting utilization | 52% | 51.99% (1,053.1 x 1,111.3 um) | anode-11, `make measure-anode` |
| Channel between partitions | at most 40 um | 30.7 um | top-03 |
| Static IR drop per rail | 1.5% in each level | 0.044% (partition), 0.062% (top, fed at the stated TopMetal2 points) | anode-11, top-09 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | kept on all 116 wide lines | `make check-tm2-top` |
| Throughput | 4 events a cycle (460 million a second) | 4.0 | bench `test=workload` |
| Read-modify-write latency | at most 4 cycles, back-to-back hits at full rate | 4 | bench, at the SRAM model's pins |
| Lock update, push to commit | within 256 cycles | 141 | bench `test=workload` |
| Host stream | full rate | 1,024 words in 1,023 `clk_host` cycles | bench |
| DRC and LVS | clean, no waiver | clean at both levels | anode-11, top-09 |

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs the reference model's
tests, the project's checks of its own scripts on bad inputs, the sign-off command's source checks (lock, design,
bench, mutants, coverage) at both levels, the partition's flow through global placement with its constraint, macro
and supply checks, equivalence of that netlist with the RTL, the early sign-off of both levels, the floorplan and scan
check, the scan shift and four-state reset simulations, and the self-tests of the flat-timing and measurement scripts.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above, about 11 minutes on 8 threads on an idle machine |
| `make signoff` | both levels from a clean checkout to GDS and views, the sign-off command on each, the project's own checks and the hand-off |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and the kit script in `build/handoff/` |
| `make help` | every stage target |

`build/` is best made a link to a folder with room (`ln -s /var/cache/gadulka/build build`). Each layout stage saves
its database and redoes only when the content of an input changes.

The project needs the installed sign-off command `signoff`, which judges both levels; its configuration is in
`signoff/`, with the locked targets of the specification in `signoff/*.limits.toml` and the open items in
`signoff/pending`. The synthesis, layout, simulation and equivalence tools, their versions and which one runs each step
are listed in the [tools page](tools/README.rst). OpenROAD draws the pictures and KLayout merges the GDS.

## Documents

| Document | Contents |
|---|---|
| [Gadulka-SAC specification](doc/specification.rst) | structure, pipeline, memories, clocks, budgets, sizes, floorplan, power, RTL freeze |
| [Gadulka-SAC interface](doc/interface.rst) | ports, resets, register map, formats, the outcome of every pair of requests that can meet |
| [Integration notes](doc/integration.rst) | what chip integration receives and must provide |
| [Design review](doc/design_review.rst) | faults found in the plan, their fixes and the runs that cover them |
| [Anode partition floorplan](doc/floorplan_anode.rst) | the partition's outline, derived from its first synthesis |
| [Reference model](doc/reference_model.rst) | the bit-exact model and the generated scenarios |
| [Verification](doc/verification.rst) | the testbench runs, coverage, mutants and what is not covered |
| [Flat timing and level figures](doc/checks.rst) | the project's own timing and measurement checks |
| [Runs](runs/) | the run table and a record of each run that decided something |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/`, `tests/cases/` | the reference model, and the scenarios it generates with their generator |
| `tests/scan/`, `tests/xreset/` | scan shift and four-state reset benches |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | layout scripts by level and stage, and the own checks' scripts |
| `kit/` | the kit set-up script, which installs the memory release without the withdrawn macro |
| `scripts/` | the project's own checks in Python |
| `signoff/` | sign-off configuration and open items |
| `tools/` | everything that names the tools |
