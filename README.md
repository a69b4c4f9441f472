# saat_slice

`saat_slice` is the score-at-a-time query evaluator slice of a search accelerator. It takes impact-ordered
postings (four document IDs a beat), accumulates a 15-bit saturating score for each of its 16,384 documents in
eight accumulator SRAMs, tracks the bucket of the k-th best score, keeps a candidate list in two more SRAMs and
sends the candidates, highest bucket first, on its result port when the query ends. A neighbour's result ring
passes through the block on its own clock. The design is SystemVerilog, implemented flat on ASAP7 at 1.067 GHz
with the project's own Yosys and OpenROAD flow.

![Routed layout](doc/layout.png)

The picture is the routed layout of release 2.0, the base of release 2.1 (M2 to M7 of its final GDS, drawn from
run r19, which r20 reproduces byte for byte; ECO 2 changes the wiring of 80 of its nets). The eight 256x128
accumulator macros stand in four mirrored pairs in the middle band, crossed by the ring on M6 (red), and the two
64x256 candidate macros in the south band.

## Status

This commit holds **release 2.1**: release 2.0 with ECO 2, a change of function made in metal alone on release
2.0's final database. In release 2.1 `STALLS` (0x128) stops at 0xFFFF_FFFF instead of wrapping, and `STATUS`
bit 4 reads 1 while it is there; a write of 1 to `CONTROL` bit 0 or a core reset clears both
(`doc/interface.rst`). The main build still makes release 2.0 from `rtl/`; the level `saat_slice_eco2` applies
`eco/eco2.patch` to a copy of the RTL, model and bench, and joins 36 spare cells of release 2.0 by the hand patch
`eco/eco2_patch.txt`, with no cell added, removed, moved or resized.

Run r20 is one clean `make signoff THREADS=8` of commit `8b26109`, with `build/` linked to an empty folder: it
gave **SIGNOFF PASS** on `saat_slice` (release 2.0) and on `saat_slice_eco2` (ECO 2). `signoff run
signoff/saat_slice_eco2.toml --release` on that build, from a clean checkout of `148323f` (which changes own
checks, documents and the recorded figures, and in the ECO level's make rules copies release 2.0's chain lists and
renames the route stamp; no stage's inputs change), gave **SIGNOFF PASS** (30 checks, the record among them):
**release 2.1 is made**. A second clean build of `8b26109` gave the same files at every stage of both levels
(`runs/r20-checksums.txt`) and signed off its block; the machine's disk filled while its ECO level was signing
off, so that sign-off and the level's own checks were run again on the same files once space was freed (SIGNOFF
PASS, 29 checks, the same figures). The project's own checks pass but the layer RC correlation, which stays listed
(`layer_rc` in `signoff/pending`); the scan simulation of ECO 2's final database failed in r20 because the level
lacked the chain list, and passes on the same database since `315936e` gives it that list
(`runs/r20-release-2.1.rst`).

Every figure below comes from run r20 (`runs/r20-release-2.1.rst`). The block's figures equal those of run r19,
from which release 2.0 was made (same files at every stage).

| Target | Specification | Release 2.0 (`saat_slice`) | Release 2.1 (`saat_slice_eco2`) |
|---|---|---|---|
| Core clock | 0.937 ns at SS, 5% OCV, 28 ps setup uncertainty | setup slack +18.3 ps at SS (`func`, `u_input.op_rptr` to `gen_bank[1].u_bank.read_payload[3]`) | +18.3 ps, the same path |
| ECO 2's endpoints at SS | met | `STALLS` +66.5 ps, read data bit 4 +409.6 ps | `STALLS` +151.6 ps, bit 4 +352.5 ps, `stalls_full` +267.2 ps (`make eco2-timing`) |
| Hold | 8 ps uncertainty, every corner and mode | +4.1 ps at FF (`shift`, `ring_rst_n` to its synchroniser), +6.3 ps at FF in `func` | +4.1 ps and +6.3 ps, the same paths; ECO 2's endpoints +36.4 ps or more at FF |
| Change | metal only: cells added, removed, resized and moved 0 | - | 0, 0, 0 and 0; 80 nets rerouted, 0 router markers; every other net's wiring unchanged (`make eco2-wires`) |
| Spares | the patch names what it uses; what is left is reported | 52 groups, 1,104 cells (140 flops), 1.18% of the cell area | 36 used (35 gates, 1 flop) from four groups beside the register bridge; 1,068 left; longest new net 34.7 um |
| Instances | about 50,000 (statement of work); at most 100,000 synthesized cells (limits) | 59,186 synthesized; 70,455 placed | 59,420 synthesized from the patched RTL; 70,455 placed |
| Outline | die 47,300 to 47,800 um2 | 266.60 x 179.28 um (47,796 um2) | the same |
| Throughput | `postings_per_kcycle` at least 4,000 | 4,000 (random IDs 3,326; back-to-back queries 3,906) | 4,000 |
| Bench | every run passes; coverage 90% of lines and branches | 12 runs pass on the RTL, the synthesized and the final netlists; 99.5% of lines, 98.2% of branches | 12 runs pass on the patched RTL and both netlists; 99.3% of lines, 98.0% of branches (the flag's set branch is reached only by the saturation testbench) |
| Saturation | load near the top, every case of the change | - | own testbench passes on the RTL, `1_synth.v` and `9_final.v`; 6 of 6 planted faults caught; proof that the count never wraps or falls but by a clear or reset (z3) |
| Mutants | 85% of all, 70% in control logic | 30 of 30, 18 of 20 in control logic | 30 of 30, 18 of 20 in control logic; 102 and 109 as before |
| Equivalence | final netlist equal to the synthesized one | pass | pass: the hand patch against the patched RTL's synthesis |
| Electrical | Liberty and SDC limits | pass; worst slew 275 ps against 320 ps | pass |
| Static IR drop | at most 2.5% per rail | 1.20% on VDD, 1.46% on VSS | 1.20% and 1.46% |
| DRC, LVS, routing | no class of error beyond a stock block's, no router marker | clean | clean |
| Power | reported | 95.4 mW on the bench workload at TT | 95.4 mW |
| Scan | 12 core chains within 5%, ring and APB chains | 918 to 920 flops a chain, spare flops on no chain; shift simulation passes | the same chains; the flag flop on no chain, its fault sites and 16 cells seen only through it listed as not scan-tested |
| Four-state simulation | no control output unknown after reset | passes on the RTL and `9_final.v` | passes on the patched RTL and `9_final.v` |
| Layer RC, each layer | R and C within 5% of extraction | M2 to M6 within 1% in wire R and C; M2's estimate 7.1% above the routed resistance and M7's 5.3% below it; M7 C 17.0% low on 772 um (fails) | not fitted again |
| Layer RC, wire delay | per net median 5%, 95th percentile 15% | median 21.5%, 95th percentile 45.3% over all 6,854 routed signal nets over 20 um, none left out (fails) | median 21.5%, 95th percentile 45.5% over all 6,897 nets (fails) |
| Repeatable build | two clean builds give identical files | identical at every stage | identical at every stage (`runs/r20-checksums.txt`) |

The layer RC figures of release 2.0 are of r19's final database, which r20 reproduces byte for byte.

The design is flat, so timing across a hierarchy of levels does not apply to it. The SDC sets no slew limit on
clock paths beyond sign-off's own, so the project measures no clock slew of its own.

## ECO 2

The patch is written by hand on release 2.0's final netlist, because synthesizing the new RTL again maps the
whole counter into cell types that the spares do not hold (design review E1). It keeps the incrementer. The
functional loads of the `stall_event` flop move to `stall_event` AND NOT `stalls_full` (an inverter and a NAND2);
its scan output stays. A compare of the count with 0xFFFF_FFFE, built as a tree of 26 two- and three-input
spares from the flops' inverted outputs and one base net that already carries an AND of bits 14 and 15, feeds
the spare flop that holds `stalls_full` through an AOI21 on the existing clear-or-reset net. The flag joins read
data bit 4 behind the existing `STATUS` decode (NOR3, NOR2 and an inverter ahead of the bit's register). The two
spare gates of the increment fall ahead of a ripple carry that had 66.5 ps of slack at SS, so two more spares
take the carry into bit 25 past the ripple from the carry into bit 12, and the gate that made it stays placed
with its output cut. A buffer drives the flag to its far loads, so the flag flop drives only that buffer and the
increment gate.

The patch stage (`make eco2-patch`) checks each spare's function against its Liberty function with its unjoined
inputs at their tie values, joins the spares (only the ties of joined pins are cut), writes the used list
(`reports/eco2_spares_used.txt`) and the report of each spare, the net it drives and the longest new net, times
the patch on placement parasitics at SS and FF, and proves the patched netlist equal to the patched RTL's
synthesis, cut at the registers. The route stage reroutes the 79 touched nets with every other net held as
obstructions and the fill in place. `make eco2-patch-bad` shows the recipe and equivalence checks failing on a
wrong pin and a wrong bit. The ECO level's spare, scan and clock-sink checks read the used list
(`make eco2-spare-check`, `eco2-scan-check`, `eco2-clock-sinks`, each with a `-bad` case), and
`make eco2-spare-coverage` gives what is left by group: the two register groups beside the bridge keep only
flops, buffers and inverters.

The bench of `design.json` cannot reach inside the design, so the saturation is tested by a testbench of its own
(`tests/eco2/`), which loads the counter near its top by a deposit in RTL and by a one-edge force of each counter
flop's D pin in the netlists (`make eco2-saturation`, `make eco2-faults`).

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

## Release 2.0

Release 2.0 is revision B of the block: ECO 1's `STALLS` taken into the RTL, and spare cells placed in every
standard-cell region. It was made from run r19, one clean `make signoff THREADS=8` of commit `65ef64f`, with its
release run from commit `4bb0c27` (`runs/r19-release-2.0.rst`), and it is the base of release 2.1. The main
build of this commit still makes it, with the same files at every stage, so `make signoff` signs off both.

## Release 1.1 and ECO 1

Release 1.1 added `STALLS` as an all-layer ECO on release 1.0's final database (`runs/r16-release-1.1.rst`), and
stays buildable from commit `fbb0acc`. Revision B took that change into `rtl/` and `tb/`. The scripts of that
ECO stay: `flow/eco_patch.py` (the patch found by simulation), `flow/eco1_apply.tcl` (new cells placed and
stitched with every other cell held), `flow/eco_sites.tcl`, the ECO rounds of `flow/eco.tcl` and
`flow/eco_route.tcl`, `scripts/netlist_cec.py`, `scripts/eco1_frozen.py` and `scripts/eco_sites_probe.tcl`.

## Closed and open

Closed:

- ECO 2, the first change made in metal alone: the hand patch on release 2.0's final netlist, 36 spares and no
  other cell, equivalent to the patched RTL's synthesis, signed off with cells added, removed, resized and
  moved at 0 and the frozen check (ports, pins, pin order, outline, placement, clock tree and base layers)
  passing with no exception (design review E1 to E5). The flag flop and all 215 bridge registers reach `clk`
  through buffers alone (`make eco2-clock-sinks`), so no clock sink moved.
- The saturation tested where the bench of `design.json` cannot reach: own testbench with a netlist load of the
  counter, 6 of 6 planted faults caught, and a k-induction proof on z3 that the count never wraps or falls but
  by a clear or a reset, whose controls (release 2.0's bridge, the flag a count late, bit 4 left low) fail.
- The layer RC check compares every routed net over 20 um: the 3,473 nets it left out since r15 lost a pin
  because the ECO stage clears the pin access points (since r15), so the estimate put a pin across a gcell edge
  into a gcell that its route misses; the check now runs `pin_access` before it loads the routes, as the
  global-route stage does, and a net it cannot compare fails by name (`doc/layer_rc.rst`,
  `make rc-correlation-cut-route`).
- The SS and FF SPEF are one extraction (the kit has one RC rule set), so hold at FF is timed with the RC of
  setup at SS; `doc/integration.rst` says so.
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

- Layer RC correlation (`layer_rc`): per-net median 21.5% and 95th percentile 45.3% over all 6,854 nets of r19's
  final database, against 5% and 15%. The causes are the extraction's coupling capacitance on the far node of
  each segment, the router's pin chaining on nets of more than 10 loads, and the spread of coupling between nets
  of one layer (`doc/layer_rc.rst`). The fit (`make layer-rc-fit`) has the same hazard of dropped pins on a
  database from r15 on and was not run again; the present values were fitted on r11.
- The compare of ECO 2 is not scan-tested: the flag flop is on no chain, so its pins and the 16 spares seen only
  through it are listed as not scan-tested (`reports/scan_check.txt` of the ECO level).
- After ECO 2 the two register groups beside the bridge hold only flops, buffers and inverters, so a next change
  there must take its gates from groups 30 um or more away (`make eco2-spare-coverage`).
- The saturation testbench reaches inside the design, so it runs as a project check and not in sign-off's bench
  runs; the 12 runs of `design.json` never reach the top of the count, and sign-off's coverage and mutants see
  the flag's set branch only through them. No netlist stores a counter bit inverted, so the testbench's handling
  of that case is untested.
- None of the mutants that sign-off draws falls in the `STALLS` logic, so only the project's planted faults
  (`make stalls-faults`, `make eco2-faults`) measure the bench there.
- Spare coverage of a change the size of ECO 1: 98 of its 442 cells and 17 of its 33 flops find a spare within
  25 um (r19).
- The mutant check of `signoff` lists mutants 102 and 109 as survivors, since its own one-minute proof cannot
  decide them. `tests/proofs/run.sh` proves 109 equivalent (`slot_write`). Mutant 102 rests on
  `rebuild_pass`; `rebuild_start` passed on Yices but stays undecided on z3, so it is not proved
  (`doc/spec.rst`, Verification). The proofs run outside CI, but for the saturation proof.
- Hold from `ring_rst_n` to its synchroniser has 4.1 ps at FF in `shift`, the block's thinnest hold margin.
- The worst setup path of revision B: `u_input.op_rptr` through the bank queues' room logic to the banks' read
  slot, -70.1 ps at placement and +18.3 ps signed off.
- Scan capture is neither timed nor simulated; the timing models cover the functional mode only
  (`doc/integration.rst`).
- `signoff/saat_slice.toml` and `signoff/saat_slice_eco2.toml` name the databases under `build/`, so a build in
  another folder is judged only through the `build` link.
- The limits give `cells = 100000`, which is a ceiling on synthesized cells; the planned size is 59,250 cells
  from the first synthesis at eight banks, against the statement of work's estimate of about 50,000
  instances (`doc/spec.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of the sources, bench, coverage and mutants at both levels, ECO 2's proof, saturation testbench (RTL) and planted faults, the flow through placement, the early sign-off of the placed database and the placed-design check; the ECO level's early sign-off needs release 2.0's final database, which CI does not build |
| `make place` | platform set-up, synthesis, floorplan, power grid and placement with the spare cells into `build/saat_slice/` |
| `make check` | holds the placed database to the floorplan, outline, pin plan and scan targets; `make check-faults` shows it fail on a grown die and a moved ring pin |
| `make signoff` | builds release 2.0 to GDS with its ECO stage, patches and routes ECO 2 on it, and runs `signoff run --record` on `signoff/saat_slice.toml` and `signoff/saat_slice_eco2.toml` and the project's own checks of both levels (135 minutes at `THREADS=8` in r20, with a second build beside it) |
| `make eco2-patch`, `make eco2` | ECO 2's patch on release 2.0's final database (`build/saat_slice_eco2/eco2_patched.odb`) and its route (`8_eco2.odb`); `make eco2-final` writes its final views |
| `make eco2-saturation`, `make eco2-faults`, `make eco2-proof` | the saturation testbench on the RTL and both netlists, the six planted faults, and the proof |
| `make eco2-spare-check`, `make eco2-scan-check`, `make eco2-clock-sinks`, `make eco2-spare-coverage`, `make eco2-wires`, `make eco2-timing` | ECO 2's own checks and reports on its final database |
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
| `tests/proofs/run.sh` | the formal proofs of the mutants that no test can kill, and ECO 2's saturation proof |
| `DB=FILE.odb openroad -no_init -exit scripts/eco_sites_probe.tcl` | judges every cell with M2 of a routed layout as the ECO site check would judge a new cell there, and names those it flags |
| `make eco2-patch-bad`, `make eco2-spare-check-bad`, `make eco2-scan-check-bad`, `make eco2-clock-sinks-bad`, `make eco2-spare-coverage-bad`, `make rc-correlation-cut-route`, `make spare-check-bad`, `make spare-coverage-faults`, `make scan-faults`, `make eco-check-bad`, `make check-faults`, `make views-faults`, `make clock-report-bad`, `make rc-correlation-bad` | show each own check failing on a broken input |

Each stage saves a database and reruns only when the content of its inputs changes. `build/` may be a link to a
cache folder. Thread counts are pinned (`THREADS`, default 4; `ROUTE_THREADS`, default 8).

Required tools: `signoff` (the sign-off command of this machine, which judges every check of the block and whose
SIGNOFF PASS alone counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, sby,
KLayout with its Python module, Tcl with tcllib, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 2.0, one module per file |
| `eco/` | ECO 2: the patch to the RTL, model and bench, and the hand patch on release 2.0's netlist |
| `tb/` | the reference model, the top-level testbench and the SRAM models |
| `constraints/` | SDC by mode (`func`, `shift`), clock and interface |
| `flow/` | the flow, one script per stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tests/` | cases that each project check must fail on, the proofs and ECO 2's saturation testbench |
| `doc/` | specification, interface, integration notes, margins, layer RC, design review |
| `runs/` | the run table and a record of each run that decided something |
