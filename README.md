# saat_slice

`saat_slice` is the score-at-a-time query evaluator slice of a search accelerator. It takes impact-ordered
postings (four document IDs a beat), accumulates a 15-bit saturating score for each of its 16,384 documents in
eight accumulator SRAMs, tracks the bucket of the k-th best score, keeps a candidate list in two more SRAMs and
sends the candidates, highest bucket first, on its result port when the query ends. A neighbour's result ring
passes through the block on its own clock. The design is SystemVerilog, implemented flat on ASAP7 at 1.067 GHz
with the project's own Yosys and OpenROAD flow.

![Routed layout](doc/layout.png)

The picture is the routed layout of revision B (M2 to M7 of its final GDS, drawn from run r19): the eight
256x128 accumulator macros in four mirrored pairs in the middle band, crossed by the ring on M6 (red), and the
two 64x256 candidate macros in the south band. `doc/spares.png` shows the placed design of the same run with
its 52 spare cell groups marked.

## Status

This commit is revision B of the block, the base for release 2.0. It takes ECO 1's register `STALLS` (0x128)
into the RTL, model and bench, and places spare cells in every standard-cell region, so that a later change can
be made in metal alone. It is implemented again from synthesis on the outline, pins, macros, clocks, modes and
limits of release 1.0.

Run r19 gave **SIGNOFF PASS** (28 checks) in one clean `make signoff THREADS=8`, and `signoff run
signoff/saat_slice.toml --release` on that build, from a clean checkout of commit `4bb0c27` (which differs from
`65ef64f` only in the recorded figures, run files, a paragraph of the specification and the clock report's
split of the spare flops, none of which a stage reads), gave **SIGNOFF PASS** (29 checks, the record check among them): **release
2.0 is made** from run r19, and it takes the place of release 1.1. The project's own checks pass but the layer RC
correlation, which stays listed (`layer_rc` in `signoff/pending`).

Release 1.1, the former signed-off release, stays buildable from its own commit `fbb0acc`
(`git checkout fbb0acc && make signoff`), which gave SIGNOFF PASS on release 1.0 and on ECO 1 in runs r16 and
r17, with its own release run (`runs/r16-release-1.1.rst`).

Every figure below is of revision B and comes from run r19, one `make signoff THREADS=8` from a clean checkout of
commit `65ef64f` with `build/` linked to an empty folder (`runs/r19-release-2.0.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.937 ns at SS, 5% OCV, 28 ps setup uncertainty | setup slack +18.3 ps at SS (`func`, `u_input.op_rptr` to `gen_bank[1].u_bank.read_payload[3]`) | r19 sign-off |
| Ring and APB clocks | 0.833 ns and 10 ns | met, within the setup slack above | r19 sign-off |
| Hold | 8 ps uncertainty, every corner and mode | +4.1 ps at FF (`shift`, `ring_rst_n` to its synchroniser), +6.3 ps at FF in `func`, +18.9 ps at SS | r19 sign-off |
| Instances | about 50,000 (statement of work); at most 100,000 synthesized cells (limits) | 59,186 synthesized; 70,455 placed cells with buffers, taps and spares, fill left out | r19 sign-off |
| Outline | 52% at the RTL freeze, 3:2, die 47,300 to 47,800 um2 | core 262.28 x 174.96 um, die 266.60 x 179.28 um (47,796 um2); 52.63% after placement with the spares, 52.38% without | r19 |
| Spare cells | groups on a grid, every site within about 25 um, about 1% of the cell area | 52 groups, 1,104 cells (140 flops), 115.8 um2 or 1.18% of the placed cell area; every site within 20.8 um of a group | r19 |
| Spare coverage | reported | ECO 1's patch mapped onto the spares: 98 of 442 cells find a spare within 25 um (17 of 33 flops); longest new net 218 um | r19 `make spare-coverage` |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | r19 |
| Throughput | `postings_per_kcycle` at least 4,000 | 4,000 (random IDs 3,326; back-to-back queries 3,906) | r19 sign-off `bench` |
| Bench | every run passes; coverage 90% of lines and branches | 12 runs pass on the RTL, the synthesized and the final netlists; 99.5% of lines, 98.2% of branches | r19 sign-off |
| Mutants | 85% of all, 70% in control logic | 30 of 30, 18 of 20 in control logic; 102 not proved (Open) | r19 sign-off, `tests/proofs/run.sh` |
| Electrical | Liberty and SDC limits, a buffer at every switching port | pass; worst slew 275 ps against 320 ps at SS | r19 sign-off |
| Static IR drop | at most 2.5% per rail | 1.20% on VDD (8.4 mV), 1.46% on VSS (10.2 mV) | r19 sign-off |
| DRC, LVS, routing | no class of error beyond a stock block's, no router marker | 0 judged markers, LVS and routing clean | r19 sign-off |
| Power | reported | 95.4 mW on the bench workload at TT | r19 sign-off |
| Clocks | reported | `clk` registers spread 31.8 ps at SS, the 140 spare flops 48.6 ps (50.4 ps together in sign-off's figure) | r19 layout, `make clock-report` of `4bb0c27` |
| Scan | 12 core chains within 5%, ring and APB chains | 12 chains of 918 to 920 flops, ring and APB chains, spare flops on no chain; shift simulation passes on `9_final.odb` | r19 |
| Four-state simulation | no control output unknown after reset | passes on the RTL and on `9_final.v` | r19 |
| Signed-off WNS against the post-tree estimate | at most 40 ps worse (`doc/margins.rst`) | -4.0 ps after the tree, +18.3 ps signed off | r19 |
| ECO stage | reroutes only the changed nets, no router marker | 4 nets rerouted, 0 markers, every other net's wiring unchanged (`make eco-check`) | r19 |
| Hand-off views | built and held to each other and to the layout | 10 items pass, pin plan among them | r19 `make views` |
| Layer RC, each layer | R and C within 5% of extraction | M2 to M6 within 1%; M2's and M3's route overhead -10.7% and -6.0%; M7 C -17.0% on 772 um (fails) | r19, fit from r11 |
| Layer RC, wire delay | per net median 5%, 95th percentile 15% | median 21.2%, 95th percentile 47.0%; 3,473 nets not compared (fails) | r19, fit from r11 |
| Repeatable build | two clean builds give identical databases | identical files at every stage, detailed route included, in r18's working build and r19's clean build (folders of different path length) | r18, r19, `runs/r19-checksums.txt` |

The design is flat, so timing across a hierarchy of levels does not apply to it. The SDC sets no slew limit on
clock paths beyond sign-off's own, so the project measures no clock slew of its own.

## Spare cells

`flow/spares.tcl` places the spare cells in the placement stage, after global placement and repair and before
legalization, so that scan stitching and the clock tree come after them. Their groups stand on a grid of 9 by 6
points over the core, each moved to the nearest row site outside the macro halos and 5 um clear of every port
pin; two points over the candidate macros get none. A group holds one SDFHx1 flop, one more for every 30 flops
of the register bridge, query control and bank queues within 25 um (eight at most), BUFx4f and BUFx2 buffers,
inverters, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, NAND3 and NOR3 gates, and its own tie-high and tie-low
cells, which drive every input. No output is connected. Names follow the grid (`spare_C_R_TYPE_I`, with the tie
nets `spare_C_R_tie_hi` and `_lo`), so two builds place the same cells in the same places.

Spare gates, ties and tie nets are don't-touch. Spare flops stay free, because a don't-touch flop stops the tree
builder, and their clock pins are sinks of the ungated `clk` tree, so no register pin is unclocked. The scan
stitcher leaves them off the chains, and the scan check judges them on a line of their own (`spare_flops`: clock
on `clk` through buffers only, inputs tied, output unloaded, on no chain). `make spare-check` holds the final
database to the placed list (counts, masters, don't-touch, ties, unloaded outputs, each cell within 10 um of
its group, reach), and `make spare-coverage` maps ECO 1's patch, taken from release 1.1's build
(`tests/cases/spares/eco1_patch.txt`), onto the spares by recipes that are checked against the Liberty
functions. ECO 1's patch of 442 cells lies almost wholly in two 30 um squares beside the register bridge and
would need about 744 spare gates, so only 98 of its cells find a spare within 25 um; a change of that size still
needs an all-layer ECO. The specification (`doc/spec.rst`, Spare cells) and the integration notes give the mix
and the rules for a metal-only change.

## A build that repeats

Every stage reruns only when the content of its inputs changes, and two clean builds of one commit give the
same databases. The causes found and fixed are in `runs/r14-repeatable-build-and-eco1.rst` and
`runs/r15-release-1.1.rst`: an instance sort on memory addresses in placement, `optimize_mirroring` (whose
result followed where the nets lay in memory, and so the length of the run folder's path) replaced by a
mirroring pass of the flow's own in name order, pin access points cleared before a database is written, the
ECO stage on its own extraction, and GDS without dates. `make checksums` lists the SHA-256 of every stage
output.

## Release 1.1 and ECO 1

Release 1.1 added `STALLS` as an all-layer ECO on release 1.0's final database (`runs/r16-release-1.1.rst`).
Revision B takes that change into `rtl/` and `tb/`, and the ECO 1 level has left the main build. Its scripts
stay for the next ECO: `flow/eco_patch.py` (the patch found by simulation), `flow/eco1_apply.tcl` (new cells
placed and stitched with every other cell held), `flow/eco_sites.tcl`, the ECO rounds of `flow/eco.tcl` and
`flow/eco_route.tcl`, `scripts/netlist_cec.py`, `scripts/eco1_frozen.py` and `scripts/eco_sites_probe.tcl`.
Commit `fbb0acc` holds the make targets, patch and sign-off files of ECO 1.

## Closed and open

Closed:

- Revision B: `STALLS` in `rtl/`, the model and the bench, so sign-off's equivalence, coverage and mutants reach
  it; spare cells in every standard-cell region with their own checks, and the scan stitcher and scan check
  passing over the spare flops by name (design review B1 to B3); sign-off passes with the spare flops as `clk`
  tree sinks and the flow's constraint gate as strict as before (B2).
- The bench places every `STALLS` read and clear at its `clk` edge, so a count one edge early or late fails:
  7 of 7 faults planted in copies of the RTL are caught (`make stalls-faults`), among them the event flop
  skipped, which release 1.1's bench missed.
- The block at its 52% outline from the RTL freeze, with the pin plan placed by script, the reset
  synchronisers placed at their ports before global placement, and every stage on the layer values fitted to
  this block (r11 fit).
- Setup and hold, each at its cause: stage margins measured endpoint by endpoint (`doc/margins.rst`, r09 to
  r12), port budgets read on the current parasitics, reset ports out of the port hold margin, one tie cell for
  every tie load (r12's slew miss).
- The ECO stage in the default build, rerouting only the nets it changes; `make eco-check` shows every other
  net's wiring unchanged. The ECO route holds every other net as obstructions and no longer as special
  wiring, because the router keeps new wires at corner spacing only from obstructions: r11's 12-net ECO, which
  had left six corner-spacing faults, and trial reroutes of 187 and 300 nets on r13's layout pass sign-off's
  routing and DRC checks (`runs/eco-route-obstructions.rst`).
- A build that repeats: `optimize_mirroring`, whose result followed the length of the run folder's path,
  replaced by an own mirroring pass in name order (`runs/r15-release-1.1.rst`); r16's two clean builds of
  release 1.1 gave identical files at every stage of both levels (`runs/r16-checksums.txt`), and so did r18 and
  r19 of revision B (`runs/r19-checksums.txt`).
- The thin slew margin on the scan inputs (317 ps against 320 in r14): the buffers behind the `scan_in` pins
  that drive a chain head more than 50 um away are BUFx6f; the worst slew of r15 is 273 ps, elsewhere.
- The ECO route's shorts at new pins: every ECO round places a new or resized cell again where held M1
  wiring lies under it, where a pin's preferred access point lies under held M2 wiring, or where its own M2
  meets held M2 (`flow/eco_sites.tcl`).
- ECO 1's routing fault of r15, at cause: the M2 pin of a new flop (`u_bridge.stalls[8]`/D) stood 9 nm along
  and 18 nm across from a held via landing on the next track, under M2's 20 nm corner spacing; both shapes are
  fixed in the ECO route, and the router checks no pair of fixed shapes. The site check now holds each M2 pin
  of a new or resized cell to that spacing against held M2 (`flow/eco_sites.tcl`); `scripts/eco_sites_probe.tcl`
  flags that flop in r15's ECO 1 layout and no cell of release 1.0's, and r16's ECO 1 passes `routing`.
- ECO 1's cost on held paths: on placement parasitics the first round buffered held nets whose routed slew was
  within limits, and one held path lost 48 ps (r15: +55.2 to +7.5 ps). Held nets are now don't-touch for that
  repair; r16's ECO 1 has the block's own worst setup path, +12.1 ps (`runs/r16-release-1.1.rst`).
- Hand-off views with supply pins as `pg_pin` in the timing models, the specification, interface and
  integration documents, and the reset cases of the statement of work mapped to bench runs (`doc/spec.rst`,
  Verification).

Open:

- None of the mutants that sign-off draws falls in the `STALLS` logic, so only the project's planted faults
  (`make stalls-faults`) measure the bench there.
- Spare coverage of a change the size of ECO 1: 98 of its 442 cells and 17 of its 33 flops find a spare within
  25 um (r19), since the patch lies in two 30 um squares and needs more spare gates than the block holds there.
  The mapping places the patch at its release 1.1 positions and does not time the spares.
- The first metal-only ECO on release 2.0 is not made; the rules for it (clock leaf of the logic's own source,
  a frozen table with an exception for each moved clock sink, design review B4 and B5) are written in the
  integration notes but untested.
- Layer RC correlation (`layer_rc`): per net median and 95th percentile far above 5% and 15% (r19 figures in
  the table), and 3,473 nets that the check could not compare: every load so named (30 of 30 in r15) straddles
  a gcell edge, against 22% of all input pins; the stored global routes of `8_route.odb` and `9_final.odb`
  differ on 5 nets only and `pin_access` ahead of the estimate changed nothing, so neither the ECO stage's
  global route nor missing access points is the cause, and why r14 showed none was not read. The causes are the extraction's coupling capacitance on the far node of each segment, the
  router's pin chaining on nets of more than 10 loads, and the spread of coupling between nets of one layer
  (`doc/layer_rc.rst`).
- The mutant check of `signoff` lists mutants 102 and 109 as survivors, since its own one-minute proof cannot
  decide them. `tests/proofs/run.sh` proves 109 equivalent (`slot_write`). Mutant 102 rests on
  `rebuild_pass`, which covers a pass that starts on empty queues; `rebuild_start`, which shows that every pass
  starts so, passed on Yices but stays undecided on z3 (smtbmc and abc pdr, over three hours), so it is not
  proved (`doc/spec.rst`, Verification). The proofs run outside CI.
- Hold from `ring_rst_n` to its synchroniser has 4.1 ps at FF in `shift` (r19), the block's thinnest hold
  margin; repair at global route upsizes that path for its max delay, and the ECO stage repairs its hold.
- The legalization of an ECO runs `pin_access` on the whole block two or three times a round, about 2.6
  minutes each at 8 threads, and the route of ECO 1's 750 nets took 22 GB in r16, three quarters of a
  whole-block route.
- The worst setup path is new in revision B: `u_input.op_rptr` through the bank queues' room logic to the
  banks' read slot, -70.1 ps at placement and +18.3 ps signed off (r19). Synthesis of the changed posting input
  moved it (release 1.0 had +56.8 ps there at placement); a placement without spares gave the same -70.1 ps.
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
| `bash .ci/run` | the test command: sign-off of the sources, bench, coverage and mutants, the flow through placement, the early sign-off of the placed database and the placed-design check |
| `make place` | platform set-up, synthesis, floorplan, power grid and placement with the spare cells into `build/saat_slice/` |
| `make check` | holds the placed database to the floorplan, outline, pin plan and scan targets; `make check-faults` shows it fail on a grown die and a moved ring pin |
| `make signoff` | builds the block to GDS with its ECO stage and runs `signoff run --record` on `signoff/saat_slice.toml` and the project's own checks (about two hours at `THREADS=8`) |
| `make spare-check`, `make spare-coverage` | hold the spares of the final database to the placed list, and map ECO 1's patch onto them (`build/saat_slice/reports/spare_coverage.txt`) |
| `make stalls-faults` | plants seven one-cycle faults of `STALLS` in copies of the RTL and runs the bench on each; every fault must be caught |
| `make checksums` | the SHA-256 of every stage output, for comparing two builds |
| `make eco` | the ECO stage: repairs the routed database on its extraction into `8_eco.odb`, rerouting only the changed nets; `make eco-check` compares every net's wiring with `8_route.odb` |
| `make views` | writes and checks the hand-off views in `build/saat_slice/views/`: GDS, LEF abstract, netlist, SPEF and a timing model for SS and FF, and the SDC of each mode |
| `make clock-report` | insertion delay and skew of each clock at SS and FF, registers and macro pins apart |
| `make rc-correlation` | checks `flow/layer_rc_fitted.tcl` against the extraction of the final layout (`doc/layer_rc.rst`) |
| `make layer-rc-fit` | fits M2 to M7 on the final layout and rewrites `flow/layer_rc_fitted.tcl` |
| `make stage-costs` | times every stage of a signed-off build endpoint by endpoint against sign-off (`doc/margins.rst`) |
| `make routed-image` | draws the routed layout to `build/saat_slice/reports/9_final.png` |
| `tests/proofs/run.sh` | the formal proofs of the mutants that no test can kill |
| `DB=FILE.odb openroad -no_init -exit scripts/eco_sites_probe.tcl` | judges every cell with M2 of a routed layout as the ECO site check would judge a new cell there, and names those it flags |
| `make spare-check-bad`, `make spare-coverage-faults`, `make scan-faults`, `make eco-check-bad`, `make check-faults`, `make views-faults`, `make clock-report-bad`, `make rc-correlation-bad` | show each own check failing on a broken input |

Each stage saves a database and reruns only when the content of its inputs changes. `build/` may be a link to a
cache folder. Thread counts are pinned (`THREADS`, default 4; `ROUTE_THREADS`, default 8).

Required tools: `signoff` (the sign-off command of this machine, which judges every check of the block and whose
SIGNOFF PASS alone counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, sby,
KLayout with its Python module, Tcl with tcllib, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of revision B (release 1.1's function), one module per file |
| `tb/` | the reference model, the top-level testbench and the SRAM models |
| `constraints/` | SDC by mode (`func`, `shift`), clock and interface |
| `flow/` | the flow, one script per stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tests/` | cases that each project check must fail on, and the proofs |
| `doc/` | specification, interface, integration notes, margins, layer RC, design review |
| `runs/` | the run table and a record of each run that decided something |
