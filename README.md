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

Run 013's routed database (`make image IMAGE_STAGE=5_3_fillcell`): above-row
memories along the north edge, region memories in the south middle. Purple
is the neighbor context, brown the model unit, red the lanes, green the rest
of the chroma path, cyan the luma intake and pass-through, pink the
downsampler, olive the scoreboard, blue the AHB registers and crossings,
orange the top-level buffers, grey the clock tree, and black the spare
groups on their 18 by 10 grid.

## Targets and measured figures

Figures are from run 011 in `runs/`, a `make signoff` from a clean checkout
of commit 7242e66 whose ECO, finish and sign-off steps were repeated up to
commit a5a8809, where the ECO stage judges the routed database and changes
nothing. Timing is `signoff`'s, on extracted parasitics, one corner at a
time with 5% OCV. The bench figures come from the same `signoff` run.

| target | limit | measured | from |
| --- | --- | --- | --- |
| setup, `func`, 909 ps | 0 ps | -10.9 ps at SS (5 end points), +162.7 at TT, +236.3 at FF | run 011 |
| hold, both modes | 0 ps | -1.3 ps at SS, -0.4 at TT, -0.3 at FF (1 or 2 end points) | run 011 |
| setup, `shift`, 10 ns | 0 ps | +6,961.6 ps at SS | run 011 |
| luma rate, scaled to 8 lanes | 269 cycles a region | 250.72 | bench `workload` |
| chroma rate, scaled to 8 lanes | 269 cycles a region | 256.86 | bench `workload` |
| grant to first CCLM quad east | 24 cycles | 17 (bounds it from above) | bench `latency` |
| cells, spares included | about 48,000 (estimate) | 61,095 placed, tree and spares included | run 011 |
| cell area, memories | | 9,554 um2 of cells, 5,337 um2 of memories | run 011 |
| SLVT share | 35% at most | 12.7% | run 011 |
| utilization | 53% | 52.9% | run 011 |
| outline | 1.6:1, long side west to east | 218.916 x 136.89 um die (core 214.596 x 132.57 um) | run 011 |
| signal routing | M2 to M7 | M2 to M7, 0 violations after detailed routing | run 011 |
| static IR drop | 2% a rail | 2.15% (VDD), 2.16% (VSS) at a region memory | run 011 |
| power, workload at TT | | 86.4 mW (memories as Liberty and the specification state) | run 011 |
| spare cells | 2% of instances, 20 um reach | 2.06% of 61,095, farthest point 15.9 um | run 011 |
| line and branch coverage | 90% | 100% and 100% | run 011 |
| mutants caught | 26 of 30, 14 of 20 control | 26 and 17 | CI's bench step on commit 258d5ca |
| respin copy: runs, coverage, mutants | as the base | 12 of 12 runs, 100% and 100%, 26 and 16 | `make respin-coverage` on commit b8986d9 |

## Status

The design is **not signed off**. Run 011 took the design from a clean
checkout through routing to GDS and through the whole `signoff` run for the
first time. Its last `make signoff` ended in `SIGNOFF OPEN`: 21 checks
passed, and every failure stands in `signoff/pending` with its figure:

- slack: setup -10.9 ps in `func` at SS and hold up to -1.3 ps. Run 011's
  ECO stage only judged, since its routing repair blew up in detailed
  routing; the stage has been rewritten since (below) and has not yet met a
  routed `cclm_sync` database;
- clock slew of 94.7 ps at TT (60 allowed) on 63 spare flops' clock pins,
  most likely from the memory clock pins that run 011 hung on their leaves
  after the tree (`runs/014-clock-spares.rst`); the spare flops themselves
  are sinks of the tree like any other flop;
- 28 signal pins over the 0.32 ns slew limit and 6 scan ports without a
  buffer;
- IR drop 2.15% and 2.16% at a region memory, against 2%;
- DRC: 86 markers of M6.W.2 where the grid's M5-to-M8 via stacks land on M6;
- rtl: 661 registers pair wrongly with the RTL because synthesis merged or
  folded registers without reset; fixed after run 011 (below) and seen to
  pass on a synthesized netlist, not yet on a routed one;
- the signed-off figures record, which needs a passing run.

Since run 011, four RTL changes after the freeze, each with its reason and
proof in the specification: the block end words stored as bits 3 to 1
(d0678aa), and three on the descriptor port's ready, whose port-to-port path
missed setup at SS in every layout run from 003 on (fae472b, 8ddb834, and
350309b, which makes the ready a register output: room in the port register
and the core out of reset; a descriptor whose region has not started waits
inside, and `scripts/prove_ready_change.sh ad3f5b9` proves that descriptors
reach the queue in the same cycles, and `held_unstarted` reads the same, as
in the frozen scoreboard). In the flow: flip-flops mapped before Yosys's
bit-level passes, `scan_en` timed at the shift period, M8 and M9 straps
every 10.8 um with shorter M5-to-M8 via stacks, buffered scan ports, a
buffer for each memory's clock pins hung from the tree level that matches
its launching flops (`flow/memory_clock.tcl`), global-routing capacity moved
from M2-M4 to M5-M7 (`flow/route_layers.tcl`), placement density 0.54, and
an ECO stage that swaps, sizes and adds delay cells, takes fill out and puts
it back only around them, and routes them again (seen end to end only on the
flow's `gcd` example).

None of these has been through GDS and sign-off yet:

- run 012 (fae472b) was stopped in detailed routing after 4 hours 30
  minutes with 18 violations (`runs/012-second-signoff.rst`);
- run 013, a `make signoff` from a clean checkout of ad3f5b9 (RTL of
  fae472b), reached global routing in 38 minutes with no overflow, 61,710
  cells, 2,177 hold buffers, 13.7% SLVT and 52.8% utilization. Detailed
  routing ended with 0 violations after 4 hours 4 minutes (run 012: stopped
  at 18 after 4 hours 30). Routed and extracted, with SS and FF loaded and
  no derate, setup misses only at the old `rec_cdesc_ready` (-5.7 ps),
  the context-to-model path of run 011 has 34 ps, and hold is met by 1.8
  ps. Its ECO stage, the first on a routed `cclm_sync` database, added 11
  hold delay cells, took 3,831 fill cells out of 11 windows and took the
  wires off 11 nets; its detailed routing was in its first iteration (403
  violations at 30%, against 777,764 in run 011's ECO) when the session that
  ran it ended, so the ECO, finish and sign-off have no result (`runs/013-third-signoff.rst`);
- run 018 took 2df3c7d (RTL of 8ddb834) through global routing on 2 threads:
  setup -16.4 ps at `rec_cdesc_ready`, now from `rec_cdesc_tag`
  (`runs/018-ready-tag-path.rst`), which led to 350309b;
- run 019 took 350309b through global routing on 2 threads: the descriptor
  ready has +207.7 ps after the tree, and setup is met at global routing
  (+6.9 ps, the reset synchronizer's recovery check) with hold +8.0 ps
  (`runs/019-port-room-ready.rst`).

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
  mutant bars and the rate and latency goals met; coverage and mutants run in
  CI, which passed on commit 5eacbf0 from an empty work folder with only
  PATH set (in 24 minutes, at low priority beside a routing run), and its
  bench step passed again on bf40ad5, on 258d5ca and on ea03e15, which adds
  the cases of design review R17 and R20 (100% of lines and branches, 26 of
  30 and 17 of 20 mutants);
- in run 011's `signoff` run: gatesim on the synthesized and final netlists,
  equivalence, structure, crossings, placement, macros, grid, routing (the
  kit has no antenna rules), LVS (metal traced to pins; the kit has no LVS
  deck), parasitics, corners, SDC, constrained, exceptions, power, port skew
  and output budgets;
- the own checks on run 011's final database: scan shift through all eight
  chains (49 `hclk` flops in chain 0, 1,818 to 1,824 `clk` flops in each of
  chains 1 to 7, spare flops included), the four-state Icarus run, spare
  cells (180 groups, tied through TIEHI and TIELO), and floorplan and SLVT;
- the 53% outline, derived from run 010 and met in run 011.

Open:

- the items above, in `signoff/pending`;
- `make handoff` as a whole, for either revision, since neither final
  database exists yet. The base's views (GDS, LEF, Liberty at SS and FF
  from one session each, netlist, SPEF, SDC per mode, spare-cell map,
  manifest) were written by the target's own view step from run 013's
  routed database as a stand-in, in 8 minutes on 2 threads
  (`runs/021-handoff-views.rst`). The respin's folder has not been written;
- the metal-only respin: its routed database and GDS, its sign-off run, the
  equivalence proof and the XOR below V1. `make signoff` now runs all four
  after the base. The XOR script passes its self-test. On a respin of the
  flow's `gcd` example (commit 91a2b6a) it found M1 changed in 7 places, the
  landing pads of V1 vias that the router took off or moved, six of them on
  two clock nets that the change does not touch (Verification, XOR below V1).
  With V1 held inside the pins' M1 and the clock nets at the default rule
  (497b2bd), the same respin of `gcd` left every layer below V1 as it was;
  the full-size respin has not run. Its RTL and bench are
  patches in `eco/`, whose copy passes all 12 bench runs with 100% line and
  branch coverage and 26 of 30 and 16 of 20 mutants on b8986d9
  (`runs/017-respin-bench.rst`); one hand mutant of the changed logic, a
  free one cycle later, survives. The dry run on run 012's globally routed database
  fits change (a) into four moved pins and change (b) into 13 spare gates
  and two spare flops (`runs/015-respin-dry-run.rst`). The respin script
  (`make respin`) reconnected them on that database up to detailed routing,
  with no cell added, moved or resized, and routed a one-pin change of the
  flow's `gcd` example end to end (record of run 016); it waits
  for a routed base;
- the cell count is about 27% over the estimate of 48,000, because the
  neighbor context, the model unit and the flip-flops (12,800 against about
  7,500 planned) are larger than the plan's estimate; no ``LANES`` setting
  comes nearer;
- eight mutants survive (listed in `doc/verification.rst`), each traced to
  logic that legal traffic cannot reach or that only changes timing;
- a `make signoff` from a clean checkout takes more than six hours on this
  machine, mostly in detailed routing (`signoff_duration` in
  `signoff/pending`);
- design review R20: an engine that offers a region's first luma block only
  with its first descriptor keeps 256 cycles a region only where the
  descriptor port has room. At 4 lanes the queue was full at 11 of 16 region
  starts of case `workload`, and the chroma rate fell from 513.71 to 522.43
  cycles a region (case `start_together` of run `review`, CI's bench step on
  ea03e15). The integration notes now state it and tell the luma engine
  never to wait on the descriptor port; the case has not run at 8 lanes;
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
| `scripts/` | the project's own checks (floorplan, SLVT and scan targets, spare cells, scan shift, four-state run, luma-order assertion) and the clock insertion delay and skew measurement |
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
| `make handoff` | the hand-off of both revisions in `build/handoff/cclm_sync` and `build/handoff/cclm_sync_respin` (GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC per mode, spare-cell map, manifest; the respin script and its inputs); `make handoff-cclm_sync` or `make handoff-cclm_sync_respin` for one. Each builds its final database first when it is missing or out of date |
| `make model` | the Murphi region-protocol models (outside CI, a few minutes) |
| `make image` | the layout picture (`IMAGE_STAGE` names the database, 3_place by default) |
| `make four-state`, `make scan-shift` | the four-state Icarus run, and the scan shift simulation of the placed netlist |
| `make respin-dry-run RESPIN_DB=...` | the two respin changes at gate level on a base database: spares taken, nets joined, pins moved; fails on a missing net or spare and writes nothing |
| `make respin RESPIN_BASE=...` | the respin on the base's final database in that folder: the dry run's spares and pins reconnected, the touched nets routed again, the flow's final report and GDS in the flow variant `respin`, copied to `build/respin/results`; then `make respin-check` and the respin's spare-cell map (`build/respin/spare_cells.csv`). `RESPIN_SKIP_ROUTE=1` stops before detailed routing |
| `make respin-check RESPIN_RESULT=...` | fails if a cell of the base is missing, added, moved, flipped or of another master in the result, or if a net is unrouted (`RESPIN_ROUTED=0` for a database that is not routed yet) |
| `make respin-bench` | the respin's patches of `eco/` applied to a copy in `build/respin/copy`, and the bench run on it through `signoff/cclm_sync_respin.toml` |
| `make respin-coverage` | the same copy through bench, coverage and mutants of the respin configuration |
| `make respin-synth` | the patched copy synthesized with the base's settings (flow variant `respin_rtl`), for the respin's equivalence check, in `build/respin/synth` |
| `make xor-below-v1` | every GDS layer below V1 of `BASE_GDS` and `RESPIN_GDS` (the base's and the respin's `6_final.gds`) compared flat; fails on any difference, report in `build/respin/xor_below_v1.rpt` |
| `make xor-below-v1-selftest` | bad copies of `XOR_SELFTEST_GDS` (a cell moved one site, an M1 rectangle added, and others) must fail the XOR, unchanged copies must pass |
| `make respin-stages`, `make respin-patches` | copies before and after each respin patch in `build/respin/stages`, and the patches written again from them with `diff -ruN` |

Build results go to `build/`, which a checkout creates empty.
