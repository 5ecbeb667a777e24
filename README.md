# Gadulka-SAC

Gadulka-SAC is a four-anode time-of-flight spectrum accumulator with lock-mass calibration, for the acquisition chip of
a portable mass spectrometer. It takes one 22-bit time stamp per cycle from each of four TDC channels at 115 MHz,
converts it to mass with a quadratic calibration, splits each count between two neighbouring bins of a 2,048-bin
spectrum, corrects the calibration against a lock mass between pushes, and streams the summed spectrum to the host over
a 64-bit valid/ready link. It is closed on IHP SG13G2 with the new memory release (512 x 32 two-port SRAMs only) in two
levels: four hardened `gsac_anode` partitions and the `gadulka_sac` top, with 18 SRAM macros.

![Routed top of release 1.2 (run clean-05): four partitions around the spine](doc/gadulka_sac_routed.png)

The picture's script (`make picture-routed-top`, `flow/gadulka_sac/picture.tcl`), run again on run clean-05's routed
top, draws a file byte-identical to the committed one.

## Status

Release 1.2, signed off at both levels. It lets software read back the per-anode disable (`STATUS.DIS_APPLIED`,
`STATUS.DIS_READOUT`) and tell the releases apart (`REVISION` at 0x038), as a metal-only ECO of release 1.1's routed
top on its spare cells ([release notes](doc/release_notes.rst)). The RTL freeze was lifted for this change in the
top's RTL alone and holds again from commit 2e08931.

One `make signoff THREADS=6` from a fresh clone of commit 44dd32d with an empty build folder linked under /var/cache,
start to end in 1 h 44 min 30 s (run record [release-1.2](runs/release-1.2.rst), run clean-05; partition run
anode-16, top run top-14), rebuilt release 1.1 from its commit 8dcf508 at 8 threads (which rebuilt release 1.0 from
5574fc6), found it equal to the committed layout digests, made the ECO, signed off both levels and ran every own
check. The sign-off command says **SIGNOFF PASS** at both levels (31 checks at the partition, 32 at the top), and
`signoff run --release` says SIGNOFF PASS at both levels (32 and 33 checks, `record` among them); `signoff/pending`
is empty. Both levels' DEF and every GDS layer equal the committed digests of release 1.2
(`runs/release-1.2.digests.tsv`), which the earlier run clean-04 wrote.
No cell was added, removed, moved or resized; the base layers are unchanged and the masks that change are Metal1 to
Metal5 and Via1 to Via4.

The partition of release 1.2 is release 1.1's byte for byte. It is signed off with release 1.1's configuration:
`frozen` (4 of 4) compares it with release 1.0's routed partition from the nested rebuild, keeping pins, pin order,
outline and placement, and the own check `make check-partition-copy` shows that it equals release 1.1's. The earlier
run clean-04 had asked the sign-off to compare the partition with release 1.1's partition itself; the sign-off
refuses a start equal to the final layout, since such a comparison shows nothing, so both levels stayed OPEN there
on rows that had been wrongly listed as faults of the command. The top passes `frozen` 5 of 5 (base layers, pins,
pin order, outline, clock tree), `equiv` against the new netlist and `levels` on the partition's run. The kit's extra
DRC rules pass on the top's ECO GDS. The hand mutation campaigns of releases 1.1 and 1.2 are in the repository
(`make hand-mutants`) and catch all 53 and all 31 mutants in run clean-05.

What is open, as the runs report it:

- The splice took the router's wires for 351 nets besides the patch's 86 (437 of 19,517, against 2,833 at release
  1.1), because the router moved neighbours while routing the patch; only the first 193 conflict with the patch's
  own wires.
- Spare cells are about 10% of each level's cells rather than the plan's 4%; release 1.2 used 32 of the top's 1,280.
- The kit's density rules fail at the top, because neither level carries metal or Activ fill; fill is left to the
  chip ([top-09 extra DRC](runs/top-09-extra-drc.rst)).
- Two mutants of the sign-off's draw at the top survive: the lock tracker's 2^24 overflow and a drop counter's
  saturation, which no bench run reaches in the sign-off's mutant runs.
- 140 compare points of the partition's RTL check rest on 20,000 random cycles rather than proof.
- The router ends the top's detailed route of release 1.0 with a few Metal4 spacing markers at partition pins; the
  merged GDS passes the kit's DRC.
- The power figures of the router's sessions and of the sign-off differ by about a factor of two in the flip-flops'
  clock pins ([Integration notes](doc/integration.rst)).
- The bench holds a `STATUS` read to a mask switch between the first edge that sees `s_axil_arvalid` and the edge on
  which `s_axil_rvalid` rises, not to that edge alone ([Verification](doc/verification.rst)).

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | 8.695 ns | setup slack +0.760 ns (partition), +0.167 ns (top), +0.277 ns flat across both | anode-16, top-14, `make flat-timing` |
| Hold at fast, 0.05 ns uncertainty | no violation | +0.119 ns (partition), +0.053 ns (top), +0.053 ns flat | same |
| AXI4-Lite clock, host clock | 17.39 ns, 10 ns | met in the top's slack at every corner | top-14 |
| Scan shift mode, every clock | 25 MHz | every chain of the final netlists shifts exactly, release 1.1's 13 registers in the top's chains | anode-16, top-14, `make check-scan-top` |
| Port budgets | time stamps 5.65 ns, push 4.3 ns, AXI4-Lite 7.8 ns, host stream 4.0 ns | held by the SDC and met | top-14 `sdc`, `slack` |
| Size | about 73,000 placed cells, 18 SRAM macros | 70,796 at release 1.0's first placement (4 x 13,881 + 15,272), 80,383 function cells after the trees and repair (4 x 15,292 + 19,215), 80,954 after release 1.1's ECO (4 x 15,292 + 19,786), with 4 x 1,568 + 1,792 spare cells and 4 x 7,433 + 4,666 decap cells apart; release 1.2 adds none and puts 32 of the top's spares to use; 16 + 2 macros of 512 x 32 | anode-05, top-03, anode-16, top-14 |
| Withdrawn 1,024 x 32 macro | in no netlist | none in 33 netlists of both levels and releases | `make check-withdrawn-netlists` |
| Partition outline (goal) | 1,164,000 to 1,176,000 um2 | 1,053.12 x 1,111.32 um, 1,170,353 um2 | anode-16 |
| Top outline (goal) | at most 5,736,000 um2, aspect at most 1.5:1 | 2,157.1 x 2,646.0 um, 5,707,740 um2, 1.23:1 | top-14 |
| Partition starting utilization | 52% | 52.12% at the first placement | anode-12, `make measure-anode` |
| Channel between partitions | at most 40 um | 30.7 um | top-03 |
| Static IR drop per rail | 1.5% in each level | 0.081% (partition), 0.064% (top, fed at the stated TopMetal2 points) | anode-16, top-14 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | kept | `make check-tm2-top` |
| Throughput | 4 events a cycle (460 million a second) | 4.0 | bench `test=workload` |
| Read-modify-write latency | at most 4 cycles, back-to-back hits at full rate | 4 | bench, at the SRAM model's pins |
| Lock update, push to commit | within 256 cycles | 141 | bench `test=workload` |
| Host stream | full rate | 1,024 words in 1,023 `clk_host` cycles | bench |
| DRC and LVS | clean, no waiver | clean at both levels; the top's extra rules clean on the ECO GDS | anode-16, top-14, `make drc-extra-top` |
| Per-anode disable, as an ECO (release 1.1) | release 1.0's pins, outline and placement kept | `frozen` 4 of 4 at both levels; 447 cells for 264 endpoints at the top | anode-14, top-12 |
| Mask read-back and revision, metal-only (release 1.2) | release 1.1's cells, fill and decap, pins, outline and clock tree kept; only metal and via masks change | top: `frozen` 5 of 5, 0 cells added, removed, resized or moved, masks Metal1 to Metal5 and Via1 to Via4; partition: release 1.1's byte for byte, `frozen` 4 of 4 against release 1.0's partition | anode-16, top-14, `make check-masks-top`, `make check-partition-copy` |
| Spare cells | about 30 within 100 um of any logic | at least 30 within 100 um of every placed function cell at both levels at release 1.1; at least 27 at the top after release 1.2 used 32 | `make eco-figures`, ECO report |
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
| `make ci` | the landing checks above, 23 minutes through `.ci/run` on 8 threads in a fresh clone of e4d7027, beside a sign-off run |
| `make signoff` | release 1.1 rebuilt from its own commit (and release 1.0 from its), checked against its digests, the metal-only ECO of the top to GDS and views, the sign-off command on each level, the top's extra DRC rules, the project's own checks (the hand mutation campaigns among them) and the hand-off, 1 h 44 min 30 s on 6 threads (the rebuild at 8), run clean-05 |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and stand-alone SDC of both levels and the kit script in `build/handoff/`, with its manifest |
| `make help` | every stage target |

`build/` is best made a link to a folder with room (`ln -s /var/cache/gadulka/build build`). Each layout stage saves
its database and redoes only when the content of an input changes.

The project needs the installed sign-off command `signoff`, which judges both levels; its configuration is in
`signoff/`, with the locked targets of the specification in `signoff/*.limits.toml` and the open items in
`signoff/pending`, which holds the two rows above. The top's configuration is `signoff/gadulka_sac.toml`, which shares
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
| [Release notes](doc/release_notes.rst) | releases 1.2, 1.1 and 1.0: the change, the ECO, the masks, the hand-off, the verdicts and the listed misses |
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
