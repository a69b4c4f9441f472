# saat_slice

`saat_slice` is the score-at-a-time query evaluator slice of a search accelerator. It takes impact-ordered
postings (four document IDs a beat), accumulates a 15-bit saturating score for each of its 16,384 documents in
eight accumulator SRAMs, tracks the bucket of the k-th best score, keeps a candidate list in two more SRAMs and
sends the candidates, highest bucket first, on its result port when the query ends. A neighbour's result ring
passes through the block on its own clock. The design is SystemVerilog, implemented flat on ASAP7 at 1.067 GHz
with the project's own Yosys and OpenROAD flow.

![Routed layout](doc/layout.png)

The picture is the routed layout of release 3.0 (M2 to M7 of its final GDS, run r21). The eight 256x128
accumulator macros stand in four mirrored pairs in the middle band, crossed by the ring on M6 (red), and the two
64x256 candidate macros in the south band.

## Status

This commit holds **release 3.0** (revision C), laid out anew from synthesis. It has the function of release
2.1 (`STALLS` stops at 0xFFFF_FFFF and `STATUS` bit 4 reads 1 while it is there) in `rtl/`, mends the admission
of a query that ends by its bound (below), and builds its spare gates from the x1 drives that the don't-use list
allows. Ports, pins, outline, macros, clocks, modes and limits are those of release 2.0.

Run r21 is `make final THREADS=8` of a clean checkout of `94e1bd3`, with `build/` linked to an empty folder, then
`make signoff THREADS=8` in that checkout brought to `c651033`, which changes no file that a stage reads: **SIGNOFF
PASS** (28 checks). `signoff run signoff/saat_slice.toml --release` on that build, from a clean checkout of
`3d906e9` (which adds the recorded figures, the pending row and documents), gave **SIGNOFF PASS** (29 checks, the
record among them): **release 3.0 is made**. A second build, one clean `make signoff THREADS=8` of `c651033` in a
folder of its own (r21b), gave the same files at every stage (`runs/r21-checksums.txt`) and the same result:
SIGNOFF PASS with the same recorded figures, every own check passing but the layer RC correlation, and the stage
margin passing. Every figure below comes from run r21 (`runs/r21-release-3.0.rst`); the column of release 2.1 gives
run r20's figures for comparison.

Since release 3.0 only the bench, its fault cases and documents have changed: the resets run also resets the core
during a drain (below). Run r22, one clean `make signoff THREADS=8` of `dccb44a` on a machine with no earlier
build, with the checkout brought to `8de5d70` before its sign-off step, rebuilt the same 15 stage files as r21
(`runs/r21-checksums.txt`) and gave **SIGNOFF PASS** (28 checks) with r21's figures, the new bench passing on the
RTL, `1_synth.v` and `9_final.v`, every own check passing but the layer RC correlation, and the stage margin
passing (`runs/r22-drain-resets.rst`). CI passed 8 of 8 steps on `8de5d70`.

**The block is not signed off under the statement of work.** Sign-off gives SIGNOFF PASS, but the statement of
work signs a design off only when the project's own checks pass as well, and the layer RC correlation misses its
limits (`layer_rc` in `signoff/pending`, `doc/layer_rc.rst`). Every other own check passes.

| Target | Specification | Release 3.0 (r21) | Release 2.1 (r20), before |
|---|---|---|---|
| Core clock, setup | 0.937 ns at SS, 5% OCV, 28 ps setup uncertainty | +18.7 ps at SS in `func` (`u_input.op_rptr` to `gen_bank[1].u_bank.read_payload[0]`); +208.2 ps at FF; `shift` +1,579.0 ps at SS, +1,755.8 ps at FF | +18.3 ps at SS in `func` (the same path, to `read_payload[3]`); the other modes and corners were not recorded |
| Hold | 8 ps uncertainty, every corner and mode | +7.6 ps at FF and +20.0 ps at SS in `func`; +3.7 ps at FF (`ring_rst_n` to its synchroniser) and +19.8 ps at SS in `shift` | +6.3 ps at FF in `func`, +4.1 ps at FF in `shift` (the same path) |
| Results after a bound end | every document at or above `final_t` sent with its final score, or `overflow` | the endings run's two new streams (48 and 96 starts) pass; the first fails on the old admission | the first stream loses four documents of bucket `final_t` in every other start phase |
| Spares | one don't-use list, applied alike | 52 groups, 1,116 cells of allowed masters (x1 gates, 144 flops), 145.8 um2, 1.51% of the cell area | 1,104 cells, 576 of them sub-unit drives that the list bars |
| Routing-stage margin | signed-off WNS within the margin of the post-tree WNS | signed-off WNS +18.7 ps against +0.1 ps after the tree (18.6 ps better); per-endpoint loss from the tree to sign-off 25.2 ps at the 95th percentile, 36.6 ps at worst over the 200 worst endpoints; both within 40 ps (`make stage-margin`) | WNS part only (the per-endpoint part did not run) |
| Instances | about 50,000 (statement of work); at most 100,000 synthesized cells (limits) | 59,052 synthesized; 69,669 placed | 59,186 (release 2.0), 59,420 (patched RTL); 70,455 placed |
| Outline | die 47,300 to 47,800 um2 | 266.60 x 179.28 um (47,796 um2), utilization 52.27% after placement | the same |
| Throughput | `postings_per_kcycle` at least 4,000 | 4,000 (random IDs 3,326; back-to-back queries 3,906) | the same |
| Bench | every run passes; coverage 90% of lines and branches | 12 runs pass on the RTL, `1_synth.v` and `9_final.v`, also with the drain reset step (r22); 99.3% of lines, 98.0% of branches | 12 runs; 99.3%, 98.0% |
| Saturation | load near the top, every case of the change | own testbench passes on the RTL, `1_synth.v` and `9_final.v`; 7 of 7 planted faults caught; proof (z3) | the same on the ECO level |
| Mutants | 85% of all, 70% in control logic | 30 of 30, 18 of 20 in control logic (survivors 102 and 109) | the same |
| Equivalence | final netlist equal to the synthesized one | pass | pass |
| Electrical | Liberty and SDC limits | pass; worst slew 299 ps against 320 ps | pass; 275 ps |
| Static IR drop | at most 2.5% per rail | 1.40% on VDD, 1.35% on VSS | 1.20%, 1.46% |
| DRC, LVS, routing | no class of error beyond a stock block's, no router marker | clean; 0 router markers | clean |
| Power | reported | 95.4 mW on the bench workload at TT | 95.4 mW |
| Scan | 12 core chains within 5%, ring and APB chains | 918 to 920 flops a chain, 532 and 51; spare flops on no chain; shift simulation passes | the same lengths; the ECO's flag flop on no chain |
| Four-state simulation | no control output unknown after reset | passes on the RTL and `9_final.v` | the same |
| Layer RC, each layer | R and C within 5% of extraction | M3, M5 and M6 pass; M2's estimate 18.2% above the routed resistance and M4's 5.8% below it, M7 C 9.8% low on 961 um (fails) | M2 to M6 within 1%; M7 C 17.0% low (fails) |
| Layer RC, wire delay | per net median 5%, 95th percentile 15% | median 21.3%, 95th percentile 44.6% over all 6,815 routed signal nets over 20 um, none left out (fails) | median 21.5%, 95th percentile 45.3% (fails) |
| Repeatable build | two clean builds give identical files | identical at every stage, 15 files from synthesis to GDS (`runs/r21-checksums.txt`) | identical at every stage |

The design is flat, so timing across a hierarchy of levels does not apply to it. The SDC sets no slew limit on
clock paths beyond sign-off's own, so the project measures no clock slew of its own.

## The bound end

A termination check decides from `t_pair`, the value of t two registers behind the histogram's compare, and
latches it as the query's final t. The candidate writer admits every update against a `t_adm` registered from
`t_live`, which equals `t_pair` in every cycle before a latch, and against the latched value from then on
(`rtl/threshold_unit.sv`). The updates classified in the cycle of a decision are so judged against the t that it
latches, also when a posting behind the header has just raised t. The bench's endings run sends such a stream
at 16 start phases with 0, 1 or 2 empty beats before the last updates, and checks every document at or above
`final_t` for its final score.

## Spare cells

`flow/spares.tcl` places the spare cells in the placement stage, after global placement and repair and before
legalization, so that scan stitching and the clock tree come after them. Their groups stand on a grid of 9 by 6
points over the core, each moved to the nearest row site outside the macro halos and 5 um clear of every port
pin; two points over the candidate macros get none. A group holds one SDFHx1 flop, one more for every 30 flops
of the register bridge, query control and bank queues within 25 um (eight at most), BUFx4f and BUFx2 buffers,
inverters, and NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, NAND3x1 and NOR3x1 gates, with its own
tie-high and tie-low cells, which drive every input. The gates are x1 drives because the don't-use list bars the sub-unit
drives for every cell of the block, spares included. No output is connected. Names follow the grid
(`spare_C_R_TYPE_I`, with the tie nets `spare_C_R_tie_hi` and `_lo`), so two builds place the same cells in the
same places.

Spare gates, ties and tie nets are don't-touch. Spare flops stay free, because a don't-touch flop stops the tree
builder, and their clock pins are sinks of the ungated `clk` tree. The scan stitcher leaves them off the
chains, and the scan check judges them on a line of their own. `make spare-check` holds the final database to
the placed list, and `make spare-coverage` maps ECO 1's patch, taken from release 1.1's build
(`tests/cases/spares/eco1_patch.txt`), onto the spares by recipes that are checked against the Liberty
functions: only 97 of ECO 1's 442 cells (17 of its 33 flops) find a spare within 25 um (r21), so a change of
that size still needs an all-layer ECO. The specification (`doc/spec.rst`, Spare cells) and the integration
notes give the mix and the rules for a metal-only change.

## Stage margins

The routing-stage margin of the statement of work is the clock tree's setup margin, 40 ps (`doc/margins.rst`),
because the statement of work compares the signed-off WNS with the estimate after the clock tree, and that
stage's margin is the one kept for routing, the ECO round and extraction. `make stage-margin`, which `make
signoff` runs, checks the signed-off WNS against the post-tree WNS and the 95th percentile of the per-endpoint
loss from the clock tree to sign-off, both against 40 ps.

## A build that repeats

Every stage reruns only when the content of its inputs changes, and two clean builds of one commit give the
same databases. The causes found and fixed are in `runs/r14-repeatable-build-and-eco1.rst` and
`runs/r15-release-1.1.rst`: an instance sort on memory addresses in placement, `optimize_mirroring` (whose
result followed where the nets lay in memory, and so the length of the run folder's path) replaced by a
mirroring pass of the flow's own in name order, pin access points cleared before a database is written, the
ECO stage on its own extraction, and GDS without dates. `make checksums` lists the SHA-256 of every stage
output.

## Earlier releases

| Release | What it is | Made from | Builds at |
|---|---|---|---|
| 2.1 | release 2.0 with ECO 2, `STALLS` saturation made in metal alone with 36 spares | run r20, `make signoff` of `8b26109`, release run from `148323f` (`runs/r20-release-2.1.rst`) | `148323f` |
| 2.0 | revision B: `STALLS` in the RTL and spare cells | run r19, `make signoff` of `65ef64f`, release run from `4bb0c27` (`runs/r19-release-2.0.rst`) | `65ef64f`, and `148323f` |
| 1.1 | `STALLS` added as an all-layer ECO on release 1.0 | run r16 (`runs/r16-release-1.1.rst`) | `fbb0acc` |

The scripts and patches of ECO 2 stay in the tree, outside the build and CI, and run at commit `148323f`:
`eco/eco2.patch` (the change to the RTL, model and bench, now applied to `rtl/` and `tb/`),
`eco/eco2_patch.txt` (the hand patch on release 2.0's netlist), `flow/eco2_patch.tcl`,
`scripts/eco2_recipes.py`, `scripts/eco2_timing.tcl`, `scripts/check_clock_sinks.tcl`,
`scripts/spares_left.py`, `signoff/saat_slice_eco2.toml` and the cases in `tests/cases/eco2/` and
`tests/cases/spares/`. Those of ECO 1 stay as well: `flow/eco_sites.tcl`, the ECO rounds of `flow/eco.tcl` and
`flow/eco_route.tcl`, `flow/eco_patch.py`, `flow/eco1_apply.tcl`, `scripts/netlist_cec.py`,
`scripts/eco1_frozen.py` and `scripts/eco_sites_probe.tcl`; the ECO stage of the main flow uses the first three
of those. `signoff/saat_slice_eco3.limits.toml` holds the locked limits of a third metal-only change; no such
change is made.

## Closed and open

Closed after release 3.0, in the bench alone (the design and its layout are release 3.0's):

- A core reset during a drain: `test=resets` resets the core in each of the first 32 cycles of a drain and then
  checks a whole query. A flag of the drain's read pipeline (`read_q`, `land_q`, `held_q` in
  `rtl/result_drain.sv`) that lost its reset would let an entry of the candidate word read before the reset
  reach the result port in the next query; each of the three lost resets fails the three `test=resets` runs,
  and `make drain-faults` (in CI) plants them and fails if any passes.

Closed in release 3.0:

- The bound end: admission against the t that the decision latches, in every cycle before the latch, with the
  bench's new streams over 16 start phases and three spacings; the first fails on the old RTL and both pass on
  the mended one, with every other run of the bench.
- Spare gates from the x1 drives that the one don't-use list allows; the list's line on scan flops names the
  spare script beside the scan swap.
- The routing-stage margin: one figure, the clock tree's setup margin (40 ps), in the document and the check,
  and the per-endpoint part runs in `make signoff`.
- `STALLS` saturation in `rtl/`, so sign-off's equivalence, bench, coverage and mutants reach it; the saturation
  testbench, its seven planted faults and the proof run on the main design (`make saturation`,
  `make saturation-faults`, `make saturation-proof`).

Closed before and still holding: the ECO stage that reroutes only the nets it changes (`make eco-check`), the
ECO route with held nets as obstructions (`runs/eco-route-obstructions.rst`), the stage margins measured endpoint
by endpoint (`doc/margins.rst`), the layer RC check over every routed net (`doc/layer_rc.rst`), the build that
repeats, the scan inputs' buffers, the hand-off views with `pg_pin` supplies, and the reset cases of the
statement of work mapped to bench runs (`doc/spec.rst`, Verification).

Open:

- Layer RC correlation (`layer_rc`): per-net median 21.3% and 95th percentile 44.6% over all 6,815 nets of r21's
  final database, against 5% and 15%, and M2, M4 and M7 miss their layer limits. The causes are the extraction's
  coupling capacitance on the far node of each segment, the router's pin chaining on nets of more than 10 loads,
  and the spread of coupling between nets of one layer (`doc/layer_rc.rst`). The fit (`make layer-rc-fit`) has
  the same hazard of dropped pins on a database from r15 on and was not run again; the present values were fitted
  on r11.
- The bench's second new stream, a bound below the true gain, passes on the old admission as well, so it does
  not reproduce the loss reported for that case; the first stream is the one that shows the fault.
- The saturation testbench reaches inside the design, so it runs as a project check and not in sign-off's bench
  runs; the 12 runs of `design.json` never reach the top of the count. No netlist stores a counter bit inverted,
  so the testbench's handling of that case is untested. Its netlist runs are zero-delay runs without SDF.
- Under the saturation testbench's wrapper, bench run `test=resets` with seed 3 and Verilator's random reset
  values fails at time 0 on the crossbar's assertion that no uncontended posting waits too long; the same run
  passes in the bench of `design.json`. The saturation checks do not judge that run, and its cause was not
  found.
- Planted fault `clear_late` is caught by one bench run only (`test=apb`).
- The lost reset of `land_q` is caught by a thin margin: `land_q` is high for one cycle as each word lands, and
  in `test=resets` seed 1 one of the 32 drain resets falls in such a cycle (counted on a copy of the RTL with a
  print added; seeds 2 and 3 were not counted).
- None of the mutants that sign-off draws falls in the `STALLS` logic, so only the planted faults
  (`make stalls-faults`, `make saturation-faults`) measure the bench there.
- Spare coverage of a change the size of ECO 1 stays low (above).
- The mutant check of `signoff` lists mutants 102 and 109 as survivors, since its own one-minute proof cannot
  decide them. `tests/proofs/run.sh` proves 109 equivalent (`slot_write`). Mutant 102 rests on
  `rebuild_pass`; `rebuild_start` passed on Yices but stays undecided on z3, so it is not proved
  (`doc/spec.rst`, Verification). `slot_write` and `rebuild_pass` pass on release 3.0's RTL; `rebuild_start` was
  not run again.
- Hold from `ring_rst_n` to its synchroniser has 3.7 ps at FF in `shift`, the block's thinnest hold margin.
- Scan capture is neither timed nor simulated; the timing models cover the functional mode only
  (`doc/integration.rst`).
- `signoff/saat_slice.toml` names the databases under `build/`, so a build in another folder is judged only
  through the `build` link.
- The limits give `cells = 100000`, which is a ceiling on synthesized cells; the planned size is 59,250 cells
  from the first synthesis at eight banks, against the statement of work's estimate of about 50,000
  instances (`doc/spec.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of the sources, bench, coverage and mutants, the saturation proof, testbench (RTL) and planted faults, the planted drain reset faults, the flow through placement, the early sign-off of the placed database and the placed-design check |
| `make place` | platform set-up, synthesis, floorplan, power grid and placement with the spare cells into `build/saat_slice/` |
| `make check` | holds the placed database to the floorplan, outline, pin plan and scan targets; `make check-faults` shows it fail on a grown die and a moved ring pin |
| `make signoff` | builds release 3.0 to GDS with its ECO stage, runs `signoff run --record` on `signoff/saat_slice.toml`, the project's own checks and the stage margin (150 minutes at `THREADS=8` for r21b, with the release run and CI beside it) |
| `make saturation`, `make saturation-faults`, `make saturation-proof` | the saturation testbench on the RTL, `1_synth.v` and `9_final.v`, the seven planted faults, and the proof |
| `make spare-check`, `make spare-coverage` | hold the spares of the final database to the placed list, and map ECO 1's patch onto them (`build/saat_slice/reports/spare_coverage.txt`) |
| `make stalls-faults` | plants seven one-cycle faults of `STALLS` in copies of the RTL and runs the bench on each; every fault must be caught |
| `make drain-faults` | plants the lost resets of the drain's three read-pipeline flags (`tests/cases/drain`) in copies of the RTL and runs the bench on each; every fault must be caught |
| `make stage-margin` | the stage costs of a signed-off build (`make stage-costs`), then the routing-stage margin check with its per-endpoint part (`doc/margins.rst`) |
| `make checksums` | the SHA-256 of every stage output, for comparing two builds |
| `make eco` | the ECO stage: repairs the routed database on its extraction into `8_eco.odb`, rerouting only the changed nets; `make eco-check` compares every net's wiring with `8_route.odb` |
| `make views` | writes and checks the hand-off views in `build/saat_slice/views/`: GDS, LEF abstract, netlist, SPEF and a timing model for SS and FF, and the SDC of each mode |
| `make clock-report` | insertion delay and skew of each clock at SS and FF, registers and macro pins apart |
| `make rc-correlation` | checks `flow/layer_rc_fitted.tcl` against the extraction of the final layout (`doc/layer_rc.rst`) |
| `make layer-rc-fit` | fits M2 to M7 on the final layout and rewrites `flow/layer_rc_fitted.tcl` |
| `make routed-image` | draws the routed layout to `build/saat_slice/reports/9_final.png` |
| `tests/proofs/run.sh` | the formal proofs of the mutants that no test can kill, and the saturation proof |
| `DB=FILE.odb openroad -no_init -exit scripts/eco_sites_probe.tcl` | judges every cell with M2 of a routed layout as the ECO site check would judge a new cell there, and names those it flags |
| `make rc-correlation-cut-route`, `make spare-check-bad`, `make spare-coverage-faults`, `make scan-faults`, `make eco-check-bad`, `make check-faults`, `make views-faults`, `make clock-report-bad`, `make rc-correlation-bad`, `make stage-margin-cases` | show each own check failing on a broken input |

Each stage saves a database and reruns only when the content of its inputs changes. `build/` may be a link to a
cache folder. Thread counts are pinned (`THREADS`, default 4; `ROUTE_THREADS`, default 8).

Required tools: `signoff` (the sign-off command of this machine, which judges every check of the block), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, sby, KLayout with its Python module, Tcl with tcllib,
`jq`, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. The design is
signed off when `make signoff` gives SIGNOFF PASS and every own check passes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 3.0, one module per file |
| `eco/` | ECO 2 of release 2.1: the patch to the RTL, model and bench, and the hand patch on release 2.0's netlist (run at `148323f`) |
| `tb/` | the reference model, the top-level testbench and the SRAM models |
| `constraints/` | SDC by mode (`func`, `shift`), clock and interface |
| `flow/` | the flow, one script per stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `tests/` | cases that each project check must fail on, the proofs and the saturation testbench |
| `doc/` | specification, interface, integration notes, margins, layer RC, design review |
| `runs/` | the run table and a record of each run that decided something |
