# cclm_sync

`cclm_sync` is the cross-component luma/chroma synchronizer of a VVC Main 10
intra decoder core, implemented in ASAP7 at 1.1 GHz. It sits between the intra
reconstruction engines (west) and the deblocking filter (east). Luma 4x4 blocks
pass east and are downsampled into a two-region memory; chroma blocks coded
with CCLM prediction wait until their luma is done, get their linear model from
four neighbor pairs and are predicted and reconstructed in the lanes; chroma of
other modes passes through in descriptor order. Control is AHB-Lite on a 400 MHz
fabric clock.

![layout of the final database](doc/img/placed.png)

Run 028's final database (`make image IMAGE_STAGE=6_final`): above-row
memories along the north edge, region memories in the south middle. Purple
is the neighbor context, brown the model unit, red the lanes, green the rest
of the chroma path, cyan the luma intake and pass-through, pink the
downsampler, olive the scoreboard, blue the AHB registers and crossings,
orange the top-level buffers, grey the clock tree, and black the spare
groups on their 18 by 10 grid.

## Targets and measured figures

Figures are from run 031 in `runs/`, a `make signoff` on 12 threads from a
clean checkout of commit a0fc0db without a restart, base and respin
(`runs/031-eighth-signoff.rst`). Its base database is byte for byte run
028's (commit 1b67aad), so the rows that name run 028 hold for run 031;
where named, figures come from runs 025 (fff0741) and 026 (08d5f43).
Timing is `signoff`'s, on extracted parasitics, one corner at a time with
5% OCV. The bench figures come from the same `signoff` runs.

| target | limit | measured | from |
| --- | --- | --- | --- |
| setup, `func`, 909 ps | 0 ps | +7.4 ps at SS, +71.1 at TT, +93.3 at FF | run 028 |
| hold, both modes | 0 ps | +20.1 ps at SS, +12.9 at TT, +8.1 at FF | run 028 |
| setup, `shift`, 10 ns | 0 ps | +4,840.9 ps at SS | run 028 |
| clock slew | 60 ps at TT | 44.4 ps, 0 of 12,821 clock pins over (run 026: 66.8 ps) | run 028 |
| port skew, `clk` | 45.5 ps (5% of the period) at every corner | 35.8 ps at SS, 32.6 at TT, 30.9 at FF (run 025: 54.8 ps at SS) | run 028 |
| luma rate, scaled to 8 lanes | 269 cycles a region | 250.72 | bench `workload`, run 028 |
| chroma rate, scaled to 8 lanes | 269 cycles a region | 256.86 | bench `workload`, run 028 |
| grant to first CCLM quad east | 24 cycles | 17 (bounds it from above) | bench `latency`, run 028 |
| cells, spares included | about 48,000 (estimate) | 65,719 placed, tree (2,276), spares and 5,623 hold buffers included | run 028 |
| cell area, memories | | 9,965 um2 of cells, 5,337 um2 of memories | run 028 |
| utilization | 53% | 54.3% | run 028 |
| outline | 1.6:1, long side west to east | 218.916 x 136.89 um die (aspect 1.599, core 214.596 x 132.57 um) | run 025 |
| signal routing | M2 to M7 | M2 to M7, 0 violations, 426.5 mm and 647,311 vias | run 028 |
| static IR drop | 2% a rail | 1.89% (13.2 mV) | run 028 |
| power, workload at TT | | 84.4 mW (68.7 mW of it the memories, as Liberty and the specification state) | run 028 |
| clock skew | | 74.8 ps | run 028 |
| `clk` insertion delay (min, mean, max) | | 315.2, 353.6, 389.6 ps at SS (skew 74.3); 177.5, 205.3, 240.2 ps at FF (skew 62.7) | run 028, `make clock-skew` |
| `hclk` insertion delay (min, mean, max) | | 83.2, 84.3, 85.4 ps at SS; 45.3, 46.6, 47.7 ps at FF | run 028, `make clock-skew` |
| spare cells | about 2% of instances, 20 um reach | 1,260 in 180 groups, 1.94% of 64,843 placed instances, farthest point 16.1 um | run 028, own check |
| SLVT share | 35% at most | 14.1% of 64,843 logic cells | run 028, own check |
| line and branch coverage | 90% | 100% and 100% | run 028 |
| mutants caught | 26 of 30, 14 of 20 control | 86.7% and 85.0% (26 and 17) | run 028 |
| respin copy: runs, coverage, mutants | as the base | 12 of 12 runs, 100% and 100%, 26 and 16 | `make respin-coverage` on commit b8986d9 |
| make signoff, base part | | 2 hours 43 minutes (2 hours 2 minutes to GDS) | run 025 (run 026 shared its cores) |
| make signoff, base and respin | about four hours | 3 hours 58 minutes (1 hour 51 minutes to the base's GDS) | run 031 |
| respin: setup, `func` | 0 ps | +7.4 ps at SS, +71.1 at TT, +93.3 at FF | run 031 |
| respin: setup, `shift` | 0 ps | +4,840.9 ps at SS, +4,904.3 at FF | run 031 |
| respin: hold, both modes | 0 ps | +20.1 ps at SS, +12.8 at TT, +8.0 at FF | run 031 |
| respin: grant loop setup at SS | 100 ps, kept for change (a) | +179.4 ps (base +179.6); into `free_pending` and `slot_free` +211.8 ps (base +66.5) | run 031, `make grant-loop` |
| respin: spare cells a change | 30 | (a) 0, 4 pins moved; (b) 17 (15 gates, 2 flops), 36 pins | run 031 |
| respin: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 (154,442 instances each) | run 031, respin check and `frozen` |
| respin: layers below V1 changed | none | none, 20 layers compared (XOR BELOW V1 PASS) | run 031 |

## Status

Both revisions pass their sign-off on the databases of run 031, a `make
signoff` on 12 threads from a clean checkout of a0fc0db without a restart
(`runs/031-eighth-signoff.rst`):

- `cclm_sync`: **SIGNOFF PASS** (29 passed; frozen, antenna, rebuilt,
  levels and faults not applicable), the lock compared and `record`
  passing against `runs/signoff.csv`; the project's own checks and the
  clock measurement passed. `signoff run signoff/cclm_sync.toml --release`
  on the same build: **SIGNOFF PASS** with the release bars. Its final
  database is byte for byte run 028's.
- `cclm_sync_respin`: in `make signoff`, 29 checks passed and one failed,
  `record`, since `runs/signoff.csv` had no row for the respin yet; frozen,
  equivalence to the patched RTL, routing, electrical, slack, clocks, LVS,
  DRC and IR drop passed, and the XOR below V1 against the base passed on
  all 20 layers. `signoff run signoff/cclm_sync_respin.toml --record` on the
  same build then ended in **SIGNOFF PASS** (29 passed; antenna, rebuilt,
  levels, faults and record not applicable) and wrote the respin's row of
  `runs/signoff.csv`.
- `make handoff-cclm_sync` and `make handoff-cclm_sync_respin` in the same
  checkout wrote both hand-off folders (10 and 30 files).

**Release 1.0** is commit a0fc0db: its `make signoff` from a clean
checkout (run 031) gave the figures of both revisions that name run 031
(and those that name run 028, whose base database it repeats byte for
byte), and `signoff run --release` on both configurations in that checkout, with
the respin's row of `runs/signoff.csv` written by its record run, ended in
**SIGNOFF PASS** (`cclm_sync`: 29 passed; `cclm_sync_respin`: 30 passed,
record compared). The commits after a0fc0db add only records, documents
and the `make grant-loop` measurement, which `make signoff` does not run.

The clocks check closed at its fourth attempt: run 020 missed the clock
slew (78.4 ps), run 025 the port skew of `clk` (54.8 ps, a BUFx4 level
from the wide-leaf cut of 7dd3f37), run 026 the clock slew again (66.8 ps,
a one-group leaf left on its far driver by the buffer copies of a85bee7);
with the driver of a cut leaf moved to its group's centre (da16f79), run
028 has 44.4 ps of clock slew at TT and 35.8 ps of port skew at SS.

Every check passes in runs 028 and 031, the five checks that failed in run 011
among them: slack (the context-to-model path met by 10 SLVT swaps in the
ECO stage), electrical, IR drop (1.89%), DRC (0 violations, M6.W.2 gone
with shorter via stacks) and rtl on the final netlist, and the project's
own checks (scan shift, four-state run, floorplan and SLVT, spare cells).

What changed since run 011, each with its reason in `runs/` or the
specification:

- four RTL changes after the freeze (d0678aa, fae472b, 8ddb834, 350309b),
  the last of which makes `rec_cdesc_ready` a register output, proven
  against the frozen scoreboard by `scripts/prove_ready_change.sh ad3f5b9`;
- in the flow: flip-flops mapped before Yosys's bit-level passes, `scan_en`
  timed at the shift period, M8 and M9 straps every 10.8 um with shorter
  M5-to-M8 via stacks, buffered scan ports, a buffer for each memory's
  clock pins (`flow/memory_clock.tcl`), global-routing capacity moved from
  M2-M4 to M5-M7, placement density 0.54, a hold margin of 14 ps, V1
  restricted to the pins' M1 and the clock nets at the default rule (run
  022; 19% of the V1 pads still reach past the pin, run 024), and
  an ECO stage that swaps threshold voltages, sizes and adds delay cells and
  routes only where it changed something;
- detailed routing now takes about an hour with 0 violations (run 013: 4
  hours 4 minutes; run 025: 58 minutes). The first iteration costs a third
  of the CPU time with the same violations, most likely because the clock
  nets lost the tree's double-spacing rule (`runs/020-fourth-signoff.rst`);
- wide clock leaves cut into groups of at most 25 um (7dd3f37, a85bee7).

Earlier runs on the way: run 012 (stopped in detailed routing), run 013
(routed in 4 hours, its ECO unfinished), runs 018 and 019 (the descriptor
ready at global routing), run 021 (hand-off views on a stand-in), run 022
(the respin's XOR below V1 on the flow's `gcd` example), run 020 (all but
the clock slew passed), run 023 (the wide-leaf cut at global routing), run
024 (the respin rerouted the whole block).

Closed at this point:

- the specification, the interface, the design review table (R1 to R20) and
  the integration notes in `doc/`;
- the two Murphi models of the region protocol (`make model`), whose two
  findings (free only once the region's luma is complete, and only the older
  slot) are in the RTL;
- the reference model and the full RTL at ``LANES`` = 4, chosen from the placed
  cell counts (runs 004 and 006), frozen at commit 1aaa81f, changed four
  times since (d0678aa, fae472b, 8ddb834, 350309b);
- the bench: all eleven runs pass, with 100% line and branch coverage, both
  mutant bars and the rate and latency goals met, in run 028's sign-off and
  in CI's bench step (on ea03e15 with the cases of design review R17 and
  R20);
- the base's sign-off in run 031's `make signoff` (SIGNOFF PASS, record
  passing; run 028's `--record` run wrote `runs/signoff.csv` from the same
  database) and with `--release`: lock, placement, size, grid, structure,
  design, crossings, equivalence, parasitics, electrical, slack, corners,
  LVS (metal traced to pins; the kit has no LVS deck), macros, coverage,
  bench, power, constrained, exceptions, clocks, SDC, routing, gatesim,
  rtl, IR drop, DRC, mutants, goals and record;
- the own checks on run 031's final database: scan shift through all eight
  chains, the four-state Icarus run, floorplan and SLVT (54.3%, 1.599, 14.1%
  SLVT) and spare cells (1,260 in 180 groups);
- the metal-only respin in run 031: change (a) in 4 moved pins, change (b)
  in 17 spare cells (15 gates, 2 flops), no cell added, removed, resized or
  moved, 47 nets rerouted in three held-net rounds with the V1 guard and 17
  lengthened line ends, every check of its sign-off passed but the record,
  which its `--record` run then wrote (above), and the XOR below V1 empty;
- the hand-off of both revisions from run 031's clean checkout;
- the 53% outline, derived from run 010 (54.3% in run 028 with 5,623 hold
  buffers).

Open:

- the ECO stage's in-session retry after DRT-1231 would route the whole
  block again (the fault of run 024); no ECO since run 020 needed it, and it
  has not been changed;
- one hand mutant of respin change (a), a free one cycle later, survives
  the respin's bench (`runs/017-respin-bench.rst`);
- the cell count is about 37% over the estimate of 48,000 (65,719 in runs 028 and 031), because the
  neighbor context, the model unit and the flip-flops (12,653 against about
  7,500 planned) are larger than the plan's estimate, and the 14 ps hold
  margin added 3,256 hold buffers over run 013; no ``LANES`` setting comes
  nearer;
- eight mutants survive (listed in `doc/verification.rst`), each traced to
  logic that legal traffic cannot reach or that only changes timing;
- the scan ports' nets are renamed in the finish stage; the stitching
  script that leaves them misnamed is unchanged;
- the clock nets at default spacing couple more to their neighbours, and no
  signal-integrity analysis covers it;
- design review R20: an engine that offers a region's first luma block only
  with its first descriptor keeps 256 cycles a region only where the
  descriptor port has room. At 4 lanes the queue was full at 11 of 16 region
  starts of case `workload`, and the chroma rate fell from 513.71 to 522.43
  cycles a region (case `start_together` of run `review`, CI's bench step on
  ea03e15). The integration notes state it and tell the luma engine never to
  wait on the descriptor port; the case has not run at 8 lanes;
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
| `eco/` | the respin: both changes at gate level for the dry run and the respin script, and the RTL and bench patches |
| `scripts/` | the project's own checks (floorplan, SLVT and scan targets, spare cells, scan shift, four-state run, luma-order assertion, XOR below V1), the clock insertion delay and skew measurement, the V1 pad count (`v1_pads.py`) and the respin's DEF tools (`def_wiring.py`, `v1_guard.py`, `line_ends.py`) |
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
| `make signoff` | the flow to GDS, then `signoff run signoff/cclm_sync.toml`, the project's own checks (scan shift, four-state run, floorplan and SLVT, spare cells), the clock measurement and `make signoff-respin`, each run whatever the one before gave, and the verdicts of both revisions at the end |
| `make signoff-respin` | the respin's netlist (`make respin-synth`), the respin on the base's `6_final.odb`, `signoff run signoff/cclm_sync_respin.toml`, the XOR self-test on the base's GDS and the XOR below V1 |
| `make clock-skew` | insertion delay and skew of `clk` and `hclk` at SS and at FF on the final database with its SPEF, one corner a session, in `build/clock_skew/clock_skew.rpt`; a measurement, not a sign-off check (`CLOCK_DB=... CLOCK_PARASITICS=placement` for an unrouted database) |
| `make grant-loop` | the worst setup and hold slack of the scoreboard's grant loop, and into the registers that respin change (a) rewires, on the final database of each revision at SS and at FF, one corner a session, in `build/grant_loop/grant_loop.rpt`; a measurement, not a sign-off check |
| `make handoff` | the hand-off of both revisions in `build/handoff/cclm_sync` and `build/handoff/cclm_sync_respin` (GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC per mode, spare-cell map, manifest; the respin script and its inputs); `make handoff-cclm_sync` or `make handoff-cclm_sync_respin` for one. Each builds its final database first when it is missing or out of date |
| `make soc-views` | the hand-off views read back as the SoC reads them: a timing session for each revision and corner with two instances of the block from its LEF and Liberty, in which every pin must agree with the netlist and every port group must meet its budget, in `build/soc_views/soc_views.rpt`; reads the folders of `make handoff` and fails on a missing or unreadable file (`SOC_HANDOFF=...` for other folders) |
| `make model` | the Murphi region-protocol models (outside CI, a few minutes) |
| `make image` | the layout picture (`IMAGE_STAGE` names the database, 3_place by default) |
| `make four-state`, `make scan-shift` | the four-state Icarus run, and the scan shift simulation of the placed netlist |
| `make respin-dry-run RESPIN_DB=...` | the two respin changes at gate level on a base database: spares taken, nets joined, pins moved; fails on a missing net or spare and writes nothing |
| `make respin RESPIN_BASE=...` | the respin on the base's final database in that folder: the dry run's spares and pins reconnected, the touched nets routed again with every other net held as special wiring, in up to six rounds in which `scripts/v1_guard.py` blocks each new V1 whose M1 pad would change the base's M1 and keeps each base V1 whose pad would be lost, then the router's checker around the touched nets and the touched line ends lengthened at its corner-spacing markers (`flow/respin_drc.tcl`, `scripts/line_ends.py`, up to three passes), the flow's final report and GDS in the flow variant `respin`, copied to `build/respin/results`; then `make respin-check` and the respin's spare-cell map (`build/respin/spare_cells.csv`). `RESPIN_SKIP_ROUTE=1` stops before detailed routing |
| `make respin-check RESPIN_RESULT=...` | fails if a cell of the base is missing, added, moved, flipped or of another master in the result, or if a net is unrouted (`RESPIN_ROUTED=0` for a database that is not routed yet) |
| `make respin-bench` | the respin's patches of `eco/` applied to a copy in `build/respin/copy`, and the bench run on it through `signoff/cclm_sync_respin.toml` |
| `make respin-coverage` | the same copy through bench, coverage and mutants of the respin configuration |
| `make respin-synth` | the patched copy synthesized with the base's settings (flow variant `respin_rtl`), for the respin's equivalence check, in `build/respin/synth` |
| `make xor-below-v1` | every GDS layer below V1 of `BASE_GDS` and `RESPIN_GDS` (the base's and the respin's `6_final.gds`) compared flat; fails on any difference, report in `build/respin/xor_below_v1.rpt` |
| `make xor-below-v1-selftest` | bad copies of `XOR_SELFTEST_GDS` (a cell moved one site, an M1 rectangle added, and others) must fail the XOR, unchanged copies must pass |
| `make respin-stages`, `make respin-patches` | copies before and after each respin patch in `build/respin/stages`, and the patches written again from them with `diff -ruN` |

Build results go to `build/`, which a checkout creates empty.
