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

Run 041's final database (`make image IMAGE_STAGE=6_final`): above-row
memories along the north edge, region memories in the south middle. Purple
is the neighbor context, brown the model unit, red the lanes, green the rest
of the chroma path, cyan the luma intake and pass-through, pink the
downsampler, olive the scoreboard, blue the AHB registers and crossings,
orange the top-level buffers, grey the clock buffers, and black the spare
groups on their 18 by 10 grid.

![clk tree of the final database](doc/img/clock_tree.png)

The `clk` tree of the same database (`make clock-image`): the root (black),
4, 16 and 64 buffers of levels 1 to 3 (red, orange, blue), the 883 group
drivers (green), the ten memory buffers and their clock pins (purple), and
the flops in a pale colour for each level-3 buffer.

## Releases

| release | built commit | release commit | base | respin | what changed |
| --- | --- | --- | --- | --- | --- |
| 1.0 | a0fc0db | a0fc0db (tag `release-1.0` in the main repository) | SIGNOFF PASS and `--release` PASS, run 031 | SIGNOFF PASS (`--record`) and `--release` PASS, run 031 | first tape-out revision |
| 1.1 | 191ec05 | 191ec05 (tag `release-1.1` in the main repository); its rows landed in 02ca66e | SIGNOFF PASS (`--record`) and `--release` PASS, run 035 | SIGNOFF PASS (`--record`), `--release` PASS, run 035 | chains stitched by clock leaf after the tree, hold margin 9 ps (was 14), ECO hold margin 7 ps (was 5) |
| 1.2 | 06c564e | 99871af (tag `release-1.2` in the main repository), which adds run 041's rows to 06c564e | SIGNOFF PASS (`--record`) and `--release` PASS, run 041 | SIGNOFF PASS (`--record`) and `--release` PASS, run 041 | the planned `clk` tree with the memory clocks on it, the chains stitched along it, the trunk at double spacing on M3 to M7, the ECO that routes only its own nets |

All three have the same RTL and the same two metal-only changes. Release
1.2 is an all-layer revision of the base for a tape-out that has not taken
1.1's base; where wafers carry an earlier base, that release's base and
respin stay the pair for the next stepping. Tags are not carried by a
clone, so the commits above are the reference.

- **1.0**: `git checkout 67a1b33 && make signoff` rebuilds 1.0 with its
  recorded rows. 67a1b33 adds only records, documents, the rows and the
  grant-loop measurement to a0fc0db, whose clean `make signoff` was run
  031; run 032 rebuilt 67a1b33's final database byte for byte run 031's.
- **1.1**: 191ec05 alone fails `record` on cell area from a clean checkout,
  since its rows (`runs/signoff.csv`) landed later, in 02ca66e, which also
  carries later flow changes. Rebuild it with `git checkout 191ec05 && git
  checkout 02ca66e -- runs/signoff.csv && make signoff`.
- **1.2**: `git checkout 99871af && make signoff`. Run 041 built 06c564e
  in two parts: a clean checkout and an empty build folder ran to the ECO
  stage, which stopped at the trunk check, and after the fix (06c564e,
  ECO-stage scripts only) the same build redid the ECO onward. An
  uninterrupted clean run of 06c564e has not been made.

## Targets and measured figures

Figures are from run 041 (`runs/041-tenth-signoff.rst`), commit 06c564e on
12 threads, unless a row names another run. Timing is `signoff`'s, on
extracted parasitics, one corner at a time with 5% OCV. Release 1.1's
figures (run 035) are given in brackets where they differ.

| target | limit | measured | from |
| --- | --- | --- | --- |
| setup, `func`, 909 ps | 0 ps (job: at least +7.4 at SS) | +18.5 ps at SS, +69.8 at TT, +92.4 at FF (1.1: +11.2 at SS) | run 041 |
| hold, both modes | 0 ps (6 ps kept for flat timing at the SoC) | +26.2 ps at SS, +14.8 at TT, +5.99 at FF (1.1: +6.5 at FF) | run 041 |
| setup, `shift`, 10 ns | 0 ps | +4,839.0 ps at SS, +4,903.4 at FF | run 041 |
| clock slew | 60 ps at TT | 48.9 ps (1.1: 41.2) | run 041 |
| port skew, `clk` | 45.5 ps (5% of the period) at every corner | 11.4 ps (1.1: 38.7) | run 041 |
| `clk` spread at SS | job: at most 40.5 ps | 33.3 ps (1.1: 81.0) | run 041, `make clock-skew` |
| `clk` insertion delay (min, mean, max) | job: mean under 349.4 ps at SS | 231.7, 246.9, 265.0 ps at SS; 138.4, 149.9, 166.8 ps at FF (spread 28.4) | run 041, `make clock-skew` |
| `hclk` insertion delay (min, mean, max) | | 80.6, 82.1, 84.2 ps at SS; 44.1, 45.6, 47.6 ps at FF | run 041, `make clock-skew` |
| luma rate, scaled to 8 lanes | 269 cycles a region | 250.72 | bench `workload`, run 041 |
| chroma rate, scaled to 8 lanes | 269 cycles a region | 256.86 | bench `workload`, run 041 |
| grant to first CCLM quad east | 24 cycles | 17 (bounds it from above) | bench `latency`, run 041 |
| cells, spares included | about 48,000 (estimate) | 58,644 placed (1.1: 60,626) | run 041 |
| clock cells, hold buffers | | 994 clock cells of 325.5 um2 (269 `clk` tree buffers, 275 clock gates and 424 copies, 10 memory buffers, 16 of `hclk`; 1.1: 2,569 of 582.2 on the same count) and 440 hold buffers of 44.3 um2 (1.1: 559) | run 041, `make hold-buffers` |
| cell area, memories | | 9,150.0 um2 of cells (1.1: 9,443.8), 5,337.0 um2 of memories | run 041 |
| utilization | 53% | 51.5% (1.1: 52.5%) | run 041, `scripts/check_floorplan.tcl` |
| outline | 1.6:1, long side west to east | 218.916 x 136.89 um die (aspect 1.599, core 214.596 x 132.57 um) | run 025 |
| signal routing | M2 to M7 | M2 to M7, 0 DRC violations, 417.1 mm and 609,325 vias | run 041 |
| static IR drop | 2% a rail | 1.89% (13.2 mV) | run 041 |
| power, workload at TT | | 84.1 mW (clock 5.3, memories 68.7, leakage 1.4; 1.1: 84.3 with 5.5 of clock) | run 041 |
| spare cells | about 2% of instances, 20 um reach | 1,260 in 180 groups, 2.18% of 57,768 placed instances, farthest point 16.1 um | run 041, own check |
| SLVT share | 35% at most | 15.5% of 57,768 logic cells | run 041, own check |
| line and branch coverage | 90% | 100% of lines and branches | run 041 |
| mutants caught | 26 of 30, 14 of 20 control | 86.7% and 85.0% | run 041 |
| make signoff, base to GDS | about four hours for the whole | 1 hour 10 minutes of stage time (detailed routing 35, ECO 11) | run 041 |
| make signoff, base and respin | about four hours | 2 hours 15 minutes of work in two parts (1 h 9 min to the ECO's stop, 1 h 6 min from the ECO to the end, the respin part 33 minutes of it) | run 041 |
| respin: spare cells a change | 30 | (a) 0, 4 pins moved; (b) 17 (15 gates, 2 flops), 36 pins; 47 nets | run 041 |
| respin: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 (148,931 instances each) | run 041, respin check and `frozen` |
| respin: setup and hold | 0 ps | the base's: setup +18.5 ps at SS, hold +5.99 ps at FF in both modes | run 041 |
| respin: layers below V1 changed | none | none, 20 layers compared (XOR BELOW V1 PASS) | run 041 |

## Status

Both revisions of release 1.2 pass their sign-off on the databases of run
041, `make signoff` of 06c564e on 12 threads (`runs/041-tenth-signoff.rst`):

- `cclm_sync`: in `make signoff` every check passed but `record`, which
  failed only on the cell area that the job moved (9,150.0 um2, recorded
  9,443.8); the project's own checks and the clock measurement passed.
  `signoff run signoff/cclm_sync.toml --record` on the same build:
  **SIGNOFF PASS** (28 passed), with its rows in `runs/signoff.csv`.
- `cclm_sync_respin`: in `make signoff` 29 checks passed and `record` failed
  on the same figure; frozen, equivalence to the patched RTL, routing, DRC,
  slack, clocks, bench, coverage and mutants passed, the respin check
  passed (no cell added, removed, resized or moved), the trunk check passed
  and the XOR below V1 against the new base passed on all 20 layers.
  `--record` on the same build: **SIGNOFF PASS** (29 passed), with its rows.
- `--release` on both configurations in a clean checkout of the release
  commit 99871af on the same build: **SIGNOFF PASS** (`cclm_sync`: 29
  passed; `cclm_sync_respin`: 30 passed, record compared).

The figures of this README come from run 041 (commit 06c564e) unless a row
names another run. The hand-off of 1.2 (`make handoff`, `make soc-views`)
was written on run 041's build after the release commit: both folders
written, `SOC VIEWS PASS` for both revisions at SS and FF, no port group of
a view more than 1 ps better than the block (run 041's record).


Closed:

- the specification, the interface, the design review table (R1 to R27) and
  the integration notes in `doc/`;
- the two Murphi models of the region protocol (`make model`);
- the reference model and the full RTL at ``LANES`` = 4, chosen from the placed
  cell counts (runs 004 and 006), frozen at commit 1aaa81f, changed four
  times since (d0678aa, fae472b, 8ddb834, 350309b);
- the bench: all runs pass, with 100% line and branch coverage, both mutant
  bars and the rate and latency goals met, in run 041's sign-off;
- both revisions of releases 1.0 (run 031) and 1.1 (run 035), and of 1.2
  as stated above, with the own checks (scan shift through all eight
  chains, four-state run, floorplan and SLVT, spare cells);
- the planned `clk` tree: 33.3 ps of spread and 246.9 ps mean insertion
  at SS on the routed database (1.1: 81.0 and 349.4), the memory clocks on
  the plan, the chains stitched along its groups, and the trunk at
  `CLOCK_TRUNK` through routing, the ECO and the respin, with the trunk
  check passing after both;
- the ECO routes only its own nets and the nets that the router left
  closer to the trunk than its rule (run 041: 15 delay cells, 31 nets,
  0 checker markers on them);
- release 1.1's 21 router markers were read (run 039): none describes a
  shape of its final database;
- the hand-off views carry the block's mean `clk` arrival and its 5% OCV in
  the inputs' check arcs, and `make soc-views` compares each port group
  with the block's own slack (run 040; seen to fail on 1.1's views).

Open:

- hold at FF is +5.99 ps, 0.01 ps under the 6 ps kept for flat timing at
  the SoC, on a memory input (`u_above_cr_ram1/wd_in[32]`), whose clock
  comes only a few picoseconds before its launching flop at FF (design
  review R22);
- the slowest flop clock edge (48.9 ps at TT) comes from groups of a few
  flops spread over up to 84 um, which the plan does not cut (R23);
- 1.2's run was not one uninterrupted clean `make signoff` (see Releases);
- area recovery by downsizing gave nothing measurable (`repair_timing
  -recover_power`, run 033) and is not in the flow, and no pass removes
  hold buffers;
- the cell count is 22% over the estimate of 48,000 (58,644 in run 041),
  because the neighbor context, the model unit and the flip-flops (12,653
  against about 7,500 planned) are larger than the plan's estimate; no
  ``LANES`` setting comes nearer;
- eight mutants survive (listed in `doc/verification.rst`), each traced to
  logic that legal traffic cannot reach or that only changes timing;
- no flat timing of the SoC has read the block, and the views' comparison
  reads setup at SS and hold at FF only (run 040);
- the `clk` group nets and the `hclk` tree run at default spacing, and no
  signal-integrity analysis covers the clocks;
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
| `make signoff` | the flow to GDS (built for the 1.2 GHz grade), then `signoff run` of `signoff/cclm_sync.toml` (909 ps) and `signoff/cclm_sync_1200.toml` (833 ps) on the base, the project's own checks (scan shift, four-state run, floorplan and SLVT, spare cells), the clock measurement, `make signoff-respin` and `make worst-paths`, each run whatever the one before gave, and the verdicts of all four configurations at the end |
| `make signoff-respin` | the respin's netlist (`make respin-synth`), the respin on the base's `6_final.odb`, `signoff run` of `signoff/cclm_sync_respin.toml` and `signoff/cclm_sync_1200_respin.toml`, the XOR self-test on the base's GDS and the XOR below V1 |
| `make clock-skew` | insertion delay and skew of `clk` and `hclk` at SS, TT and FF on the final database with its SPEF, one corner a session, and the slowest clock edge by class of pin (flops, clock gates and copies, memory clock pins, spare flops), in `build/clock_skew/clock_skew.rpt`; fails when a class is over 60 ps at TT (`CLOCK_EDGE_LIMIT`), which the sign-off's clock slew item, counting flops alone, does not judge (`CLOCK_DB=... CLOCK_PARASITICS=placement` or `global_routing` for an unrouted database) |
| `make hold-buffers` | where the hold buffers come from: each buffer of the clock-tree and final databases by the pin that it protects (scan links by the level at which their clock paths part), every clock cell by class, the endpoints short of 14 ps with the buffers taken out (a session for each mode and corner), the buffers that repair adds at 0, 5, 9 and 14 ps, and the hold that routing takes, summed up by `scripts/hold_table.py` in `build/hold_buffers/hold_table.rst`; a measurement, not a sign-off check |
| `make grant-loop` | the worst setup and hold slack of the scoreboard's grant loop, and into the registers that respin change (a) rewires, on the final database of each revision at SS and at FF at both grades (909 and 833 ps), one corner a session, in `build/grant_loop/grant_loop.rpt`; fails when setup at SS at 833 ps keeps less than the 100 ps kept for change (a) |
| `make handoff` | the hand-off of both revisions in `build/handoff/cclm_sync` and `build/handoff/cclm_sync_respin` (GDS, LEF, Liberty and SPEF at SS and FF, netlist, the `func` SDC of each grade (`REVISION_func_909.sdc`, `REVISION_func_833.sdc`) and the `shift` one, spare-cell map, manifest; the respin script and its inputs); `make handoff-cclm_sync` or `make handoff-cclm_sync_respin` for one. Each builds its final database first when it is missing or out of date |
| `make soc-views` | the hand-off views read back as the SoC reads them: a timing session for each revision, grade and corner with two instances of the block from its LEF and Liberty, in which every pin must agree with the netlist, every port group must meet its budget at that grade, and no port group may read more than 1 ps better than the block's own slack, in `build/soc_views/soc_views.rpt`; reads the folders of `make handoff` and fails on a missing or unreadable file (`SOC_HANDOFF=...` for other folders) |
| `make worst-paths` | the worst setup path at SS and hold path at FF of each mode of the four configurations, start, end, slack and the largest stages, excerpts of the sign-off's own path reports, in `build/signoff/worst_paths.txt` |
| `scripts/setup_paths.tcl`, `scripts/setup_groups.py` | the worst setup path to every endpoint within a bound, sorted into the design's path groups (worst slack, endpoints short, delay in cells, wires and memory access); run 042 reads release 1.2 at 833 ps with them |
| `make model` | the Murphi region-protocol models (outside CI, a few minutes) |
| `make image` | the layout picture (`IMAGE_STAGE` names the database, 3_place by default) |
| `make clock-image` | the picture of the planned `clk` tree in `doc/img/clock_tree.png` (`CLOCK_IMAGE_DB`, the final database by default) |
| `make trunk-spacing TRUNK_DB=... TRUNK_REPORT=...` | every other net's wire or via pad closer to a `CLOCK_TRUNK` shape than the rule allows (`scripts/trunk_spacing.py`); run by the ECO stage and the respin, fails on any |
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
