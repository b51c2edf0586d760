# Boulder-RDEC

Boulder-RDEC is the VVC residual decoder of the 8K TV decoder SoC.
It takes transform-unit descriptors, slice bitstream words and the arithmetic decoder's state from the CU parser, decodes the residual syntax at one context-coded bin a cycle, dequantizes 16 coefficients a cycle into a ping-pong buffer of eight 256x64 macros, sends 256-bit words to the inverse transform, takes the residuals back and writes them to a reconstruction FIFO of six macros.
It is one flat level, `rdec`, on ASAP7 at 900 MHz, with 17 SRAM macros.

![Placed layout](runs/place.png)

The picture is the placement of run 05 (cells grey, macros green, the north-east keep-out brown).

## Targets and results

The design is **not signed off**.
The flow ends at placement: clock tree, routing, GDS and a whole `signoff run` have not been made.
Figures from the flow come from run 05, on the RTL of commit c41152b; bench figures come from commit 1c49101, whose RTL adds only the reserved initialization type's handling.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 900 MHz, no negative slack at sign-off; placed WNS -56 ps or better | placed WNS -41 ps, TNS -2.6 ns, ideal clocks | run 05 |
| Hold at placement | no negative slack | +13.1 ps | run 05 |
| Uncertainty, derates | 33 ps setup, 8 ps hold, 5% OCV, 10% on typical-only macros | in both modes' SDC | `signoff run --early`, sdc passes |
| Port budgets | parser 440 ps, transform 560, reconstruction 500, AXI 890 | in the SDC from the mean clock arrival | `signoff run --early`, sdc passes |
| Cells | about 50,000 (estimate); ceiling 100,000 | 80,708 after synthesis, 82,341 placed | run 05 |
| SLVT share | at most 32% of cells | 7.4% placed (11.7% after synthesis) | run 05 |
| Utilization | 53% at the start | 52.82% at the floorplan, 53.62% placed | run 05 |
| Outline | 1.2:1 | 221.83 x 185.22 um die, 1.198:1 | run 05 |
| North-east keep-out | 24 x 24 um, nothing below M6 | no cell, pin or supply shape below M6 (no signal wires yet) | `make check-floorplan` on run 05 |
| Withdrawn 256x256 macro | none in the netlist | none | flow's synthesis check, run 05 |
| Static IR drop | 3% per rail | 25.7 mV on VDD and 22.0 mV on VSS (3.7% and 3.1% of 0.70 V), an estimate: default activity, typical-only SRAM views | run 05 |
| Unit rate | 384 cycles per 64x64 unit | 384 | bench run `workload` |
| Buffer read to transform port | 4 cycles at most | 3 in every run | every bench run |
| Bench runs | all pass | 12 of 12 | `signoff run --only bench` |
| Mutants | 26 of 30, and 14 of 20 in control | 25 of 30 on commit 1c49101 (26 of 30 on 77acfda), pending | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 99.1% lines, 98.5% branches | `signoff run --only coverage` |
| Sign-off | SIGNOFF PASS in both modes | not run | |

## Status

Closed at commit 1c49101:

- specification, interface, design review table, and a document for each part;
- the Python reference model with its encoder, 44 tests, and the generated bench vectors;
- the whole RTL at full size with `LANES` = 16, and the project's models of the three macros;
- the top-level bench, twelve runs that pass on the RTL, with `unit_cycles` 384 and `read_latency` 3;
- the sign-off command's `lock`, `design`, `bench` and `coverage` checks;
- the flow through placement with scan swap and stitching, the supply grid with its drop analysis, the floorplan and placement gates, and `signoff run --early` on the placed database.

Open:

- setup timing after the clock tree and routing; placed worst slack is -41 ps at SS with ideal clocks (run 05), within the plan's -56 ps, every failing endpoint in the entropy decoder;
- the static drop estimate of 3.7% (VDD) and 3.1% (VSS) with the flow's default activity (run 05), against 3%;
- mutants: 25 of 30 since the entropy decoder's four-slot lookup, one short of the bar; the three new survivors sit in the held-slot path of a bubble, which no vector reaches yet;
- clock tree, routing, GDS, the hand-off views and a whole sign-off run; every check that needs them stands in `signoff/pending`;
- the cell count, 78,000 to 82,000 against the plan's estimate of about 50,000 (see `runs/synthesis_lanes.rst`);
- CI takes about 50 minutes against the aim of 20, most of it synthesis and placement.

## Running it

The test command is `make ci`, which `.ci/run` calls after installing what it needs.
It runs the model's tests, the sign-off command's `lock`, `design`, `bench` and `mutants` checks, the flow through placement, the placement gate, the floorplan check, and `signoff run --early` on the placed database, and ends with a line that counts the steps that passed and failed.

| Command | What it does |
|---|---|
| `make model-test` | the reference model's tests (pytest) |
| `make cases` | writes the bench vectors in `tests/cases/` from the model |
| `make bench` | builds the top-level bench with Verilator and runs its twelve runs |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages; each saves its database in `build/flow/` and reruns only when its inputs' content changes |
| `make check-place`, `make check-place-cases` | the placement gate, and its planted faults |
| `make check-floorplan`, `make check-floorplan-cases` | the floorplan and scan targets, and their broken inputs |
| `make xcheck`, `make scan-shift`, `make check-slvt` | the project's own four-state, scan shift and SLVT checks |
| `make -C flow/unit entropy`, `make -C flow/unit binloop` | the entropy decoder and its bin loop placed alone |

`build/` is the build folder, empty in a fresh checkout.

## Tools

The project needs these tools installed on the machine:

- `signoff`, the sign-off command, configured in `signoff/rdec.toml` with the specification's limits in `signoff/rdec.limits.toml`; only its SIGNOFF PASS counts as signed off;
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD and Yosys with `read_slang`;
- Verilator 5 and Icarus Verilog 13;
- Python 3.11 with pytest.

## Documents

The specification is `doc/specification.rst`, with the interface in `doc/interface.rst` and one document for each part: residual coding and the model, the entropy decoder, the datapath, physical design, verification and the project's own checks.
`doc/design_review.rst` keeps the review table.
`runs/index.rst` lists every flow run with a record of each.
Open items stand in `signoff/pending`.
