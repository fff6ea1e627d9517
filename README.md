# Pileus-RMDEC

Pileus-RMDEC is a soft-decision list decoder for Reed-Muller codes RM(r,m),
m from 6 to 10 and r up to 3, in IHP SG13G2. It keeps 8 paths, decodes by
recursive Plotkin splitting with 64 split/merge lanes, three 32-point
Hadamard-transform leaf engines and a 16-to-8 pruner, and runs at 125 MHz on
its core clock with an AHB-Lite register block on a 100 MHz fabric clock.
It is one flat block of about 119,000 synthesized cells and twelve SRAMs.

![Routed layout of rmdec](doc/images/rmdec_layout.png)

The picture is the routed layout of run 10, the revision A base, with its
Metal4 (upright) and Metal5 wires, drawn by `make picture`. The eight stage banks ring the lanes,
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
(Floorplan).

## Revision A base

The base of revision B is the layout that the flow builds from commit
aaddc2b, run 10 (`runs/r10-revision-a-base.rst`). From it on, its base
layers are frozen: a change that moves, adds, removes or resizes a cell is a
new revision A. Run 10 differs from run 08 in three ways: tie cells shared up
to 6 pins within 100 um (19,495 tie cells became 6,058), revision B's
spare mix (more xor2 by the pruner, more nand2, nor2 and inverters by the
register block), and three flow fixes that a trial layout (run 09) showed.

## Targets and results

Revision A figures come from run 10: `make signoff SIGNOFF_FLAGS=--record`
in a clean clone of commit 1271501 (the same layout inputs as aaddc2b),
which wrote `runs/signoff.csv`, then `signoff run signoff/rmdec.toml --release` in the same clone, SIGNOFF PASS with 30 checks passed. Setup is at the slow corner
(1.08 V, 125 C) and hold at the fast corner, with 5% OCV and extracted
parasitics. Revision B is built by the ECO stage on run 10's database but is
not signed off yet; its column gives what was measured.

| Target | Limit | Revision A (run 10) | Revision B | Source |
|---|---|---|---|---|
| Core clock, setup | 8.0 ns | +0.813 ns slack (sign-off) | new paths +1.84 ns or more (global-route estimate, `make revb-plan`) | run 10, sign-off; revision B plan |
| Hold | 50 ps uncertainty | +0.074 ns slack | new paths +0.19 ns or more (estimate) | run 10, sign-off; revision B plan |
| RM(3,10) codeword | at most 3,000 cycles | 2,749 cycles | 2,749 cycles | sign-off bench check of each configuration |
| Size | about 105,000 instances | 118,621 synthesized cells; 6,058 tie cells | 75 spares rewired; no cell added, removed, moved or resized (run 11, frozen check) | run 10, sign-off size check; ECO stage |
| Outline | 1.5:1, 62% start | core 2928.0 x 1950.5 um, 62.3%; die 5,817,190 um2 (goal at most 5,818,000) | same cells and outline | run 10, floorplan check and sign-off goals |
| Signal layers | Metal1 to Metal5 | 0 router violations | 0 router violations, 0 antenna violations | run 10, sign-off routing check; ECO stage log |
| Spares | 2% of cell area, 100 um reach | 2.66%, 96.5 um | 75 used, 3,442 left | run 10, floorplan check; `make spares-report` |
| Static IR drop | 3% per rail | 0.055% (0.66 mV, VDD at S7), VSS 0.051% | not run | run 10, sign-off |
| DRC, LVS | clean, no waiver | 0 DRC markers (main rules), LVS clean | not run | run 10, sign-off |
| Base layers | XOR empty | - | empty on every base layer present (13 of the 139 that the check compares) | `make xor` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`--record`); SIGNOFF PASS (`--release`, 30 checks) | not signed off: run 11 fails electrical (fanout, port buffers) and gate simulation (TIE does not clear) | run 10; run 11 |

## Revision B

Revision B (`eco/`, the specification's Revision B section, the interface's
Revision B section) has two changes on spare cells: the LLR port's take on
the previous cycle's ready with a 4-free threshold and a stop tail, and the
TIE bit of STATUS, which awaits the customer's approval. The patches apply
to a copy under `build/revb` (`make revb-rtl`), and a revision B with the LLR
patch alone builds too. The ECO stage (`make revb-eco`) maps the gate lists
of `eco/*.gates` onto 75 spares of run 10 found by register and port names,
reroutes only the touched nets, and writes the DEF, netlist and merged GDS.
`make xor` compares the GDS with revision A's on every base layer, and
`make spares-report` lists the spares used and left
(`scripts/spares_revb.txt`, generated).

## Status

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`), the bit-exact model with its schedule model
  and a revision switch (`model/`), the full RTL at `LEAF_ENGINES = 3`, and
  the testbench.
- Revision A signed off on its base layout (run 10), with our own checks
  passing: the scan shift through all 16 chains (`make scan-shift`), the
  four-state reset check (`make xcheck`), the routed-layout check
  (`make check-final`), and the floorplan check (`make check-floorplan`),
  each seen to fail on a bad input. The routed netlist is proved equal to the
  RTL by two exact proofs (`make equivalence`).
- Timing reports by class for each mode and corner (`make timing-reports`,
  from our own extraction, `make spef`), the placement picture by unit
  (`make units-picture`), and the hand-off views of revision A (`make views`:
  LEF, Liberty at three corners, netlists, SDC of each mode, read back in a
  one-instance top) with the clock-tree script (`make clock-tree`).
- Revision B, in part: patches, bench (all 12 runs pass on the patched RTL
  in the sign-off's bench check of `signoff/rmdec_revb.toml`), the ECO stage
  (0 router violations, 0 antenna violations), the base-layer XOR against
  revision A (empty), and the list of spares used and left. Its netlist is
  not yet right (see Open).

Open, or not checked:

- Revision B's two failing checks stand in `signoff/pending` with their
  figures. Revision B is not signed off. Its first sign-off run (run 11,
  `runs/r11-revision-b-first.rst`) failed electrical (two reset leaves that
  the spare flops joined reach fanout 9; `hwdata[4]` and `haddr[6]` reach
  spares with no port buffer) and gate simulation: in the ECO netlist TIE
  sets but never clears, a fault of the gate list or its mapping whose cause
  was not found. The patched RTL passes the same runs. Its equivalence proof
  against the patched RTL (our own, exact) is not set up: the spare flops
  carry their spare names, not the RTL's register names. Its views, timing
  and IR reports and `doc/integration.rst`'s revision B part are not written.
- The kit's extra DRC rules on run 10's GDS: started on run 10's GDS with the kit's own DRC script (one process, main and extra rules, density left out) and stopped unfinished at the end of this session (it had run 2.5 hours); no result. A sign-off run with the extra rules on the same GDS was stopped for memory after one of its five parts had finished with 0 markers. The extra rules last ran clean on run 04's GDS.
- The DRC density rules were not run, and the layout has no metal fill.
- Hold has 74 ps in hand at the fast corner, against the 50 ps uncertainty
  already in the constraints.
- Two mutants survive that no port can show: `u_pruner.cand_bits0[23]` bit 7
  (slot 2's rank-0 bits, which only the last RM(3,3) leaf would send out, and
  there candidate 0 always ranks ahead) and `group_count[3]` in
  `rtl/rmdec_lanes.sv` (it feeds only repetition leaves, whose decision
  ignores group order). A lockstep simulation of the mutated and original RTL
  on all 11 runs saw them change internal signals and no port. Exact
  equivalence proofs of each mutant against the original did not finish
  (inconclusive after 600 and 1,500 s), so both stay listed misses
  (`runs/r10-revision-a-base.rst`).
- The sign-off's rtl check is not a full proof (some compare points rest on
  random cycles); our own equivalence is exact.
- Our timer (`make timing-reports`) reads 0.15 to 0.25 ns less setup slack
  than the sign-off on the same layout (run 10: 0.559 against 0.813 ns),
  which was not explained.
- The SDC sets no slew limit on clock paths, so no script of ours reads the
  clock-tree slew at each corner; the sign-off's clock check holds the
  clock-pin slew at typical to 150 ps.
- The four-state `make sim` target reads the last line of each log, and the
  SRAM models print a timing-check warning after `BENCH PASS` in the `regs`
  run, so that target fails on a passing run; the sign-off's bench and gate
  simulation checks are not affected.
- Known weaknesses of our own checks: the floorplan check reads special wires
  only as two-point segments and compares TopMetal2 wires with each other, not
  with pin shapes; the scan shift runs at zero delay; the XOR compares texts
  by place, not by string.

## Use

Tools that the project needs: the `signoff` command (the project's sign-off),
Verilator, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD
(pictures), KLayout (GDS merge) and the synthesis, layout, simulation and
equivalence tools described in `tools/README.rst`, which also says which tool
runs each step.

- `make check` is the test command, and what CI runs: the sign-off's lock,
  design, bench, coverage and mutant checks, the model's tests, the leaf
  engine's unit bench, the four-state reset check, the flow through detailed
  routing with a check of the routed layout, the scan shift check and its
  test, the early sign-off on the placed DEF, the floorplan check and its
  test, the equivalence of the final netlist, and for revision B its lock,
  design and bench checks, the ECO stage, the base-layer XOR and its test.
- `make final` builds the layout; every stage saves a database under
  `build/rmdec/<stage>/` and is redone only when its inputs' content changes.
- `make signoff` builds the layout and runs the whole sign-off, then our own
  checks beside it (`SIGNOFF_FLAGS=--record` or `--release` are passed on).
- `make views`, `make timing-reports`, `make clock-tree` build the hand-off
  views and reports of the revision that `BUILD` names.
- `make revb-rtl`, `revb-synth`, `revb-plan`, `revb-eco`, `xor` and
  `spares-report` build revision B.

`build/` is a scratch folder; results are rebuilt from the committed files.
