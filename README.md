# cclm_sync

`cclm_sync` is the cross-component luma/chroma synchronizer of a VVC Main 10
intra decoder core, implemented in ASAP7 in one layout for two speed grades
of the core clock, 1.2 GHz (833 ps) and 1.1 GHz (909 ps). Release 2.0 (commit
7d3f957) is signed off at both grades, both revisions (run 047). It
sits between the intra reconstruction engines (west) and the deblocking
filter (east), which run on the same clock. Luma 4x4 blocks pass east and
are downsampled into a two-region memory; chroma blocks coded with CCLM
prediction wait until their luma is done, get their linear model from four
neighbor pairs and are predicted and reconstructed in the lanes; chroma of
other modes passes through in descriptor order. Control is AHB-Lite on a
400 MHz fabric clock at both grades.

![layout of the final database](doc/img/placed.png)

Run 046's final database (`make image IMAGE_STAGE=6_final`): above-row
memories along the north edge, region memories in the south middle. Purple
is the neighbor context, brown the model unit, red the lanes, green the rest
of the chroma path, cyan the luma intake and pass-through, pink the
downsampler, olive the scoreboard, blue the AHB registers and crossings,
orange the top-level buffers, grey the clock buffers, and black the spare
groups on their 18 by 10 grid.

![clk tree of the final database](doc/img/clock_tree.png)

The `clk` tree of the same database (`make clock-image`): the root (black),
4, 16 and 128 buffers of levels 1 to 3 (red, orange, blue), the group
drivers (green), the ten memory buffers and their clock pins (purple), and
the flops in a pale colour for each level-3 buffer.

## Releases

| release | built commit | release commit | base | respin | what changed |
| --- | --- | --- | --- | --- | --- |
| 1.0 | a0fc0db | a0fc0db (tag `release-1.0` in the main repository) | SIGNOFF PASS and `--release` PASS, run 031 | SIGNOFF PASS (`--record`) and `--release` PASS, run 031 | first tape-out revision |
| 1.1 | 191ec05 | 191ec05 (tag `release-1.1` in the main repository); its rows landed in 02ca66e | SIGNOFF PASS (`--record`) and `--release` PASS, run 035 | SIGNOFF PASS (`--record`), `--release` PASS, run 035 | chains stitched by clock leaf after the tree, hold margin 9 ps (was 14), ECO hold margin 7 ps (was 5) |
| 1.2 | 06c564e | 99871af (tag `release-1.2` in the main repository), which adds run 041's rows to 06c564e | SIGNOFF PASS (`--record`) and `--release` PASS, run 041 | SIGNOFF PASS (`--record`) and `--release` PASS, run 041 | the planned `clk` tree with the memory clocks on it, the chains stitched along it, the trunk at double spacing on M3 to M7, the ECO that routes only its own nets |
| 2.0 | 7d3f957 (code of ef4f751), run 047 | 7d3f957 (tag `release-2.0` in the main repository), which adds run 046's rows and records to ef4f751 | SIGNOFF PASS (`--record`, run 046) and `--release` PASS at both grades, run 047 | SIGNOFF PASS (`--record`, run 046) and `--release` PASS at both grades, XOR below V1 PASS, run 047 | the 1.2 GHz grade beside the 1.1 GHz part on one layout: the flow built at 833 ps, the region memories' own supply straps, 128 clock taps, the ECO's guards for the trunk, its reroute of the router's leftover markers and its split of nets over the slew limit; the column-store choice that holds across a change of CTU size, the hold of an above-row read behind a pending even quad, the scan enable timed in `shift` |

Releases 1.0 to 1.2 are signed off at 1.1 GHz only. Releases 1.0 to 1.2
have the same RTL, and release 2.0 adds the column-store choice and the
hold of an above-row read. All four carry the same two metal-only changes.
Each later release is an
all-layer revision of the base for a tape-out that has not taken an
earlier base; where wafers carry an earlier base, that release's base and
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
- **2.0**: `git checkout 7d3f957 && make signoff SIGNOFF_ARGS=--release`.
  Run 047 was exactly that, from a clean checkout with an empty build
  folder on a new machine, in one uninterrupted run of 163 minutes: all
  four configurations SIGNOFF PASS with `--release`, the XOR below V1
  PASS, and every figure equal to run 046's (`--record` of ef4f751, whose
  code 7d3f957 carries unchanged).

## Targets and measured figures

Figures are from run 046 (`runs/046-thirteenth-signoff.rst`), `make
signoff SIGNOFF_ARGS=--record` of commit ef4f751 on 12 threads, unless a
row names another run. Run 046 took the databases up to routing from run
044's clean build of 7914e52 (their inputs are unchanged) and ran the ECO
onward. Timing is `signoff`'s, on extracted parasitics, one corner at a
time with 5% OCV; the 1.1 GHz column is `cclm_sync` and the 1.2 GHz column
`cclm_sync_1200`, on the same databases. Release 1.2's figures (run 041,
1.1 GHz only) are in brackets where they differ. Figures that rest on the
memories' models (power, IR drop, memory access and the memory inputs'
hold) are estimates, since the memories have typical views and no layout.

| target | limit | 1.1 GHz (909 ps) | 1.2 GHz (833 ps) | from |
| --- | --- | --- | --- | --- |
| setup, `func` | 0 ps | +50.8 ps at SS, +82.8 at TT, +99.4 at FF (1.2: +18.5 at SS) | +16.0 ps at SS, +66.8 at TT, +83.4 at FF | run 046 |
| hold, both modes | 0 ps (6 ps kept for flat timing at the SoC) | +27.4 ps at SS, +16.8 at TT, +5.37 at FF (1.2: +5.99 at FF): 0.63 ps under the 6 ps kept, at a memory input | the same | run 046 |
| setup, `shift`, 10 ns | 0 ps | +4,861.8 ps at SS, +4,910.4 at FF | the same | run 046 |
| `scan_en` to every SE pin, `shift`, 10 ns | 0 ps, setup and hold | all 13,521 SE pins timed; setup +6,378.1 ps at SS, hold +21.97 ps at SS and +21.93 at FF | the same | run 046, `make scan-enable` |
| same-cycle path `rec_luma_first` to `rec_luma_ready` | 0 ps (162 ps at 909, 146 at 833 between the budgets) | +50.8 ps at SS (run 046) | +32.5 ps at SS (run 043; not read in run 046) | runs 046 and 043 |
| max transition | 320 ps | 258.1 ps at SS, 259.9 at FF | the same | run 046 |
| clock slew (flop clock pins) | 60 ps at TT | 51.3 ps (48.9) | the same | run 046 |
| slowest clock edge by class of pin | 60 ps at TT (`make clock-skew`) | flops 51.3 ps (48.9), clock gates and copies 41.1 (69.1), memory clock pins 32.6 (32.5), spare flops 37.6 (41.1) at TT; 62.4, 50.8, 43.0 and 53.2 at SS | the same | run 046, `make clock-skew` |
| port skew, `clk` | 5% of the period at every corner (45.5 and 41.65 ps) | 15.1 ps at SS (11.4) | the same | run 046 |
| `clk` insertion delay (min, mean, max) and spread | | 224.7, 239.1, 255.7 ps at SS, spread 31.0 (231.7, 246.9, 265.0, spread 33.3); 132.2, 144.1, 158.1 ps at FF, spread 25.9 | the same | run 046, `make clock-skew` |
| `hclk` insertion delay (min, mean, max) | | 81.3, 82.8, 84.1 ps at SS; 44.2, 45.8, 47.1 ps at FF | the same | run 046, `make clock-skew` |
| luma and chroma rate, scaled to 8 lanes | 269 cycles a region | 250.72 and 256.86 | the same | bench `workload`, run 046 |
| grant to first CCLM quad east | 24 cycles | 17 (bounds it from above) | the same | bench `latency`, run 046 |
| dependent 4x4 blocks | | 752 cycles a region (respin 749) | the same | bench `dep4x4`, run 046 (respin: run 043) |
| grant loop setup at SS, base and respin | 100 ps kept for respin change (a), judged at 833 ps | +254.9 ps base, +254.8 respin | +178.9 ps base, +178.8 respin; hold +10.1 ps at FF; into the registers that change (a) rewires +67.8 ps base (from the port `dbf_chroma_ready`), +211.6 respin | run 047, `make grant-loop` |
| cells, spares included | about 48,000 (estimate) | 59,033 placed (58,644) | the same | run 046 |
| clock cells, hold buffers | | run 043: 1,060 clock cells of 342.8 um2 and 397 hold buffers of 37.8 um2 (994 of 325.5; 440 of 44.3); run 046 adds 54 ECO hold delay cells and 11 slew buffers and was not measured with `make hold-buffers` | the same | run 043, `make hold-buffers` |
| cell area, memories | | 9,204.0 um2 of cells (9,150.0), 5,337.0 um2 of memories | the same | run 046 |
| utilization | 53.0% at most | 51.6% (51.5%) | the same | run 046, `scripts/check_floorplan.tcl` |
| outline | 1.6:1, long side west to east | 218.916 x 136.89 um die (aspect 1.599, core 214.596 x 132.57 um) | the same | run 025 |
| signal routing | M2 to M7 | M2 to M7, 0 DRC violations, 416.5 mm and 610,795 vias | the same | run 046 |
| static IR drop (estimate) | 2% a rail | 1.14% (1.89%) | 1.21% | run 046 |
| power on the workload at TT (estimate) | | 84.6 mW: clock 5.7, memories 68.7, leakage 1.4 (84.1) | 89.8 mW: clock 6.2, memories 72.5, leakage 1.4 | run 046 |
| spare cells | about 2% of instances, 20 um reach | 1,260 in 180 groups, 2.17% of 58,157 placed instances, farthest point 16.0 um | the same | run 046, own check |
| SLVT share | 35% at most | 16.6% of 58,157 logic cells (15.5%) | the same | run 046, own check |
| line and branch coverage | 90% | 100% of lines and branches | the same | run 046 |
| mutants caught | bars of the specification | 86.7%, and 85.0% of the control mutants | 86.7%, and 75.0% of the control mutants | run 046 |
| make signoff, four configurations | about four hours | 2 hours 43 minutes from a clean checkout (synthesis to clock tree 21 min, routing 54, ECO 24, finish 4, then the base sign-offs (20), the own checks and the respin (41 to its GDS, then 20 of sign-off) side by side) on 12 threads; run 046 took 2 hours 51 minutes from the ECO on, on the earlier machine | | run 047 |
| respin: spare cells a change | 30 | (a) 0, 4 pin connections; (b) 17 (15 gates, 2 flops), 36 | | run 046 |
| respin: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 (149,327 instances each) | | run 046, respin check and `frozen` |
| respin: setup and hold | 0 ps | setup +50.8 ps at SS, hold +5.37 ps at FF; routing PASS | setup +15.6 ps at SS, hold +5.37 ps at FF; routing PASS | run 046 |
| respin: layers below V1 changed | none | none, 20 layers compared (XOR BELOW V1 PASS) | | run 046 |

## Status

Release 2.0 is closed at 7d3f957: run 047 (`runs/047-release-2.0-clean-build.rst`),
`make signoff SIGNOFF_ARGS=--release` from a clean checkout with an empty
build folder, gave SIGNOFF PASS with `--release` for `cclm_sync`,
`cclm_sync_1200`, `cclm_sync_respin` and `cclm_sync_1200_respin`, and the
XOR below V1 PASS, with every figure equal to run 046's. `.ci/run` with an
empty HOME passed on 7d3f957 and again on 38ade53, which adds only
records and documents (`ci: 5 passed, 0 failed` each).
On run 047's build, `make handoff` wrote both revisions' folders (13 and
34 files with their manifests, a `func` SDC for each grade), and `make
soc-views` gave SOC VIEWS PASS for both revisions at both grades, SS and FF.
The timing views are written one corner a session.

Since run 043 the main line carries two RTL mends and one constraint change,
all three in the base:

- the scoreboard's column-store choice holds across a change of CTU size
  between tiles (`rec_luma_ctu128` may change at any tile without a core
  reset), tested by case `ctu_change`;
- a model read of a Cb or Cr above-row word waits while the word's even
  quad is pending in the combining register, which respin change (a)
  could otherwise meet, tested by cases `above_merge` (it fails on the
  respin copy without the hold) and `above_copy`;
- sign-off's `shift` mode leaves `scan_en` free, so that its paths to
  every SE pin of the scan flops, clock gates and copies are timed, setup
  and hold, and `make scan-enable` reports them.

The bench passes all runs on the base and on the respin copy, with 100% of
lines and branches and both mutant bars met. Latency (17), both rates and
`dep4x4` (752) did not move.

The layout of these changes came in three runs. Run 044
(`runs/044-twelfth-signoff.rst`) built 7914e52 from a clean checkout with
an empty build folder; its ECO first left 128 nets open (mended in
6cce8ff), and then its base failed `electrical` on one net of 138 loads
whose far loads saw 348 ps of transition at SS (389 at FF) through the
wire. Run 045 (`runs/045-slew-split-eco.rst`) redid the ECO with the slew
split of e59d087, which takes such a net's loads in runs of at most 24 to
new buffers (two nets, 11 buffers; it also took the ECO's setup at 833 ps
from -72.3 to -10.0 ps before any swap). Its base failed `routing` alone,
on one end-of-line gap of 27 nm on M2 that a lengthened line end of the
ECO had made; b97fcc7 cuts such a patch back. Run 046
(`runs/046-thirteenth-signoff.rst`) is `make signoff SIGNOFF_ARGS=--record`
of ef4f751 on run 044's build, which redid the ECO onward without a stop:

- `cclm_sync` and `cclm_sync_1200`: SIGNOFF PASS (27 passed each), with
  their rows written to `runs/signoff.csv`;
- `cclm_sync_respin` and `cclm_sync_1200_respin`: SIGNOFF PASS (28
  passed each, `frozen` among them), the XOR below V1 PASS on 20 layers,
  and the respin check: 0 cells added, removed, resized or moved of
  149,327 instances; change (a) took 0 spares and 4 pin connections,
  change (b) 17 spares (15 gates, 2 flops) and 36, and `held_clear_n`
  `spare_03_00_flop`. The respin's own checker ended with two markers at
  `u_chroma/_0208_` on M3 (a router piece below the minimum width and an
  end-of-line keep-out with `u_cdc/_067_`), which the sign-off's routing
  and DRC checks do not count;
- own checks (scan shift, four-state run, floorplan and SLVT, spare
  cells), `make clock-skew` and `make scan-enable`: all passed.

The figures in this README come from run 046 (ef4f751), which run 047
(7d3f957, the same code) repeated figure for figure, unless a row names
another run. The line-end rule that mends the respin checker's two
remaining markers (a09ea47) is on branch `respin-min-width` and reverted on
the main line (0c9f7f5), so that the release commit builds run 046's
respin; in a trial of the respin on run 046's base with it, the checker
found 10 markers and then 0.

Closed:

- the 1.2 GHz grade on the same outline, pins, memories and `LANES`:
  release 1.2 read at 833 ps (run 042: -57.5 ps, 557 endpoints short, by
  path group), and every group closed in the flow built at 833 ps with no
  RTL change, so the pipeline, the latency and the respin's patches are
  those of release 1.2;
- the region memories' own supply straps, which took the grade's IR drop
  from 2.016% (run 042, release 1.2's grid, FAIL) to 1.21%;
- every class of clock pin under 60 ps at TT (128 taps), judged by `make
  clock-skew`;
- the floorplan check fails above 53.0% on the routed design (seen to
  fail with a lowered ceiling);
- the transition limit on the routed database: the ECO splits a net whose
  loads see more than 280 ps on its extraction (run 044: one net at 348
  ps at SS and 389 at FF; run 046: 258.1 ps at worst);
- the specification, the interface, the design review table (R1 to R27)
  and the integration notes in `doc/` at both grades;
- the two Murphi models of the region protocol (`make model`), the
  reference model and the full RTL at `LANES` = 4, frozen at commit
  1aaa81f and changed six times since (d0678aa, fae472b, 8ddb834,
  350309b, and the context mends c90206e and 088510c), none of them for the
  grade;
- the bench: all runs pass on the base and on the respin copy, with 100%
  line and branch coverage, both mutant bars and the rate and latency
  goals met, at both grades; a bench case for each context mend failed
  before it (`ctu_change`, and `above_merge` on the respin copy);
- the scan enable's paths to every SE pin in `shift`, timed by the
  sign-off's own `shift` mode and by `make scan-enable` on the final
  database (13,521 of 13,521 SE pins), which failed with the constraints
  before 54df7c7;
- both revisions of releases 1.0 (run 031), 1.1 (run 035) and 1.2 (run 041)
  at 1.1 GHz, with the own checks (scan shift through all eight chains,
  four-state run, floorplan and SLVT, spare cells).

Open:

- the respin's checker leaves two markers at `u_chroma/_0208_` on M3 (a
  15 nm router piece and an end-of-line keep-out with `u_cdc/_067_`) that
  the sign-off passes; the rule that mends them waits on branch
  `respin-min-width` for the revision after 2.0;
- hold at FF is +5.37 ps in run 046, at a memory input
  (`u_above_cb_ram0/u_macro/wd_in[38]`), 0.63 ps under the 6 ps that the
  block keeps for flat timing at the SoC (run 043: +6.75). The ECO chooses
  its hold endpoints before it routes the nets around them again, and this
  one lost slack when its driver's net was routed again; the ECO has no
  second hold round;
- the stage hashes of `make` include the checkout's path, so a second
  checkout that shares a build folder rebuilds from synthesis (run 044);
- the thinnest path group at 833 ps is the read of the neighbor stores into
  the model (+16.0 ps at SS in run 046); the routed database read -72.3 ps
  at the ECO's extraction before the slew split and 33 SLVT swaps, so the
  address fan-out is the first place to win margin in the RTL;
- the respin's end-of-line guards (blockages in front of held line ends,
  b97fcc7) were tried and taken out again (6d8280c): the router held
  end-of-line keep-outs against the blockages themselves and did not end
  its first round;
- the cell count is 23% over the estimate of 48,000 (59,033 in run 046),
  because the neighbor context, the model unit and the flip-flops (12,654
  against about 7,500 planned) are larger than the plan's estimate; no
  `LANES` setting comes nearer;
- the slowest flop clock edge (51.3 ps at TT, 62.4 at SS) still comes from
  the wide groups of a few flops, which the plan does not cut (R23);
- the trunk's rule covers M3 to M7, not M2, and no signal-integrity
  analysis covers the clocks;
- area recovery by downsizing gave nothing measurable (run 033) and is not
  in the flow, and no pass removes hold buffers;
- seven mutants survive (listed in `doc/verification.rst`), each traced to
  logic that legal traffic cannot reach or that only changes timing; the
  above-row hold cannot be reached on the base (only the respin opens its
  window), so a mutant drawn there would survive on the base bench;
- `scripts/prove_ready_change.sh` proves the descriptor-ready change only
  on the scoreboard before the column-store mend (a9df5dc) and has not been
  extended to the new choice;
- no flat timing of the SoC has read the block, and the views' comparison
  reads setup at SS and hold at FF only, and is partly self-confirming,
  since the view writer fits the same database;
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
| `make signoff` | the flow to GDS (built for the 1.2 GHz grade), then `signoff run` of `signoff/cclm_sync.toml` (909 ps) and `signoff/cclm_sync_1200.toml` (833 ps) on the base, the project's own checks (scan shift, four-state run, floorplan and SLVT, spare cells), the clock measurement, the scan enable's paths (`make scan-enable`) and `make signoff-respin`, side by side (`SIGNOFF_JOBS`, 3 unless given; the respin first), each run whatever the others gave, then `make worst-paths` and the verdicts of all four configurations; `SIGNOFF_ARGS=--record` records every configuration's rows in the same run |
| `make signoff-respin` | the respin's netlist (`make respin-synth`), the respin on the base's `6_final.odb`, `signoff run` of `signoff/cclm_sync_respin.toml` and `signoff/cclm_sync_1200_respin.toml`, the XOR self-test on the base's GDS and the XOR below V1 |
| `make clock-skew` | insertion delay and skew of `clk` and `hclk` at SS, TT and FF on the final database with its SPEF, one corner a session, and the slowest clock edge by class of pin (flops, clock gates and copies, memory clock pins, spare flops), in `build/clock_skew/clock_skew.rpt`; fails when a class is over 60 ps at TT (`CLOCK_EDGE_LIMIT`), which the sign-off's clock slew item, counting flops alone, does not judge (`CLOCK_DB=... CLOCK_PARASITICS=placement` or `global_routing` for an unrouted database) |
| `make scan-enable` | the paths from `scan_en` to every SE pin of a scan flop or clock gate in `shift`, on the final database with its SPEF, one corner a session: the SE pins that a timed path reaches and the worst setup and hold slack at SS and FF, in `build/scan_enable/scan_enable.rpt`; a measurement for the documents, which fails when an SE pin has no timed path from `scan_en` |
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
| `make respin RESPIN_BASE=...` | the respin on the base's final database in that folder: the dry run's spares and pins reconnected, the touched nets routed again with every other net held as special wiring, in up to six rounds in which `scripts/v1_guard.py` blocks each new V1 whose M1 pad would change the base's M1 and keeps each base V1 whose pad would be lost (its M2 patch slides along its track where, centred, it would end nearer than M2's end-to-end spacing to another net), then the router's checker around the touched nets, the touched line ends lengthened at its corner-spacing markers, a lengthened end cut back where an end-of-line marker finds it too near the next end, and a short router piece at a minimum-width marker made one rectangle (`flow/respin_drc.tcl`, `scripts/line_ends.py`, up to three passes), the flow's final report and GDS in the flow variant `respin`, copied to `build/respin/results`; then `make respin-check` and the respin's spare-cell map (`build/respin/spare_cells.csv`). `RESPIN_SKIP_ROUTE=1` stops before detailed routing |
| `make respin-check RESPIN_RESULT=...` | fails if a cell of the base is missing, added, moved, flipped or of another master in the result, or if a net is unrouted (`RESPIN_ROUTED=0` for a database that is not routed yet) |
| `make respin-bench` | the respin's patches of `eco/` applied to a copy in `build/respin/copy`, and the bench run on it through `signoff/cclm_sync_respin.toml` |
| `make respin-coverage` | the same copy through bench, coverage and mutants of the respin configuration |
| `make respin-synth` | the patched copy synthesized with the base's settings (flow variant `respin_rtl`), for the respin's equivalence check, in `build/respin/synth` |
| `make xor-below-v1` | every GDS layer below V1 of `BASE_GDS` and `RESPIN_GDS` (the base's and the respin's `6_final.gds`) compared flat; fails on any difference, report in `build/respin/xor_below_v1.rpt` |
| `make xor-below-v1-selftest` | bad copies of `XOR_SELFTEST_GDS` (a cell moved one site, an M1 rectangle added, and others) must fail the XOR, unchanged copies must pass |
| `make respin-stages`, `make respin-patches` | copies before and after each respin patch in `build/respin/stages`, and the patches written again from them with `diff -ruN` |

Build results go to `build/`, which a checkout creates empty.
