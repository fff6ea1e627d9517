# Pileus-RMDEC

Pileus-RMDEC is a soft-decision list decoder for Reed-Muller codes RM(r,m),
m from 6 to 10 and r up to 3, in IHP SG13G2. It keeps 8 paths, decodes by
recursive Plotkin splitting with 64 split/merge lanes, three 32-point
Hadamard-transform leaf engines and a 16-to-8 pruner, and runs at 125 MHz on
its core clock with an AHB-Lite register block on a 100 MHz fabric clock.
It is one flat block of about 121,000 synthesized cells and twelve SRAMs.
Since release 1.2 one layout per revision is signed off at two grades, 125 MHz
and 150 MHz on the core clock.

![Routed layout of rmdec](doc/images/rmdec_layout.png)

The picture is the routed layout of run 20's revision A (the layout that
commit a126565 builds; revision B differs from it only in metal and has no
picture of its own),
with its Metal4 (upright) and Metal5 wires, drawn by `make picture`, which
leaves out the fill. The eight stage banks ring the lanes,
the frame buffers sit at the west end by the LLR port and the re-encoder
memories at the east end by the message port.

## RTL freeze

The RTL is frozen at commit 7ae0752 with `LEAF_ENGINES = 3`. Its outline is
fixed in the floorplan from then on:

| Item | Figure |
|---|---|
| Standard cells after the scan swap | 2,102,494 um2 (17,782 flops counted as scan flops) |
| SRAMs (8 x 512x64, 4 x 256x32) | 1,398,773 um2 |
| Spare allowance in the outline | 2% of the cells, 42,050 um2 |
| Core, (cells + spares + SRAM) / 0.62 at 1.5:1 | 2928.0 x 1950.5 um, 5.711 mm2 |
| Die | 2948.2 x 1973.2 um, 5.817 mm2 |

A later RTL change needs a reason from a report, a review finding or a
failing test, written in its commit. The derivation is in `doc/spec.rst`
(Floorplan). Release 1.1 changed the RTL for power, each commit naming the
power figure behind it, and the floorplan holds the frozen core of 6,100
sites by 516 rows. Run 20 changed the register block to mend a fabric reset
that meets a start (review finding S6, commit a6699a7), and run 21 changed
revision B's LLR patch so that a beat is judged by the RUN of the ready that
admitted it (review finding S7, commit d6a95b7).

## Releases

| Release | Commit | What it adds | Run record |
|---|---|---|---|
| 1.0 | 6693df7 | both revisions signed off, revision B on 77 spares | `runs/r12-release-1.0.rst` |
| 1.0.1 | 7beebfd | the kit's extra DRC rules on both revisions, the hand-off SPEF from the open extractor, clock slew at every clock pin, the reset check by register name | `runs/r13-release-1.0.1.rst` |
| 1.1 | c1f0ee0 | the power recovery: per-bank stage SRAM enables and 15 clock gates, 51.72 mW against at most 56.3 mW | `runs/r15-release-1.1.rst` |
| 1.1.1 | 130ba21 | release 1.1's cells, filled and held to the kit's density rules, with the release bars | `runs/r17-release-1.1.1.rst` |
| 1.2 | eca321c | a new base for a 150 MHz grade beside the 125 MHz one, one layout per revision signed off at both: the SRAM clock lead planned in the tree stage, scan stitched in clock-gate runs (hold buffers 4,214 to 2,616), a 0.8 ns slew cap, shift mode in the repairs | `runs/r18-150mhz-grade.rst`, `runs/r19-release-1.2.rst` |
| 1.3 | ac62187 | the core's copy of CODE (review finding S6), revision B's RUN grant of the take (S7), a new layout of both revisions (1,889 hold buffers), CI on revision B's ECO route, timing reports that equal the sign-off's | `runs/r20-code-copy.rst`, `runs/r21-release-1.3.rst` |

Each release builds from its commit. The commits after release 1.2 up to
a6699a7 add records and documents only, with one exception: 6333611 gives
revision B's 150 MHz timing reports a folder of their own in the Makefile,
which no layout stage and no sign-off check reads. Release 1.3 holds run 20's
RTL, bench, checks and layout of revision A and run 21's revision B (the
sections Run 20 and Release 1.3 below).

Release 1.1.1 keeps release 1.1's cells and routing and adds a fill stage
after the last routing of each revision. Metal fill on Metal1 to TopMetal2
goes into the layout database before the final extraction, and Activ fill
into the GDS beside the cells, with keep-outs over the SRAMs, round the signal
pins, beside the TopMetal stripes and along the SRAM input nets. Revision B
keeps revision A's Activ fill and fills its own metal, and the base-layer XOR
stays empty. Every ruled layer now meets the kit's density rules, Metal2 with
the least room (35.3% against at least 35%). The sign-off's extraction does
not read the fill, so its timing, power and IR figures are those of release
1.1. The router's extraction, which counts the fill as grounded metal, reads
44 ps less setup slack and 12 ps more hold slack. The release also makes the
hand-off SPEF's corner factors the sign-off's, which closes the timer
correlation (run 16), gives revision B the power goal, and adds a bound check
on the stage memory.

From a clean clone of c2f8f5a, `make signoff SIGNOFF_FLAGS=--release` rebuilt
both layouts and gave SIGNOFF PASS on both configurations with the release
bars (30 checks passed for revision A and 31 for revision B, the record
compared), the density rules included, and then ran every own check to its
end. Every own check passed except the XOR's own test, whose helper found no
free spot in the filled piece; commit 130ba21 fixes that test alone, and in
the same clone it passed (11 of 11) with no stage rebuilt. Commit 130ba21 is
release 1.1.1. A CI dry run of 130ba21 in a clean clone with an empty HOME
passed in 40 minutes. The kit's extra rules, which the release bars leave out
at this size, ran on release 1.1.1's masks in run 18: revision A in 1 h 57 min
with 0 markers (862 rules and density), revision B in 2 h 07 min with 0
markers.

## Release 1.2

Release 1.2 is the new base of run 18, built for a second grade of the block
at 150 MHz (`clk` at 6.666 ns, the port budgets at the same share of the
period, `signoff/rmdec_150.toml` and `signoff/rmdec_revb_150.toml` on the
locked 150 MHz limits) and signed off in run 19. One layout per revision
serves both grades: each revision is judged on the 125 MHz limits and on the
150 MHz limits, four configurations on the same layout files.

- Synthesis and layout build on the 150 MHz grade's SDC. The sign-off counts
  120,949 synthesized cells (119,524 for release 1.1).
- The clock tree stage plans an SRAM clock lead per group: the 512x64 stage
  banks lead their read data flops by 0.95 ns or more on the placement
  estimate, which the read needs at 150 MHz (0.69 ns from the models,
  `scripts/sram_budget.py`); the 256x32 memories need none.
- The scan chains are stitched in clock-gate runs, which takes the scan hops
  under the hold margin from 2,146 to 74 and their hold buffers from 2,534 to
  90 (run 18; release 1.1 had 4,214 hold buffers in all, release 1.2 has
  2,616).
- Repairs hold every net to 0.8 ns of slew, and the tree and routing repairs
  time the shift mode beside the functional one.
- Release 1.1's layout missed 150 MHz by 0.281 ns at 419 endpoints (SRAM
  read, the pruner's copies to the message store, the `hresetn`
  synchronizer); the specification's section Timing grades gives each class
  and its fix. No class needed an RTL change, so the RTL, the model and the
  bench are release 1.1's.

From a clean clone of main, built at b8b6be4 and fast-forwarded to eca321c
(whose changes touch no input of a stage), `make signoff
SIGNOFF_FLAGS=--release` gave SIGNOFF PASS under the release bars on all four
configurations (revision A 30 checks passed at each grade, revision B
31 at each grade, the frozen base held), the record compared and the density rules included, and then ran
every own check to its end, each passing, with exit 0 (run 19). The final DEFs
equal run 18's working build byte for byte. A CI dry run of 6333611 passed in
45 minutes. The kit's extra rules, which the release bars leave out at this
size, have not run on release 1.2's masks (Status).

## Run 20: the core's copy of CODE

A fabric reset that met a start made the core decode with CODE's reset value.
After a write of RUN = 1, or after a core reset with RUN at 1, a fabric reset
in the few cycles before the core had seen RUN rise returned CODE to 0xA03,
which the core then took, so 256 beats of RM(1,6) frames were decoded as one
RM(3,10) frame (review finding S6). Run 20 mends it and lays out both
revisions again with the flow and settings of release 1.2.

- The core reads a copy of CODE in the register block, loaded at the edge at
  which RUN rises and cleared by no reset, and RUN is sent to the core one
  `hclk` cycle later (the specification's crossing table). RUN reaches the
  core 10 ns later than before; the interface gives the latencies.
- `tb/rmdec_reset_run_tb.sv` (`make reset-run`, `make reset-run-revb`)
  asserts `hresetn` in each `hclk` cycle of the crossing, at an edge and
  between edges, after the write and after `rst_n` rises. Both revisions
  pass 216 of 216 cases at both grades under both simulators; the RTL before
  the mend fails 50 of them at 125 MHz and 42 at 150 MHz.
- CI judges revision B's ECO route (`make check-revb-eco`) as it judges
  revision A's.
- The layout has 120,968 synthesized cells (the sign-off counts 120,956) and
  1,889 hold buffers (release 1.2: 2,616), and revision B maps onto 77
  spares with 3,497 left. The ECO stage routes one spare tie net again,
  which the sign-off's extractor read in two pieces.

Each configuration then ran whole with the release bars in the working tree
(run 20) and gave SIGNOFF PASS: revision A with 30 checks passed and revision B
with 31 at each grade, the frozen base held, the record compared and the
density rules included (+0.929 ns at 125 MHz, +0.227 ns at 150 MHz, hold
+0.086 ns, 52.57 and 62.82 mW). The first run of revision A at 125 MHz had
failed only the record, which held release 1.2's count of excepted
endpoints; a record run of the exceptions check renewed it (79da15a). Run
21 signed the same layout off again from a clean clone as release 1.3.

## Release 1.3 (run 21)

Release 1.3 is run 20's layout of revision A with revision B rebuilt on it
in run 21, signed off from a clean clone at both grades. Run 21 mends one
fault of revision B and finds why our timing reports read the LLR capture
path apart from the sign-off.

- With revision B's registered ready, a RUN that the core saw for a single
  `clk` cycle admitted one beat, which was judged by RUN one cycle after the
  ready that admitted it: the beat was kept as beat 0 of the next run and
  nothing was decoded, where revision A decodes the frame (review finding
  S7). The LLR patch delays that grant with the take (d6a95b7), on one more
  spare flop: 78 spares used, 3,496 left.
- The reset-run bench fails a beat kept with no frame before it, and runs
  RUN for one or two `hclk` cycles with no reset (248 cases a period): run
  20's revision B fails 38 and 30 of them, both revisions now pass every one
  (8dce833).
- Our timing reports read the parasitics before the SDC, as the sign-off
  does, so the port budgets count from the same reference register, and they
  give the sign-off's worst setup and hold: 0.929 ns, 0.226 ns at 150 MHz
  and 0.086 ns, against 0.929, 0.227 and 0.086 ns (7fa8586).
- The hand-off views and reports are built on this layout, and the
  integration notes give their figures.
- The interface gives BUSY at 0 at least 8 `hclk` cycles after the last
  message word (the sequencer of RM(2,10) ends 6 `clk` cycles after it).

From a clean clone of 7fa8586, `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=1 SIGNOFF_CORES=14 THREADS=8` with an empty HOME built both
revisions, whose final DEFs equal the working build's and the CI dry run's
byte for byte, and gave SIGNOFF PASS on revision A at both grades (29 checks
passed at each, the record compared and the density rules included).
Revision B failed only the record, which held run 20's count of excepted
endpoints (2314; the grant flop makes it 2316). The record was renewed by
record runs of the exceptions check (ac62187), the clone was fast-forwarded
to that commit, whose changes are documents, the record and the open list,
and revision B ran whole again with the release bars: SIGNOFF PASS at
125 MHz (31 passed, the frozen base held) and SIGNOFF PASS (31 passed) at 150 MHz. Every
own check of `make signoff` then ran to its end in the same clone and
passed. In revision A's runs the sign-off's lock check was not applicable,
because the clone had no lock folder beside it; it passed in runs of its
own on the same clone (Status). Release 1.3 is commit ac62187, the commit
of revision B's runs; the commits after it add documents only. A CI dry run
of 8dce833 in a clean clone with an empty HOME passed in 43 minutes. The
kit's extra rules have not run on these masks (Status).

## Targets and results

Release 1.1's figures are from run 15 and release 1.1.1's from run 17.
Release 1.0's are in run 12's record. Setup is at the slow corner (1.08 V,
125 C) and hold at the fast corner, with 5% OCV and the sign-off's extracted
parasitics. Where one figure stands for both revisions of a release, the
sign-off gave the same for each.

| Target | Limit | Release 1.1, A | Release 1.1, B | Release 1.1.1, A | Release 1.1.1, B | Source |
|---|---|---|---|---|---|---|
| Core clock, setup | 8.0 ns | +1.014 ns slack | +1.011 ns slack; new paths +1.902 ns or more | +1.014 ns slack | +1.011 ns slack; the ECO stage's report on the new paths equals release 1.1's | sign-off slack check; ECO stage report |
| Hold | 50 ps uncertainty | +0.080 ns slack | +0.080 ns slack; new paths +0.161 ns or more | +0.080 ns slack | +0.080 ns slack; the same | sign-off slack check; ECO stage report |
| Fill's effect, router's extraction | - | no fill | no fill | setup 0.958 to 0.914 ns, hold 0.059 to 0.071 ns | setup 0.958 to 0.915 ns, hold 0.059 to 0.071 ns | router's timer before and after fill |
| RM(3,10) codeword | at most 3,000 cycles | 2,749 cycles | 2,749 cycles | 2,749 cycles | 2,749 cycles | sign-off bench check |
| Power | at most 56.3 mW | 51.72 mW (bench workload, 125 MHz) | 51.72 mW (no goal then) | 51.72 mW (the sign-off's extraction leaves the fill out) | 51.72 mW, now held to the goal | sign-off power check and goals |
| Size | about 105,000 instances | 119,524 synthesized cells; 6,048 tie cells | 120,372 synthesized cells (its own synthesis); 77 spares rewired, no cell added, removed, moved or resized | the same cells as release 1.1 | the same as release 1.1 | sign-off size, frozen and goals checks |
| Outline | 1.5:1, 62% start | core 2928.0 x 1950.5 um, 62.3%; die 5,817,190 um2 (goal at most 5,818,000) | the same | the same | the same | floorplan check; sign-off goals |
| Signal layers | Metal1 to Metal5 | 0 router violations | 0 router violations, 0 antenna violations, 193 nets rerouted | 0 router violations, fill included in the sign-off's trace | 0 router violations, 0 antenna violations, 179 nets rerouted | sign-off routing and antenna checks; ECO stage log |
| Spares | 2% of cell area, 100 um reach | 2.60%, 96.4 um (333 sets) | 77 used, 3,371 left | the same | 77 used, 3,371 left | floorplan check; `make spares-report` |
| Static IR drop | 3% per rail | 0.07% (0.82 mV, VDD), VSS 0.08% (0.96 mV), both at the register block | the same | 0.07% (VDD), 0.08% (VSS, 0.96 mV), as release 1.1 | 0.08% (0.97 mV, VSS), as release 1.1 | sign-off IR check |
| Density | the kit's rules | not run, no fill | not run, no fill | 0 markers; Metal2 35.33% the closest to its limit (at least 35%) | 0 markers; Metal2 35.32% | sign-off DRC check with `density`; `scripts/density_report.py` |
| DRC, LVS | clean, no waiver | 0 markers (main rules), LVS clean | 0 markers (main rules), LVS clean | 0 markers (590 rules and density), LVS clean | 0 markers (590 rules and density), LVS clean | sign-off DRC and LVS checks |
| DRC, the kit's extra rules | clean, no waiver | not run | not run | 0 markers, 862 rules and density, 1 h 57 min (run 18) | 0 markers, 2 h 07 min (run 18) | sign-off DRC check with `extra_rules` |
| Clock slew at flops, typical | 150 ps (sign-off) | 63.9 ps | 63.9 ps | 63.9 ps | 63.9 ps | sign-off clocks check |
| Base layers | XOR empty | - | empty: 139 layers compared, every one the same | - | empty: 139 layers compared (Activ fill among them), metal fill skipped with the routing | `make xor` |
| Equivalence | exact | two proofs EQUIVALENT | two proofs EQUIVALENT | two proofs EQUIVALENT | two proofs EQUIVALENT | `make equivalence`, `make revb-equivalence` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`--record`, 29 passed) | SIGNOFF PASS (`--record`, 30 passed) | SIGNOFF PASS (`--release`, 30 passed) | SIGNOFF PASS (`--release`, 31 passed) | runs 15 and 17 |

### Release 1.2 (runs 18 and 19)

The figures come from the release run of run 19 (`make signoff
SIGNOFF_FLAGS=--release` in a clean clone of eca321c, the layout that run 18
built), unless another run is named. Setup is at the slow corner and hold at
the fast corner, with the sign-off's extraction.

| Target | 125 MHz grade, A | 125 MHz grade, B | 150 MHz grade, A | 150 MHz grade, B | Source |
|---|---|---|---|---|---|
| Core clock, setup | +0.791 ns of 8.0 ns (LLR capture) | +0.791 ns | +0.134 ns of 6.666 ns (the 512x64 read) | +0.134 ns | sign-off slack check |
| Hold | +0.079 ns | +0.079 ns | +0.079 ns | +0.079 ns | sign-off slack check |
| Shift mode, setup | +1.461 ns (recovery from `rst_n` under `test_mode`, 6.666 ns bound) | the same | +1.461 ns | the same | sign-off slack check |
| RM(3,10) codeword | 2,749 cycles (at most 3,000) | 2,749 cycles | 2,749 cycles | 2,749 cycles | sign-off bench check (the RTL is release 1.1's) |
| Power, bench workload | 52.27 mW at 125 MHz (at most 56.3 mW; release 1.1: 51.72) | 52.27 mW | 62.50 mW at 150 MHz (at most 67.5 mW) | 62.49 mW | sign-off power check and goals |
| Size | 120,949 synthesized cells; cell area 2,468,834 um2 (release 1.1: 2,415,790) | 120,796 synthesized cells (its own synthesis); 77 spares rewired, no cell added, removed, moved or resized | the same | the same | sign-off size, placement and frozen checks |
| Outline | core 2928.0 x 1950.5 um, die 5,817,191 um2 | the same | the same | the same | sign-off placement check and goals |
| Static IR drop | 0.06% (VSS 0.713 mV, VDD 0.641 mV) | 0.06% (VSS 0.732 mV, VDD 0.641 mV) | 0.06% (VDD 0.769 mV, VSS 0.715 mV) | 0.06% (VDD 0.769 mV, VSS 0.735 mV) | sign-off IR check |
| Signal layers | Metal1 to Metal5, 0 router violations, 0 antenna violations | the same, 179 nets rerouted by the ECO; paths through the 77 spares keep +1.072 ns setup at 150 MHz and +0.165 ns hold or more | the same files | the same files | sign-off routing and antenna checks; ECO stage log and report |
| Spares | 2.62% of the cell area, 96.8 um reach (342 sets) | 77 used, 3,457 left | the same | the same | floorplan check; `make spares-report` |
| Hold buffers | 2,616 (release 1.1: 4,214) | the same | the same | the same | layout logs (run 18) |
| Clock slew at flops, typical | 71.3 ps (150 ps) | 71.3 ps | 71.3 ps | 71.3 ps | sign-off clocks check |
| Density | Metal2 35.85% the closest to its limit (at least 35%) | Metal2 35.84% | the same files | the same files | sign-off DRC check with `density`; `scripts/density_report.py` |
| DRC with density, LVS | 0 markers (590 rules and density, 55 min); LVS clean | 0 markers (590 rules and density, 67 min); LVS clean | 0 markers (590 rules and density, 63 min); LVS clean | 0 markers (590 rules and density, 63 min); LVS clean | sign-off drc and lvs checks |
| DRC, the kit's extra rules | not run on release 1.2 (open) | not run (open) | the same files | the same files | - |
| Base layers | - | XOR empty | - | XOR empty | `make xor` |
| Equivalence | two proofs EQUIVALENT | two proofs EQUIVALENT | the same netlists | the same netlists | `make equivalence-final`, `make revb-equivalence` |
| Sign-off | SIGNOFF PASS (`--release`, 30 passed) | SIGNOFF PASS (`--release`, 31 passed, the frozen base held) | SIGNOFF PASS (`--release`, 30 passed) | SIGNOFF PASS (`--release`, 31 passed, the frozen base held) | run 19 |

### Release 1.3 (runs 20 and 21)

The figures come from the release run of run 21 (`make signoff
SIGNOFF_FLAGS=--release` in a clean clone of 7fa8586, and revision B's
configurations run whole again with the renewed record), on run 20's layout
of revision A and run 21's revision B, unless another source is named. They
equal run 20's working-tree runs for revision A.

| Target | 125 MHz grade, A | 125 MHz grade, B | 150 MHz grade, A | 150 MHz grade, B | Source |
|---|---|---|---|---|---|
| Core clock, setup | +0.929 ns of 8.0 ns (LLR capture) | +0.929 ns | +0.227 ns of 6.666 ns (the 512x64 read) | +0.227 ns | sign-off slack check |
| Hold | +0.086 ns | +0.087 ns | +0.086 ns | +0.087 ns | sign-off slack check |
| Shift mode, setup | +1.512 ns (6.666 ns bound) | the same | +1.512 ns | the same | sign-off slack check |
| RM(3,10) codeword | 2,749 cycles (at most 3,000) | 2,749 cycles | 2,749 cycles | 2,749 cycles | sign-off bench check |
| Power, bench workload | 52.57 mW at 125 MHz (at most 56.3 mW; release 1.2: 52.27) | 52.57 mW | 62.82 mW at 150 MHz (at most 67.5 mW) | 62.81 mW | sign-off power check and goals |
| Size | 120,956 synthesized cells; cell area 2,458,285 um2 | 120,763 synthesized cells (its own synthesis); 78 spares rewired, no cell added, removed, moved or resized | the same | the same | sign-off size, placement and frozen checks |
| Outline | core 2928.0 x 1950.5 um, die 5,817,191 um2 | the same | the same | the same | sign-off placement check and goals |
| Static IR drop | 0.07% (VDD 0.792 mV, VSS 0.709 mV) | 0.07% (VDD 0.799 mV, VSS 0.713 mV) | 0.07% (VDD 0.888 mV, VSS 0.713 mV) | 0.07% (VDD 0.888 mV, VSS 0.717 mV) | sign-off IR check |
| Signal layers | Metal1 to Metal5, 0 router violations, 0 antenna violations | the same, 181 nets rerouted by the ECO (212 nets whose wires changed, by the sign-off's count); paths through the 78 spares keep +0.901 ns setup at 150 MHz and +0.146 ns hold | the same files | the same files | sign-off routing and antenna checks; ECO stage summary |
| Spares | 346 sets, 2% of the cell area and 100 um reach held | 78 used, 3,496 left | the same | the same | floorplan check; `make spares-report` |
| Hold buffers | 1,889 (release 1.2: 2,616) | the same | the same | the same | layout logs |
| Clock slew at flops, typical | 63.3 ps (150 ps) | 63.3 ps | 63.3 ps | 63.3 ps | sign-off clocks check |
| Density | Metal2 35.98% the closest to its limit (at least 35%) | Metal2 35.97% | the same files | the same files | sign-off DRC check with `density`; `scripts/density_report.py` |
| DRC with density, LVS | 0 markers (590 rules and density, 51 min); LVS clean | 0 markers (590 rules and density, 50 min); LVS clean | 0 markers (590 rules and density, 48 min); LVS clean | 0 markers (590 rules and density, 51 min); LVS clean | sign-off drc and lvs checks |
| DRC, the kit's extra rules | not run (open) | not run (open) | the same files | the same files | - |
| Base layers | - | XOR empty | - | XOR empty | `make xor` |
| Equivalence | two proofs EQUIVALENT | two proofs EQUIVALENT | the same netlists | the same netlists | `make equivalence-final`, `make revb-equivalence` |
| Sign-off | SIGNOFF PASS (`--release`, 29 passed; lock passed in its own run, see above) | SIGNOFF PASS (`--release`, 31 passed, the frozen base held, the renewed record compared) | SIGNOFF PASS (`--release`, 29 passed; lock as at 125 MHz) | SIGNOFF PASS (`--release`, 31 passed, the frozen base held, the renewed record compared) | run 21 |

## Revision B

Revision B (`eco/`, the specification's Revision B section, the interface's
Revision B section) has two changes on spare cells: the LLR port's take on
the previous cycle's ready with a 4-free threshold and a stop tail, and the
TIE bit of STATUS, which awaits the customer's approval. Since run 21 the LLR
patch also delays the RUN grant that decides whether a beat starts a frame,
so that it belongs to the ready that admitted the beat. The patches apply
to a copy under `build/revb` (`make revb-rtl`), and a revision B with the LLR
patch alone builds too. The ECO stage (`make revb-eco`) maps the gate lists
of `eco/*.gates` onto 78 spares of revision A's final layout, found by
register and port names, reroutes only the touched nets, and writes the DEF,
netlist and merged GDS under `build/revb/layout`. `make xor` compares the GDS
with revision A's on every base layer, and `make spares-report` lists the
spares used and left (`scripts/spares_revb.txt`, generated). Run 11's ECO had
three faults (TIE never cleared, two reset leaves at fanout 9, two ports
without a buffer); their causes and fixes are in run 12's record. On release
1.1's base the same lists map onto 77 of its spares (run 15), on release
1.2's base onto 77 of its spares (run 18), and on run 20's layout onto 77
of its spares in run 20 and 78 since run 21, with 3,496 left. The spare flop
that holds the tie flag is
`spare_74_9` on run 20's layout (`spare_183_9` in release 1.2,
`spare_124_9` in release 1.1), and the revision B configurations name it in
the crossing that qualifies the flag. The ECO stage ends its log with one
line a figure: the router's violations after the detailed route of the
touched nets, the antenna violations, the worst setup and hold slack of the
block at the slow and fast corners on extracted wires with revision B's
fill, and the worst setup and hold through the spares in use. `make
check-revb-eco` judges them as `make check-final` judges revision A's
route, and a miss is open only where `tb/pending` lists it as
`revb_eco_NAME`. Since release 1.1.1 the ECO
stage takes out revision A's metal fill before it reroutes, fills its own
metal afterwards and copies revision A's Activ fill unchanged.

## Status

Release 1.3 (commit ac62187) is the latest release: run 20's layout of
revision A and run 21's revision B, signed off from a clean clone with the
release bars on both revisions at both grades (run 21).

Closed:

- Revision B's judgement of the first beat of a short run (review finding
  S7, run 21): the LLR patch takes the RUN grant of the ready that admitted
  the beat, with a bench case that fails on run 20's revision B and passes
  on both revisions now.
- The report script's difference from the sign-off on the LLR capture path
  (run 21): its cause was the order in which the script read the SDC and the
  parasitics; our reports now equal the sign-off's worst setup and hold.
- The interface's bound on BUSY after the last message word (8 `hclk`
  cycles, derived from the RTL and measured for every code).
- The hand-off views and reports and the integration notes' figures, rebuilt
  on run 20's layout and run 21's revision B.
- The fault of review finding S6, a fabric reset that meets a start (run 20):
  the core's copy of CODE and the later RUN, with a bench of its own that
  fails before the mend and passes after it on both revisions; the
  specification's crossing table, the interface and the crossing reasons of
  the six sign-off configurations say what is true now.
- CI on revision B's ECO route (run 20): router and antenna violations and
  setup and hold slack, with its test on doctored logs.
- The interface's rules that a reader had to guess: read after write, when
  `llr_ready` counts free entries, CORE_RESET during a long reset, `haddr[1:0]`,
  the enables of an ignored RUN write, the codeword's cycle figures, the
  rest of a stopped frame, a codeword cut by `rst_n`, three latencies, and
  the resets while the chains shift (commit cdd778f).
- Release 1.2 (runs 18 and 19): SIGNOFF PASS under the release bars on
  both revisions at both grades from a clean clone, every own check passing.
- The 150 MHz grade (run 18, the specification's section Timing grades).
- The cause of release 1.1's hold buffers (run 18).
- The kit's extra DRC rules on release 1.1.1's masks (run 18).
- Release 1.1.1 (run 17), the timer correlation (run 16), the prune and pass
  start check, release 1.1's power goal (run 15), the specification,
  interface, review table, model, RTL and testbench, and our own checks, each
  seen to fail on a bad input in its test.

Open, or not checked:

- The kit's extra DRC rules have not run on release 1.3's masks, nor on
  release 1.2's. In run 21 both were started at the session's start and
  stopped after 31 and 11 minutes to give the memory to the release run,
  since a whole sign-off run (up to 37 GB) and an extra-rule run do not fit
  side by side in 47 GB; each needs about two hours with nothing heavy
  beside it. Release 1.2's masks, built again from its commit on this
  machine, are not the same file as run 19's (final DEF `4973aace...`
  against `f7532b6f...`), so they can no longer be checked as released.
- In release 1.3's whole runs of revision A the sign-off's lock check was
  not applicable, since the clone had no lock folder beside it; it passed in
  runs of its own (`--only lock`) on the same clone and commit, and in
  revision B's whole runs.
- 1,889 hold buffers (release 1.2: 2,616). Most hold paths run between
  flops behind different clock gates, whose clocks the SRAM lead slows; the
  buffer trial of run 19 and its next step (lead rounds after the buffers)
  were not repeated on this layout.
- The fill's power is not measured and the sign-off's extraction does not
  read the fill (run 17); the fill's own effect on timing was measured on
  release 1.1.1 only.
- The stage memory check runs in our own simulations only, since the
  sign-off refuses a bench that reaches inside the design.
- Surviving mutants that no port can show (14 and 107), and the power-only
  ones that the unit benches kill (12 and 105), as before.
- The sign-off's rtl check is not a full proof (89 of 56,481 compare points
  of revision B rest on random cycles); our timer's reference-pin output
  pessimism (159 ps at `llr_ready`, 68 ps at `msg_data[0]`); the sign-off's
  older cell models; the known weaknesses of our own checks; the unused power
  levers of run 14 (all as in run 17's record). The ECO stage's slack
  figures are rounded to 1 ps before the worst through the spares is taken.
- `tb/pending` is the open list. It holds the two extra-rule runs
  (`rmdec_extra:drc`, `rmdec_revb_extra:drc`).

## Use

Tools that the project needs: the `signoff` command (the project's sign-off),
Verilator, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD
(pictures and the hand-off extraction), Yosys (the reset check's register
table), KLayout (GDS merge) and the synthesis, layout, simulation and
equivalence tools described in `tools/README.rst`, which also says which tool
runs each step.

- `make check` is the test command, and what CI runs: the sign-off's lock,
  design, bench, coverage and mutant checks of both revisions, the model's
  tests, the unit benches of the leaf engine, the SRAM wrappers and the stage
  memory with their mutant test, the bench of a fabric reset that meets a
  start and of short runs on both revisions (`make reset-run`,
  `make reset-run-revb`), the
  stage memory check's test, the four-state reset check, the flow through detailed routing and fill with a
  check of the routed layout, the scan shift
  check and its test, the early sign-off on the placed DEF at the 150 MHz
  grade, the floorplan
  check and its test, the equivalence of the final netlist, and for revision
  B the ECO stage, the check of its route and that check's test
  (`make check-revb-eco`, `make test-check-revb-eco`), its equivalence, the reset checks of both routed netlists
  with their register tables and tests, its scan shift, and the base-layer
  XOR and its test.
- `make final` builds revision A's layout, fill included; every stage saves a
  database under `build/rmdec/<stage>/` and is redone only when its inputs'
  content changes.
- `make signoff` builds both revisions from the RTL to GDS, the ECO included,
  runs the sign-off command on the four configurations (`signoff/rmdec.toml`
  and `signoff/rmdec_revb.toml` for the 125 MHz grade,
  `signoff/rmdec_150.toml` and `signoff/rmdec_revb_150.toml` for the 150 MHz
  grade, all on the same layout files), then every own check of both
  revisions to its end (`SIGNOFF_FLAGS=--record` or `--release` are passed on
  to every run). `SIGNOFF_JOBS` runs that many configurations side by side
  (default 1) and `SIGNOFF_CORES` gives each run its cores; each run's output
  is in `build/signoff_logs`. One whole run took 56 to 68 minutes and, at its
  peak, about 35 GB of this machine's 47 GB (run 19, read from the free
  memory), so side by side runs need a larger machine. A failing own check counts as open only where `tb/pending`
  lists it under its target's name with underscores. The configurations
  `signoff/rmdec_extra.toml` and `signoff/rmdec_revb_extra.toml` add the
  kit's extra DRC rules, run with `--only drc` on their own.
- The layout is built on the 150 MHz grade's SDC. `GRADE=150` (default 125)
  makes `make timing-reports` and `make clock-tree` judge it at the 150 MHz
  grade, into files and folders that carry `_150`.
- `make views`, `make timing-reports`, `make ir-reports`, `make clock-tree`
  build revision A's hand-off views and reports under `build/rmdec`, the
  views with the functional SDC of each grade;
  `make revb-views` and `make revb-reports` build revision B's under
  `build/revb` (see `doc/integration.rst`). `make timing-correlation` and
  `make revb-timing-correlation` compare our timer with a sign-off run of the
  same layout (`SIGNOFF_TIMING` names its timing folder).
- `make test-stage-mem-assert` sees the stage memory's bound check stop the
  bench on a sequencer that issues a prune and a pass start together, and
  `scripts/density_report.py` gives each layer's density over the die and
  its windows.
- `make reset-registers` writes the reset check's register tables of both
  revisions again after a layout change.
- `make power-workload` counts SRAM accesses and register changes on the
  bench workload (run 14), and `make hold-margin` repairs hold again at
  several margins from the clock tree stage's database (run 15).
- `make revb-rtl`, `revb-synth`, `revb-plan`, `revb-eco`, `revb-equivalence`,
  `xor` and `spares-report` build and check revision B.

`build/` is a scratch folder; results are rebuilt from the committed files.
