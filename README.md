# Pileus-RMDEC

Pileus-RMDEC is a soft-decision list decoder for Reed-Muller codes RM(r,m),
m from 6 to 10 and r up to 3, in IHP SG13G2. It keeps 8 paths, decodes by
recursive Plotkin splitting with 64 split/merge lanes, three 32-point
Hadamard-transform leaf engines and a 16-to-8 pruner, and runs at 125 MHz on
its core clock with an AHB-Lite register block on a 100 MHz fabric clock.
It is one flat block of about 119,500 synthesized cells and twelve SRAMs.

![Routed layout of rmdec](doc/images/rmdec_layout.png)

The picture is the routed layout of release 1.1.1's revision A (run 17;
revision B differs from it only in metal and has no picture of its own),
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
sites by 516 rows.

## Releases

| Release | Commit | What it adds | Run record |
|---|---|---|---|
| 1.0 | 6693df7 | both revisions signed off, revision B on 77 spares | `runs/r12-release-1.0.rst` |
| 1.0.1 | 7beebfd | the kit's extra DRC rules on both revisions, the hand-off SPEF from the open extractor, clock slew at every clock pin, the reset check by register name | `runs/r13-release-1.0.1.rst` |
| 1.1 | c1f0ee0 | the power recovery: per-bank stage SRAM enables and 15 clock gates, 51.72 mW against at most 56.3 mW | `runs/r15-release-1.1.rst` |
| 1.1.1 | 130ba21 | release 1.1's cells, filled and held to the kit's density rules, with the release bars | `runs/r17-release-1.1.1.rst` |

Each release builds from its commit. The commits after a release commit add
records and documents only.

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
at this size, were started on both revisions in this session but stopped for
memory before they reported (open, below).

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
| DRC, the kit's extra rules | clean, no waiver | not run | not run | no result (stopped for memory, open) | no result (stopped for memory, open) | sign-off DRC check with `extra_rules` |
| Clock slew at flops, typical | 150 ps (sign-off) | 63.9 ps | 63.9 ps | 63.9 ps | 63.9 ps | sign-off clocks check |
| Base layers | XOR empty | - | empty: 139 layers compared, every one the same | - | empty: 139 layers compared (Activ fill among them), metal fill skipped with the routing | `make xor` |
| Equivalence | exact | two proofs EQUIVALENT | two proofs EQUIVALENT | two proofs EQUIVALENT | two proofs EQUIVALENT | `make equivalence`, `make revb-equivalence` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`--record`, 29 passed) | SIGNOFF PASS (`--record`, 30 passed) | SIGNOFF PASS (`--release`, 30 passed) | SIGNOFF PASS (`--release`, 31 passed) | runs 15 and 17 |

## Revision B

Revision B (`eco/`, the specification's Revision B section, the interface's
Revision B section) has two changes on spare cells: the LLR port's take on
the previous cycle's ready with a 4-free threshold and a stop tail, and the
TIE bit of STATUS, which awaits the customer's approval. The patches apply
to a copy under `build/revb` (`make revb-rtl`), and a revision B with the LLR
patch alone builds too. The ECO stage (`make revb-eco`) maps the gate lists
of `eco/*.gates` onto 77 spares of revision A's final layout, found by
register and port names, reroutes only the touched nets, and writes the DEF,
netlist and merged GDS under `build/revb/layout`. `make xor` compares the GDS
with revision A's on every base layer, and `make spares-report` lists the
spares used and left (`scripts/spares_revb.txt`, generated). Run 11's ECO had
three faults (TIE never cleared, two reset leaves at fanout 9, two ports
without a buffer); their causes and fixes are in run 12's record. On release
1.1's base the same lists map onto 77 of its spares (run 15). The spare flop
that holds the tie flag is `spare_124_9` there, and `signoff/rmdec_revb.toml`
names it in the crossing that qualifies the flag. Since release 1.1.1 the ECO
stage takes out revision A's metal fill before it reroutes, fills its own
metal afterwards and copies revision A's Activ fill unchanged.

## Status

Closed:

- Release 1.1.1 (run 17): both revisions filled, held to the kit's density
  rules and signed off, with SIGNOFF PASS under the release bars on both
  configurations and every own check passing, the XOR empty with the Activ
  fill compared, and the timer correlation within -2.0 to +0.5 ps on the
  filled layouts. Revision B is held to the power goal (51.72 mW).
- The timer correlation (run 16): with the sign-off's SPEF corner factors our
  timer agrees with the sign-off within -2.0 to +0.5 ps on the 20 worst setup
  endpoints and -0.1 to +0.3 ps on the 20 worst hold endpoints of release 1.1,
  on both revisions. OpenROAD's own timer on the same inputs read the same
  30 ps as ours, which pointed at the SPEF and not the timer.
- A prune and a pass start in the same cycle: the interface states the
  outcome, a check bound into the stage memory stops any bench run of
  `make sim` in which both come, and `make test-stage-mem-assert` sees it
  fire on a doctored sequencer; the unit bench checks the outcome.
- Release 1.1 (run 15): the power goal, 51.72 mW against at most 56.3 mW.
  The two power-only mutants that the locked bench cannot see fail the unit
  benches of the SRAM wrappers and the stage memory.
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`), the bit-exact model (`model/`), the full
  RTL at `LEAF_ENGINES = 3`, and the testbench.
- Our own checks, each seen to fail on a bad input in its test: the
  four-state reset check of the RTL and of both routed netlists, the
  routed-layout check, the scan shift through all 16 chains, the floorplan
  check, the exact equivalence proofs of both revisions, the base-layer XOR,
  the timer correlation and the stage memory check.
- Hand-off views and reports of both revisions (`make views`,
  `make revb-views`, `make timing-reports`, `make ir-reports`,
  `make revb-reports`) and `doc/integration.rst`, with the fill and what the
  chip's fill may add, rebuilt from the filled layouts (run 17; readback
  passed on both revisions).

Open, or not checked:

- The kit's extra DRC rules on release 1.1.1's masks (and on release 1.1's)
  have no result. Both runs were stopped for memory before they reported:
  the sign-off now runs the extra rules in five parts at once (about 20 GB a
  revision), which did not fit beside the release run (run 17). Run 13 found
  0 markers on release 1.0 in about three hours a revision; the next run
  needs a session of its own.
- The sign-off's extraction does not read the fill, so its slack, power and
  IR figures leave the fill out. The router's extraction, which counts the
  fill as grounded metal, bounds the effect at 44 ps of setup slack (0.914 ns
  left) and +12 ps of hold; the power that the fill's capacitance adds was not
  measured.
- The sign-off refuses a bench that reaches inside the design, so the stage
  memory check runs in our own simulations (`make sim`) and not in the
  sign-off's bench runs.
- Hold has 80 ps in hand at the fast corner against the 50 ps uncertainty in
  the constraints. Release 1.1 has 4,214 hold buffers against 2,683 in release
  1.0; the cause is not analysed yet.
- Two mutants survive that no port can show (the sign-off numbers them 14
  and 107): `u_pruner.cand_bits0[23]` bit 7 and `group_count[3]` in
  `rtl/rmdec_lanes.sv`. A lockstep simulation saw them change internal
  signals and no port, and exact proofs of each did not finish (run 10).
  Other mutants that only hold a clock gate or a bank enable open would
  survive the unit benches too.
- The sign-off's rtl check is not a full proof (88 of 56,319 compare points
  rest on random cycles); our own equivalence is exact.
- Our timer reads output ports whose delay is given against a reference pin
  more pessimistically than the sign-off (up to 67 ps of hold on the message
  outputs and 154 ps of setup on `llr_ready` in revision B, run 13). The
  models carry no port budget and are not affected.
- The sign-off times with the flow platform's cell models (revision 0.1.3).
  With the kit's newer revision 0.1.4 release 1.1 keeps 0.906 ns of setup
  slack and 0.057 ns of hold slack (run 15).
- Known weaknesses of our own checks: the floorplan check reads special wires
  only as two-point segments and compares TopMetal2 wires with each other, not
  with pin shapes or fill; the scan shift runs at zero delay; the XOR compares
  texts by place, not by string; the reset check holds every input at 0, runs
  at zero delay, never enters scan mode, and takes the reasons of the 247
  registers without reset from the structure; `make ir-reports` uses a stated
  activity, not the bench workload.
- Power levers of run 14 that were not used (spare flops on gated leaves,
  gates on the other 29 ungated registers, writes held back from invalid
  slots, fewer hold buffers).
- `tb/pending` is the open list. It holds two rows, `rmdec_extra:drc` and
  `rmdec_revb_extra:drc`, for the extra rules above; every check of the two
  release configurations, every bench test and every own check of run 17
  passes.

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
  memory with their mutant test, the stage memory check's test, the
  four-state reset check, the flow through detailed routing and fill with a
  check of the routed layout, the scan shift
  check and its test, the early sign-off on the placed DEF, the floorplan
  check and its test, the equivalence of the final netlist, and for revision
  B the ECO stage, its equivalence, the reset checks of both routed netlists
  with their register tables and tests, its scan shift, and the base-layer
  XOR and its test.
- `make final` builds revision A's layout, fill included; every stage saves a
  database under `build/rmdec/<stage>/` and is redone only when its inputs'
  content changes.
- `make signoff` builds both revisions from the RTL to GDS, the ECO included,
  runs the sign-off command on `signoff/rmdec.toml` and
  `signoff/rmdec_revb.toml`, then every own check of both to its end
  (`SIGNOFF_FLAGS=--record` or `--release` are passed on to both runs). A
  failing own check counts as open only where `tb/pending` lists it under its
  target's name with underscores.
- `make views`, `make timing-reports`, `make ir-reports`, `make clock-tree`
  build revision A's hand-off views and reports under `build/rmdec`;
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
