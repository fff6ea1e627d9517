# Pileus-RMDEC

Pileus-RMDEC is a soft-decision list decoder for Reed-Muller codes RM(r,m),
m from 6 to 10 and r up to 3, in IHP SG13G2. It keeps 8 paths, decodes by
recursive Plotkin splitting with 64 split/merge lanes, three 32-point
Hadamard-transform leaf engines and a 16-to-8 pruner, and runs at 125 MHz on
its core clock with an AHB-Lite register block on a 100 MHz fabric clock.
It is one flat block of about 119,000 synthesized cells and twelve SRAMs.

![Routed layout of rmdec](doc/images/rmdec_layout.png)

The picture is the routed layout of run 08 with its Metal4 (upright) and
Metal5 wires, drawn by `make picture`. The eight stage banks ring the lanes,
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

## Targets and results

Figures come from run 08 (`runs/r08-signoff.rst`): the layout that the flow
builds from commit 688129d, judged by a whole sign-off run with `--record`
(`runs/signoff.csv`). Setup is at the slow corner (1.08 V, 125 C) and hold
at the fast corner, with 5% OCV and extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 8.0 ns | +0.749 ns slack (func; shift +2.575) | run 08, sign-off |
| Hold | 50 ps uncertainty | +0.063 ns slack (func and shift) | run 08, sign-off |
| RM(3,10) codeword | at most 3,000 cycles | 2,749 cycles | run 08, sign-off bench check |
| Size | about 105,000 instances | 118,621 synthesized cells (111,667 logic cells), 161,502 placed with 19,495 tie cells | run 08, sign-off size and placement checks |
| Outline | 1.5:1, 62% start | 2928.0 x 1950.5 um core, 62.3% | run 08, floorplan check |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, 0 router violations | run 08, sign-off routing check |
| Spares | 2% of cell area, 100 um reach | 2.50%, 96.2 um | run 08, floorplan check |
| Static IR drop | 3% per rail | 0.08% (1.0 mV) | run 08, sign-off |
| DRC, LVS | clean, no waiver | 0 DRC markers (main rules), LVS clean | run 08, sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | run 08 |

## Status

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`), the bit-exact model with its schedule model
  (`model/`), the full RTL at `LEAF_ENGINES = 3`, and the testbench.
- Every bench run passes on the RTL and on the RTL as synthesis reads it, and
  in the sign-off's gate simulation. Coverage is 99.4% of lines and 97.9% of
  branches. The mutant bars pass.
- The flow reaches a routed, merged GDS with no overflow, no router or
  antenna violations and positive slack at both corners in both modes. A
  scripted ECO stage on the routed database reroutes nets whose Metal1 runs
  too close to an SRAM, which the sign-off's DRC found once (run 07).
- The routed netlist is proved equal to the RTL (two exact proofs).
- Our own checks pass on the final layout, and each has been seen to fail on
  a bad input: the scan shift through all 16 chains (`make scan-shift`), the
  four-state reset check (`make xcheck`), the routed-layout check
  (`make check-final`), and the floorplan check (`make check-floorplan`) with
  its starting utilization, keep-outs, spare area and distance, TopMetal2
  spacing and chain items.

Open, or not checked:

- Nothing is pending in `signoff/pending`: run 08 ended SIGNOFF PASS.
- Hold has 63 ps in hand at the fast corner, against the 50 ps uncertainty
  already in the constraints.
- The DRC density rules were not run, and the layout has no metal fill.
- Two mutants survive that no port can show: `u_pruner.cand_bits0[23]` bit 7
  matters only on the last RM(3,3) leaf, and `u_lanes.group_count[3]` feeds
  only repetition leaves (reasoning in `runs/r08-signoff.rst`).
- The kit's extra DRC rules run on one core and took over two hours on run
  04's GDS (no marker). The working runs leave them out, as a release of a
  block this size does (`[decks]` in `signoff/rmdec.toml`); they were not run
  on run 08's GDS.
- The sign-off's rtl check is not a full proof: 92 of 56,310 compare points
  rest on 20,000 random cycles. Our own equivalence (`make equivalence`)
  proves the routed netlist equal to the RTL exactly.
- The SDC sets no slew limit on clock paths, so no script of ours reads the
  clock-tree slew at each corner; the sign-off's clock check holds the
  clock-pin slew at typical to 150 ps.
- Known weaknesses of our own checks: the floorplan check reads special wires
  only as two-point segments and compares TopMetal2 wires with each other, not
  with pin shapes; the scan shift runs at zero delay, so it shows the chains'
  order and logic, not their timing.
- Revision B is not built.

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
  test, and the equivalence of the final netlist.
- `make final` builds the layout; every stage saves a database under
  `build/rmdec/<stage>/` and is redone only when its inputs' content changes.
- `make signoff` builds the layout and runs the whole sign-off, then our own
  checks beside it.

`build/` is a scratch folder; results are rebuilt from the committed files.
