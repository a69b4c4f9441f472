# saat_slice

`saat_slice` is the score-at-a-time query evaluator slice of a search accelerator. It takes impact-ordered
postings (four document IDs a beat), accumulates a 15-bit saturating score for each of its 16,384 documents in
eight accumulator SRAMs, tracks the bucket of the k-th best score, keeps a candidate list in two more SRAMs and
sends the candidates, highest bucket first, on its result port when the query ends. A neighbour's result ring
passes through the block on its own clock. The design is SystemVerilog, implemented flat on ASAP7 at 1.067 GHz
with the project's own Yosys and OpenROAD flow.

![Routed layout](doc/layout.png)

The picture is the routed layout of run r13 (M2 to M7 of the final GDS): the eight 256x128 accumulator macros
in four mirrored pairs in the middle band, crossed by the ring on M6 (red), and the two 64x256 candidate
macros in the south band.

## Status

Run r13 is one `make signoff` from a clean checkout of commit `22a8366` with `build/` linked to an empty
folder: the `signoff` command gave **SIGNOFF PASS** (28 checks passed), and every project check passed except
the layer RC correlation. The block is therefore **not signed off** as the statement of work defines it. The
one item left open is that correlation (`layer_rc` in `signoff/pending`): no per-layer value holds the
pre-route wire delay within 5% at the median and 15% at the 95th percentile on this block, after three
attempts (`doc/layer_rc.rst`). Release 1.0 is r13's layout, judged again with `signoff run
signoff/saat_slice.toml --release` from a clean checkout of commit `3be79b3`, which adds the final bench: it
also gave SIGNOFF PASS (29 checks passed, `runs/r13-release-1.0.rst`). Every figure below names its run in `runs/`; the figures come from the build of
commit `22a8366` and the bench of `3be79b3`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.937 ns at SS, 5% OCV, 28 ps setup uncertainty | setup slack +16.9 ps at SS (`func`), +1.58 ns in `shift` | r13 sign-off |
| Ring and APB clocks | 0.833 ns and 10 ns | met, within the setup slack above | r13 sign-off |
| Hold | 8 ps uncertainty, every corner and mode | +7.0 ps at FF, +9.9 ps at SS | r13 sign-off |
| Instances | about 50,000 (statement of work); at most 100,000 synthesized cells (limits) | 58,842 synthesized; 68,797 placed cells with buffers and taps, fill left out | r13 sign-off |
| Outline | 52% at the RTL freeze, 3:2, die 47,300 to 47,800 um2 | core 262.28 x 174.96 um, die 266.60 x 179.28 um (47,796 um2), 52.2% after placement | r13 |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | r13 |
| Throughput | `postings_per_kcycle` at least 4,000 | 4,000 (random IDs 3,326; back-to-back queries 3,906) | r13 sign-off `bench` |
| Bench | every run passes; coverage 90% of lines and branches | 12 runs pass on the RTL, the synthesized and the final netlists; 99.5% of lines, 98.2% of branches | r13 release run |
| Mutants | 85% of all, 70% in control logic | 30 of 30, 18 of 20 in control logic; the other two proved equivalent (`tests/proofs/run.sh`) | r13 release run |
| Electrical | Liberty and SDC limits, a buffer at every switching port | pass; worst slew 286 ps against 320 ps at SS | r13 sign-off |
| Static IR drop | at most 2.5% per rail | 0.97% on VDD (6.8 mV), 1.26% on VSS (8.8 mV) | r13 sign-off |
| DRC, LVS, routing | no class of error beyond a stock block's, no router marker | 0 judged markers, LVS and routing clean | r13 sign-off |
| Power | reported | 94.8 mW on the bench workload at TT | r13 sign-off |
| Clocks | reported | `clk` registers: insertion 276.9 ps at SS, skew 40.4 ps; macros 202.6 ps, skew 18.8 ps (`doc/integration.rst`) | r13 `make clock-report` |
| Scan | 12 core chains within 5%, ring and APB chains | 12 x 916 flops, 532 (ring), 51 (APB); shift simulation passes on `9_final.odb` | r13 |
| Four-state simulation | no control output unknown after reset | passes on the RTL and on `9_final.v` | r13 |
| Signed-off WNS against the post-tree estimate | at most 40 ps worse (`doc/margins.rst`) | +4.9 ps after the tree, +16.9 ps signed off | r13 |
| ECO | reroutes only the changed nets, no router marker | 6 nets rerouted, 0 markers, every other net's wiring unchanged (`make eco-check`) | r13 |
| Hand-off views | built and held to each other and to the layout | 10 items pass, pin plan among them | r13 `make views` |
| Layer RC, each layer | R and C within 5% of extraction | M2 to M6 within 2.1%; M2's route overhead +8.6%; M7 C -16.2% on 718 um (fails) | r13, fit from r11 |
| Layer RC, wire delay | per net median 5%, 95th percentile 15% | median 21.4%, 95th percentile 44.5% (fails) | r13, fit from r11 |

The design is flat, so timing across a hierarchy of levels does not apply to it. The SDC sets no slew limit on
clock paths beyond sign-off's own, so the project measures no clock slew of its own.

## Closed and open

Closed:

- The block at its 52% outline from the RTL freeze, with the pin plan placed by script (ring bit i at the same
  y on both edges), the reset synchronisers placed at their ports before global placement, and every stage on
  the layer values fitted to this block (r11 fit).
- Setup and hold, each at its cause: stage margins measured endpoint by endpoint (`doc/margins.rst`, r09 to
  r12), port budgets read on the current parasitics, reset ports out of the port hold margin, one tie cell for
  every tie load (r12's slew miss).
- The ECO stage in the default build, rerouting only the nets it changes (r10's whole-layout reroute and its
  74 markers are gone); `make eco-check` shows every other net's wiring unchanged.
- Hand-off views with supply pins as `pg_pin` in the timing models, the specification, interface and
  integration documents, the mutants (two killed by new tests, two proved equivalent) and the reset cases of
  the statement of work mapped to bench runs (`doc/spec.rst`, Verification).

Open:

- Layer RC correlation (`layer_rc`): per net median 21.4%, 95th percentile 44.5% on r13 with the fit to r11.
  The causes are the extraction's coupling capacitance on the far node of each segment, the router's pin
  chaining on nets of more than 10 loads, and the spread of coupling between nets of one layer. The three
  attempts and their figures are in `doc/layer_rc.rst`.
- The mutant check of `signoff` still lists mutants 102 and 109 as survivors, since its own one-minute proof
  cannot decide them; `tests/proofs/run.sh` proves both equivalent, outside CI. Its `rebuild_start` proof
  passed on Yices, but on z3, which the script now uses, it had not finished after 23 minutes at release
  (`doc/spec.rst`, Verification).
- The ECO stage routes the changed nets against every other net held as special wiring, and the router does
  not hold new wires to the corner spacing of held shapes: a 12-net ECO on r11 left six corner-spacing faults
  on M2 and M3 that sign-off found. The ECOs of r12 and r13 (6 nets each) were clean. A double-spacing rule on
  the changed nets did not converge (167 markers after eight passes) and was dropped.
- Repair at global route stops short of its 30 ps setup margin on the max delay from `ring_rst_n`, and its
  upsizing there costs the same path's hold, which the ECO stage repairs (r12, r13).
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
| `make place` | platform set-up, synthesis, floorplan, power grid and placement into `build/saat_slice/` |
| `make check` | holds the placed database to the floorplan, outline, pin plan and scan targets; `make check-faults` shows it fail on a grown die and a moved ring pin |
| `make signoff` | builds to GDS with the ECO stage and runs `signoff run signoff/saat_slice.toml --record` and the project's own checks (about two hours at `THREADS=8`) |
| `make eco` | the ECO stage: repairs the routed database on its extraction into `8_eco.odb`, rerouting only the changed nets; `make eco-check` compares every net's wiring with `8_route.odb` |
| `make views` | writes and checks the hand-off views in `build/saat_slice/views/`: GDS, LEF abstract, netlist, SPEF and a timing model for SS and FF, and the SDC of each mode |
| `make clock-report` | insertion delay and skew of each clock at SS and FF, registers and macro pins apart |
| `make rc-correlation` | checks `flow/layer_rc_fitted.tcl` against the extraction of the final layout (`doc/layer_rc.rst`) |
| `make layer-rc-fit` | fits M2 to M7 on the final layout and rewrites `flow/layer_rc_fitted.tcl` |
| `make stage-costs` | times every stage of a signed-off build endpoint by endpoint against sign-off (`doc/margins.rst`) |
| `make routed-image` | draws the routed layout to `build/saat_slice/reports/9_final.png` |
| `tests/proofs/run.sh` | the formal proofs of the mutants that no test can kill |

Each stage saves a database and reruns only when the content of its inputs changes. `build/` may be a link to a
cache folder. Thread counts are pinned (`THREADS`, default 4; `ROUTE_THREADS`, default 8).

Required tools: `signoff` (the sign-off command of this machine, which judges every check of the block and whose
SIGNOFF PASS alone counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, sby,
KLayout with its Python module, Tcl with tcllib, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the reference model, the top-level testbench and the SRAM models |
| `constraints/` | SDC by mode (`func`, `shift`), clock and interface |
| `flow/` | the flow, one script per stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tests/` | cases that each project check must fail on, and the proofs |
| `doc/` | specification, interface, integration notes, margins, layer RC, design review |
| `runs/` | the run table and a record of each run that decided something |
