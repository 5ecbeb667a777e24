# Gadulka-SAC

Gadulka-SAC is a four-anode time-of-flight spectrum accumulator with lock-mass calibration, for the acquisition chip of
a portable mass spectrometer. It takes one 22-bit time stamp per cycle from each of four TDC channels at 125 MHz
(release 2.0, the 125 MHz grade; release 1.4 is the 115 MHz grade), converts it to mass with a quadratic calibration,
splits each count between two neighbouring bins of a 2,048-bin spectrum, corrects the calibration against a lock mass
between pushes, and streams the summed spectrum to the host over a 64-bit valid/ready link. It is closed on IHP SG13G2
with the new memory release (512 x 32 two-port SRAMs only) in two levels: four hardened `gsac_anode` partitions and the
`gadulka_sac` top, with 18 SRAM macros.

![Routed top of release 2.0 (run clean-09): four partitions around the spine](doc/gadulka_sac_routed.png)

![Routed partition of release 2.0 (run clean-09)](doc/gsac_anode_routed.png) ![Clock tree of the partition: the tree from the port green, the gated branches yellow, the free groups cyan](doc/gsac_anode_clock.png)

![Clock trees of the top over the spine: the clk_core trunk green, the gated branches yellow, the free groups cyan](doc/gadulka_sac_clock.png)

The pictures' scripts are `make picture-routed-top`, `make picture-routed-anode`, `make picture-clock-anode` and
`make picture-clock-top`, drawn from the development runs anode-2.0-dev3 and top-2.0-dev9, whose layouts run clean-09 rebuilt byte for byte.

## Status

Release 2.0, the 125 MHz speed grade, signed off at both levels by run clean-09 from commit 0b46d82 (its clone
fast-forwarded to a7d69d7, which changes only the digests and the run table, before any stage of release 2.0).
`clk_core` runs at 8.000 ns and `clk_axi` at 16.000 ns; `clk_host` stays at 10 ns and scan shift at 25 MHz; the port
budgets, uncertainty, derates and corners are unchanged ([specification](doc/specification.rst), Release 2.0;
[release notes](doc/release_notes.rst); [run record](runs/release-2.0.rst)). Both levels are new base layouts from the
frozen RTL of commit 2e08931, which the trial at 8.000 ns met without a change; `REVISION` still reads 0x0001_0002, so
software reads a 2.0 die as 1.2. The partition keeps release 1.0's pins, pin order, outline, macro placement and grid,
and the top release 1.1's pins, pin order and outline. Release 1.4 stays the 115 MHz grade and stays buildable:
`make release-1.4` rebuilt it from commit f0a533d equal to its digests (35 min 24 s).

One `make signoff THREADS=6` from a fresh clone with an empty build folder linked under /var/cache, 2 h 1 min 14 s
(run clean-09; partition run anode-19, top run top-17), rebuilt release 1.1 from its commit 8dcf508 at 8 threads
(which rebuilt release 1.0 from 5574fc6), found it equal to its digests, laid out both levels at 8.000 ns at their
pinned 8 threads, signed off both levels, ran the top's extra DRC rules, the 115 MHz check and the own checks. The
sign-off command says **SIGNOFF PASS** at both levels (30 checks at the partition, 31 at the top), and
`signoff run --release` says SIGNOFF PASS at both levels (31 and 32 checks, `record` among them). `signoff/pending` is empty. Both levels' DEF and every GDS layer
equal `runs/release-2.0.digests.tsv`, written from the development runs anode-2.0-dev3 and top-2.0-dev9. Every own check passed but `check-handoff-sdc` (a listed miss below): `make signoff` stopped at it with rc 2, and the four checks after it were run by hand on the same build and passed.

| Release 2.0 target (specification, Release 2.0) | Target | Release 1.4 (anode-18, top-16) | Release 2.0 (anode-19, top-17) |
|---|---|---|---|
| `clk_core` / `clk_axi` period, functional mode | 8.000 / 16.000 ns, SIGNOFF PASS at both levels | 8.695 / 17.39 ns | 8.000 / 16.000 ns, SIGNOFF PASS at both levels |
| setup slack at slow: partition, top, flat | at least +0.05 ns each | +0.809, +0.837, +0.809 ns | +0.537, +0.519, +0.519 ns (flat) |
| hold slack at fast: partition, top, flat; hold delay cells on partition ports | at least +0.02 ns each; none | +0.131, +0.002, +0.003 ns; none | +0.102, **+0.007 ns, missed**, flat **+0.007 ns, missed**; none on 1,076 ports |
| worst time stamp, push, SRAM read data, bank B2, AXI4-Lite, host stream, crossing paths (slow) | each named with its slack | time stamp +1.422, push +2.735, SRAM read +1.065, B2 +1.485, AXI4-Lite in +7.550 / out +8.292, host stream in +1.688 / out +4.297, crossings +6.988 / +7.887 ns | time stamp +0.861 (top) and +1.565 (partition pin), push +2.133 and +1.871, SRAM read +0.550, B2 +1.583, AXI4-Lite in +6.175 / out +6.930, host stream in +0.893 / out +3.218, crossings +6.550 / +7.168 ns (`make path-groups-anode`, `make path-groups-top`) |
| partition: `clk_core` pin to registers, mean | at most 1.6 ns | 1.520 ns | 1.590 ns |
| partition: port registers against the register mean, fast | within 0.03 ns | -0.004, +0.001 ns | -0.002 ns in (172), -0.007 ns out (90) |
| partition: SRAM clock pins ahead of feeding and capturing registers, slow and fast | 0 to 0.15 ns | +0.006 to +0.174 ns | **feeding +0.025 to +0.282 ns and capturing +0.151 to +0.225 ns at slow, missed**; +0.022 to +0.120 and +0.066 to +0.109 ns at fast |
| top: port to partition registers, mean | at most 2.9 ns | 2.729 ns | 2.858 ns |
| top: own `clk_core` registers' mean against the partition registers', fast | 0.05 ns early to 0 ns late | -0.017 ns | -0.028 ns (1.177 against 1.205 ns) |
| top: `clk_axi` registers against their `clk_core` partners, slow and fast | within 0.10 ns | -0.091, -0.081 ns | -0.044, -0.065 ns |
| clock slew, own check, both levels | every clock pin within its limit | met | met: 27,870 clock pins of the partition and 35,562 of the top within their limits over six sessions each |
| partition / top clock group power, typical | at most 3.364 / 3.388 mW | 3.095 / 3.117 mW | **3.519 / 3.560 mW, missed** |
| partition / top total power, typical | at most 17.73 / 79.29 mW | 16.148 / 72.039 mW | 17.487 / 78.208 mW |
| hold delay cells: partition, top | at most 1,174, 387 | 1,174, 387 | 1,000, 344 |
| static drop per level | within 1.5% | 0.065%, 0.105% | 0.073%, 0.093% |
| throughput, read-modify-write latency, lock update (bench) | 4 events a cycle (500 million a second), 4 cycles, within 256 cycles | 4, 4, 141 | 4, 4, 141 |

The release 2.0 layouts timed at the 115 MHz grade's clocks by configurations of their own (`make timing-115-anode`,
`make timing-115-top`, run clean-09): setup +1.232 and +0.894 ns, hold +0.102 and +0.007 ns at the partition and the top, the sign-off's ``sdc``, ``constrained`` and ``slack`` checks passed at both levels, beside release 1.4's own sign-off at those periods (setup +0.809 and
+0.837 ns, hold +0.131 and +0.002 ns), so release 2.0 meets the 115 MHz grade's timing targets too.

What is open, as the runs report it:

- Four release 2.0 targets are missed, each with its attempts and cause in the [run record](runs/release-2.0.rst); the
  sign-off judges none of them, so none is a `signoff/pending` row. The top's hold at fast is +0.007 ns, and flat timing across both levels the same (+0.02 ns
  wanted): the flow's extraction reads about 0.055 ns more hold than the sign-off's on the lock update's gated
  branches, and the routed repair margin of 0.06 ns leaves +0.007 ns. The partition's SRAM clock pins come up to
  0.282 ns ahead of their feeding registers at slow (0.15 ns wanted; the fast corner is within it). The partition's
  clock group takes 3.519 mW (3.364 wanted), with four clock-stage changes tried. The top's clock group takes 3.560 mW
  (3.388 wanted); on the first partition its layouts took 3.32 to 3.35 mW, and the cause of the 0.22 mW on the released
  partition was not found.
- The own check `check-handoff-sdc` fails at the top: its stand-alone hand-off SDCs, in a clean session, read three
  figures 12.8 to 13.0 ps apart from the sign-off's (at most 10 ps), because one reference pin counts each budget at
  all corners, where the sign-off picks one per corner, and the top's registers now spread more. The partition's are
  within 1.7 ps. `make signoff` stopped at it (rc 2); the checks after it were run by hand and passed.
- Two time stamp ports carry one hold delay cell each (six at release 1.4).
- The partition's registers spread over 0.261 ns at slow (no target at release 2.0; 0.273 ns at release 1.4).
- The kit's density rules fail at the top, because neither level carries metal or Activ fill; fill is left to the
  chip ([top-09 extra DRC](runs/top-09-extra-drc.rst)).
- Two mutants of the sign-off's draw at the top survive: the lock tracker's 2^24 overflow and a drop counter's
  saturation, which no bench run reaches in the sign-off's mutant runs.
- 140 compare points of the partition's RTL check rest on 20,000 random cycles rather than proof.
- The power figures of the router's sessions and of the sign-off differ by about a factor of two in the flip-flops'
  clock pins ([Integration notes](doc/integration.rst)).
- The bench holds a `STATUS` read to a mask switch between the first edge that sees `s_axil_arvalid` and the edge on
  which `s_axil_rvalid` rises, not to that edge alone ([Verification](doc/verification.rst)).

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | 8.000 ns (125 MHz grade; the limit is the 115 MHz grade's 8.695 ns) | setup slack +0.537 ns (partition), +0.519 ns (top), +0.519 ns flat across both | anode-19, top-17, `make flat-timing` |
| Hold at fast, 0.05 ns uncertainty | no violation | +0.102 ns (partition), +0.007 ns (top), **+0.007, missed** ns flat | same |
| AXI4-Lite clock, host clock | 16.000 ns (17.39 ns limit), 10 ns | met in the top's slack at every corner | top-17 |
| Scan shift mode, every clock | 25 MHz | every chain of the final netlists shifts exactly | anode-19, top-17, `make check-scan-anode`, `make check-scan-top` |
| Port budgets | time stamps 5.65 ns, push 4.3 ns, AXI4-Lite 7.8 ns, host stream 4.0 ns | held by the SDC and met at 8.000 ns | top-17 `sdc`, `slack` |
| Size | about 73,000 placed cells, 18 SRAM macros | 70,796 at release 1.0's first placement (4 x 13,881 + 15,272); at release 2.0, 4 x 13,613 + 16,280 function cells, with 4 x 1,568 + 1,778 spare cells, 4 x 10,169 + 7,319 decap cells, 4 x 793 + 1,276 clock buffers, 4 x 991 + 344 hold delay cells and 4 x 269 + 275 port buffers apart; 16 + 2 macros of 512 x 32; the function cells 91 and 189 fewer than release 1.4's, 0.5% and 0.3% less area, so resizing for 8.000 ns added no function cells | anode-05, top-03, anode-19, top-17, `make cell-classes-compare` |
| Withdrawn 1,024 x 32 macro | in no netlist | none in 33 netlists of both levels and releases | `make check-withdrawn-netlists` |
| Partition outline (goal) | 1,164,000 to 1,176,000 um2 | 1,053.12 x 1,111.32 um, 1,170,353 um2 | anode-19 |
| Top outline (goal) | at most 5,736,000 um2, aspect at most 1.5:1 | 2,157.1 x 2,646.0 um, 5,707,740 um2, 1.23:1 | top-17 |
| Partition starting utilization | 52% | 52.12% at the first placement | anode-12, `make measure-anode` |
| Channel between partitions | at most 40 um | 30.7 um | top-03 |
| Static IR drop per rail | 1.5% in each level | 0.073% (partition), 0.093% (top, fed at the stated TopMetal2 points) | anode-19, top-17 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | kept | `make check-tm2-top` |
| Throughput | 4 events a cycle (500 million a second at 125 MHz) | 4.0 | bench `test=workload` |
| Read-modify-write latency | at most 4 cycles, back-to-back hits at full rate | 4 | bench, at the SRAM model's pins |
| Lock update, push to commit | within 256 cycles | 141 | bench `test=workload` |
| Host stream | full rate | 1,024 words in 1,023 `clk_host` cycles | bench |
| DRC and LVS | clean, no waiver | clean at both levels; the top's extra rules clean on its GDS | anode-19, top-17, `make drc-extra-top` |
| Per-anode disable, as an ECO (release 1.1) | release 1.0's pins, outline and placement kept | `frozen` 4 of 4 at both levels; 447 cells for 264 endpoints at the top | anode-14, top-12 |
| Mask read-back and revision, metal-only (release 1.2) | release 1.1's cells, fill and decap, pins, outline and clock tree kept; only metal and via masks change | top: `frozen` 5 of 5, 0 cells added, removed, resized or moved, masks Metal1 to Metal5 and Via1 to Via4; partition: release 1.1's byte for byte, `frozen` 4 of 4 against release 1.0's partition | anode-16, top-14, `make check-masks-top` |
| Clock trees of release 2.0 | release 1.4's structure, the partition's tree and the top's local trees by the tapping rule, clock slew within limits | the targets table above; every clock pin of both levels within its slew limit at each corner and mode (27,870 and 35,562 pins over six sessions each) | anode-19, top-17, `make clock-figures-anode`, `make clock-figures-top`, `make check-clock-slew-anode`, `make check-clock-slew-top` |
| New base layouts (releases 1.3, 1.4 and 2.0) | the partition's release 1.0 pins, pin order and outline, the top's release 1.1 ones, kept | `frozen` 3 of 3 at both levels; both abstracts keep every pin shape and obstruction | anode-19, top-17, `make check-lef-anode`, `make check-lef-top`, `make check-frozen-pins-anode` |
| Spare cells | about 30 within 100 um of any logic | at least 30 within 100 um of every placed function cell at both levels (1,568 in the partition and 1,778 at the top, tie cells included; worst 30, mean 51.4 and 56.4) | anode-19, top-17, final stage reports |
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
| `make ci` | the landing checks above, 26 minutes through `.ci/run` on 8 threads in a fresh clone of e3b0250, beside the sign-off run and development builds |
| `make signoff` | release 1.1 rebuilt from its own commit (and release 1.0 from its), checked against its digests, the partition and the top synthesized and laid out at 8.000 ns at their pinned 8 threads to GDS and views, the sign-off command on each level, the top's extra DRC rules, the 115 MHz check of both levels, the project's own checks (the hand mutation campaigns and the release 2.0 digests among them) and the hand-off, 2 h 1 min 14 s on 6 threads, run clean-09 |
| `make release-1.2` | release 1.2 rebuilt from its commit 44dd32d and checked against `runs/release-1.2.digests.tsv`, 24 minutes |
| `make release-1.3` | release 1.3 rebuilt from its commit 034aaa8 and checked against `runs/release-1.3.digests.tsv`, 29 minutes |
| `make release-1.4` | release 1.4, the 115 MHz grade, rebuilt from its commit f0a533d and checked against `runs/release-1.4.digests.tsv`, 35 minutes |
| `make timing-115-anode`, `make timing-115-top` | the release 2.0 layouts timed at the 115 MHz grade's 8.695 and 17.39 ns under `signoff/gsac_anode_115.toml` and `signoff/gadulka_sac_115.toml` |
| `make path-groups-anode`, `make path-groups-top` | the worst setup path of each group that the 125 MHz grade tightens, from the last sign-off run or a stage's estimate |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and stand-alone SDC of both levels and the kit script in `build/handoff/`, with its manifest |
| `make help` | every stage target |

`build/` is best made a link to a folder with room (`ln -s /var/cache/gadulka/build build`). Each layout stage saves
its database and redoes only when the content of an input changes.

The project needs the installed sign-off command `signoff`, which judges both levels; its configuration is in
`signoff/`, with the locked targets of the specification in `signoff/*.limits.toml` and the open items in
`signoff/pending`, which is empty. The partition's configuration is `signoff/gsac_anode.toml`, which shares
`signoff/gsac_anode.base.toml` with the 115 MHz check (`signoff/gsac_anode_115.toml`). The top's configuration is
`signoff/gadulka_sac.toml`, which shares `signoff/gadulka_sac.base.toml` with the extra DRC rules' run
(`signoff/gadulka_sac_drc.toml`), the density run (`signoff/gadulka_sac_density.toml`, which fails without fill) and
the 115 MHz check (`signoff/gadulka_sac_115.toml`). The synthesis, layout, simulation and equivalence tools, their versions and which one runs each step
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
| [Release notes](doc/release_notes.rst) | releases 2.0, 1.4, 1.3, 1.2, 1.1 and 1.0: the change, the layout or ECO, the masks, the hand-off, the verdicts and the listed misses |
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
