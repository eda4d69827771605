# cclm_sync

`cclm_sync` is the cross-component luma/chroma synchronizer of a VVC Main 10
intra decoder core, implemented in ASAP7 at 1.1 GHz. It sits between the intra
reconstruction engines (west) and the deblocking filter (east). Luma 4x4 blocks
pass east and are downsampled into a two-region memory; chroma blocks coded
with CCLM prediction wait until their luma is done, get their linear model from
four neighbor pairs and are predicted and reconstructed in the lanes; chroma of
other modes passes through in descriptor order. Control is AHB-Lite on a 400 MHz
fabric clock.

![layout after global routing](doc/img/placed.png)

Run 010 after global routing (`make image IMAGE_STAGE=5_1_grt`): above-row
memories along the north edge, region memories in the south middle. Purple
is the neighbor context, brown the model unit, red the lanes, green the rest
of the chroma path, cyan the luma intake and pass-through, pink the
downsampler, olive the scoreboard, blue the AHB registers and crossings,
orange the top-level buffers, grey the clock tree, and black the spare
groups on their 18 by 10 grid.

## Targets and measured figures

Figures are from run 010 in `runs/`, a `make signoff` from a clean checkout
of commit 4b8a048 (RTL frozen at 1aaa81f, `LANES` = 4), at global routing
unless marked otherwise; timing is at SS (0.63 V, 100 C) and FF together in
the flow's own session, with estimated parasitics. The bench figures come
from `signoff run --only lock,design,bench,coverage,mutants,goals` on the
same RTL.

| target | limit | measured | from |
| --- | --- | --- | --- |
| setup, `func`, 909 ps | 0 ps at sign-off | +0.03 ps WNS after global-route repair | run 010 |
| hold at SS and FF | 0 ps | +5.0 ps after global-route repair | run 010 |
| luma rate, scaled to 8 lanes | 269 cycles a region | 250.72 | bench `workload` |
| chroma rate, scaled to 8 lanes | 269 cycles a region | 256.86 | bench `workload` |
| grant to first CCLM quad east | 24 cycles | 17 (bounds it from above) | bench `latency` |
| cells, spares included | about 48,000 (estimate) | 61,023 placed, tree and spares included | run 010 |
| SLVT share | 35% at most | 13.1% | run 010 |
| utilization | 53% | 55.6% | run 010 |
| outline | 1.6:1, long side west to east | 218.916 x 136.89 um die (core 214.596 x 132.57 um) | `flow/config.mk` |
| signal routing | M2 to M7 | M2 to M7, no global-route overflow | run 010 |
| static IR drop | 2% a rail | not analysed yet | |
| spare cells | 2% of instances, 20 um reach | 2.06% of 61,023, farthest point 15.8 um | run 010 |
| line and branch coverage | 90% | 100% and 100% | bench |
| mutants caught | 26 of 30, 14 of 20 control | 26 and 15 | bench |

## Status

The design is **not signed off**. `make signoff` from a clean checkout (run
010) has placed, clocked and globally routed the frozen RTL with setup and
hold met in the flow's own timing and no routing overflow; its detailed
routing was still running when these figures were taken, so routing, the
GDS, DRC, LVS, extracted timing, power and IR drop have not been judged.
Every check that has not passed stands in `signoff/pending` with its figure
or reason.

A preview `signoff` run on run 010's globally routed database passed
gatesim (every bench run on the synthesized and the routed netlist),
equivalence of the two netlists, crossings, placement and macros. It failed
`rtl`: registers with a bit that synthesis found constant keep their other
bits under shifted indices, so the name-based pairing with the RTL breaks
(`runs/010-first-route.rst`). Its structure and grid findings are fixed in
the configuration and the flow.

Closed at this point:

- the specification, the interface, the design review table (R1 to R15) and
  the integration notes in `doc/`;
- the two Murphi models of the region protocol (`make model`), whose two
  findings (free only once the region's luma is complete, and only the older
  slot) are in the RTL;
- the reference model and the full RTL at ``LANES`` = 4, chosen from the placed
  cell counts (runs 004 and 006), frozen at commit 1aaa81f;
- the bench: all eleven runs pass, with 100% line and branch coverage, both
  mutant bars and the rate and latency goals met; coverage and mutants run in
  CI, which passed in 21 minutes on commit 8dcfbb2;
- the four-state Icarus run: no control output is unknown after either reset;
- scan: eight chains stitched by location (49 `hclk` flops in chain 0, 1,819
  to 1,825 `clk` flops in each of chains 1 to 7, spare flops included), and a
  scan shift simulation of our own (`make scan-shift`), which passed on run
  010's globally routed netlist;
- spare groups (180 of seven cells, tied through TIEHI and TIELO), placed
  after global placement, with their map written by `scripts/spare_cells.tcl`;
- clock trees for `clk` and `hclk` with the memory clock pins hung on the
  register tree, setup and hold repaired at SS and FF;
- the flow through global routing with no overflow, and an ECO stage for
  what routing leaves negative.

Open:

- detailed routing, the GDS and the full sign-off run of run 010, with the
  shift simulation on the final netlist;
- the `rtl` check, as above;
- utilization is 55.6% at global routing against the 53% target: the core was
  sized before the clock tree, the spares and hold repair were added, and the
  outline that gives 53% (a 214.6 x 132.5 um core in a 218.9 x 136.8 um die)
  is derived in `runs/010-first-route.rst`;
- the metal-only respin and its equivalence proof and base-layer XOR;
- the cell count is about 27% over the estimate of 48,000, because the
  neighbor context, the model unit and the flip-flops (12,800 against about
  7,500 planned) are larger than the plan's estimate; no ``LANES`` setting
  comes nearer;
- nine mutants survive (listed in `doc/verification.rst`); eight are traced
  to logic that legal traffic cannot reach or that only changes timing, one
  is not traced yet;
- a floorplan run once crashed inside the scan swap and did not repeat
  (run 004).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `cclm_pkg.sv` holds `LANES` |
| `tb/` | the self-checking testbench and our models of the two memory macros |
| `model/` | the bit-exact Python reference model, the case generator and the Murphi region-protocol models |
| `tests/cases/` | stimulus and expected output written by `model/gen_cases.py` |
| `constraints/` | one SDC per mode (`func`, `shift`), and the flow's SDC, which leaves the scan enable free |
| `flow/` | OpenROAD-flow-scripts settings and our floorplan, power grid, scan, spare-cell, clock-tree, ECO and report hooks |
| `scripts/` | the project's own checks (floorplan, SLVT and scan targets, spare cells, scan shift, four-state run, luma-order assertion) |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The flow needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and the `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off. `make model` also needs `rumur` (Debian package).

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: `signoff` on lock, design and bench, the model's unit tests, the flow through global placement with its checks, and the early sign-off run on the placed database |
| `make bench` | the testbench runs through `signoff` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish` | the flow stage by stage; a stage reruns when the content of its inputs changes |
| `make signoff` | the flow to GDS, then `signoff run signoff/cclm_sync.toml` and the project's own checks (scan shift, four-state run, floorplan and SLVT, spare cells) |
| `make handoff` | the hand-off views in `build/handoff` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, spare-cell map) |
| `make model` | the Murphi region-protocol models (outside CI, a few minutes) |
| `make image` | the layout picture of the placed design |
| `make four-state`, `make scan-shift` | the four-state Icarus run, and the scan shift simulation of the placed netlist |

Build results go to `build/`, which a checkout creates empty.
