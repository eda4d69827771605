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

Run 035's final database (`make image IMAGE_STAGE=6_final`): above-row
memories along the north edge, region memories in the south middle. Purple
is the neighbor context, brown the model unit, red the lanes, green the rest
of the chroma path, cyan the luma intake and pass-through, pink the
downsampler, olive the scoreboard, blue the AHB registers and crossings,
orange the top-level buffers, grey the clock tree, and black the spare
groups on their 18 by 10 grid.

## Releases

| release | commit | base | respin | what changed |
| --- | --- | --- | --- | --- |
| 1.0 | a0fc0db (tag `release-1.0`) | SIGNOFF PASS and `--release` PASS, run 031 | SIGNOFF PASS (`--record`) and `--release` PASS, run 031 | first tape-out revision |
| 1.1 | 191ec05 (tag `release-1.1`) | SIGNOFF PASS (`--record`) and `--release` PASS, run 035 | SIGNOFF PASS (`--record`), `--release` PASS, run 035 | chains stitched by clock leaf after the tree, hold margin 9 ps (was 14), ECO hold margin 7 ps (was 5); same RTL and the same two metal-only changes |

Release 1.1 is an all-layer revision of the base for a tape-out that has not
taken 1.0's base. Where the first wafers carry 1.0's base, 1.0's base and
respin stay the pair for the next stepping; `git checkout a0fc0db && make
signoff` rebuilds 1.0's figures and hand-off (run 032 repeated its final
database byte for byte on another machine). The commits after 191ec05
change records, documents and scripts that `make signoff` of 191ec05 did
not run: the ECO that routes only its own nets (run 034) is in the main line
and has not had a full run; the planned `clk` tree (run 036) is on the branch
`clock-plan` only.

## Targets and measured figures

Base figures are from run 035 in `runs/`, a `make signoff` on 12 threads
from a clean checkout of commit 191ec05 without a restart
(`runs/035-ninth-signoff.rst`); release 1.0's are in
`runs/031-eighth-signoff.rst` and in the same record's comparison table.
Timing is `signoff`'s, on extracted parasitics, one corner at a time with 5%
OCV. The bench figures come from the same `signoff` runs.

| target | limit | measured | from |
| --- | --- | --- | --- |
| setup, `func`, 909 ps | 0 ps | +11.2 ps at SS, +69.5 at TT, +92.1 at FF (1.0: +7.4 at SS) | run 035 |
| hold, both modes | 0 ps (6 ps kept for flat timing at the SoC) | +23.1 ps at SS, +13.0 at TT, +6.5 at FF (1.0: +8.1 at FF) | run 035 |
| setup, `shift`, 10 ns | 0 ps | +4,838.5 ps at SS, +4,903.1 at FF | run 035 |
| clock slew | 60 ps at TT | 41.2 ps | run 035 |
| port skew, `clk` | 45.5 ps (5% of the period) at every corner | 38.7 ps | run 035 |
| luma rate, scaled to 8 lanes | 269 cycles a region | 250.72 | bench `workload`, run 035 |
| chroma rate, scaled to 8 lanes | 269 cycles a region | 256.86 | bench `workload`, run 035 |
| grant to first CCLM quad east | 24 cycles | 17 (bounds it from above) | bench `latency`, run 035 |
| cells, spares included | about 48,000 (estimate) | 60,626 placed (1.0: 65,719), 559 hold buffers (1.0: 5,623) and 1,729 tree buffers and inverters included | run 035, `make hold-buffers`' count |
| cell area, memories | | 9,443.8 um2 of cells (1.0: 9,964.7), 5,337.0 um2 of memories | run 035 |
| utilization | 53% | 52.5% (1.0: 54.3%) | run 035, `scripts/check_floorplan.tcl` |
| outline | 1.6:1, long side west to east | 218.916 x 136.89 um die (aspect 1.599, core 214.596 x 132.57 um) | run 025 |
| signal routing | M2 to M7 | M2 to M7, 0 DRC violations, 424.0 mm and 617,203 vias | run 035 |
| static IR drop | 2% a rail | 1.89% (13.2 mV) | run 035 |
| power, workload at TT | | 84.3 mW (68.7 mW of it the memories, as Liberty and the specification state; leakage 1.4 mW) | run 035 |
| `clk` insertion delay (min, mean, max) | | 310.1, 349.4, 391.1 ps at SS (skew 81.0); 175.8, 203.0, 239.7 ps at FF (skew 63.9) | run 035, `make clock-skew` |
| `hclk` insertion delay (min, mean, max) | | 80.2, 81.7, 83.9 ps at SS; 43.8, 45.3, 47.4 ps at FF | run 035, `make clock-skew` |
| spare cells | about 2% of instances, 20 um reach | 1,260 in 180 groups, 2.11% of 59,750 placed instances, farthest point 16.1 um | run 035, own check |
| SLVT share | 35% at most | 15.4% of 59,750 logic cells | run 035, own check |
| line and branch coverage | 90% | 100% of 1,204 lines and 529 branches | run 035 |
| mutants caught | 26 of 30, 14 of 20 control | 86.7% and 85.0% (26 and 17) | run 035 |
| respin copy: runs, coverage, mutants | as the base | 16 of 16 runs, 100% of 1,212 lines and 534 branches, 26 and 16 | `make respin-coverage` on commit d5a2ec5 |
| make signoff, base to GDS | about four hours for the whole | 1 hour 14 minutes (ECO 31 minutes of it) | run 035 |
| make signoff, base and respin | about four hours | 2 hours 15 minutes | run 035 |
| respin: spare cells a change | 30 | (a) 0, 4 pins moved; (b) 17 (15 gates, 2 flops), 36 pins; 47 nets | run 035 |
| respin: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 (149,807 instances each) | run 035, respin check and `frozen` |
| respin: setup, `func` | 0 ps | +11.3 ps at SS, +69.5 at TT, +92.1 at FF | run 035 |
| respin: hold, both modes | 0 ps | +23.1 ps at SS, +13.0 at TT, +6.5 at FF | run 035 |
| respin: layers below V1 changed | none | none, 20 layers compared (XOR BELOW V1 PASS) | run 035 |

## Status

Both revisions of release 1.1 pass their sign-off on the databases of run
035, a `make signoff` on 12 threads from a clean checkout of 191ec05 without
a restart, 2 hours 15 minutes for base and respin
(`runs/035-ninth-signoff.rst`):

- `cclm_sync`: in `make signoff` every check passed but `record`, which
  failed only on the cell area that the job set out to move (9,443.8 um2,
  recorded 9,964.7); the project's own checks and the clock measurement
  passed. `signoff run signoff/cclm_sync.toml --record` on the same build:
  **SIGNOFF PASS** (28 passed), with its row in `runs/signoff.csv`; then
  `--release`: **SIGNOFF PASS** (29 passed).
- `cclm_sync_respin`: in `make signoff` 29 checks passed and `record` failed
  on the same figure; frozen, equivalence to the patched RTL, routing, DRC,
  slack, clocks, bench, coverage and mutants passed, the respin check
  passed (no cell added, removed, resized or moved) and the XOR below V1
  against the new base passed on all 20 layers. `--record` on the same
  build: **SIGNOFF PASS** (29 passed), with its row; `--release`:
  **SIGNOFF PASS** (30 passed, record compared).

**Release 1.1** is commit 191ec05 (annotated tag `release-1.1`): its
`make signoff` from a clean checkout (run 035) gave the figures above, and
`--release` on both configurations in that checkout ended in **SIGNOFF
PASS**. The hand-off of both revisions was written there (`make handoff`,
10 and 31 files) and read back by `make soc-views` (PASS at SS and FF). The
commits after 191ec05 add records, documents, `runs/signoff.csv`'s rows and
the main line's ECO of run 034, which `make signoff` of 191ec05 did not run.
Release 1.0 stays as it was: commit a0fc0db, run 031, both revisions
SIGNOFF PASS with `--release`.

Closed:

- the specification, the interface, the design review table (R1 to R20) and
  the integration notes in `doc/`;
- the two Murphi models of the region protocol (`make model`);
- the reference model and the full RTL at ``LANES`` = 4, chosen from the placed
  cell counts (runs 004 and 006), frozen at commit 1aaa81f, changed four
  times since (d0678aa, fae472b, 8ddb834, 350309b);
- the bench: all runs pass, with 100% line and branch coverage, both mutant
  bars and the rate and latency goals met, in run 035's sign-off;
- both revisions of release 1.0 (run 031) and of release 1.1 (run 035),
  each with every `signoff` check passing, `--release` included, and the
  own checks (scan shift through all eight
  chains, four-state run, floorplan and SLVT, spare cells);
- utilization under 53%: 52.5% in run 035, from the hold margin (1.40
  points of 1.0's hold buffers, run 032) and the scan order (0.31 points);
- the respin's bench now fails the hand mutant that frees one cycle late,
  and the respin takes the `hclk` flop that its configuration names;
- the scan ports' nets keep their ports' names from the stitching on;
- the hand-off views are read back by `make soc-views` (two instances, one
  corner a session, every port group against its budget).

Open:

- the ECO in 191ec05 still routes the whole block once it adds a cell, and
  in run 035 it did so after DRT-1231 (31 minutes, ending at 21 router
  markers that the sign-off's routing and DRC checks did not flag). The main
  line's ECO routes only its own nets (run 034, and 11 minutes on run 035's
  routed database), but has not had a full `make signoff`;
- the `clk` tree is 1.0's: 81.0 ps of spread and 349 ps mean insertion at
  SS. The planned tree (run 036: 33.4 ps and 272 ps at the tree stage, 251
  um2 less) is on the branch `clock-plan`, untried with the chains stitched
  by leaf and not routed;
- area recovery by downsizing gave nothing measurable (`repair_timing
  -recover_power`, run 033) and is not in the flow;
- hold at FF is +6.5 ps, 0.5 ps above the 6 ps kept for flat timing at the
  SoC;
- the cell count is 26% over the estimate of 48,000 (60,626 in run 035),
  because the neighbor context, the model unit and the flip-flops (12,653
  against about 7,500 planned) are larger than the plan's estimate; no
  ``LANES`` setting comes nearer;
- eight mutants survive (listed in `doc/verification.rst`), each traced to
  logic that legal traffic cannot reach or that only changes timing;
- the hand-off views read the inputs better than the block's own timing
  (``write_timing_model`` drops the derates), and no flat timing of the SoC
  has read the block;
- the clock nets at default spacing couple more to their neighbours, and no
  signal-integrity analysis covers it;
- design review R20: an engine that offers a region's first luma block only
  with its first descriptor keeps 256 cycles a region only where the
  descriptor port has room (case `start_together` of run `review`); the case
  has not run at 8 lanes;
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
| `make hold-buffers` | where the hold buffers come from: each buffer of the clock-tree and final databases by the pin that it protects, the endpoints short of 14 ps with the buffers taken out (a session for each mode and corner), the buffers that repair adds at 0, 5 and 14 ps, and the hold that routing takes, summed up by `scripts/hold_table.py` in `build/hold_buffers/hold_table.rst`; a measurement, not a sign-off check |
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
