# Shelduck-IBF intra-bunch feedback processor

This block is the observer and controller of one transverse plane of a
booster ring's wideband damper. For every bunch it takes sixteen slice
positions on `rf_clk`, corrects the bunch's stored state, and returns
sixteen kicks and the next-turn state, using a 12-lane multiply-accumulate
array on a 140 MHz `core_clk`. Coefficients and baselines are loaded over
APB4. It is implemented flat on IHP SG13G2 with seven kit SRAMs, four
regional clock gates on a planned `core_clk` trunk, and its own Yosys and
OpenROAD flow.

![Routed layout, release 1.3 at 140 MHz (run r20)](runs/r20_routed.png)

## Release 1.3, SRAM inputs through a reset

Release 1.3 changes the RTL so that a reset falling between clock edges
never moves an input of the seven kit SRAMs (finding F-5 in
`doc/design_review.rst`), folds ECO 1 (finding F-1) into the RTL, and lays
the design out anew: `make final` at 140 MHz (`signoff/ibf.toml`) and
`make g150-final` at 150 MHz (`signoff/ibf_g150.toml`), both from `rtl/`.
Registers now take their reset on a clock edge; only the reset
synchronizers, the crossing link flags, the first stage of each
synchronizer and the tx outputs clear at once. The SRAM address, data and
mask registers have no reset, the links give the traffic logic a copy of
their running flag that changes only at edges, the coefficient write data
and mask are zero unless a write request is pending, and the APB side
applies `presetn` through a register so that its hold, shadow and toggle
registers load only on decisions made at an edge. `doc/specification.rst`
(Resets) states the rule, and `runs/r19_release_1_3.rst` is the record.

`make bench-sram` builds the bench with `tb/ibf_sram_check.sv`, which
fails any SRAM select, or any other SRAM input while the select is high,
that changes outside the time step of a rising edge of the macro's clock
or of its root clock. On the RTL before the change 6 of the 12 runs fail
at both periods; on release 1.3 all 12 pass with no violation, and a bad
input that puts the egress write select back on an asynchronous reset
fails (`make bench-sram-bad`). Sign-off rejects a listed bench that binds
inside the design, so this check is an own target of `make ci` and
`make signoff`, not a run of `design.json`.

ECO 1 is part of the RTL now. Its scripts (`eco/`), `signoff/ibf_eco1.toml`
and the views in `views/eco1/` stay in the tree, outside this build and
CI, and run at commit 89a3e91, which also builds releases 1.0.1, 1.1 and
1.2. `views/eco1/ibf.lef` stays the grade's footprint reference. The F-1
trial of `eco/f1_bench.patch` runs on a copy of the bench (`make bench-f1`,
and `make bench-f1-bad`, which removes the second-slot rule and must fail).

The flow gates the registers whose synchronous reset takes priority over
their enable, which release 1.3 has many more of than release 1.1 because
its resets act on clock edges: `flow/enable_map.v` adds the reset to the
register's enable ahead of Yosys `clockgate`. The electrical ECO judges
every cell input against the Liberty slew limit with 15% in hand for the
antenna diodes that follow, and the clock tree takes the grade's rules of
release 1.2 (`doc/clock_trunk.rst`). Run r19 laid out release 1.3 without
these changes and failed sign-off's `electrical` check and the project's
clock and gating checks (`runs/r19_release_1_3.rst`).

### Status of release 1.3 (run r20)

Run r20 laid out commit fb4399d at 140 MHz (`make final`, 8 threads) and
as the 150 MHz grade (`make g150-final`, 6 threads) in the project's build
folder, with every stage run again. The grade's final layout adds the
`eco-pins` stage of commit d1fe798 to that run (r20c), and the 140 MHz
Liberty files come from commit c693845 on the same layout (r20b). The
record is `runs/r20_release_1_3.rst`, and the views and recorded figures of
both layouts are committed (commit d7cd509).

- 140 MHz: **signed off**. `signoff run signoff/ibf.toml --release` ended
  SIGNOFF PASS with 32 checks passed (`frozen` and `levels` not
  applicable), among them `rebuilt` on the committed views, `record` on the
  figures of a `--record` run of its own, `faults` (5 of 5 caught),
  `electrical`, `drc` and `lvs`. A release run leaves out the DRC deck's
  extra rules on a block of over 10,000 cells. `make signoff-own` passed.
  `make scan-shift-final`, `check-views`, `lef-trial` and `views-liberty`
  passed on the same layout, each with its bad input failing as it must.
  `views-liberty` first failed (tx output hold 12.4 ps optimistic at the
  slow corner); commit c693845 corrected the Liberty fold, and a second
  release run on the new Liberty files (run r20b) ended SIGNOFF PASS
  with 32 checks passed again.
- 150 MHz grade: **signed off**. The first release run on its r20 layout
  ended SIGNOFF FAIL with 31 checks passed, on `electrical` alone:
  `A_DIN[32]` of coefficient SRAMs 1 and 3 had 0.660 and 0.654 ns of slew
  at the slow corner against 0.5952 ns, because the grade's clock ECO stage
  and its timing round buffer and reroute after the last electrical pass.
  The grade's flow now ends with one more electrical pass (`eco-pins` in
  `g150/make.patch`), which buffered four SRAM inputs. On that layout
  `signoff run signoff/ibf_g150.toml --release` (run r20c) ended SIGNOFF
  PASS with 32 checks passed, with setup +0.288 ns and hold +0.055 ns in
  `func`. The grade's own checks (`make signoff-own` in its copy), scan
  shift, view checks, footprint against release 1.1's LEF and gate slack
  passed on it: insertion 2.587 ns, core_clk skew 0.464 ns, 92.2% of the
  flops gated. Its views are in `views/g150/`.

## Targets and results of release 1.3 at 140 MHz (run r20)

Sign-off figures are from the release run of r20, the others from the
project's own checks on the same final database. The figures of releases
1.0.1 and 1.1 are in `runs/r10_release.rst`, `runs/r11_release_1_0_1.rst`
and `runs/r15_release_1_1.rst`.

| target | limit | measured | source |
|---|---|---|---|
| cells | about 31,000 (limit 62,000) | 42,778 synthesized, with the 7 SRAMs | sign-off `size`, [r01](runs/r01_first_synthesis.rst) |
| core_clk setup, slow corner, extracted | 0 ns | +0.282 ns | sign-off `slack` |
| hold, all corners, both modes | 0 ns | +0.076 ns (fast corner) | sign-off `slack` |
| cycles per bunch, sustained | 32.5 | 31.97 | bench `+test=workload` |
| latency, last rx word to first tx word | 566.4 ns | 476 ns paced | bench `workload` |
| insertion delay, both corners | 2.7 ns | 2.675 ns slow (MAC region), 1.162 ns fast | `make check-clock` |
| skew, core_clk and rf_clk | 0.6 ns, 0.5 ns | 0.585 ns, 0.431 ns (slow) | `make check-clock` |
| flops behind a clock gate | 90% | 92.2% (3,943 of 4,278) | `make check-gating` |
| idle power against full load | 15% | 6.6% | `make check-power` |
| power at the workload, typical corner | | 73.1 mW | sign-off `power` |
| static IR drop | 2% | 0.108% (1.3 mV) | sign-off `ir` |
| die area (frozen outline) | 2,393,000 to 2,394,000 um2 | 2,393,511 um2 | sign-off `goals` |
| utilization at the floorplan | 53% | 52.2% | `make check-floorplan` |
| DRC (kit deck), LVS | clean | clean, clean | sign-off `drc`, `lvs` |
| clock-pin slew, typical corner | 150 ps | 95.9 ps worst, 0 of 4,278 pins over | sign-off `clocks` |
| hand-off views equal to the rebuilt ones | | LEF, 4 Liberty, 4 SDC equal | sign-off `rebuilt` |
| Liberty against the layout, every port path | at most 5 ps optimistic | 0 optimistic, at most 1.0 ps pessimistic | `make views-liberty` |
| LEF in a trial top | clean | 0 violations, 184 of 184 pins, 54 of 54 stripes | `make lef-trial` |
| planted faults of the design | each caught | 5 of 5 | sign-off `faults` |

The cell count is 38% over the estimate, with the design at its planned
twelve lanes. Run r01 gives the cause: the MAC array alone maps to 31,000 to
35,000 cells with the delay-driven mapping that meets 7.14 ns. Figures that
involve SRAM pins at the fast corner, and the power figures, rest on the
kit's SRAM views (the fast view at -55 C) and are estimates. The static drop
is fed over every TopMetal1 block pin, which is what `doc/integration.rst`
asks of the top.

The flow's own timing reads 0.25 ns less setup slack than sign-off (+0.029
against +0.282 ns). Run r09 traced that gap to the standard-cell Liberty:
the flow reads the kit's views, whose input pins carry a capacitance range,
and sign-off a copy in which the range is one value.

## Earlier releases

Releases 1.0 to 1.2.1 are built at commit 89a3e91, where `make signoff`
rebuilds the frozen design (1.0.1), ECO 1 on its layout (1.1) and the
150 MHz grade (1.2). Their records are in `runs/`.

| release | commit | content | record | sign-off |
|---|---|---|---|---|
| 1.0 | 55c782f | the frozen RTL laid out at 140 MHz | `runs/r10_release.rst` | PASS (r10) |
| 1.0.1 | 6d554a7 | hand-off views corrected, layout unchanged | `runs/r11_release_1_0_1.rst` | PASS (r11) |
| 1.1 | 8c52a58 | ECO 1 on the 1.0.1 layout, fixing F-1 | `runs/r15_release_1_1.rst` | PASS (r15) |
| 1.2 | f4a73fb | the 150 MHz grade of release 1.1, layout c5 | `runs/r17_release_1_2.rst` | PASS (r17), on the bench before G-6's correction |
| 1.2.1 | 2a4a708 | the bench corrected (G-6), layouts of 1.2 | `runs/r18_release_1_2_1.rst` | FAIL on `lock` alone, before the lock was renewed (r18) |

All of them carry finding F-5, which release 1.3 fixes.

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
- specification, interface, integration guide and review table (`doc/`),
  with the interface's wait-state bounds, run-bit timing, commit timing and
  outcome rows derived from the RTL
- bit-exact reference model with its tests (`model/`, `tests/test_model.py`)
- the RTL (`rtl/`) with F-1 and F-5 fixed, its testbench of twelve runs
  (`tb/`, equal to its locked copy), the SRAM pin check
  (`make bench-sram`), the F-1 trial (`make bench-f1`) and an extra bench
  for the mutant survivors (`tests/ibf_reset_edges_tb.sv`)
- sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` on release
  1.3's sources: 99.66% of lines and 99.31% of branches, 30 of 30 and 18 of
  20 mutants with the extra bench (96.7% and 85.0% by the design's bench
  alone)
- the crossing-link proof, the kick-drop proof and its bad input on
  release 1.3's RTL
- release 1.3 at 140 MHz and as the 150 MHz grade: the layouts of run
  r20, their SIGNOFF PASS in release runs, the own checks
  (`make signoff-own`), and their views and figures committed in `views/`,
  `views/g150/` and `runs/signoff.csv`
- scan: eight chains stitched by location, and the shift simulation of the
  final netlist (`make scan-shift-final`, 8 chains, on both r20 layouts)
- the planned core_clk trunk with four regional gates, the fixed outline,
  the electrical ECO triggers, the hand-off views and their checks, and the
  grade's infrastructure and clock ECO stage

Open (`signoff/pending` is empty):
- Release 1.3's 140 MHz LEF puts 57 of the 184 signal pins (20 `rx_*` on
  the west edge, 37 `tx_*` on the east edge) on other tracks of the same
  span than release 1.1's, because `place_pins` (`flow/pins.tcl`) assigns
  an interface's pins to the tracks of its span by the wire length to their
  logic, which moved with the netlist. A top planned on release 1.1 must
  reconnect them. The grade keeps release 1.1's pins.
- The kick commit proof (`make formal-commit`, about 8 minutes on release
  1.1's RTL) had not finished after 200 minutes of PDR on release
  1.3's RTL, so it is open. `make formal-long-full` was not run on release
  1.3.
- Not run on the r20 layouts: `make bench-f1` (the RTL is r19's, where it
  passed), the grade's bench, period and footprint bad inputs, and
  `make formal-long-full`. `make signoff` was not run as one target; its
  parts that were run are listed in `runs/r20_release_1_3.rst`.
- G-7 (r18, listed miss): the bench's rf-reset output monitor can run
  before the block's reset clears the tx outputs when `rf_rst_n` falls in
  the same picosecond as a falling `rf_clk` edge. `reset_min` at 35 MHz in
  a copy met it at 6.66 ns with plain synchronizers, seeds 4 and 25 of 40.
  The bench is locked.
- The bench's random synchronizer model (`tb/ibf_sync_random.sv`, locked)
  clears its output stage at once, which `rtl/ibf_sync.sv` no longer does,
  so with that model the SRAM pin check fails the resets and both
  reset_min runs (34, 396 and 384 violations). The check is run with the
  RTL's synchronizer, and the bench itself passes with both.
- A register at an SRAM pin can still sample the falling local reset within
  its own aperture of a few tens of picoseconds. It then resolves to its
  old or its reset value while the other pins hold their values from
  before the reset, so the macro performs the planned access or none. No
  check covers this. In the same way the registers of a domain can hold a
  mix of old and reset values for the one cycle after such an edge, which
  registers without reset (crossing pointers, bunch side registers) can
  still take, as before this release.
- Two mutants survive both benches: a lane group's load valid bit reset to
  1, whose stale step is overwritten before any use, and the known
  one-cycle-early opening of the core-rf link, which the specification
  leaves free. `make formal-mutants`, written for the survivors of an
  earlier draw, fails its `guard` task at step 104 on this RTL (the first
  difference of the `commit_guard_q` mutant is not the one it claims); it
  was not analysed further.
- The Liberty shift is calibrated with an `sg13g2_buf_4` on every input and
  10 fF on every output, and the comparison times the same two netlists, so
  it does not show the model for other drives or loads. Read alone, the max
  file is up to 74.5 ps optimistic in output hold. Shift-mode port paths are
  not in the Liberty files.

Noticed and left:
- The flow's timing is more optimistic than sign-off's at some output ports
  by up to 22 ps (F-4).
- The fast-corner SRAM views are at -55 C against the cells' -40 C.
- Sign-off does not check metal density. The kit's density deck on the
  block alone reads every global density below the kit's minimum but
  GatPoly's, because the block is delivered without fill
  (`doc/integration.rst`).
- The locked bench runs `reset_min` only at 42 MHz.

## Tools

The build needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, SymbiYosys, KLayout, Python 3 with pytest, GNU patch for the
copies that take a patch, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, vector check, the link and kick-drop proofs, the grade's proof bounds, sign-off checks on the sources (lock, design, bench, coverage, mutants, with the extra bench), the SRAM pin check (`make bench-sram`), the flow through placement with its own checks, and the early sign-off of both modes on the placed database |
| `make bench` | builds the testbench with Verilator and makes its twelve runs |
| `make bench-sram`, `make bench-sram-bad` | the twelve runs with `tb/ibf_sram_check.sv` bound to every SRAM port, and its bad input |
| `make bench-f1`, `make bench-f1-bad` | the F-1 trial of `eco/f1_bench.patch` on a copy of the bench with both synchronizer models, and the trial without the second-slot rule, which must fail |
| `make formal-commit` | the kick commit proof through the crossing buffer and its reach task, which must fail |
| `make final` | the flow from synthesis through placement, the clock tree, routing, the ECO stages and the GDS (`build/flow/final.gds`) |
| `make views` | LEF, netlist, GDS, SPEF, the max and min Liberty of each corner (one session a corner) and the plain SDC of each mode and corner, in `build/flow/views` |
| `make check-views` | reads each SDC back on the netlist at its own corner, checks that it is plain SDC, and checks the LEF (`check-views-bad` shows each failing) |
| `make lef-trial` | routes a trial top around the LEF with a TopMetal2 grid and fails on any violation, open pin, unfed stripe or wire touching an obstruction |
| `make views-liberty` | every functional port path through the Liberty against the layout at both corners, failing above 5 ps of optimism (`views-liberty-bad` shows the unfolded model failing) |
| `make timing-excerpt RUN=rNN` | the worst five setup and hold endpoints of each mode and corner from the sign-off run, as `runs/rNN_timing.rst` |
| `make g150-src`, `make g150-final`, `make g150-views` | the 150 MHz grade's copy in `build/g150/work`, its flow through the GDS, and its views |
| `make signoff-g150` | the grade's sign-off: the period checks' bad inputs, the proof bounds, the bench with both synchronizer models, the SRAM pin check at 6.66 ns, the footprint against release 1.1's LEF, scan shift, view checks, gating slack, `signoff run signoff/ibf_g150.toml` and the own checks in the copy |
| `make g150-formal`, `make g150-formal-long` | the crossing proofs at the grade's bounds (`g150/formal`, written by `g150/formal_bounds.py`) |
| `make g150-stage-classes`, `make g150-gate-slack` | setup slack by path class at each stage, and the gating slack of every regional and fine gate at both corners |
| `make signoff` | the 140 MHz release (`make signoff-1x`: the whole flow, the scan shift of the final netlist, the view checks, `signoff run` in both modes, the own checks and each own check's bad input, the F-1 trial, the SRAM pin check and the commit proof) with `make signoff-g150` beside it |
| `make signoff-own` | the own checks alone, on `CHECK_DATABASE` (default `build/flow/final.odb`) |
| `make formal-long-full`, `make formal-mutants` | the long proofs, outside CI |

`build/` holds every result and is never committed. The ECO 1 targets
(`eco/eco.mk`) are not included in this build; they run at commit 89a3e91.
