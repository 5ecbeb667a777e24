# Gadulka-SAC

Gadulka-SAC is a four-anode time-of-flight spectrum accumulator with lock-mass calibration, for the acquisition chip of
a portable mass spectrometer. It takes one 22-bit time stamp per cycle from each of four TDC channels at 125 MHz
(releases 2.0 and 2.1, the 125 MHz grade; release 1.4 is the 115 MHz grade), converts it to mass with a quadratic calibration,
splits each count between two neighbouring bins of a 2,048-bin spectrum, corrects the calibration against a lock mass
between pushes, and streams the summed spectrum to the host over a 64-bit valid/ready link. It is closed on IHP SG13G2
with the new memory release (512 x 32 two-port SRAMs only) in two levels: four hardened `gsac_anode` partitions and the
`gadulka_sac` top, with 18 SRAM macros.

![Routed top of release 2.1 (run top-18): four partitions around the spine](doc/gadulka_sac_routed.png)

![Routed partition of releases 2.0 and 2.1 (run clean-09)](doc/gsac_anode_routed.png) ![Clock tree of the partition: the tree from the port green, the gated branches yellow, the free groups cyan](doc/gsac_anode_clock.png)

![Clock trees of the top over the spine: the clk_core trunk green, the gated branches yellow, the free groups cyan](doc/gadulka_sac_clock.png)

The pictures' scripts are `make picture-routed-top`, `make picture-routed-anode`, `make picture-clock-anode` and
`make picture-clock-top`. The top's are drawn from run top-2.1-dev2, whose layout is release 2.1's byte for byte, and
the partition's from run anode-2.0-dev3, whose layout releases 2.0 and 2.1 share.

## Status

Release 2.1 mends three port-level defects of release 2.0's function at the 125 MHz grade: an AXI reset no longer
commits the cleared pending set, a host reset sets `READOUT_ABORT` until the host has taken a readout's last word, and
`COMMAND` answers SLVERR while the core is in reset ([specification](doc/specification.rst), Release 2.1; [release
notes](doc/release_notes.rst); [run record](runs/release-2.1.rst)). `REVISION` reads 0x0001_0003. `clk_core` runs at
8.000 ns and `clk_axi` at 16.000 ns, `clk_host` at 10 ns and scan shift at 25 MHz, with release 2.0's budgets,
uncertainty, derates and corners. The RTL is frozen again at commit b9cb689. The partition's RTL is unchanged and its
layout is release 2.0's, equal to its digests. The top is laid out anew from the mended RTL and keeps release 1.1's
pins, pin order and outline. Release 2.0 stays buildable (`make release-2.0`, from commit 164f6a9, 24 min 26 s, equal
to its digests), as release 1.4, the 115 MHz grade, does (`make release-1.4`).

One `make signoff THREADS=6` from a fresh clone of commit b0c3ff4 with an empty build folder linked under
/var/cache, 1 h 30 min 54 s (run clean-10; partition run anode-21, top run top-19), rebuilt release 1.1 from its
commit 8dcf508 at 8 threads (which rebuilt release 1.0 from 5574fc6) and found it equal to its digests, laid out both
levels at 8.000 ns at their pinned 8 threads, signed off both levels, ran the top's extra DRC rules, the 115 MHz check
and every own check, and ended with rc 0. The sign-off command says **SIGNOFF PASS** at both levels (30 checks at the
partition, 31 at the top), and `signoff run --release` says SIGNOFF PASS at both levels (31 and 32 checks, `record` 19 of 19 at each). Every own
check passed, `check-handoff-sdc` among them (every figure within 1.86 ps of the sign-off's, at most 10 ps).
`signoff/pending` is empty, so release 2.1 is signed off. Both levels' DEF and every GDS layer equal
`runs/release-2.1.digests.tsv`, written from the development runs anode-2.1-dev1 and top-2.1-dev2; the partition's
also equal release 2.0's. The tables and figures below come from the development build's sign-off runs anode-20 and
top-18 of the same layouts, whose figures clean-10 repeated exactly.

The top's bench has since gained two extra runs that take the lock tracker's counts past 2^24 - 1
(`lock_overflow_mono`, `lock_overflow_m1`), and the hand mutation campaigns a fourth, `lock-count`; the RTL, layouts
and views are unchanged. One more `make signoff THREADS=6 SIGNOFF_FLAGS=--record SIGNOFF_TOP_ARGS=--record` from a
fresh clone of commit f5a781c, build folder empty under /var/cache, ran from 08:32:17 to 11:33:33 (3 h 1 min 16 s,
beside a `.ci/run` of the same commit) and ended with rc 0 (run clean-11; partition run anode-22, top run top-20).
Both levels equal `runs/release-2.1.digests.tsv` again, the sign-off command says **SIGNOFF PASS** at both levels (30
and 31 checks, the same figures, `runs/signoff.csv` unchanged by the record), and every own check passed, the four
hand mutation campaigns among them (53 of 53, 31 of 31, 4 of 5 with 1 invisible, 4 of 4). `signoff run --release`
was not run again on clean-11's build: it passed on clean-10's build of the same layouts, and a release leaves the
extra runs out. Later commits change only documents.

Release 2.0 is not signed off: the sign-off command passed both its levels in run clean-09, but its own check
`check-handoff-sdc` fails at the top (13.0 ps against 10 ps) and its `make signoff` stopped there.

| Release 2.1 target (specification, Release 2.0, Targets) | Target | Release 2.0 (anode-19, top-17) | Release 2.1 (anode-20, top-18) |
|---|---|---|---|
| `clk_core` / `clk_axi` period, functional mode | 8.000 / 16.000 ns, SIGNOFF PASS at both levels | 8.000 / 16.000 ns, SIGNOFF PASS at both levels | 8.000 / 16.000 ns, SIGNOFF PASS at both levels |
| setup slack at slow: partition, top, flat | at least +0.05 ns each | +0.537, +0.519, +0.519 ns | +0.537, +0.770, +0.536 ns (flat) |
| hold slack at fast: partition, top, flat; hold delay cells on partition ports | at least +0.02 ns each; none | +0.102, **+0.007, missed**, **+0.007 ns, missed**; none | +0.102, +0.069, +0.049 ns; none on 1,076 ports |
| worst time stamp, push, SRAM read data, bank B2, AXI4-Lite, host stream, crossing paths (slow) | each named with its slack | time stamp +0.861, push +2.133, SRAM read +0.550, B2 +1.583, AXI4-Lite in +6.175 / out +6.930, host stream in +0.893 / out +3.218, crossings +6.550 / +7.168 ns | time stamp +0.780 (top), push +2.086, SRAM read +0.550 and B2 +1.583 (the partition is release 2.0's), AXI4-Lite in +6.235 / out +6.721, host stream in +0.910 / out +3.115, crossings +6.504 / +7.167 ns (`make path-groups-top`) |
| partition: `clk_core` pin to registers, mean | at most 1.6 ns | 1.590 ns | 1.590 ns |
| partition: port registers against the register mean, fast | within 0.03 ns | -0.002, -0.007 ns | the same (release 2.0's partition) |
| partition: SRAM clock pins ahead of feeding and capturing registers, slow and fast | 0 to 0.15 ns | **up to +0.282 ns at slow, missed**; within at fast | the same (release 2.0's partition), **missed** |
| top: port to partition registers, mean | at most 2.9 ns | 2.858 ns | 2.824 ns |
| top: own `clk_core` registers' mean against the partition registers', fast | 0.05 ns early to 0 ns late | -0.028 ns | **+0.027 ns late, missed** (1.220 against 1.193 ns) |
| top: `clk_axi` registers against their `clk_core` partners, slow and fast | within 0.10 ns | -0.044, -0.065 ns | -0.070, -0.062 ns |
| clock slew, own check, both levels | every clock pin within its limit | met | met: 27,870 clock pins of the partition and 33,858 of the top within their limits over six sessions each |
| partition / top clock group power, typical | at most 3.364 / 3.388 mW | **3.519 / 3.560 mW, missed** | **3.519 mW, missed** (release 2.0's partition) / 3.248 mW |
| partition / top total power, typical | at most 17.73 / 79.29 mW | 17.487 / 78.208 mW | 17.487 / 77.879 mW |
| hold delay cells: partition, top | at most 1,174, 387 | 1,000, 344 | 1,000, 301 |
| static drop per level | within 1.5% | 0.073%, 0.093% | 0.073%, 0.060% |
| hand-off SDCs against the sign-off, every level, mode and corner | within 10 ps | **12.8 to 13.0 ps at the top, missed** | within 1.65 ps (partition) and 1.86 ps (top) |
| throughput, read-modify-write latency, lock update (bench) | 4 events a cycle (500 million a second), 4 cycles, within 256 cycles | 4, 4, 141 | 4, 4, 141 |

What is open, as the runs report it:

- Two release 2.0 targets stay missed at the partition, whose layout is release 2.0's: its SRAM clock pins come up to
  0.282 ns ahead of their feeding registers at slow (0.15 ns wanted; the fast corner is within it), and its clock
  group takes 3.519 mW (3.364 wanted), as the [run record of release 2.0](runs/release-2.0.rst) gives. The sign-off
  judges neither, so neither is a `signoff/pending` row.
- The top's own `clk_core` registers come 0.027 ns after the partition registers' mean at fast (0.05 ns early to 0 ns
  late wanted). Each local tree's root is aligned in steps of one delay cell, about 0.07 ns at fast, wider than the
  window; an aim 0.10 ns ahead (run top-2.1-dev3) stopped at its clock stage. No hold delay cell sits on a partition
  port, and the top holds +0.069 ns at fast ([run record](runs/release-2.1.rst)).
- A `rst_host_n` within 8 `clk_core` cycles after the host takes a readout's last word may or may not set
  `READOUT_ABORT`, because the core learns of the host's takes through a synchronizer; the interface states the
  window.
- One hand mutant of release 2.1, `apply_copy_in_core_reset`, survives with its written reason: the `APPLY` copy that
  a core reset blocks is overwritten before any read can see it.
- Each hand-off SDC counts a port budget from one reference register for all corners; release 2.1's agree with the
  sign-off within 1.86 ps, but release 2.0's top, whose registers spread more, missed the 10 ps by 3 ps.
- 41 of the 93 time stamp and push ports carry one hold delay cell each, up to 0.428 ns (`ts3_time[17]`), against 2
  at release 2.0. The routed hold repair now works to 0.08 ns instead of 0.06 ns, and these port paths most likely
  sit between the two; no run separated the causes. The time stamps still hold +0.780 ns of setup, and the top's
  hold delay cells are fewer in all (301 against 344).
- The kit's density rules fail at the top, because neither level carries metal or Activ fill; fill is left to the
  chip ([top-09 extra DRC](runs/top-09-extra-drc.rst)).
- A drop counter's saturation at 2^32, which no bench run reaches, leaves one mutant of the sign-off's draw alive at
  the top. The lock tracker's overflow at 2^24 is reached by two extra runs of the top's bench (`lock_overflow_mono`,
  `lock_overflow_m1`, 33.6 ms of simulated time each), which the sign-off's coverage and mutant checks take but gate
  simulation and `--release` do not; each mutant that survives the main runs repeats them, so the top's mutant check ended
  2,965 s into its sign-off run in clean-11 (top-20; 975 s in release 1.2's top-14), and `make ci` took 1 h 17 min 43 s
  ([Verification](doc/verification.rst), Long counters).
- 140 compare points of the partition's RTL check rest on 20,000 random cycles rather than proof.
- The power figures of the router's sessions and of the sign-off differ by about a factor of two in the flip-flops'
  clock pins ([Integration notes](doc/integration.rst)).
- The bench holds a `STATUS` read to a mask switch between the first edge that sees `s_axil_arvalid` and the edge on
  which `s_axil_rvalid` rises, not to that edge alone ([Verification](doc/verification.rst)).

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | 8.000 ns (125 MHz grade; the limit is the 115 MHz grade's 8.695 ns) | setup slack +0.537 ns (partition), +0.770 ns (top), +0.536 ns flat across both | anode-20, top-18, `make flat-timing` |
| Hold at fast, 0.05 ns uncertainty | no violation | +0.102 ns (partition), +0.069 ns (top), +0.049 ns flat | same |
| AXI4-Lite clock, host clock | 16.000 ns (17.39 ns limit), 10 ns | met in the top's slack at every corner | top-18 |
| Scan shift mode, every clock | 25 MHz | every chain of the final netlists shifts exactly | anode-20, top-18, `make check-scan-anode`, `make check-scan-top` |
| Port budgets | time stamps 5.65 ns, push 4.3 ns, AXI4-Lite 7.8 ns, host stream 4.0 ns | held by the SDC and met at 8.000 ns | top-18 `sdc`, `slack` |
| Size | about 73,000 placed cells, 18 SRAM macros | 70,796 at release 1.0's first placement (4 x 13,881 + 15,272); at release 2.1, 4 x 13,613 + 16,338 function cells, with 4 x 1,568 + 1,722 spare cells, 4 x 10,169 + 6,599 decap cells, 4 x 793 + 1,122 clock buffers, 4 x 991 + 301 hold delay cells and 4 x 269 + 275 port buffers apart; 16 + 2 macros of 512 x 32; the top's function cells 58 more than release 2.0's, for the mends | anode-05, top-03, anode-19, top-18, `make cell-classes-top` |
| Withdrawn 1,024 x 32 macro | in no netlist | none in 33 netlists of both levels and releases | `make check-withdrawn-netlists` |
| Partition outline (goal) | 1,164,000 to 1,176,000 um2 | 1,053.12 x 1,111.32 um, 1,170,353 um2 | anode-20 |
| Top outline (goal) | at most 5,736,000 um2, aspect at most 1.5:1 | 2,157.1 x 2,646.0 um, 5,707,740 um2, 1.23:1 | top-18 |
| Partition starting utilization | 52% | 52.12% at the first placement | anode-12, `make measure-anode` |
| Channel between partitions | at most 40 um | 30.7 um | top-03 |
| Static IR drop per rail | 1.5% in each level | 0.073% (partition), 0.060% (top, fed at the stated TopMetal2 points) | anode-20, top-18 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | kept | `make check-tm2-top` |
| Throughput | 4 events a cycle (500 million a second at 125 MHz) | 4.0 | bench `test=workload` |
| Read-modify-write latency | at most 4 cycles, back-to-back hits at full rate | 4 | bench, at the SRAM model's pins |
| Lock update, push to commit | within 256 cycles | 141 | bench `test=workload` |
| Host stream | full rate | 1,024 words in 1,023 `clk_host` cycles | bench |
| DRC and LVS | clean, no waiver | clean at both levels; the top's extra rules clean on its GDS | anode-20, top-18, `make drc-extra-top` |
| Per-anode disable, as an ECO (release 1.1) | release 1.0's pins, outline and placement kept | `frozen` 4 of 4 at both levels; 447 cells for 264 endpoints at the top | anode-14, top-12 |
| Mask read-back and revision, metal-only (release 1.2) | release 1.1's cells, fill and decap, pins, outline and clock tree kept; only metal and via masks change | top: `frozen` 5 of 5, 0 cells added, removed, resized or moved, masks Metal1 to Metal5 and Via1 to Via4; partition: release 1.1's byte for byte, `frozen` 4 of 4 against release 1.0's partition | anode-16, top-14, `make check-masks-top` |
| Clock trees of releases 2.0 and 2.1 | release 1.4's structure, the partition's tree and the top's local trees by the tapping rule, clock slew within limits | the targets table above; every clock pin of both levels within its slew limit at each corner and mode (27,870 and 33,858 pins over six sessions each) | anode-20, top-18, `make clock-figures-anode`, `make clock-figures-top`, `make check-clock-slew-anode`, `make check-clock-slew-top` |
| New base layouts (releases 1.3, 1.4, 2.0 and 2.1's top) | the partition's release 1.0 pins, pin order and outline, the top's release 1.1 ones, kept | `frozen` 3 of 3 at both levels; both abstracts keep every pin shape and obstruction | anode-20, top-18, `make check-lef-anode`, `make check-lef-top`, `make check-frozen-pins-anode` |
| Spare cells | about 30 within 100 um of any logic | at least 30 within 100 um of every placed function cell at both levels (1,568 in the partition and 1,722 at the top, tie cells included; worst 30, mean 51.4 and 55.6) | anode-20, top-18, final stage reports |
| Hand-off SDCs | each stands alone | every worst slack within 1.86 ps of sign-off in a clean OpenSTA session (at most 10 ps) | anode-20, top-18, `make check-handoff-sdc` |

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs the reference model's
tests, the project's checks of its own scripts on bad inputs (the abstract check among them, on a small block), the
sign-off command's source checks (lock, design, bench, mutants, coverage) at both levels, the partition's flow through global placement with its constraint, macro
and supply checks, equivalence of that netlist with the RTL, the early sign-off of both levels, the floorplan and scan
check, the scan shift and four-state reset simulations, the self-tests of the flat-timing and measurement scripts,
and the hand mutation campaigns of releases 1.1, 1.2 and 2.1 and of the lock count overflow with their failing cases.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above, 1 h 17 min 43 s through `.ci/run` on 8 threads in a fresh clone of f5a781c, beside the sign-off run clean-11 (19 min 11 s at 505c9b7, before the lock overflow runs) |
| `make signoff` | release 1.1 rebuilt from its own commit (and release 1.0 from its), checked against its digests, the partition and the top synthesized and laid out at 8.000 ns at their pinned 8 threads to GDS and views, the sign-off command on each level, the top's extra DRC rules, the 115 MHz check of both levels, the project's own checks (the hand mutation campaigns and the release 2.1 digests among them) and the hand-off, 3 h 1 min 16 s on 6 threads beside a `.ci/run`, run clean-11 (1 h 30 min 54 s in clean-10, before the lock overflow runs) |
| `make release-1.2` | release 1.2 rebuilt from its commit 44dd32d and checked against `runs/release-1.2.digests.tsv`, 24 minutes |
| `make release-1.3` | release 1.3 rebuilt from its commit 034aaa8 and checked against `runs/release-1.3.digests.tsv`, 29 minutes |
| `make release-1.4` | release 1.4, the 115 MHz grade, rebuilt from its commit f0a533d and checked against `runs/release-1.4.digests.tsv`, 35 minutes |
| `make release-2.0` | release 2.0 rebuilt from its commit 164f6a9 and checked against `runs/release-2.0.digests.tsv`, 24 min 26 s |
| `make timing-115-anode`, `make timing-115-top` | the release 2.1 layouts timed at the 115 MHz grade's 8.695 and 17.39 ns under `signoff/gsac_anode_115.toml` and `signoff/gadulka_sac_115.toml` |
| `make path-groups-anode`, `make path-groups-top` | the worst setup path of each group that the 125 MHz grade tightens, from the last sign-off run or a stage's estimate |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and stand-alone SDC of both levels and the kit script in `build/handoff/`, with its manifest |
| `make help` | every stage target |

The ECO scripts and patches that the current layouts no longer need stay in the tree, outside the build and CI:
`flow/gsac_anode/eco.tcl`, release 1.1's partition ECO, runs at commit 8dcf508 with release 1.1's top ECO (`make
release-1.1`, which `make signoff` runs for the frozen reference), and release 1.2's metal-only patch of the top runs
at commit 44dd32d (`make release-1.2`).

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
| [Release notes](doc/release_notes.rst) | releases 2.1, 2.0, 1.4, 1.3, 1.2, 1.1 and 1.0: the change, the layout or ECO, the masks, the hand-off, the verdicts and the listed misses |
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
