# Gadulka-SAC

Gadulka-SAC is a four-anode time-of-flight spectrum accumulator with lock-mass calibration, for the acquisition chip of
a portable mass spectrometer. It takes one 22-bit time stamp per cycle from each of four TDC channels at 115 MHz,
converts it to mass with a quadratic calibration, splits each count between two neighbouring bins of a 2,048-bin
spectrum, corrects the calibration against a lock mass between pushes, and streams the summed spectrum to the host over
a 64-bit valid/ready link. It is closed on IHP SG13G2 with the new memory release (512 x 32 two-port SRAMs only) in two
levels: four hardened `gsac_anode` partitions and the `gadulka_sac` top, with 18 SRAM macros.

![Routed top of release 1.4 (run clean-08): four partitions around the spine](doc/gadulka_sac_routed.png)

![Routed partition of release 1.4 (run clean-08)](doc/gsac_anode_routed.png) ![Clock tree of the partition: the tree from the port green, the gated branches yellow, the free groups cyan](doc/gsac_anode_clock.png)

![Clock trees of the top over the spine: the clk_core trunk green, the gated branches yellow, the free groups cyan](doc/gadulka_sac_clock.png)

The pictures' scripts are `make picture-routed-top`, `make picture-routed-anode`, `make picture-clock-anode` and
`make picture-clock-top`, drawn from the partition's and the top's runs dev6, whose layouts run clean-08 rebuilt byte for byte.

## Status

Release 1.4, signed off at both levels by run clean-08 from commit f0a533d. It is a new base layout of the partition,
whose clock tree is built by the tapping rule (each gated branch, SRAM clock pin and group of free registers tapped
from the net at which its registers meet the others, no buffer added for balance), and of the top on it. The
partition reaches its registers in 1.52 ns at slow instead of 2.48 ns, and its clock group takes 3.10 mW instead of
3.63 mW ([release notes](doc/release_notes.rst), [run record](runs/release-1.4.rst)). The RTL is the frozen RTL of
commit 2e08931 and `REVISION` still reads 0x0001_0002, so software reads a 1.4 die as 1.2. The partition keeps
release 1.0's pins, pin order, outline, macro placement and grid, and the top keeps release 1.1's pins, pin order and
outline. Release 1.3 stays buildable by `make release-1.3`, which rebuilt it equal to its digests.

One `make signoff THREADS=6` from a fresh clone of commit f0a533d with an empty build folder linked under
/var/cache, start to end in 2 h 0 min 28 s (run clean-08; partition run anode-18, top run top-16), rebuilt release 1.1
from its commit 8dcf508 at 8 threads (which rebuilt release 1.0 from 5574fc6), found it equal to its digests, laid
out both levels at their pinned 8 threads, signed off both levels and ran every own check. The sign-off command says
**SIGNOFF PASS** at both levels (30 checks at the partition, 31 at the top), and `signoff run --release` says
SIGNOFF PASS at both levels (31 and 32 checks, `record` among them). `signoff/pending` is empty. Both levels' DEF and
every GDS layer equal `runs/release-1.4.digests.tsv`, written from the development runs dev6 with a caller at 8
threads.

| Release 1.4 target (specification, Release 1.4) | Target | Release 1.3 (anode-17, top-15) | Release 1.4 (anode-18, top-16) |
|---|---|---|---|
| partition: `clk_core` pin to registers, mean, slow | at most 1.6 ns | 2.484 ns | 1.520 ns |
| partition: registers' spread, slow | at most 0.15 ns | 0.105 ns | **0.273 ns, missed** |
| partition: port registers against the register mean, fast | within 0.03 ns | -0.015, -0.021 ns | -0.004, +0.001 ns |
| partition: SRAM clock pins ahead of feeding and capturing registers | 0 to 0.15 ns | +0.028 to +0.102 ns | **+0.006 to +0.174 ns, missed at one pin at slow** |
| partition: clock tree buffers, delay-only | counted, with reasons | 753, 67 | 756, 29 |
| partition: clock group power, typical | below 3.21 mW | 3.628 mW | 3.095 mW |
| partition: total power | down by at least the clock group's saving | 16.651 mW | 16.148 mW, **0.503 mW down against 0.533 mW, missed** |
| top: port to each partition clock pin, slow | at most 1.2 ns, within 0.05 ns | 1.151 to 1.166 ns | **1.201 to 1.217 ns, missed** |
| top: port to the partition registers, mean | at most 2.9 ns | 3.642 ns | 2.729 ns |
| top: own `clk_core` registers against the partition registers' mean, slow and fast | within 0.1 ns; fast 0.05 ns early to 0 ns late | -0.027, -0.046 ns | **+0.132 ns at slow, missed**; -0.017 ns at fast |
| top: `clk_axi` registers against their `clk_core` partners | within 0.10 ns | -0.015, -0.030 ns | -0.091, -0.081 ns |
| top: clock group power, typical | below 2.78 mW and 3.10 mW | 3.212 mW | **3.117 mW, missed** |
| top: total power, partitions included | down by at least four partitions' saving (2.01 mW) | 74.153 mW | 72.039 mW, 2.114 mW down |
| setup slack, slow | partition +0.70 ns, top +0.60 ns at least | +0.760, +0.645 ns | +0.809, +0.837 ns |
| hold at fast; hold delay cells on partition ports | met; 0 | +0.119, +0.054 ns; 0 | +0.131, +0.002 ns; 0 |
| hold delay on each time stamp and push port | not above 1.3's, port by port | 0 to 0.444 ns | 0 to 0.426 ns, **6 of 93 ports above, missed** |
| partition: hold delay cells | counted | 848 | 1,174 |

What is open, as the runs report it:

- Seven release 1.4 targets are missed, each with its cause in the [run record](runs/release-1.4.rst): the
  partition's register spread (0.273 ns; the bands west of the macros are reached last by the tree from the port, and
  the rule adds no balancing buffer), one SRAM clock pin 0.174 ns ahead of its feeding registers at slow, the
  partition's total power saving (0.030 mW short, from 326 more hold delay cells), the top's clock group (3.117 mW;
  the trees to the branches drive longer wires than the builder's did), one hold delay cell on six time stamp ports
  where release 1.3 had none, and at the top the partition clock pins (up to 1.217 ns against 1.2 ns, the west local
  tree loading the trunk) and its own registers' mean at slow (0.132 ns late against 0.1 ns; 0.017 ns early at fast,
  within its target). The first five were each tried in three or more layouts; the last two were measured on the
  released layout alone. Besides these, 4 of the partition's 16,002 function cells see 27 to 29 spares within
  100 um instead of 30, hold delay cells that the routing stage added after the spares were placed. The sign-off judges none of these figures, so none is a `signoff/pending` row.
- The top holds at fast with +0.002 ns, on a `clk_axi` to `clk_core` path.
- The pins of both levels' abstracts keep their shapes, but their antenna figures follow the new wiring;
  `make check-lef-anode` and `make check-lef-top` count them instead of comparing them.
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
| Core clock at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | 8.695 ns | setup slack +0.809 ns (partition), +0.837 ns (top), +0.809 ns flat across both | anode-18, top-16, `make flat-timing` |
| Hold at fast, 0.05 ns uncertainty | no violation | +0.131 ns (partition), +0.002 ns (top), +0.003 ns flat | same |
| AXI4-Lite clock, host clock | 17.39 ns, 10 ns | met in the top's slack at every corner | top-16 |
| Scan shift mode, every clock | 25 MHz | every chain of the final netlists shifts exactly | anode-18, top-16, `make check-scan-anode`, `make check-scan-top` |
| Port budgets | time stamps 5.65 ns, push 4.3 ns, AXI4-Lite 7.8 ns, host stream 4.0 ns | held by the SDC and met | top-16 `sdc`, `slack` |
| Size | about 73,000 placed cells, 18 SRAM macros | 70,796 at release 1.0's first placement (4 x 13,881 + 15,272); at release 1.4, 4 x 13,704 + 16,469 function cells, with 4 x 1,568 + 1,680 spare cells, 4 x 9,972 + 7,234 decap cells, 4 x 756 + 1,149 clock buffers, 4 x 1,174 + 387 hold delay cells and 4 x 269 + 276 port buffers apart; 16 + 2 macros of 512 x 32 | anode-05, top-03, anode-18, top-16, `make cell-classes-compare` |
| Withdrawn 1,024 x 32 macro | in no netlist | none in 33 netlists of both levels and releases | `make check-withdrawn-netlists` |
| Partition outline (goal) | 1,164,000 to 1,176,000 um2 | 1,053.12 x 1,111.32 um, 1,170,353 um2 | anode-18 |
| Top outline (goal) | at most 5,736,000 um2, aspect at most 1.5:1 | 2,157.1 x 2,646.0 um, 5,707,740 um2, 1.23:1 | top-16 |
| Partition starting utilization | 52% | 52.12% at the first placement | anode-12, `make measure-anode` |
| Channel between partitions | at most 40 um | 30.7 um | top-03 |
| Static IR drop per rail | 1.5% in each level | 0.065% (partition), 0.105% (top, fed at the stated TopMetal2 points) | anode-18, top-16 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | kept | `make check-tm2-top` |
| Throughput | 4 events a cycle (460 million a second) | 4.0 | bench `test=workload` |
| Read-modify-write latency | at most 4 cycles, back-to-back hits at full rate | 4 | bench, at the SRAM model's pins |
| Lock update, push to commit | within 256 cycles | 141 | bench `test=workload` |
| Host stream | full rate | 1,024 words in 1,023 `clk_host` cycles | bench |
| DRC and LVS | clean, no waiver | clean at both levels; the top's extra rules clean on its GDS | anode-18, top-16, `make drc-extra-top` |
| Per-anode disable, as an ECO (release 1.1) | release 1.0's pins, outline and placement kept | `frozen` 4 of 4 at both levels; 447 cells for 264 endpoints at the top | anode-14, top-12 |
| Mask read-back and revision, metal-only (release 1.2) | release 1.1's cells, fill and decap, pins, outline and clock tree kept; only metal and via masks change | top: `frozen` 5 of 5, 0 cells added, removed, resized or moved, masks Metal1 to Metal5 and Via1 to Via4; partition: release 1.1's byte for byte, `frozen` 4 of 4 against release 1.0's partition | anode-16, top-14, `make check-masks-top` |
| Clock trees of release 1.4 | the partition's tree and the top's local trees by the tapping rule, clock slew within limits | the targets table above; every clock pin of both levels within its slew limit at each corner and mode | anode-18, top-16, `make clock-figures-anode`, `make clock-figures-top`, `make check-clock-slew-anode`, `make check-clock-slew-top` |
| New base layouts (releases 1.3 and 1.4) | the partition's release 1.0 pins, pin order and outline, the top's release 1.1 ones, kept | `frozen` 3 of 3 at both levels; both abstracts keep every pin shape and obstruction | anode-18, top-16, `make check-lef-anode`, `make check-lef-top` |
| Spare cells | about 30 within 100 um of any logic | at least 30 within 100 um of every placed function cell at both levels (1,568 in the partition and 1,680 at the top, tie cells included), except 4 of the partition's 16,002 function cells, which see 27 to 29 | anode-18, top-16, final stage reports |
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
| `make ci` | the landing checks above, 25 minutes through `.ci/run` on 8 threads in a fresh clone of f0a533d, beside a sign-off run |
| `make signoff` | release 1.1 rebuilt from its own commit (and release 1.0 from its), checked against its digests, the partition and the top synthesized and laid out at their pinned 8 threads to GDS and views, the sign-off command on each level, the top's extra DRC rules, the project's own checks (the hand mutation campaigns and the release 1.4 digests among them) and the hand-off, 2 h 0 min 28 s on 6 threads, run clean-08 |
| `make release-1.2` | release 1.2 rebuilt from its commit 44dd32d and checked against `runs/release-1.2.digests.tsv`, 24 minutes |
| `make release-1.3` | release 1.3 rebuilt from its commit 034aaa8 and checked against `runs/release-1.3.digests.tsv`, 29 minutes |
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
| [Release notes](doc/release_notes.rst) | releases 1.4, 1.3, 1.2, 1.1 and 1.0: the change, the layout or ECO, the masks, the hand-off, the verdicts and the listed misses |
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
