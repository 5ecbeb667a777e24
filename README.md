# Gadulka-SAC

Gadulka-SAC is a four-anode time-of-flight spectrum accumulator with lock-mass calibration, for the acquisition chip of
a portable mass spectrometer. It takes one 22-bit time stamp per cycle from each of four TDC channels at 115 MHz,
converts it to mass with a quadratic calibration, splits each count between two neighbouring bins of a 2,048-bin
spectrum, corrects the calibration against a lock mass between pushes, and streams the summed spectrum to the host over
a 64-bit valid/ready link. It is closed on IHP SG13G2 with the new memory release (512 x 32 two-port SRAMs only) in two
levels: four hardened `gsac_anode` partitions and the `gadulka_sac` top, with 18 SRAM macros.

![Routed top of release 1.3 (run clean-06): four partitions around the spine](doc/gadulka_sac_routed.png)

![Clock trees of release 1.3 over the spine, the clk_core trunk marked](doc/gadulka_sac_clock.png)

The pictures' scripts are `make picture-routed-top` and `make picture-clock-top` (`flow/gadulka_sac/picture.tcl`,
`flow/gadulka_sac/clock_picture.tcl`), drawn from run dev7's layout, which run clean-06 rebuilt byte for byte.

## Status

Release 1.3, signed off at both levels by run clean-06 from commit 944061a. It is a new base layout of the top with a
designed clock structure: a `clk_core` trunk of nine buffers on Metal4 and Metal5 reaches the four partition clock
pins in 1.15 to 1.17 ns at slow, against 2.87 to 2.93 ns, and the top's registers and the partitions' meet at about
3.6 ns instead of 5.4 ns ([release notes](doc/release_notes.rst), [run record](runs/release-1.3.rst)). The RTL is
the frozen RTL of commit 2e08931 and `REVISION` still reads 0x0001_0002, so software reads a 1.3 die as 1.2. The
partition is release 1.1's, and the top keeps release 1.1's pins, pin order and outline.

One `make signoff THREADS=6` from a fresh clone of commit 944061a with an empty build folder linked under /var/cache,
start to end in 1 h 43 min 16 s (run clean-06; partition run anode-17, top run top-15), rebuilt release 1.1 from its
commit 8dcf508 at 8 threads (which rebuilt release 1.0 from 5574fc6), found it equal to its digests, synthesized and
laid out the top at the pinned 8 threads, signed off both levels and ran every own check. The sign-off command says
**SIGNOFF PASS** at both levels (30 checks at the partition, 31 at the top), and `signoff run --release` says
SIGNOFF PASS at both levels (31 and 32 checks, `record` among them). `signoff/pending` is empty. Both levels' DEF and every GDS layer equal `runs/release-1.3.digests.tsv`,
written from run dev7 with a caller at 8 threads. Run clean-07 repeated the same `make signoff THREADS=6` on
another machine from a fresh clone of commit 9204a91 (later commits than 944061a touch docs, tools' notes and the own
checks' list only), start to end in 1 h 52 min 14 s: SIGNOFF PASS at both levels (30 and 31 checks), every own check
passed, both levels equal `runs/release-1.3.digests.tsv`, and `signoff run --release` PASS at both levels (31 and 32
checks, 12 min 21 s and 15 min 52 s at 8 threads).

| Release 1.3 target (specification, Release 1.3) | Target | Release 1.2 (top-14) | Release 1.3 (top-15) |
|---|---|---|---|
| `clk_core` port to each partition clock pin, slow | at most 1.2 ns, within 0.05 ns | 2.869 to 2.927 ns | 1.151 to 1.166 ns |
| port to the partition registers, mean | at most 3.7 ns | 5.382 ns | 3.642 ns |
| the top's own `clk_core` registers, spread | at most 0.4 ns | 0.811 ns | 0.203 ns |
| their mean against the partition registers', slow and fast | within 0.1 ns | +0.023, +0.013 ns | -0.027, -0.046 ns |
| `clk_axi` registers against their `clk_core` partners, slow and fast | within 0.10 ns | +0.149, +0.132 ns | -0.015, -0.030 ns |
| the top's clock group power, typical | below 3.10 mW | 3.78 mW | **3.21 mW, missed** |
| the top's total power | not above 74.78 mW | 74.78 mW | 74.15 mW |
| hold delay on each time stamp and push port's path, slow | at most half of 1.2's | 0.90 to 1.33 ns | 0 to 0.444 ns, every port within half |
| hold delay cells on partition ports | not above 1.2's | 147 | 0 |
| setup slack at the top | not below +0.167 ns | +0.167 ns | +0.645 ns |

What is open, as the runs report it:

- The clock group power target is missed by 0.11 mW (3.21 mW). The tree builder keeps 108 delay-only buffers
  (0.458 mW) inside the local trees to balance the free registers against the gated branches; the target assumed
  none. Three layouts (dev1, dev2, dev7) and two trials at placement did not bring it below 3.10 mW; the best was
  3.109 mW (dev2).
- The pins of the top's abstract keep their shapes, but their antenna figures follow the new wiring (290 of 300 pins
  changed); `make check-lef-top` counts them instead of comparing them.
- The kit's density rules fail at the top, because neither level carries metal or Activ fill; fill is left to the
  chip ([top-09 extra DRC](runs/top-09-extra-drc.rst)).
- Two mutants of the sign-off's draw at the top survive: the lock tracker's 2^24 overflow and a drop counter's
  saturation, which no bench run reaches in the sign-off's mutant runs.
- 140 compare points of the partition's RTL check rest on 20,000 random cycles rather than proof.
- The router ends the top's detailed route with a few Metal4 spacing markers against the partition abstract's
  obstruction at partition pins; the merged GDS passes the kit's DRC.
- The power figures of the router's sessions and of the sign-off differ by about a factor of two in the flip-flops'
  clock pins ([Integration notes](doc/integration.rst)).
- The bench holds a `STATUS` read to a mask switch between the first edge that sees `s_axil_arvalid` and the edge on
  which `s_axil_rvalid` rises, not to that edge alone ([Verification](doc/verification.rst)).

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | 8.695 ns | setup slack +0.760 ns (partition), +0.645 ns (top), +0.644 ns flat across both | anode-17, top-15, `make flat-timing` |
| Hold at fast, 0.05 ns uncertainty | no violation | +0.119 ns (partition), +0.054 ns (top), +0.054 ns flat | same |
| AXI4-Lite clock, host clock | 17.39 ns, 10 ns | met in the top's slack at every corner | top-15 |
| Scan shift mode, every clock | 25 MHz | every chain of the final netlists shifts exactly | anode-17, top-15, `make check-scan-top` |
| Port budgets | time stamps 5.65 ns, push 4.3 ns, AXI4-Lite 7.8 ns, host stream 4.0 ns | held by the SDC and met | top-15 `sdc`, `slack` |
| Size | about 73,000 placed cells, 18 SRAM macros | 70,796 at release 1.0's first placement (4 x 13,881 + 15,272); at release 1.3, 4 x 15,292 + 16,419 function cells, with 4 x 1,568 + 1,736 spare cells, 4 x 7,433 + 7,168 decap cells and the top's 1,313 clock buffers, 461 hold delay cells and 276 port buffers apart; 16 + 2 macros of 512 x 32 | anode-05, top-03, anode-17, top-15, `make cell-classes-top` |
| Withdrawn 1,024 x 32 macro | in no netlist | none in 33 netlists of both levels and releases | `make check-withdrawn-netlists` |
| Partition outline (goal) | 1,164,000 to 1,176,000 um2 | 1,053.12 x 1,111.32 um, 1,170,353 um2 | anode-17 |
| Top outline (goal) | at most 5,736,000 um2, aspect at most 1.5:1 | 2,157.1 x 2,646.0 um, 5,707,740 um2, 1.23:1 | top-15 |
| Partition starting utilization | 52% | 52.12% at the first placement | anode-12, `make measure-anode` |
| Channel between partitions | at most 40 um | 30.7 um | top-03 |
| Static IR drop per rail | 1.5% in each level | 0.081% (partition), 0.063% (top, fed at the stated TopMetal2 points) | anode-17, top-15 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | kept | `make check-tm2-top` |
| Throughput | 4 events a cycle (460 million a second) | 4.0 | bench `test=workload` |
| Read-modify-write latency | at most 4 cycles, back-to-back hits at full rate | 4 | bench, at the SRAM model's pins |
| Lock update, push to commit | within 256 cycles | 141 | bench `test=workload` |
| Host stream | full rate | 1,024 words in 1,023 `clk_host` cycles | bench |
| DRC and LVS | clean, no waiver | clean at both levels; the top's extra rules clean on its GDS | anode-17, top-15, `make drc-extra-top` |
| Per-anode disable, as an ECO (release 1.1) | release 1.0's pins, outline and placement kept | `frozen` 4 of 4 at both levels; 447 cells for 264 endpoints at the top | anode-14, top-12 |
| Mask read-back and revision, metal-only (release 1.2) | release 1.1's cells, fill and decap, pins, outline and clock tree kept; only metal and via masks change | top: `frozen` 5 of 5, 0 cells added, removed, resized or moved, masks Metal1 to Metal5 and Via1 to Via4; partition: release 1.1's byte for byte, `frozen` 4 of 4 against release 1.0's partition | anode-16, top-14, `make check-masks-top`, `make check-partition-copy` |
| Clock trees of release 1.3 | designed trunk, balanced local trees, clock slew within limits | the targets table above; every clock pin within its slew limit at each corner and mode | top-15, `make clock-figures-top`, `make check-clock-slew-top` |
| New base layout (release 1.3) | release 1.1's pins, pin order and outline kept | `frozen` 3 of 3 at the top; the abstract keeps every pin shape and obstruction | top-15, `make check-lef-top` |
| Spare cells | about 30 within 100 um of any logic | at least 30 within 100 um of every placed function cell at both levels (1,736 at the top, tie cells included) | anode-17, top-15, final stage report |
| Hand-off SDCs | each stands alone | every worst slack within 10 ps of sign-off in a clean OpenSTA session | `make check-handoff-sdc` |

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs the reference model's
tests, the project's checks of its own scripts on bad inputs (the abstract check among them, on a small block), the
sign-off command's source checks (lock, design, bench, mutants, coverage) at both levels, the partition's flow through global placement with its constraint, macro
and supply checks, equivalence of that netlist with the RTL, the early sign-off of both levels, the floorplan and scan
check, the scan shift and four-state reset simulations, the self-tests of the flat-timing and measurement scripts,
and the hand mutation campaigns of releases 1.1 and 1.2 with their failing case.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above, 23 minutes through `.ci/run` on 8 threads in a fresh clone of 9204a91, beside a sign-off run |
| `make signoff` | release 1.1 rebuilt from its own commit (and release 1.0 from its), checked against its digests, the top synthesized and laid out at its pinned 8 threads to GDS and views, the sign-off command on each level, the top's extra DRC rules, the project's own checks (the hand mutation campaigns and the release digests among them) and the hand-off, 1 h 43 min 16 s on 6 threads, run clean-06 |
| `make release-1.2` | release 1.2 rebuilt from its commit 44dd32d and checked against `runs/release-1.2.digests.tsv`, 24 minutes |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and stand-alone SDC of both levels and the kit script in `build/handoff/`, with its manifest |
| `make help` | every stage target |

`build/` is best made a link to a folder with room (`ln -s /var/cache/gadulka/build build`). Each layout stage saves
its database and redoes only when the content of an input changes.

The project needs the installed sign-off command `signoff`, which judges both levels; its configuration is in
`signoff/`, with the locked targets of the specification in `signoff/*.limits.toml` and the open items in
`signoff/pending`, which is empty. The top's configuration is `signoff/gadulka_sac.toml`, which shares
`signoff/gadulka_sac.base.toml` with the extra DRC rules' run (`signoff/gadulka_sac_drc.toml`) and the density run
(`signoff/gadulka_sac_density.toml`, which fails without fill). The synthesis, layout, simulation and equivalence tools, their versions and which one runs each step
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
| [Verification](doc/verification.rst) | the testbench runs, assertions, planted faults, coverage, mutants and what is not covered |
| [Release notes](doc/release_notes.rst) | releases 1.3, 1.2, 1.1 and 1.0: the change, the layout or ECO, the masks, the hand-off, the verdicts and the listed misses |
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
