# saat_slice

`saat_slice` is the score-at-a-time query evaluator slice of a search accelerator. It takes impact-ordered
postings (four document IDs a beat), accumulates a 15-bit saturating score for each of its 16,384 documents in
eight accumulator SRAMs, tracks the bucket of the k-th best score, keeps a candidate list in two more SRAMs and
sends the candidates, highest bucket first, on its result port when the query ends. A neighbour's result ring
passes through the block on its own clock. The design is SystemVerilog, implemented flat on ASAP7 at 1.067 GHz
with the project's own Yosys and OpenROAD flow.

![Placed layout](doc/layout.png)

The picture is the placed design of run r03: eight 256x128 accumulator macros in four mirrored pairs in the middle
band, the two 64x256 candidate macros in the south band, standard cells in blue, pins in red.

## Status

The design is **not signed off**. The RTL, the testbench, the constraints and the flow through placement are in
place (run r03). Clock tree, routing, GDS and the full `make signoff` are the next work. The figures below come
from commit `b23a8a1` and the runs named in the table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.937 ns at SS, 5% OCV, 28 ps setup uncertainty | placed WNS +28.6 ps, TNS 0 (ideal clocks) | r03 |
| Hold at FF | 8 ps uncertainty | not reached (no clock tree yet) | -- |
| Instances | about 50,000 | 59,250 synthesized, 63,337 placed with taps and buffers | r01, r03 |
| Outline | 3:2, long side east-west, 52% utilization | 264.38 x 176.31 um core, 51.2% | r03 |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | r03 |
| Throughput | `postings_per_kcycle` at least 4,000 | 4,000 | bench `test=workload` |
| Throughput, random IDs | reported | 3,326 | bench `test=workload` |
| Throughput, back-to-back queries of 4,096 | reported | 3,906 | bench `test=workload` |
| Static IR drop | at most 2.5% per rail | not run | -- |
| Scan | 12 core chains within 5%, ring and APB chains | flops swapped, chains not stitched | -- |
| Layer RC correlation | median 5%, 95th percentile 15%, R and C within 5% | not run | -- |
| Signed-off WNS against post-tree estimate | within the routing-stage margin | not run | -- |

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of the sources and bench, the flow through placement, the early sign-off of the placed database and the placed-design check |
| `make place` | platform set-up, synthesis, floorplan, power grid and placement into `build/saat_slice/` |
| `make check` | holds the placed database to the floorplan and scan targets |
| `make image` | draws the placed layout to `build/saat_slice/reports/4_place.png` |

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

- Clock tree, routing, GDS, IR drop and the full sign-off have not been run.
- The limits file states `cells = 100000` as the planned size, while the statement of work gives about 50,000
  instances. The synthesized count (59,250) is judged against the specification's figure here.
- The candidate-list rebuild, the drain's worst case and the reset rules are in `doc/spec.rst`; their bench runs
  are listed in `doc/design_review.rst`.
