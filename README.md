# Pileus-RMDEC

Pileus-RMDEC is a soft-decision list decoder for Reed-Muller codes RM(r,m),
m from 6 to 10 and r up to 3, in IHP SG13G2. It keeps 8 paths, decodes by
recursive Plotkin splitting with 64 split/merge lanes, three 32-point
Hadamard-transform leaf engines and a 16-to-8 pruner, and runs at 125 MHz on
its core clock with an AHB-Lite register block on a 100 MHz fabric clock.
It is one flat block of about 119,000 cells and twelve SRAMs.

![Placed and clock-tree layout of rmdec](doc/images/rmdec_layout.png)

The picture is the layout after the clock tree (run 04), drawn by
`flow/picture.tcl`: the eight stage banks ring the lanes, the frame buffers
sit at the west end by the LLR port and the re-encoder memories at the east
end by the message port.

## Targets and results

Figures come from run 04 (`runs/r04-first-routed-layout.rst`) and the
bench in the sign-off's bench check, on the tree of commit 7ae0752 with the
layout scripts of commit 65a8309. Setup is at the slow corner (1.08 V,
125 C) and hold at the fast corner, both with 5% OCV, from the flow's own
extraction. The first whole sign-off run on the same layout
(`runs/r05-first-signoff.rst`, commit cc498d6) passed setup and hold in mode
`func` at every corner, and LVS, IR drop, power and gate simulation.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 8.0 ns, 3% uncertainty | +0.37 ns slack | run 04, routed |
| Hold | 50 ps uncertainty, fast corner | +0.03 ns slack | run 04, routed |
| RM(3,10) codeword | at most 3,000 cycles | 2,749 cycles | bench workload run |
| Size | about 105,000 instances | 118,633 cells (112,057 logic cells at run 01) | runs 01, 04 |
| Outline | 1.5:1, 62% start | 2928.0 x 1950.5 um core, 62.4% | run 04 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, 0 router violations | run 04 |
| Spares | 2% of cell area, 100 um reach | 2.82%, 90 um | run 04 |
| Static IR drop | 3% per rail | within the limit (sign-off check passed) | run 05 |
| DRC, LVS | clean, no waiver | LVS clean; DRC not finished | run 05 |
| Sign-off | SIGNOFF PASS | not signed off | - |

## Status

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`), the bit-exact model with its schedule model
  (`model/`), the full RTL at `LEAF_ENGINES = 3`, and the testbench.
- Every bench run passes on the RTL and on the RTL as synthesis reads it; the
  mutant bars pass.
- The flow reaches a routed, merged GDS with no overflow, no router violations,
  no antenna violations and non-negative slack at both corners in mode `func`.
- The routed netlist is proved equal to the RTL (two exact proofs).

Open (each stands in `signoff/pending` with its reason):

- DRC: the kit's deck had not finished on run 04's GDS when the run was
  stopped.
- Slew and capacitance at the slow corner (278 pins, worst 3.08 ns at the
  read-data flops' RESET_B against 2.51 ns; S0's `A_DOUT[4]` at 111 fF), and
  only 0.03 ns of hold in hand.
- Shift-mode recovery (-0.22 ns), the unused AHB inputs and two exception
  reasons: fixed since run 05, not yet judged by a whole run.
- Two mutants survive that no port can show (reasons in `runs/`); RTL freeze
  has not been declared.
- Revision B is not built.

## Use

Tools that the project needs: the `signoff` command (the project's sign-off),
Verilator, Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD (pictures),
KLayout (GDS merge) and the synthesis, layout, simulation and equivalence tools
described in `tools/README.rst`, which also says which tool runs each step.

- `make check` is the test command, and what CI runs: the sign-off's lock,
  design, bench and mutant checks, the model's tests, the leaf engine's unit
  bench, the four-state reset check, the flow through routing with a check of
  the routed layout, the early sign-off on the placed DEF, the floorplan check
  and its own test, and the equivalence of the final netlist.
- `make final` builds the layout; every stage saves a database under
  `build/rmdec/<stage>/` and is redone only when its inputs' content changes.
- `make signoff` runs the whole sign-off on the final layout.

`build/` is a scratch folder; results are rebuilt from the committed files.
