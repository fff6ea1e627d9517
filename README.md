# Pileus-RMDEC

Pileus-RMDEC is a soft-decision list decoder for Reed-Muller codes RM(r,m),
m from 6 to 10 and r up to 3, in IHP SG13G2. It keeps 8 paths, decodes by
recursive Plotkin splitting with 64 split/merge lanes, three 32-point
Hadamard-transform leaf engines and a 16-to-8 pruner, and runs at 125 MHz on
its core clock with an AHB-Lite register block on a 100 MHz fabric clock.
It is one flat block of about 119,500 synthesized cells and twelve SRAMs.

![Routed layout of rmdec](doc/images/rmdec_layout.png)

The picture is the routed layout of release 1.1's revision A (run 15;
revision B differs from it only in metal and has no picture of its own),
with its Metal4 (upright) and Metal5 wires, drawn by `make picture`. The eight stage banks ring the lanes,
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

## Release 1.0

Release 1.0 is commit 6693df7, built and signed off as a whole; the
commits after it change no input of either layout or of the sign-off's
configurations (they add the netlist form of the reset check and its test,
the IR reports, revision B's database for the timing and clock-tree scripts,
the four-state simulation setting of `make sim`, records and documents). Both revisions
are signed off from a clean clone: run 12 (`runs/r12-release-1.0.rst`) ran `make signoff
SIGNOFF_FLAGS=--record` at that commit, which rebuilt both layouts and gave
SIGNOFF PASS on
`signoff/rmdec.toml` (29 checks passed) and on `signoff/rmdec_revb.toml`
(30 passed), with all our own checks passing and the base-layer XOR empty.
The release runs in the same clone then gave SIGNOFF PASS on both
(`signoff run ... --release`: 30 checks for revision A, 31 for revision B,
the record compared).

The base of revision B is the layout that the flow builds from commit
aaddc2b and later (run 10, `runs/r10-revision-a-base.rst`; run 12 rebuilt
the same final DEF byte for byte). Its base layers are frozen: a change that
moves, adds, removes or resizes a cell is a new revision A.

## Release 1.0.1

Release 1.0.1 is commit 7beebfd. It changes no input of either layout or of the
sign-off's configurations of release 1.0, and adds what a chip team asked of
the block (run 13, `runs/r13-release-1.0.1.rst`):

- The kit's extra DRC rules on both revisions' final GDS: the sign-off's drc
  check passed with `[decks] extra_rules = true` (`signoff/rmdec_extra.toml` and
  `signoff/rmdec_revb_extra.toml`), 862 rules, 0 markers, in 3 h 03 min for
  revision A and 2 h 52 min for revision B.
- The hand-off SPEF and every report now come from the open extractor on the
  final DEF and the cell models that the sign-off times with. Our timer then
  agrees with the sign-off within 6 ps on the 20 worst setup endpoints of
  either timer and within 14 ps on the 20 worst hold endpoints, except at
  output ports timed against a reference pin (`make timing-correlation`).
- `make clock-tree` gives the clock slew at every clock pin of flops, clock
  gates and SRAMs, at each corner: 73.9 ps worst at a flop at the typical
  corner, the sign-off's `clock_slew_ps`.
- The reset check finds every register that the RTL resets in the RTL and in
  both routed netlists, and checks each flop during and after each reset.

From a clean clone of 7beebfd, `make signoff` rebuilt both layouts (the same
DEFs as release 1.0 byte for byte, and the same GDS by `strmcmp`) and gave SIGNOFF PASS on both configurations,
with our own checks passing and the XOR empty (30 checks passed for revision A
and 31 for revision B, the record compared on both). The commits after it add
records and documents, and the power analysis of the next stepping (run 14),
which changes no input of either layout or of the sign-off's configurations.

## Release 1.1

Release 1.1 is commit c1f0ee0, the next stepping's power recovery (run 15,
`runs/r15-release-1.1.rst`, after the analysis of run 14). Each stage bank now
has an enable of its own, high on writes and on the reads that some path
selects, and 15 new clock gates hold the SRAM wrappers' read data flops, the
pointer table and the lanes' frame buffer words. The sign-off's power check
reads 51.72 mW on the bench workload, 17.4% below release 1.0's 62.63 mW and
under the goal of 56.3 mW, with every other target held. Revision B is the same
ECO mapped onto the new base's spares.

From a clean clone of db70003, `make signoff SIGNOFF_FLAGS=--record` rebuilt
both layouts and gave SIGNOFF PASS on both configurations (29 checks passed for
revision A and 30 for revision B), with the XOR empty and our own checks
passing up to the XOR's own test, whose helper picked a Metal2 spot that was
not free in the new layout. Commit c1f0ee0 fixes that test alone, and in the
same clone at c1f0ee0 the XOR test passed, with no stage rebuilt. The timer
correlation that `make signoff` runs next failed: our timer reads 12 setup
endpoints 28 to 30 ps more optimistic than the sign-off, over its 20 ps bar
(open, below). Commit c1f0ee0 is release 1.1; it
changes no input of either layout or of the sign-off's configurations from
db70003, and the commits after it add records and documents only. Release 1.0
still builds from its commit 6693df7; its figures stay in the table below.

## Targets and results

Release 1.0's figures are from run 12 (commit 6693df7; run 13 rebuilt the same
layouts at 7beebfd), release 1.1's from run 15 (commits db70003 and c1f0ee0). Setup is at the
slow corner (1.08 V, 125 C) and hold at the fast corner, with 5% OCV and the
sign-off's extracted parasitics. Where one figure stands for both revisions of
a release, the sign-off gave the same for each.

| Target | Limit | Release 1.0, A | Release 1.0, B | Release 1.1, A | Release 1.1, B | Source |
|---|---|---|---|---|---|---|
| Core clock, setup | 8.0 ns | +0.813 ns slack | +0.813 ns slack; new paths +1.835 ns or more | +1.014 ns slack | +1.011 ns slack; new paths +1.902 ns or more | sign-off slack check; ECO stage report |
| Hold | 50 ps uncertainty | +0.074 ns slack | +0.074 ns slack; new paths +0.179 ns or more | +0.080 ns slack | +0.080 ns slack; new paths +0.161 ns or more | sign-off slack check; ECO stage report |
| RM(3,10) codeword | at most 3,000 cycles | 2,749 cycles | 2,749 cycles | 2,749 cycles | 2,749 cycles | sign-off bench check |
| Power | at most 56.3 mW from release 1.1 | 62.63 mW (bench workload, 125 MHz) | 62.63 mW | 51.72 mW | 51.72 mW | sign-off power check and goals |
| Size | about 105,000 instances | 118,621 synthesized cells; 6,058 tie cells | 119,198 synthesized cells (its own synthesis); 77 spares rewired, no cell added, removed, moved or resized | 119,524 synthesized cells; 6,048 tie cells | 120,372 synthesized cells (its own synthesis); 77 spares rewired, no cell added, removed, moved or resized | sign-off size, frozen and goals checks |
| Outline | 1.5:1, 62% start | core 2928.0 x 1950.5 um, 62.3%; die 5,817,190 um2 (goal at most 5,818,000) | the same | the same core, held; 62.3% | the same | floorplan check; sign-off goals |
| Cell area | - | 2.378 mm2 | 2.378 mm2 | 2.416 mm2 | 2.416 mm2 | sign-off record |
| Signal layers | Metal1 to Metal5 | 0 router violations | 0 router violations, 0 antenna violations, 204 nets rerouted | 0 router violations | 0 router violations, 0 antenna violations, 193 nets rerouted | sign-off routing and antenna checks; ECO stage log |
| Spares | 2% of cell area, 100 um reach | 2.66%, 96.5 um | 77 used, 3,440 left | 2.60%, 96.4 um (333 sets) | 77 used, 3,371 left | floorplan check; `make spares-report` |
| Static IR drop | 3% per rail | 0.055% (0.66 mV, VDD at S7), VSS 0.051% | the same | 0.07% (0.82 mV, VDD), VSS 0.08% (0.96 mV), both at the register block | the same (0.07%, 0.08%) | sign-off IR check |
| DRC, LVS | clean, no waiver | 0 markers (main rules), LVS clean | 0 markers (main rules), LVS clean | 0 markers (main rules), LVS clean | 0 markers (main rules), LVS clean | sign-off DRC and LVS checks |
| DRC, the kit's extra rules | clean, no waiver | 0 markers, 862 rules (run 13) | 0 markers, 862 rules (run 13) | not run | not run | sign-off DRC check with `extra_rules` |
| Clock slew at flops, typical | 150 ps (sign-off) | 73.9 ps | 73.9 ps | 63.9 ps | 63.9 ps | sign-off clocks check; `make clock-tree` |
| Base layers | XOR empty | - | empty: 139 layers compared, every one the same | - | empty: 139 layers compared, every one the same | `make xor` |
| Equivalence | exact | two proofs EQUIVALENT | two proofs EQUIVALENT (ECO netlist against its synthesis from the reset; synthesis against the patched RTL) | two proofs EQUIVALENT | two proofs EQUIVALENT, as in release 1.0 | `make equivalence`, `make revb-equivalence` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`--record`, 29 passed; `--release`, 30 passed) | SIGNOFF PASS (`--record`, 30 passed; `--release`, 31 passed) | SIGNOFF PASS (`--record`, 29 passed) | SIGNOFF PASS (`--record`, 30 passed) | runs 12 and 15 |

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
names it in the crossing that qualifies the flag.

## Status

Closed:

- Release 1.1 (run 15): the power goal of the next stepping, 51.72 mW on the
  locked workload against at most 56.3 mW, with both revisions signed off on
  the new base and our own checks passing except the timer correlation
  (open, below). The two mutants that the power RTL
  adds, which change power only and which the locked bench cannot see, fail
  the new unit benches of the SRAM wrappers and the stage memory
  (`make test-unit-mutants`).
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`, which names the runs that cover R7, R8 and
  S1), the bit-exact model with its schedule model and a revision switch
  (`model/`), the full RTL at `LEAF_ENGINES = 3`, and the testbench.
- Both revisions signed off in run 12, with our own checks passing: for
  revision A the four-state reset check of the RTL, the routed-layout check
  (`make check-final`), the scan shift through all 16 chains and its test,
  the floorplan check and its test, and the two exact equivalence proofs; for
  revision B the reset check of the patched RTL, the scan shift of its
  netlist, its two equivalence proofs, and the XOR with its test. Each of our
  checks is seen to fail on a bad input in its test.
- `make sim` runs the bench under Verilator and the four-state simulator;
  all 11 runs pass in both at commit 7961f7c (the four-state runs leave out
  the SRAM models' timing checks, which at zero delay fired on every SRAM
  clock; seen to fail with DONE never set in the register block).
- The four-state reset check on both routed netlists (`make xcheck-netlist`,
  `make revb-xcheck`), with its test (`make test-xcheck-netlist`), passed on
  the same layouts at commit 6504033 and in the CI dry runs of 6504033 and
  ee394c9 (run 12's record).
- Hand-off views and reports of both revisions: `make views` and
  `make revb-views` (LEF, Liberty at three corners written one corner a
  session, netlists with and without supply pins, SPEF, SDC of each mode,
  read back in a one-instance top, clock-tree tables), `make timing-reports`
  and `make ir-reports` and their revision B forms (`make revb-reports`), and
  `doc/integration.rst`, built again for release 1.1 from its layouts (run
  15; the readback passed, the model no better than flat timing and at most
  0.07 ns worse).
- Run 13 (release 1.0.1): the kit's extra DRC rules on both revisions
  (0 markers on each, `signoff/rmdec_extra.toml` and
  `signoff/rmdec_revb_extra.toml`); our timer against the sign-off's on release 1.0's layout,
  with the hand-off SPEF from the open extractor and the sign-off's cell
  models (within 6 ps on the 20 worst setup endpoints of either timer and
  14 ps on the 20 worst hold endpoints, `make timing-correlation` and its
  test); the clock slew at every clock pin (`make clock-tree`); the reset
  check by register name in the RTL and both routed netlists, with its test
  failing on copies without the reset of `irq_q`, `done_q` and `msg_valid`.
- CI (`make check`) runs both revisions' function checks with coverage and
  mutants, the flow, the ECO stage, both equivalences, the netlist reset
  checks, the scan shifts, the XOR and the tests of our checks: a dry run in
  a clean clone with an empty HOME passed in 39 minutes (commit 6504033),
  and again in 31 minutes at commit ee394c9.

Open, or not checked:

- The DRC density rules were not run, and the layout has no metal fill.
- Hold has 80 ps in hand at the fast corner in release 1.1 (74 ps in
  release 1.0), against the 50 ps uncertainty already in the constraints. The
  flow repairs hold to 0.10 ns at its estimates; release 1.1 has 4,214 hold
  buffers against 2,683 in release 1.0, and the cause of the difference was
  not analysed (run 15).
- Two mutants survive that no port can show: `u_pruner.cand_bits0[23]` bit 7
  (slot 2's rank-0 bits, which only the last RM(3,3) leaf would send out, and
  there candidate 0 always ranks ahead) and `group_count[3]` in
  `rtl/rmdec_lanes.sv` (it feeds only repetition leaves, whose decision
  ignores group order). A lockstep simulation of the mutated and original RTL
  on all 11 runs saw them change internal signals and no port. Exact
  equivalence proofs of each mutant against the original did not finish
  (inconclusive after 600 and 1,500 s), so both stay listed misses
  (`runs/r10-revision-a-base.rst`). The sign-off's mutant check passes on
  both revisions. In release 1.1 it numbers them 14 and 107, and it reports
  two more that the unit benches kill (12 and 105, above). Other mutants that
  only hold a clock gate or a bank enable open would survive the unit benches
  too.
- The sign-off's rtl check is not a full proof (88 of 56,319 compare points
  rest on random cycles); our own equivalence is exact.
- Our timer reads output ports whose delay is given against a reference pin
  more pessimistically than the sign-off: up to 67 ps of hold on the
  message outputs and 154 ps of setup on `llr_ready` in revision B. It takes
  another clock arrival of the reference pin than the sign-off's timer
  (OpenROAD's timer on the same inputs agrees within 4 ps). The models carry
  no port budget and are not affected. Our slow and fast SPEF scale the
  resistance too, where the sign-off scales only the capacitance, which
  leaves up to 14 ps at endpoints and 20 to 26 ps of clock insertion.
- The timer correlation fails on release 1.1's layout (`make
  timing-correlation`, run 15): our timer reads 12 of the worst setup endpoints
  (slot 6 of the message unit and one pruner register) 28 to 30 ps more
  optimistic than the sign-off, against a bar of 20 ps; hold agrees within
  14 ps. The difference builds up in the top buf_16 stages of the `clk` tree,
  where each of our stages is about 10 ps later than the sign-off's, and the
  capture clock of these paths passes through more of them than the launch
  clock, through the message slot's clock gate. Leaving the resistance
  unscaled, as the sign-off does, takes 6 ps off; the rest is not explained.
  The sign-off's own slack is not affected. Revision B's correlation, run
  after it, shows the same pattern: -0.8 to +30.3 ps on setup (13 endpoints
  over 20 ps) and -13.9 to +6.3 ps on hold.
- The sign-off times with the flow platform's cell models (revision 0.1.3).
  With the kit's own newer revision 0.1.4 release 1.1's layout keeps 0.906 ns
  of setup slack and 0.057 ns of hold slack (run 15, `CELL_LIBRARY=kit`;
  release 1.0: 0.570 and 0.053 ns).
- Known weaknesses of our own checks: the floorplan check reads special wires
  only as two-point segments and compares TopMetal2 wires with each other, not
  with pin shapes; the scan shift runs at zero delay; the XOR compares texts
  by place, not by string; the reset check holds every input at 0, so it sees
  no reset in the middle of traffic, runs at zero delay (no reset-tree skew,
  recovery or glitch), never enters scan mode, and takes the reasons of the
  247 registers without reset from the structure without proof;
  `u_message.msg_data` turns unknown after a release while `msg_valid` is 0,
  which the check allows (`tests/xcheck/reset_qualified.tsv`), since the word
  counts only with `msg_valid`; `make ir-reports` uses a stated activity, not
  the bench workload.
- Power levers that run 14 planned and run 15 did not use: spare flops on
  gated leaves (2.75 mW), clock gates on the other 29 ungated registers,
  writes held back from invalid slots, fewer hold buffers and buffers removed
  where slack allows. Release 1.1 meets its goal without them.
- The kit's extra DRC rules were run on release 1.0's layouts only (run 13),
  not on release 1.1's.
- The stage memory takes a prune over a pass start that comes in the same
  cycle. The sequencer never asks for both, and no check looks for it.
- `tb/pending` is the open list. It holds one row of our own,
  `own:timing_correlation` (the timer correlation above); every sign-off
  check and bench test passes.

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
  memory with their mutant test, the four-state reset check, the flow
  through detailed routing with a check of the routed layout, the scan shift
  check and its test, the early sign-off on the placed DEF, the floorplan
  check and its test, the equivalence of the final netlist, and for revision
  B the ECO stage, its equivalence, the reset checks of both routed netlists
  with their register tables and tests, its scan shift, and the base-layer
  XOR and its test.
- `make final` builds revision A's layout; every stage saves a database under
  `build/rmdec/<stage>/` and is redone only when its inputs' content changes.
- `make signoff` builds both revisions from the RTL to GDS, the ECO included,
  runs the sign-off command on `signoff/rmdec.toml` and
  `signoff/rmdec_revb.toml`, then our own checks of both
  (`SIGNOFF_FLAGS=--record` or `--release` are passed on to both runs).
- `make views`, `make timing-reports`, `make ir-reports`, `make clock-tree`
  build revision A's hand-off views and reports under `build/rmdec`;
  `make revb-views` and `make revb-reports` build revision B's under
  `build/revb` (see `doc/integration.rst`). `make timing-correlation` and
  `make revb-timing-correlation` compare our timer with a sign-off run of the
  same layout (`SIGNOFF_TIMING` names its timing folder).
- `make reset-registers` writes the reset check's register tables of both
  revisions again after a layout change.
- `make power-workload` counts SRAM accesses and register changes on the
  bench workload (run 14), and `make hold-margin` repairs hold again at
  several margins from the clock tree stage's database (run 15).
- `make revb-rtl`, `revb-synth`, `revb-plan`, `revb-eco`, `revb-equivalence`,
  `xor` and `spares-report` build and check revision B.

`build/` is a scratch folder; results are rebuilt from the committed files.
