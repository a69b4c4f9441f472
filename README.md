# saat_slice

`saat_slice` is the score-at-a-time query evaluator slice of a search accelerator. It takes impact-ordered
postings (four document IDs a beat), accumulates a 15-bit saturating score for each of its 16,384 documents in
eight accumulator SRAMs, tracks the bucket of the k-th best score, keeps a candidate list in two more SRAMs and
sends the candidates, highest bucket first, on its result port when the query ends. A neighbour's result ring
passes through the block on its own clock. The design is SystemVerilog, implemented flat on ASAP7 at 1.067 GHz
with the project's own Yosys and OpenROAD flow.

![Routed layout](doc/layout.png)

The picture is the routed layout of run r14 (M2 to M7 of the final GDS of release 1.0): the eight 256x128 accumulator macros
in four mirrored pairs in the middle band, crossed by the ring on M6 (red), and the two 64x256 candidate
macros in the south band.

## Status

Release 1.0 of the block is rebuilt by run r14, one `make signoff THREADS=8` from a clean checkout of commit
`f4ff5f6` with `build/` linked to an empty folder, which also starts functional ECO 1 (the `STALLS`
register) on that database. Figures below name their run; `runs/r14-repeatable-build-and-eco1.rst`
holds the record.

Run r14 gave **SIGNOFF PASS** on `saat_slice` (28 checks passed), and every project check of that level passed
except the layer RC correlation, which stays listed (`layer_rc` in `signoff/pending`). Release 1.0 is therefore
rebuilt and signed off by the `signoff` command, but not signed off as the statement of work defines it, since
that correlation fails. **ECO 1 is not signed off:** in the same run its route left five shorts on M2 at pins of
new cells, the ECO stage stopped, and `signoff/saat_slice_eco1.toml` was not run. Release 1.1 was not made.
The checkout of r14 was moved to commit `b40181f` (the ECO route against obstructions) before its ECO stage ran;
the record gives the details.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.937 ns at SS, 5% OCV, 28 ps setup uncertainty | setup slack +15.5 ps at SS (`func`), +5.20 ns in `shift` | r14 sign-off of 1.0 |
| Ring and APB clocks | 0.833 ns and 10 ns | met, within the setup slack above | r14 sign-off of 1.0 |
| Hold | 8 ps uncertainty, every corner and mode | +5.8 ps at FF, +21.0 ps at SS | r14 sign-off of 1.0 |
| Instances | about 50,000 (statement of work); at most 100,000 synthesized cells (limits) | 58,842 synthesized; 68,605 placed cells with buffers and taps, fill left out | r14 |
| Outline | 52% at the RTL freeze, 3:2, die 47,300 to 47,800 um2 | core 262.28 x 174.96 um, die 266.60 x 179.28 um (47,796 um2), 52.2% after placement | r14 |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | r14 |
| Throughput | `postings_per_kcycle` at least 4,000 | 4,000 (random IDs 3,326; back-to-back queries 3,906) | r14 sign-off `bench` |
| Bench | every run passes; coverage 90% of lines and branches | 12 runs pass on the RTL, the synthesized and the final netlists | r14 sign-off of 1.0 |
| Mutants | 85% of all, 70% in control logic | 30 of 30, 18 of 20 in control logic; 109 proved equivalent, 102 not proved (Open) | r14 sign-off, `tests/proofs/run.sh` |
| Electrical | Liberty and SDC limits, a buffer at every switching port | pass; worst slew 317 ps against 320 ps at SS (`bridge_rdata[3]` scan input) | r14 sign-off of 1.0 |
| Static IR drop | at most 2.5% per rail | 1.53% on VDD (10.7 mV), 1.55% on VSS (10.9 mV) | r14 sign-off of 1.0 |
| DRC, LVS, routing | no class of error beyond a stock block's, no router marker | 0 judged markers, LVS and routing clean | r14 sign-off of 1.0 |
| Power | reported | 94.8 mW on the bench workload at TT | r14 sign-off of 1.0 |
| Clocks | reported | `clk` port registers: skew 16.2 ps at SS against 46.9 ps allowed | r14 sign-off of 1.0 |
| Scan | 12 core chains within 5%, ring and APB chains | 12 chains of 915 to 917 flops, ring and APB chains; shift simulation passes on `9_final.odb` | r14 |
| Four-state simulation | no control output unknown after reset | passes on the RTL and on `9_final.v` | r14 |
| Signed-off WNS against the post-tree estimate | at most 40 ps worse (`doc/margins.rst`) | +0.3 ps after the tree, +15.5 ps signed off | r14 |
| ECO stage of 1.0 | reroutes only the changed nets, no router marker | 6 nets rerouted, 0 markers, every other net's wiring unchanged (`make eco-check`) | r14 |
| Hand-off views | built and held to each other and to the layout | 10 items pass, pin plan among them | r14 `make views` |
| Layer RC, each layer | R and C within 5% of extraction | M2 to M6 within 1.3%; M2's route overhead +4.7%; M7 C -5.1% on 1,334 um (fails) | r14, fit from r11 |
| Layer RC, wire delay | per net median 5%, 95th percentile 15% | median 20.5%, 95th percentile 44.8% (fails) | r14, fit from r11 |
| Repeatable build | two clean builds give identical databases | identical through global route in three builds; a fourth differs from the clock tree on (mirroring tie); the detailed route was not run twice from one database | r14, `runs/r14-checksums.txt` |
| ECO 1 | signed off at its own level, cells moved 0 | not reached: the route of the patch left 5 shorts | r14 |

The design is flat, so timing across a hierarchy of levels does not apply to it. The SDC sets no slew limit on
clock paths beyond sign-off's own, so the project measures no clock slew of its own.

## A build that repeats

Every stage reruns only when the content of its inputs changes, and two clean builds of one commit give the
same databases up to one step. The causes found and fixed are in `runs/r14-repeatable-build-and-eco1.rst`: an
instance sort on memory addresses in placement, the mirroring step in a session after the placement and clock
tree stages, pin access points cleared before the global-route database is written, the ECO stage on its own
extraction, and GDS without dates. `make checksums` lists the SHA-256 of every stage output of both levels.

The stage outputs of four builds are in `runs/r14-checksums.txt`. Three of them are identical from synthesis
through global route. The fourth differs from the clock tree on, because `optimize_mirroring` broke one tie the
other way (listed under Open). The detailed route was not run twice from one database, so its repeatability
across builds is not shown; in r14 the ECO stage, the final stage and the GDS ran twice on the same routed
database and gave identical files.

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
  locked and the M1 wiring of held nets blocked; each new flop on the nearest leaf of its clock and stitched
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

Run r14 took ECO 1 through the patch and the first round on the rebuilt database: 77 changed register inputs
and 33 new flops, 326 new cells and 33 scan flops, 212 dead gates removed, no existing cell moved, the 12 core
chains within 915 to 919 flops, and the patched netlist proved equal to the new synthesis cut at the
registers. The route of the patch's 782 nets then left five shorts on M2, each at a pin of a new cell under a
held M2 wire, and the stage stopped. A trial on r13's database that got through the route passed equivalence,
`frozen`, `rtl`, bench, gate simulation, coverage, mutants and goals, and showed the LVS, slew and setup faults
that were fixed before r14 (`runs/r14-repeatable-build-and-eco1.rst`).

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
- A build that repeats, but for the mirroring step (below).
- Hand-off views with supply pins as `pg_pin` in the timing models, the specification, interface and
  integration documents, and the reset cases of the statement of work mapped to bench runs (`doc/spec.rst`,
  Verification).
- ECO 1's sources (`eco/eco1.patch`): the bench compares `STALLS` with the model on every run and reads it
  after back-pressure, after a clear in mid-count and first after a core reset; the register test shows 0x128
  answering and 0x12C to 0x13C erroring. `signoff run signoff/saat_slice_eco1.toml --only
  lock,design,bench,coverage,mutants` passes (CI runs lock, design and bench).

Open:

- ECO 1 is not signed off and release 1.1 is not made. The route of the patch leaves shorts where a new
  cell's pin lies under a held M2 wire: the placement keeps new cells off held M1 wiring but not their pins
  clear of held M2 wiring, and the first round's buffers are legalized without either blockage. The ECO's own
  checks and `signoff/saat_slice_eco1.toml` have not run on a finished ECO database, and `runs/signoff.csv`
  has no row for `saat_slice_eco1`.
- None of the mutants that sign-off draws falls in the `STALLS` logic; 11 of 12 faults planted in a copy of that logic
  were caught, and one that skips the event flop (a count one cycle late) was not.
- `optimize_mirroring` after the clock tree does not repeat: on one legalized database it mirrored 26,550
  cells in six sessions and 26,549 in one (one cell's orientation, 0.4 um of HPWL), so a build can differ from
  another from the clock tree on (`runs/r14-repeatable-build-and-eco1.rst`).
- Layer RC correlation (`layer_rc`): per net median and 95th percentile far above 5% and 15% (r14 figures in
  the table). The causes are the extraction's coupling capacitance on the far node of each segment, the
  router's pin chaining on nets of more than 10 loads, and the spread of coupling between nets of one layer
  (`doc/layer_rc.rst`).
- The mutant check of `signoff` lists mutants 102 and 109 as survivors, since its own one-minute proof cannot
  decide them. `tests/proofs/run.sh` proves 109 equivalent (`slot_write`). Mutant 102 rests on
  `rebuild_pass`, which covers a pass that starts on empty queues; `rebuild_start`, which shows that every pass
  starts so, passed on Yices but stays undecided on z3 (smtbmc and abc pdr, over three hours), so it is not
  proved (`doc/spec.rst`, Verification). The proofs run outside CI.
- Repair at global route stops short of its 30 ps setup margin on the max delay from `ring_rst_n`, and its
  upsizing there costs the same path's hold, which the ECO stage repairs.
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
