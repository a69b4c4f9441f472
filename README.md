# saat_slice

`saat_slice` is the score-at-a-time query evaluator slice of a search accelerator. It takes impact-ordered
postings (four document IDs a beat), accumulates a 15-bit saturating score for each of its 16,384 documents in
eight accumulator SRAMs, tracks the bucket of the k-th best score, keeps a candidate list in two more SRAMs and
sends the candidates, highest bucket first, on its result port when the query ends. A neighbour's result ring
passes through the block on its own clock. The design is SystemVerilog, implemented flat on ASAP7 at 1.067 GHz
with the project's own Yosys and OpenROAD flow.

![Placed layout](doc/layout.png)

The picture is the placed design of run r09: eight 256x128 accumulator macros in four mirrored pairs in the
middle band, the two 64x256 candidate macros in the south band, standard cells in blue, pins in red. Run r10 has
the same floorplan.

## Status

The design is **not signed off**. The latest complete `make signoff` (run r10, flow of commit `6af54c0`, judged
with the build of that commit) passed 27 of 28 sign-off checks and every project check except the layer RC
correlation, and failed `slack` on one endpoint: `scan_in[9]` through its new port buffer to the first flop of
its chain misses hold by 7.6 ps at FF (0.7 ps at SS), in both modes. The scripted ECO stage (`make eco`) repairs
that endpoint in its own timing view, but its detailed route of the whole layout stopped twice on pin access
(DRT-1231) and then left 74 spacing markers on clock nets that it had not changed, so the miss stands in
`signoff/pending`. The RTL is frozen (`runs/index.rst`). Every figure below names its run in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.937 ns at SS, 5% OCV, 28 ps setup uncertainty | setup slack +25.4 ps at SS (`func`), +1.53 ns in `shift` | r10 sign-off |
| Hold | 8 ps uncertainty, every corner | -7.6 ps at FF on one endpoint (listed); +2.9 ps at FF in r09 | r10, r09 sign-off |
| Instances | about 50,000 | 58,842 synthesized, 67,531 placed cells with taps and buffers | r10 sign-off |
| Outline | 3:2, long side east-west, 52% utilization | core 264.17 x 176.31 um, 51.2% after scan stitching, 52.3% routed | r10 |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | r10 |
| Throughput | `postings_per_kcycle` at least 4,000 | 4,000 | r10 sign-off `bench` |
| Throughput, random IDs | reported | 3,326 | r10 sign-off `bench` |
| Throughput, back-to-back queries of 4,096 | reported | 3,906 | r10 sign-off `bench` |
| Bench | every run passes; coverage 90% of lines and branches | every run passes; 99.5% of lines, 98.2% of branches | r10 sign-off |
| Mutants | 85% of all, 70% in control logic | 29 of 30 (96.7%), 17 of 20 in control logic (85%) | r10 sign-off |
| Electrical | Liberty and SDC limits, a buffer at every switching port | pass | r10 sign-off |
| Static IR drop | at most 2.5% per rail | 1.80% (12.6 mV) | r10 sign-off |
| DRC, LVS, routing | no class of error beyond a stock block's, no router marker | 0 judged markers, LVS and routing clean | r10 sign-off |
| Power | reported | 95.0 mW on the bench workload | r10 sign-off |
| Clock | reported | insertion 277 ps at SS, skew 51 ps, clock slew 34 ps | r10 sign-off |
| Scan | 12 core chains within 5%, ring and APB chains | 12 x 916 flops, 532 (ring), 51 (APB); shift simulation passes on `9_final.odb` | r10 |
| Four-state simulation | no control output unknown after reset | passes on the RTL and on `9_final.v` | r10 |
| Signed-off WNS against post-tree estimate | at most 40 ps worse (`doc/margins.rst`) | +1.4 ps after the tree, +25.4 ps signed off | r10 |
| Layer RC, each layer | R and C within 5% of extraction | M2 to M6 within 4.5%; M7 C 36.9% off (1.2 mm of wire) | r10, fit from r07 |
| Layer RC, wire delay | median 5%, 95th percentile 15% | per net median 22.0%, 95th percentile 47.5% (fails) | r10, fit from r07 |

The design is flat, so timing across a hierarchy of levels does not apply to it. The SDC sets no slew limit on
clock paths (`set_max_transition -clock_path`), so no clock-tree slew measurement of the project's own is
needed; sign-off's `clocks` check reads 34 ps.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of the sources and bench, the flow through placement, the early sign-off of the placed database and the placed-design check |
| `make place` | platform set-up, synthesis, floorplan, power grid and placement into `build/saat_slice/` |
| `make check` | holds the placed database to the floorplan and scan targets |
| `make image` | draws the placed layout to `build/saat_slice/reports/4_place.png` |
| `make scan` | stitches the scan chains into `5_scan.odb` and checks them |
| `make signoff` | builds to GDS and runs `signoff run signoff/saat_slice.toml` with the project's own checks (hours) |
| `make eco` | repairs the routed database with sign-off's parasitics into `8_eco.odb`; `make signoff FINAL_INPUT=8_eco.odb` signs off its result |
| `make views` | writes the hand-off LEF abstract, a timing model for SS and FF and the SDC of each mode to `build/saat_slice/views/`, and checks them |
| `make rc-correlation` | checks `flow/layer_rc_fitted.tcl` against the extraction of the final layout (`doc/layer_rc.rst`) |
| `make layer-rc-fit` | fits M2 to M7 on the final layout and rewrites `flow/layer_rc_fitted.tcl` |
| `scripts/xstate_sim.sh [NETLIST]` | four-state Icarus simulation: no control output unknown after reset |

Each stage saves a database and reruns only when the content of its inputs changes. `build/` may be a link to a
cache folder. Thread counts are pinned (`THREADS`, default 4).

Required tools: `signoff` (the sign-off command of this machine, which judges every check of the block),
Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Tcl with tcllib, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the reference model, the top-level testbench and the SRAM models |
| `constraints/` | SDC by mode (`func`, `shift`), clock and interface |
| `flow/` | the flow, one script per stage |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and a record of each run that decided something |

## Open items

- Hold at one endpoint (run r10): `scan_in[9]` to `bucket_count[460]$_SDFF_PP0_/SI`, -7.6 ps at FF, row
  `saat_slice:slack:hold/*` in `signoff/pending`. `make eco` (`flow/eco.tcl`) inserts the hold buffers on the
  routed database and reaches +5.0 ps at FF in its own view, but its full detailed route stopped twice on a pin
  without an access point (DRT-1231) on nets it had not touched, and the third attempt ended with 74 spacing
  markers between clock-tree nets and the rails, on nets that the ECO had not changed. The ECO stage is therefore
  outside the default build (`FINAL_INPUT=8_route.odb`); `make signoff FINAL_INPUT=8_eco.odb` uses it. A Vt swap of the port buffer and
  the flop alone, which needs no new routing, leaves -0.5 ps at FF.
- The layer RC correlation fails (`doc/layer_rc.rst`, row `layer_rc` in `signoff/pending`). The fitted values
  agree with the extraction per layer except M7, which carries little wire. The wire delay of the pre-route
  estimate misses the limits because OpenRCX puts a segment's capacitance on its far node while the estimate
  splits it, and because the detailed router chains the pins of large nets; no per-layer value can absorb
  either. The flow stages still use the platform's layer values (`flow/layer_rc.tcl`); switching to
  `flow/layer_rc_fitted.tcl` needs a run from the floorplan.
- `signoff/saat_slice.toml` names the databases under `build/`, so a build in another folder (`BUILD=...`) is
  judged only through the `build` link.
- Four mutants survive (the ring clock gate's enable, `rebuild_hold`, `pass_pending` and a crossbar slot write).
  With each of them on, the review run gives the same cycles and beats, so they look redundant; this was not
  proved.
- The limits file states `cells = 100000` as the planned size, while the statement of work gives about 50,000
  instances. The synthesized count (58,842) is judged against the statement of work's figure here.
- The outline proposed for the limits (52% core, 262.28 x 174.86 um) is in `runs/index.rst`; the flow's core is
  0.7% larger.
- The hand-off views (`make views`: LEF abstract, a timing model per corner, SDC per mode) are built and checked
  on r09 and r10. `write_timing_model` writes VDD and VSS as plain input pins.
