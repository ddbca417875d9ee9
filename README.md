# Shelduck-IBF intra-bunch feedback processor

This block is the observer and controller of one transverse plane of a
booster ring's wideband damper. For every bunch it takes sixteen slice
positions on `rf_clk`, corrects the bunch's stored state, and returns
sixteen kicks and the next-turn state, using a 12-lane multiply-accumulate
array on a 140 MHz `core_clk`. Coefficients and baselines are loaded over
APB4. It is implemented flat on IHP SG13G2 with seven kit SRAMs, four
regional clock gates on a planned `core_clk` trunk, and its own Yosys and
OpenROAD flow.

![Routed layout](runs/routed.png)

## Release 1.2.1, the corrected bench (lock open)

Release 1.2.1 keeps the RTL, the ECO patches, the flows and the three
layouts of release 1.2, and corrects the bench (commit 2a4a708, run r18,
`runs/r18_release_1_2_1.rst`). The bench checked the second of two
committed frames of one bunch that leave after a core reset against the
state from before the first frame, and so failed the block's correct kicks
(G-6 in `doc/design_review.rst`). A frame from before a core reset that the
bench resolves after it now leaves its next states to the next such frame
of its bunch. The directed case `reset_pair` sweeps a minimum core reset
across two such frames at `rf_clk` 42 and 35 MHz; it runs alone and at the
end of both `reset_min` runs, since sign-off allows the bench at most
twelve runs. The old model fails it at 7.14 and 6.66 ns with both
synchronizer models; the new one passes it, and passes `reset_min` over
seeds 1 to 40 at both periods, both synchronizer models and both rates but
for two seeds at 35 MHz that meet a race of the bench's rf-reset monitor
(G-7, a listed miss). A planted fault that flips a kick bit in every frame
leaving after a core reset is a `[[fault]]` of `ibf` and `ibf-g150`.

One `make signoff` on a new clone of commit 2a4a708 with an empty build
folder (run r18, 214 minutes) rebuilt the three layouts byte for byte: the
final database, DEF and netlist of releases 1.0.1, 1.1 and 1.2 equal
r17's. Every part passed but sign-off's `lock` check, which fails in each
of the three sign-off runs on `tb/ibf_tb.sv` alone, because the bench's
locked copy is renewed from `tb/` only after this change has landed and
has been read. Sign-off accepts no pending row for `lock`, so the three
runs ended SIGNOFF FAIL with 31 checks passed each (`ibf`, `ibf-eco1`,
`ibf-g150`), and `make signoff` ended `signoff: FAIL`. Bench, coverage
(99.65% of lines, 99.28% of branches) and mutants (28 of 30, 19 of 20)
equal r17's in all three, and `faults` now applies to the grade. Until
the locked copy is renewed, no release is signed off on the corrected
bench; releases 1.0.1, 1.1 and 1.2 keep their SIGNOFF PASS of r17 on the
bench before the correction, on the same layouts.

## Release 1.2, the 150 MHz grade (signed off in r17 on the bench before G-6's correction)

Release 1.2 runs release 1.1's function with `core_clk` at 6.66 ns on the
same outline and pins, with `rf_clk`, `pclk`, the port budgets and the
shift mode unchanged. `make g150-src` builds it in a copy
(`build/g150/work`) from the frozen sources with release 1.1's patches, the
grade's constraints (`constraints/g150/ibf_func.sdc`) and a design file at
6.66 ns. The copy's flow is the project's flow with `g150/flow.patch` and
`g150/make.patch`, so the 1.x build is untouched: no 1.x script or rule
has changed since commit 78ca83b, whose clean `make signoff` rebuilt
releases 1.0.1 and 1.1 byte for byte (run r16). Every stage and own check
of the grade prints the period that it read and stops unless it equals
the design file's. `signoff/ibf_g150.toml` signs the grade off with its
own modes and goals (`period_ns` at most 6.66, `bench_latency_ns` at most
539.5), and `make signoff-g150` runs it with the views, view checks, scan
shift, gating slack and own checks. Runs r16 (`runs/r16_grade_150.rst`:
baseline, attempts, layouts c3 and c4) and r17
(`runs/r17_release_1_2.rst`: layout c5) are its records.

Layout c5 is layout c4 with a slew and capacitance repair at a 5% margin
in the grade's clock ECO stage. One `make signoff` on a new clone of
commit f4a73fb with an empty build folder (run r17, 197 minutes) gave
SIGNOFF PASS on all three configurations: `ibf` (release 1.0.1),
`ibf-eco1` (release 1.1) and `ibf-g150` (release 1.2, 31 checks, with
DRC over 862 rules of the kit's deck and LVS). Every own check, view check and
bad input of the grade passed, but for one listed miss: `make g150-bench`
failed `reset_min` with random synchronizers on the bench's own model
(G-6), so `make signoff` ended `signoff: OPEN`. Release 1.2 was **signed
off** on layout c5 in r17, on the bench before G-6's correction. Its
release run (`signoff run signoff/ibf_g150.toml --release`) on the same
build also gave SIGNOFF PASS, with the project's `g150-bench` row still in
`signoff/pending`; release 1.2.1 removes that row.
The views in `views/g150/` are those of layout c5.

| figure | release 1.1 (r17) | release 1.2, c4 (r16) | release 1.2, c5 (r17) | target |
|---|---|---|---|---|
| core_clk period | 7.14 ns | 6.66 ns | 6.66 ns | 6.66 ns |
| setup, slow corner | +0.369 ns | +0.212 ns | +0.206 ns | 0 |
| hold (fast corner) | +0.070 ns | +0.024 ns | +0.037 ns | 0 |
| electrical (slew, capacitance) | pass | **1 pin over** | pass | pass |
| insertion, slow / fast | 2.607 / 1.243 ns | 2.631 / 1.221 ns | 2.646 / 1.217 ns | 2.7 ns |
| core_clk / rf_clk skew, slow corner | 0.529 / 0.414 ns | 0.423 / 0.415 ns | 0.523 / 0.415 ns | 0.6 / 0.5 ns |
| worst gating setup slack, slow (regional enable) | 2.719 ns (r16) | 0.976 ns | 0.982 ns | 0 |
| flops behind a clock gate | 91.4% | 91.4% | 91.4% | 90% |
| idle power against full load | 6.4% | 6.6% | 6.6% | 15% |
| power at the workload | 75.49 mW | 77.59 mW | 77.62 mW | |
| static drop, VDD / VSS | 0.127% / 0.116% | 0.115% / 0.136% | 0.117% / 0.137% | 2% |
| latency, paced (bench) | 476.0 ns | 452.2 ns | 452.2 ns | 539.5 ns (grade) |
| cycles a bunch | 31.966 | 31.979 | 31.979 | 32 (goal 32.5) |
| cell area without SRAMs | 789,235 um2 | 802,060 um2 | 802,511 um2 | |
| DRC, LVS | clean, clean | clean, clean | clean, clean | clean |
| footprint against release 1.1's LEF | | equal, 186 pins | equal, 186 pins | equal |
| sign-off | PASS | FAIL (electrical) | **PASS** | PASS |

The worst path of c5 is the read of a coefficient SRAM into its capture
register: the SRAM's clock-to-output takes 5.67 ns of the 6.66 ns period
at the slow corner (r17).

![Release 1.2, layout c5](runs/g150_c5.png)

## Release 1.1

Release 1.1 is commit 8c52a58: the layout of release 1.0.1 with ECO 1,
which fixes finding F-1 (a kick frame lost without a count when `rf_clk`
stops with the egress buffer one slot from full). The frozen RTL, bench and
flow scripts are unchanged, so `make` still rebuilds release 1.0.1. The fix is a
patch on a copy (`eco/f1_rtl.patch`), and `eco/f1_eco.tcl` adds it to the
released routed database by script: 13 cells placed in free sites beside
their nets, 2 start pins rewired, 0 cells moved or removed, 34 nets ripped
up and rerouted. Pins, pin order, outline, placement and clock tree are kept,
as sign-off's `frozen` check shows, with the new flop as the one listed
clock sink. `signoff/ibf_eco1.toml` signs it off against the synthesis of the
patched RTL, with the patched bench, a `[frozen]` table on the 1.0.1
database and goals on the change's size and slack. From a new clone with an
empty build folder, one `make signoff` at 8 threads gave SIGNOFF PASS for
both the frozen design and the ECO, and `signoff run signoff/ibf_eco1.toml
--release` passed after it (run r15, `runs/r15_release_1_1.rst`). Release
1.1 is **signed off**. Its views are in `views/eco1/`; its LEF and SDC
equal those of 1.0.1.

![ECO 1 cells](runs/eco1.png)

## Release 1.0.1

Release 1.0.1 is commit 6d554a7. It changes only the hand-off views and
their checks: the LEF leaves every pin and its access corridor free of
obstruction, the Liberty files are shifted to the layout's own timing with a
max and a min file per corner, and the SDC is plain, one file per mode and
corner. From a new clone with an empty build folder, one `make signoff` at
8 threads passed with SIGNOFF PASS, and `signoff run signoff/ibf.toml
--release` passed after it with `signoff/pending` empty (run r11,
`runs/r11_release_1_0_1.rst`). The final database, DEF and netlist are
byte-identical to those of release 1.0, and the GDS differs only in its date
records, so every figure below stands for both releases. Release 1.0.1 is
**signed off**. The views of 1.0.1 are the ones in `views/`, and release
1.0's views are those of commit 55c782f. Both releases carry finding F-1,
which sign-off does not see; release 1.1 fixes it.

## Release 1.0

Release 1.0 is commit 55c782f. From a new clone of that commit with an
empty build folder, one `make signoff` at the flow's pinned 8 threads
rebuilt the layout, the views and every check in one piece (run r10,
`runs/r10_release.rst`): `signoff run` gave SIGNOFF PASS in both modes, and
the scan shift, the read-back of the views and every own check passed.
`signoff run signoff/ibf.toml --release` then passed on the same build,
with `signoff/pending` empty. The design is **signed off**.

The RTL is frozen at commit 7fcd752. The outline is fixed in the flow and in
the specification: die 1948.32 x 1228.50 um, core 1928.16 x 1205.82 um.

## Targets and results

Every figure is from run r10 on commit 55c782f, which run r11 on commit
6d554a7 and the frozen half of run r15 on commit 8c52a58 repeated byte for
byte, unless the row names another run. The figures of release 1.1 equal
these but for the ones that `runs/r15_release_1_1.rst` lists in its
before-and-after table (13 cells, 212 um2 of cells, 521 um of wire and
0.008 mW more, slack unchanged). Sign-off figures are from `signoff run`, the others from the
project's own checks on the same final database.

| target | limit | measured | source |
|---|---|---|---|
| cells | about 31,000 (limit 62,000) | 42,021 synthesized, with the 7 SRAMs | sign-off `size`, [r01](runs/r01_first_synthesis.rst) |
| core_clk setup, slow corner, extracted | 0 ns | +0.369 ns | sign-off `slack` |
| hold, all corners, both modes | 0 ns | +0.070 ns (fast corner) | sign-off `slack` |
| cycles per bunch, sustained | 32.5 | 31.97 | bench `+test=workload` |
| latency, last rx word to first tx word | 566.4 ns | 476 ns paced | bench `workload` |
| insertion delay, both corners | 2.7 ns | 2.607 ns slow (MAC region), 1.243 ns fast | `make check-clock` |
| skew, core_clk and rf_clk | 0.6 ns, 0.5 ns | 0.529 ns, 0.414 ns (slow) | `make check-clock` |
| flops behind a clock gate | 90% | 91.4% | `make check-gating` |
| idle power against full load | 15% | 6.4% | `make check-power` |
| power at the workload, typical corner | | 75.5 mW | sign-off `power` |
| static IR drop | 2% | 0.127% on VDD, 0.116% on VSS | sign-off `ir` |
| die area (frozen outline) | 2,393,000 to 2,394,000 um2 | 2,393,511 um2 | sign-off `goals` |
| utilization at the floorplan | 53% | 53.0% | `make check-floorplan` |
| DRC (kit deck), LVS | clean | clean, clean | sign-off `drc`, `lvs` |
| clock-pin slew, typical corner | 150 ps | 92.5 ps worst, 0 of 4,270 pins over | sign-off `clocks` |
| hand-off views equal to the rebuilt ones | | LEF, 4 Liberty, 4 SDC equal (r11) | sign-off `rebuilt`, `make check-views` |
| Liberty against the layout, every port path | at most 5 ps optimistic | 0 optimistic, at most 1.1 ps pessimistic (r11) | `make views-liberty` |
| LEF in a trial top | clean | 0 violations, 184 of 184 pins, 54 of 54 stripes (r11) | `make lef-trial` |
| planted faults of the design | each caught | 4 of 4 | sign-off `faults` |

The cell count is 36% over the estimate, with the design at its planned
twelve lanes. Run r01 gives the cause: the MAC array alone maps to 31,000 to
35,000 cells with the delay-driven mapping that meets 7.14 ns. Figures that
involve SRAM pins at the fast corner, and the power figures, rest on the
kit's SRAM views (the fast view at -55 C) and are estimates. The static drop
is fed over every TopMetal1 block pin, which is what `doc/integration.rst`
asks of the top. A release run leaves out the DRC deck's extra rules on a
block of over 10,000 cells. The full `make signoff` run before it ran them
and passed.

The flow's own timing reads 0.27 ns less setup slack than sign-off (+0.101
against +0.369 ns) and 20 ps less hold. Run r09 traced the whole gap to
the standard-cell Liberty: the flow reads the kit's views, whose input pins
carry a capacitance range, and sign-off a copy in which the range is one
value.

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | function, number formats, schedule, memories, clocks and clock plan, crossings, resets, floorplan, electrical repair rule |
| `doc/interface.rst` | ports, port budgets, frames, APB register map |
| `doc/integration.rst` | what the chip gives and takes: pins, supply feed, clocks, budgets, resets, test, keep-outs, views |
| `doc/clock_trunk.rst` | the core_clk trunk plan with measured insertion and skew |
| `doc/design_review.rst` | review findings and the findings after RTL freeze |
| `views/` | the committed hand-off views (LEF, Liberty, SDC) |
| `runs/runs.rst` | the table of runs and a record of each |

## What is closed and what is open

Closed:
- specification, interface, integration guide and review table (`doc/`)
- bit-exact reference model with its tests (`model/`, `tests/test_model.py`)
- the whole RTL (`rtl/`), frozen, with its testbench of twelve runs (`tb/`)
- the crossing-link proof, the kick-drop proof, the core-rf settling bound
  at full transfer lengths (`make formal-long-full`, 19 minutes), and the
  proofs of what the three surviving mutants change (`make
  formal-mutants`, 12 minutes)
- scan: eight chains stitched by location, each ending on a flop with a
  reset, and the shift simulation of the final netlist
- the planned core_clk trunk with four regional gates, with insertion and
  skew within their targets at both corners
- the fixed outline in the flow, scan enables buffered after gate cloning,
  and electrical ECO triggers derived from sign-off limits (r09)
- one clean `make signoff` (r10) with SIGNOFF PASS, every own script
  passing, and the release run
- the hand-off views, read back and committed, and planted faults of the
  design's own hazards, each caught by a named check: four since r10 and a
  fifth, wrong kicks after a core reset, since r18, which the grade's
  configuration also plants
- release 1.0.1 (r11): a LEF that a trial top routes to without touching an
  obstruction, Liberty files that are nowhere more optimistic than the
  layout (F-3 closed), plain SDC per mode and corner, the top's density
  duties in `doc/integration.rst`, and a timing excerpt in each release's
  run record
- finding F-1, fixed in release 1.1 by ECO 1 (r15): the RTL patch with its
  bench trial and proof (r12, r13), 13 cells added to the routed 1.0.1
  layout by script with nothing moved, and SIGNOFF PASS on
  `signoff/ibf_eco1.toml` with `[frozen]` and its goals, its views in
  `views/eco1/`, and the release run. The interface now states what the
  block does when `rf_clk` stops outside reset

- the infrastructure of the 150 MHz grade (r16): its copy, constraints,
  design file and sign-off configuration, a period check in every stage and
  own check with its bad inputs, a flow whose timing equals sign-off's, the
  crossing proofs at bounds derived from the clock periods, the bench at
  6.66 ns with both synchronizer models, and a footprint check against
  release 1.1's LEF
- releases 1.0.1 and 1.1 rebuilt byte for byte and signed off from a new
  clone after the sign-off modes moved into each configuration (r16)
- the grade's clock tree (r16): the MAC region's gate sited toward the
  clock's entry, fuller upper tree levels, clock subtrees kept on one side
  of the SRAM rows, and a scripted clock ECO stage, which on layout c5
  also repairs slew and capacitance with a 5% margin (r17)
- release 1.2 on layout c5 (r17): one `make signoff` on a new clone gave
  SIGNOFF PASS on `signoff/ibf_g150.toml` with the decks, beside SIGNOFF
  PASS on releases 1.0.1 and 1.1. The own clock check passes at both
  corners (2.646 ns of insertion, 0.523 ns of core_clk skew, 0.415 ns on
  rf_clk at the slow corner), every other own check, view check, the
  footprint check and each bad input pass, and the gating slack of every
  regional and fine gate is positive in both modes
- G-6 (r18): the bench's model of frames that leave after a core reset,
  its directed case `reset_pair`, the runs at both periods with both
  synchronizer models, and a planted fault of wrong kicks after a core
  reset in the configurations of releases 1.0.1 and 1.2. One clean `make
  signoff` (r18) passed every part on the corrected bench but `lock`, and
  rebuilt the three layouts byte for byte

Open (`signoff/pending` is empty):
- The bench's locked copy now equals `tb/ibf_tb.sv` of commit 2a4a708, so
  sign-off's `lock` check passes, and `lock` and the early sign-off are
  back in `make ci`. No `make signoff` has run on the renewed lock yet, so
  the three releases keep their SIGNOFF PASS of r17, on the bench before
  G-6's correction.
- G-7 (r18, listed miss): the bench's rf-reset output monitor can run
  before the block's asynchronous reset when `rf_rst_n` falls in the same
  picosecond as a falling `rf_clk` edge. `reset_min` at 35 MHz in a copy
  met it at 6.66 ns with plain synchronizers, seeds 4 and 25 of 40. The
  bench is locked and its change holds only G-6.
- Three mutants still survive the bench. None changes a behaviour that the
  specification states: two move an issue or a link opening by one cycle
  that it leaves free, one is equal at the ports
  (`runs/r08_mutant_tests.rst`). The bench and the mutant draw are
  unchanged.
- Finding F-1 (`doc/design_review.rst`) stays open on the 1.0.x layout,
  which `make` still builds and signs off as the frozen design. When
  `rf_clk` stops while that layout holds 33 frames, two phase 2 issues in a
  row meet the egress buffer's last free slot, one kick frame is
  overwritten and the next is lost, and neither is counted in
  `KICK_DROP_COUNT` (run r12, `make eco-bench-frozen`). Release 1.1 fixes
  it. The goals of `signoff/ibf_eco1.toml` on added cells (13) and rerouted
  nets (40) equal the measured figures, and leave no room for another cell;
  the ECO script repeats byte for byte at 8 threads. The ECO's bounded
  proofs on the frozen RTL (`make eco-formal-frozen`) reach depth 150 and
  are not unbounded.
- The Liberty shift is calibrated with an `sg13g2_buf_4` on every input and
  10 fF on every output, and the comparison times the same two netlists, so
  it does not show the model for other drives or loads. Read alone, the max
  file is up to 74.5 ps optimistic in output hold. Shift-mode port paths are
  not in the Liberty files.

Noticed and left:
- The 1.x outputs of r17 and r18 equal each other byte for byte but were
  not compared with r15's, whose build was not on the machine; their
  sign-off figures equal r15's.
- The flow's timing is more optimistic than sign-off's at some output ports
  by up to 22 ps (F-4), with at least 0.17 ns of sign-off slack there.
- The fast-corner SRAM views are at -55 C against the cells' -40 C.
- Sign-off does not check metal density. The kit's density deck on the
  block alone reads every global density below the kit's minimum but
  GatPoly's, because the block is delivered without fill
  (`doc/integration.rst`).
- The clock pins of some cloned fine gates see up to 0.35 ns of slew at the
  slow corner in the flow's timing (r07 database). Sign-off's 150 ps limit
  applies to register clock pins, which all meet it.

## Tools

The build needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, SymbiYosys, KLayout, Python 3 with pytest, GNU patch for the ECO
targets, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, vector check, the link and kick-drop proofs, the grade's proof bounds, sign-off checks on the sources (lock, design, bench, coverage, mutants), the flow through placement with its own checks, and the early sign-off of both modes on the placed database |
| `make bench` | builds the testbench with Verilator and makes its twelve runs |
| `make final` | the flow from synthesis through placement, the clock tree, routing, the ECO stages and the GDS (`build/flow/final.gds`) |
| `make views` | LEF, netlist, GDS, SPEF, the max and min Liberty of each corner (one session a corner) and the plain SDC of each mode and corner, in `build/flow/views` |
| `make check-views` | reads each SDC back on the netlist at its own corner, checks that it is plain SDC, and checks the LEF (`check-views-bad` shows each failing) |
| `make lef-trial` | routes a trial top around the LEF with a TopMetal2 grid and fails on any violation, open pin, unfed stripe or wire touching an obstruction |
| `make views-liberty` | every functional port path through the Liberty against the layout at both corners, failing above 5 ps of optimism (`views-liberty-bad` shows the unfolded model failing) |
| `make timing-excerpt RUN=rNN` | the worst five setup and hold endpoints of each mode and corner from the sign-off run, as `runs/rNN_timing.rst` |
| `make eco-bench-frozen` | the F-1 trial (`eco/f1_bench.patch`) on a copy of the frozen bench and RTL, passing only if the frozen RTL fails it |
| `make eco-bench`, `make eco-function`, `make eco-formal` | the bench, sign-off's bench, coverage and mutant checks, and the proofs on a copy with the ECO 1 patches |
| `make eco-synth`, `make eco-layout` | the patched RTL synthesized in the copy, and ECO 1 applied by script to the released layout in `build/eco1` (`eco-netlist-diff`, `eco-scan-shift` and `eco-scan-shift-bad` check its netlist and chains) |
| `make g150-src`, `make g150-final`, `make g150-views` | the 150 MHz grade's copy in `build/g150/work`, its flow through the GDS, and its views |
| `make signoff-g150` | the grade's sign-off: the period checks' bad inputs, the proof bounds, the bench with both synchronizer models, the footprint against release 1.1's LEF, scan shift, view checks, gating slack, `signoff run signoff/ibf_g150.toml` and the own checks in the copy |
| `make g150-formal`, `make g150-formal-long` | the crossing proofs at the grade's bounds (`g150/formal`, written by `g150/formal_bounds.py`) |
| `make g150-stage-classes`, `make g150-gate-slack` | setup slack by path class at each stage, and the gating slack of every regional and fine gate at both corners |
| `make eco-views`, `make eco-signoff` | the views of the ECO layout in `build/eco1/views`, and its whole sign-off: netlist difference, scan shift, view checks, `signoff run signoff/ibf_eco1.toml` and the own checks on its database |
| `make eco-formal-frozen` | the bounded commit tasks on the frozen RTL, passing only if both fail where F-1 says (about 50 minutes) |
| `make signoff` | releases 1.0.1 and 1.1 (`make signoff-1x`: the whole flow, the scan shift of the final netlist, the view checks, `signoff run` in both modes, the own checks and each own check's bad input, then ECO 1 and `make eco-signoff`) with `make signoff-g150` beside them |
| `make signoff-own` | the own checks alone, on `CHECK_DATABASE` (default `build/flow/final.odb`) |
| `make formal-long-full`, `make formal-mutants` | the long proofs, outside CI |

`build/` holds every result and is never committed. A whole `make signoff`
of the three releases took 197 minutes in r17 (the 1.x build at 8 threads
and the grade's at 6 beside it); the grade's part ended after 162 of them.
