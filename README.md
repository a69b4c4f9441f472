# saat_slice

`saat_slice` is the score-at-a-time query evaluator slice of a search accelerator. It takes impact-ordered
postings (four document IDs a beat), accumulates a 15-bit saturating score for each of its 16,384 documents in
eight accumulator SRAMs, tracks the bucket of the k-th best score, keeps a candidate list in two more SRAMs and
sends the candidates, highest bucket first, on its result port when the query ends. A neighbour's result ring
passes through the block on its own clock. The design is SystemVerilog, implemented flat on ASAP7 at 1.067 GHz
with the project's own Yosys and OpenROAD flow.

![Routed layout](doc/layout.png)

The picture is the routed layout of release 1.0 (M2 to M7 of its final GDS, drawn from run r15; run r16 built the same GDS): the eight 256x128 accumulator macros
in four mirrored pairs in the middle band, crossed by the ring on M6 (red), and the two 64x256 candidate
macros in the south band.

## Status

Run r16 rebuilt release 1.0 and made ECO 1 (the `STALLS` register) on its final database in one
`make signoff THREADS=8` from a clean checkout of commit `b140626`, with `build/` linked to an empty folder. It gave
**SIGNOFF PASS** on `saat_slice` (28 checks). On `saat_slice_eco1` every check and rule passed but `routing`, which
failed only on its pending row for run r15's corner-spacing fault, a row under which nothing failed any more;
commit `fbb0acc` removes that row and records the run's figures in `runs/signoff.csv`. `signoff run signoff/saat_slice_eco1.toml --release` on that build, from a clean checkout of `fbb0acc`, gave **SIGNOFF PASS** (30 checks, the record check among them): **release 1.1 is made** from run r16. A second clean `make signoff THREADS=8`, of `fbb0acc` in another folder (run r16's second build, r17), gave **SIGNOFF PASS** on both levels (28 and 29 checks) and the same files as r16 at every stage of both levels, so one clean `make signoff` of the release commit signs off both. The project's
own checks of both levels pass but the layer RC correlation, which stays listed (`layer_rc` in `signoff/pending`).
Figures below name their run; `runs/r16-release-1.1.rst` holds the record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.937 ns at SS, 5% OCV, 28 ps setup uncertainty | setup slack +12.1 ps at SS (`func`, `ring_rst_n` to its synchroniser), +5.19 ns in `shift` | r16 sign-off of 1.0 (as r15) |
| Ring and APB clocks | 0.833 ns and 10 ns | met, within the setup slack above | r16 sign-off of 1.0 (as r15) |
| Hold | 8 ps uncertainty, every corner and mode | +5.5 ps at FF, +27.4 ps at SS | r16 sign-off of 1.0 (as r15) |
| Instances | about 50,000 (statement of work); at most 100,000 synthesized cells (limits) | 58,842 synthesized; 68,609 placed cells with buffers and taps, fill left out | r15 |
| Outline | 52% at the RTL freeze, 3:2, die 47,300 to 47,800 um2 | core 262.28 x 174.96 um, die 266.60 x 179.28 um (47,796 um2), 52.2% after placement | r15 |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | r15 |
| Throughput | `postings_per_kcycle` at least 4,000 | 4,000 (random IDs 3,326; back-to-back queries 3,906) | r16 sign-off `bench` (as r15) |
| Bench | every run passes; coverage 90% of lines and branches | 12 runs pass on the RTL, the synthesized and the final netlists; 99.5% of lines, 98.2% of branches | r16 sign-off of 1.0 (as r15) |
| Mutants | 85% of all, 70% in control logic | 30 of 30, 18 of 20 in control logic; 109 proved equivalent, 102 not proved (Open) | r16 sign-off (as r15), `tests/proofs/run.sh` |
| Electrical | Liberty and SDC limits, a buffer at every switching port | pass; worst slew 273 ps against 320 ps at SS (`place10178/A`) | r16 sign-off of 1.0 (as r15) |
| Static IR drop | at most 2.5% per rail | 1.52% on VDD (10.7 mV), 1.55% on VSS (10.8 mV) | r16 sign-off of 1.0 (as r15) |
| DRC, LVS, routing | no class of error beyond a stock block's, no router marker | 0 judged markers, LVS and routing clean | r16 sign-off of 1.0 (as r15) |
| Power | reported | 94.8 mW on the bench workload at TT | r16 sign-off of 1.0 (as r15) |
| Clocks | reported | `clk` port registers: skew 19.4 ps at SS | r16 sign-off of 1.0 (as r15) |
| Scan | 12 core chains within 5%, ring and APB chains | 12 chains of 915 to 917 flops, ring and APB chains; shift simulation passes on `9_final.odb` | r15 |
| Four-state simulation | no control output unknown after reset | passes on the RTL and on `9_final.v` | r15 |
| Signed-off WNS against the post-tree estimate | at most 40 ps worse (`doc/margins.rst`) | +0.3 ps after the tree, +12.1 ps signed off | r15 |
| ECO stage of 1.0 | reroutes only the changed nets, no router marker | 10 nets rerouted (5 hold buffers), 0 markers, every other net's wiring unchanged (`make eco-check`) | r15 |
| Hand-off views | built and held to each other and to the layout | 10 items pass, pin plan among them | r15 `make views` |
| Layer RC, each layer | R and C within 5% of extraction | M2 to M6 within 1.5%; M2's and M3's route overhead -9.2% and -5.9%; M7 C -15.5% on 661 um (fails) | r15, fit from r11 |
| Layer RC, wire delay | per net median 5%, 95th percentile 15% | median 21.3%, 95th percentile 47.1%; 3,344 nets not compared (fails) | r15, fit from r11 |
| Repeatable build | two clean builds give identical databases | identical files at every stage of both levels, detailed route and ECO 1 included, in r16's two builds (folders of different path length); 1.0 also equal to r15's build | r15, r16, `runs/r16-checksums.txt` | |
| ECO 1 setup and hold | as the block | setup +12.1 ps at SS (the block's own worst path, `ring_rst_n` to its synchroniser), hold +5.4 ps at FF and +26.3 ps at SS; worst slew 273 ps | r16 sign-off of ECO 1 |
| ECO 1 cells and nets | cells moved 0; at most 479 added, 290 removed, 1,199 nets rerouted | 0 moved, 442 added, 212 removed, 962 nets rerouted | r16 sign-off of ECO 1 |
| ECO 1 route | 0 router markers, every unchanged net's wiring unchanged | 750 nets routed with 0 markers; wire check passes; sign-off `routing` passes every rule | r16 |

The design is flat, so timing across a hierarchy of levels does not apply to it. The SDC sets no slew limit on
clock paths beyond sign-off's own, so the project measures no clock slew of its own.

## A build that repeats

Every stage reruns only when the content of its inputs changes, and two clean builds of one commit give the
same databases. The causes found and fixed are in `runs/r14-repeatable-build-and-eco1.rst` and
`runs/r15-release-1.1.rst`: an instance sort on memory addresses in placement, `optimize_mirroring` (whose
result followed where the nets lay in memory, and so the length of the run folder's path) replaced by a
mirroring pass of the flow's own in name order, pin access points cleared before a database is written, the
ECO stage on its own extraction, and GDS without dates. `make checksums` lists the SHA-256 of every stage
output of both levels.

## ECO 1

ECO 1 adds the read-only core register `STALLS` at 0x128 (`doc/interface.rst`), made as an all-layer ECO on
release 1.0's final database. The RTL, model and bench change is `eco/eco1.patch`, which `make eco1-sources`
applies to a copy in `build/saat_slice_eco1/src/`; `rtl/` and `tb/` stay those of release 1.0. The ECO's
stages (`make eco1`, `make eco1-final`):

- synthesis of the patched copy with the block's script;
- `flow/eco_patch.py`: the patch, found by simulating the final netlist and the new netlist with the same
  random leaf values (and the counterexamples in `eco/eco1_patterns.txt`), with the new netlist's cones of the
  changed registers built on the database's nets where their values match;
- `flow/eco1_apply.tcl`: new cells and scan flops on free sites next to their logic, with every existing cell
  locked, off the M1 wiring of held nets and with the access point of each pin clear of held M2 wiring
  (`flow/eco_sites.tcl`, which every ECO round uses too); each new flop on the nearest leaf of its clock and stitched
  into a core chain; dead gates removed; checked by simulation, by an equivalence check cut at the registers
  (`scripts/netlist_cec.py`) and by the scan check;
- two rounds of `flow/eco.tcl` on the patch's own cells: repair on placement parasitics with only the patch's
  endpoints timed, then the route of the patch's nets against every other net held, then repair on the
  extraction;
- the block's final stage and views.

`signoff/saat_slice_eco1.toml` includes the locked limits and `signoff/saat_slice_eco1.frozen.toml`, written by
`scripts/eco1_frozen.py` from the ECO's lists, which keeps ports, pins, pin order, outline, placement and clock
tree of 1.0's final database with the removed gates and new clock sinks excepted. Its goals bound the cells
moved (0), added, removed and the nets rerouted from the change's synthesized size.

Run r16 made ECO 1 on its rebuilt release 1.0: 77 changed register inputs and 33 new flops, 326 new cells and
33 scan flops, 212 dead gates removed, no existing cell moved, the 12 core chains within 918 to 919 flops, and
the patched netlist proved equal to the new synthesis cut at the registers. The first round repaired slew and
capacitance on the patch's nets only (21 nets, 73 buffers), added 83 cells, and its route of 750 nets ended with
0 router markers; the second round found nothing under its margins. Sign-off passed every check but the stale
pending row above; the project's own checks of ECO 1 passed but the listed layer RC correlation
(`runs/r16-release-1.1.rst`).

## Closed and open

Closed:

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
  replaced by an own mirroring pass in name order (`runs/r15-release-1.1.rst`); r16's two clean builds gave identical files at every stage of both levels, detailed route and ECO 1 included, and 1.0 equals r15's build (`runs/r16-checksums.txt`).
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
- ECO 1's sources (`eco/eco1.patch`): the bench compares `STALLS` with the model on every run and reads it
  after back-pressure, after a clear in mid-count and first after a core reset; the register test shows 0x128
  answering and 0x12C to 0x13C erroring. `signoff run signoff/saat_slice_eco1.toml --only
  lock,design,bench,coverage,mutants` passes (CI runs lock, design and bench).

Open:

- None of the mutants that sign-off draws falls in the `STALLS` logic; 11 of 12 faults planted in a copy of that logic
  were caught, and one that skips the event flop (a count one cycle late) was not.
- Layer RC correlation (`layer_rc`): per net median and 95th percentile far above 5% and 15% (r15 figures in
  the table), and 3,344 nets that the check could not compare: every load so named (30 of 30 in r15) straddles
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
- Repair at global route stops short of its 30 ps setup margin on the max delay from `ring_rst_n`, and its
  upsizing there costs the same path's hold, which the ECO stage repairs. The path has 12 to 14 ps at sign-off
  and is the first that any change near the reset synchroniser breaks (ECO 1's first round did, r15); it is
  also ECO 1's worst path in r16.
- The legalization of an ECO runs `pin_access` on the whole block two or three times a round, about 2.6
  minutes each at 8 threads, and the route of ECO 1's 750 nets took 22 GB in r16, three quarters of a
  whole-block route.
- Scan capture is neither timed nor simulated; the timing models cover the functional mode only
  (`doc/integration.rst`).
- `signoff/saat_slice.toml` and `signoff/saat_slice_eco1.toml` name the databases under `build/`, so a build
  in another folder is judged only through the `build` link.
- The limits give `cells = 100000`, which is a ceiling on synthesized cells; the planned size is 59,250 cells
  from the first synthesis at eight banks, against the statement of work's estimate of about 50,000
  instances (`doc/spec.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of the sources, bench, coverage and mutants, ECO 1's patched copy and its lock, design and bench checks, the flow through placement, the early sign-off of the placed database and the placed-design check |
| `make place` | platform set-up, synthesis, floorplan, power grid and placement into `build/saat_slice/` |
| `make check` | holds the placed database to the floorplan, outline, pin plan and scan targets; `make check-faults` shows it fail on a grown die and a moved ring pin |
| `make signoff` | builds release 1.0 to GDS with its ECO stage, then ECO 1 on it, and runs `signoff run --record` on `signoff/saat_slice.toml` and `signoff/saat_slice_eco1.toml` with the project's own checks of both levels (about three hours at `THREADS=8`) |
| `make eco1-sources`, `make eco1`, `make eco1-final` | the patched copy of ECO 1, its stages up to `8_eco1.odb`, and its final views in `build/saat_slice_eco1/` |
| `make eco1-frozen` | writes `signoff/saat_slice_eco1.frozen.toml` from the ECO's lists and says whether it equals the committed one |
| `make checksums` | the SHA-256 of every stage output of both levels, for comparing two builds |
| `make eco` | the ECO stage: repairs the routed database on its extraction into `8_eco.odb`, rerouting only the changed nets; `make eco-check` compares every net's wiring with `8_route.odb` |
| `make views` | writes and checks the hand-off views in `build/saat_slice/views/`: GDS, LEF abstract, netlist, SPEF and a timing model for SS and FF, and the SDC of each mode |
| `make clock-report` | insertion delay and skew of each clock at SS and FF, registers and macro pins apart |
| `make rc-correlation` | checks `flow/layer_rc_fitted.tcl` against the extraction of the final layout (`doc/layer_rc.rst`) |
| `make layer-rc-fit` | fits M2 to M7 on the final layout and rewrites `flow/layer_rc_fitted.tcl` |
| `make stage-costs` | times every stage of a signed-off build endpoint by endpoint against sign-off (`doc/margins.rst`) |
| `make routed-image` | draws the routed layout to `build/saat_slice/reports/9_final.png` |
| `tests/proofs/run.sh` | the formal proofs of the mutants that no test can kill |
| `DB=FILE.odb openroad -no_init -exit scripts/eco_sites_probe.tcl` | judges every cell with M2 of a routed layout as the ECO site check would judge a new cell there, and names those it flags |
| `make eco1-lef-bad`, `make eco-check-bad`, `make check-faults`, `make views-faults`, `make clock-report-bad`, `make rc-correlation-bad` | show each own check failing on a broken input |

Each stage saves a database and reruns only when the content of its inputs changes. `build/` may be a link to a
cache folder. Thread counts are pinned (`THREADS`, default 4; `ROUTE_THREADS`, default 8).

Required tools: `signoff` (the sign-off command of this machine, which judges every check of the block and whose
SIGNOFF PASS alone counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, sby,
KLayout with its Python module, Tcl with tcllib, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file |
| `eco/` | the patch of ECO 1 (RTL, model and bench) and the counterexamples that its patch builder simulates |
| `tb/` | the reference model, the top-level testbench and the SRAM models |
| `constraints/` | SDC by mode (`func`, `shift`), clock and interface |
| `flow/` | the flow, one script per stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tests/` | cases that each project check must fail on, and the proofs |
| `doc/` | specification, interface, integration notes, margins, layer RC, design review |
| `runs/` | the run table and a record of each run that decided something |
