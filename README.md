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

The design is **signed off**: the whole sign-off run in both modes (r07)
gave SIGNOFF PASS with 29 checks passing, and the project's own checks pass
on the same final database. Both were run stage by stage on the layout that
the committed scripts built; one clean `make signoff` from a new checkout
has not yet been run in one piece (see Open).

## RTL freeze

The RTL is frozen at commit 7fcd752 (`rtl/` has not changed since). The
fixed outline is given under Floorplan in `doc/specification.rst`: die
1948.32 x 1228.50 um, core 1928.16 x 1205.82 um. A later RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Figures come from run r07 (`runs/r07_electrical_eco.rst`), on the layout
that the flow of commit 501d4c9 built from the frozen RTL. Sign-off figures
are from `signoff run` on that layout, the others from the project's own
checks on the same final database.

| target | limit | measured | source |
|---|---|---|---|
| cells | about 31,000 (limit 62,000) | 42,021 synthesized, with the 7 SRAMs | sign-off `size`, [r01](runs/r01_first_synthesis.rst) |
| core_clk setup, slow corner, extracted | 0 ns | +0.315 ns | sign-off `slack` |
| hold, both corners, both modes | 0 ns | +0.071 ns (fast corner) | sign-off `slack` |
| cycles per bunch, sustained | 32.5 | 31.97 | bench `+test=workload` |
| latency, last rx word to first tx word | 566.4 ns | 476 ns paced | bench `workload` |
| insertion delay, both corners | 2.7 ns | 2.627 ns slow (MAC region), 1.257 ns fast | `make check-clock` |
| skew, core_clk and rf_clk | 0.6 ns, 0.5 ns | 0.540 ns, 0.416 ns (slow) | `make check-clock` |
| flops behind a clock gate | 90% | 91.4% | `make check-gating` |
| idle power against full load | 15% | 6.4% | `make check-power` |
| power at the workload, typical corner | | 75.6 mW | sign-off `power` |
| static IR drop | 2% | 0.131% on VDD, 0.119% on VSS | sign-off `ir` |
| utilization at the floorplan | 53% | 52.9% | `make check-floorplan` |
| DRC (kit deck with extra rules), LVS | clean | clean, clean | sign-off `drc`, `lvs` |
| clock-pin slew, typical corner | 150 ps | 112.2 ps worst, 0 of 4,270 pins over | sign-off `clocks` |

The cell count is 36% over the estimate, with the design at its planned
twelve lanes. Run r01 gives the cause: the MAC array alone maps to 31,000 to
35,000 cells with the delay-driven mapping that meets 7.14 ns. Figures that
involve SRAM pins at the fast corner, and the power figures, rest on the
kit's SRAM views (the fast view at -55 C) and are estimates. The static drop
is fed over every TopMetal1 block pin, which is how the block is fed at the
top level.

The worst setup path at the slow corner on the flow's extracted parasitics
(`build/flow/reports/eco_fix_timing_func.txt`) runs inside one MAC lane:

```
Startpoint: u_mac_array.g_group[2].u_group.g_lane[2].u_lane.operand_q[5]$_DFF_P_
Endpoint: u_mac_array.g_group[2].u_group.g_lane[2].u_lane.addend_high[27]$_DFF_P_
   2.543   launch clock at operand_q[5]/CLK
   8.609   data arrival time
   9.021   capture clock at addend_high[27]/CLK
           slack +0.008 ns (the sign-off run reads +0.315 ns)
```

## What is closed and what is open

Closed:
- specification, interface and review table (`doc/`), with the fixed outline
- bit-exact reference model with its tests (`model/`, `tests/test_model.py`)
- the whole RTL (`rtl/`), frozen, with its testbench of twelve runs (`tb/`)
- the crossing-link proof and the kick-drop proof (`make formal`, `make formal-kick`)
- scan: eight chains stitched by location, each ending on a flop with a
  reset, and the shift simulation of the final netlist (`make scan-shift`)
- the planned core_clk trunk with four regional gates, and insertion and
  skew within their targets at both corners (`doc/clock_trunk.rst`)
- routing, antennas, fill, GDS, and the hand-off views (`make views`)
- the whole sign-off run (r07), SIGNOFF PASS: lock, design, bench, coverage, mutants,
  gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
  routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
  electrical, constrained, sdc, exceptions, goals; its figures are recorded
  in `runs/signoff.csv`
- the own checks: floorplan, insertion and skew, gated share, idle power,
  four-state run, each seen failing on a bad input (`make signoff-own-bad`)

Open (`signoff/pending` is empty):
- `make signoff` as one clean rebuild from a new checkout has not been run.
  The r07 layout was built by the committed scripts stage by stage (the
  stages after the clock tree ran by hand, in the order the Makefile gives,
  while the clock-tree stage was being changed for a variant). The
  clock-tree stage gave the same figures twice from the same inputs at 8
  threads, but a rebuild of the whole layout has not been compared.

Noticed and left:
- After the fine-gate clones were added, 23 scan-enable nets carry 9 to 27
  loads, because the scan-enable buffering ran before the cloning. Sign-off
  does not count them, since scan_en is constant in both modes. The
  clock-tree stage should buffer scan_en after cloning at the next
  floorplan change (run r06 describes a routed variant that did).
- Three mutants survive the bench (`runs/r05_mutant_survivors.rst`).
- The core-rf settling proof (`make formal-long`) uses shortened transfers.

## Tools

The build needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, SymbiYosys, KLayout, Python 3 with pytest, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`, and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, vector check, the link and kick-drop proofs, sign-off checks on the sources (lock, design, bench, coverage, mutants), the flow through placement with its checks, and the early sign-off of the constraints on the placed database |
| `make bench` | builds the testbench with Verilator and makes its twelve runs |
| `make final` | the flow from synthesis through placement, the clock tree, routing, the ECO stages and the GDS (`build/flow/final.gds`) |
| `make views` | GDS, LEF, netlist, Liberty and SPEF of each corner (one session a corner) and the SDC of both modes, in `build/flow/views` |
| `make signoff` | the whole flow, `signoff run` in both modes, the scan shift of the final netlist, the own checks and each own check's bad input |
| `make signoff-own` | the own checks alone, on `CHECK_DATABASE` (default `build/flow/final.odb`) |

`build/` holds every result and is never committed.
