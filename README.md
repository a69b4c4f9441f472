# saat_slice

`saat_slice` is the score-at-a-time query evaluator slice of a search accelerator. It takes impact-ordered
postings (four document IDs a beat), accumulates a 15-bit saturating score for each of its 16,384 documents in
eight accumulator SRAMs, tracks the bucket of the k-th best score, keeps a candidate list in two more SRAMs and
sends the candidates, highest bucket first, on its result port when the query ends. A neighbour's result ring
passes through the block on its own clock. The design is SystemVerilog, implemented flat on ASAP7 at 1.067 GHz
with the project's own Yosys and OpenROAD flow.

![Placed layout](doc/layout.png)

The picture is the placed design of run r03 (earlier pins): eight 256x128 accumulator macros in four mirrored pairs in the middle
band, the two 64x256 candidate macros in the south band, standard cells in blue, pins in red.

## Status

The design is **not signed off**. The RTL, the testbench, the constraints and the flow through placement are
complete and pass CI. The flow also runs through scan stitching, clock tree, routing and GDS, and a first sign-off
run on that layout (run r07) was stopped before it had finished; its misses are listed in `signoff/pending`. Each
figure names its run in `runs/`. The bench figures come from the sign-off bench run of commit `d86424f`, and r06
is the CI run of that commit. Runs r04, r05 and r07 used an earlier placement, with the ring reset pin on the west
edge and without the `result_valid` change, so the flow must be rerun from synthesis before sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.937 ns at SS, 5% OCV, 28 ps setup uncertainty | placed WNS -8.5 ps, TNS -41.2 ps (ideal clocks, current RTL and pins); routed and extracted +16.1 ps (earlier placement) | r06, r07 |
| Hold at FF | 8 ps uncertainty | +7.2 ps, extracted, `func` | r07 |
| Instances | about 50,000 | 59,250 synthesized, 63,092 placed with taps and buffers | r01, r06 |
| Outline | 3:2, long side east-west, 52% utilization | 264.38 x 176.31 um core, 51.2% | r06 |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | r03 to r07 |
| Throughput | `postings_per_kcycle` at least 4,000 | 4,000 | bench `test=workload` |
| Throughput, random IDs | reported | 3,326 | bench `test=workload` |
| Throughput, back-to-back queries of 4,096 | reported | 3,906 | bench `test=workload` |
| Bench | every run passes; coverage 90% of lines and branches | 11 runs pass; 99.5% lines, 98.2% branches | signoff `bench`, `coverage` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 17 of 20 | signoff `mutants` |
| Macro clock lead | macros clocked about 50 ps before their registers | 44.5 to 54.0 ps at FF | r04 |
| Scan | 12 core chains within 5%, ring and APB chains | 12 x 916 flops, 532 (ring), 51 (APB); shift simulation passes | r04 |
| Static IR drop | at most 2.5% per rail | 1.53% VDD, 1.23% VSS | r07 |
| Layer RC correlation | median 5%, 95th percentile 15%, R and C within 5% | not run | -- |
| Signed-off WNS against post-tree estimate | within the routing-stage margin (`doc/margins.rst`) | not run | -- |

The design is flat, so timing across a hierarchy of levels does not apply to it.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of the sources and bench, the flow through placement, the early sign-off of the placed database and the placed-design check |
| `make place` | platform set-up, synthesis, floorplan, power grid and placement into `build/saat_slice/` |
| `make check` | holds the placed database to the floorplan and scan targets |
| `make image` | draws the placed layout to `build/saat_slice/reports/4_place.png` |
| `make scan` | stitches the scan chains into `5_scan.odb` and checks them |
| `make signoff` | builds to GDS and runs `signoff run signoff/saat_slice.toml` with the project's own checks (hours) |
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

- No complete sign-off run has finished. Run r07 shows a VDD to VSS short and 4,644 DRC markers on M8, because the power grid's VDD via stacks pass
  through the separate M8 strap grid onto VSS straps (`flow/pdn.tcl`),
  15 APB inputs without a port buffer, a 32 ps hold miss in shift mode on `rst_n`, and no scan chains in the
  routed database (its clock tree started from the unstitched placement; the Makefile now starts it from
  `5_scan.odb`). The layer RC fit and its correlation report are not written yet.
- Runs r04, r05 and r07 predate the `result_valid` change and the east ring reset pin; the flow must be rerun from
  synthesis before sign-off.
- The four-state simulation passes on the RTL. On the stitched netlist five `scan_out` bits are unknown in
  functional mode, because those chains end on datapath flops without reset; the chain order or an output gate
  is still to be chosen.
- Three control mutants survive (`rebuild_hold`, `pass_pending`, a crossbar slot write). With each of them on, the
  review run gives the same cycles and beats, so they look redundant; this was not proved.
- The limits file states `cells = 100000` as the planned size, while the statement of work gives about 50,000
  instances. The synthesized count (59,250) is judged against the statement of work's figure here.
- The RTL is not frozen yet.
