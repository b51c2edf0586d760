# Boulder-RDEC

Boulder-RDEC is the VVC residual decoder of the 8K TV decoder SoC.
It takes transform-unit descriptors, slice bitstream words and the arithmetic decoder's state from the CU parser, decodes the residual syntax at one context-coded bin a cycle, dequantizes 16 coefficients a cycle into a ping-pong buffer of eight 256x64 macros, sends 256-bit words to the inverse transform, takes the residuals back and writes them to a reconstruction FIFO of six macros.
It is one flat level, `rdec`, on ASAP7 at 900 MHz, with 17 SRAM macros.

![Routed layout](runs/final.png)

The picture is the routed layout of run 07 (cells grey, macros green, the north-east keep-out brown).

## Targets and results

The design is **not signed off**: the first whole `signoff run` ends SIGNOFF OPEN, with every miss listed in `signoff/pending`.
The RTL is frozen at commit 1c49101 (specification, RTL freeze): 10,480 um2 of standard cells after scan replacement and 10,661 um2 of macros give, at 53% utilization and 1.2:1, a core of 220.00 x 183.33 um and a die of 222.16 x 185.49 um (41,208 um2).
From the freeze on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.
Flow and sign-off figures come from run 07 (`make gds NUM_CORES=8` on commit 4525e42, RTL of 1c49101) and its whole sign-off run; bench figures come from the same commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 900 MHz, no negative slack at sign-off | setup WNS -93.8 ps, TNS -93.7 ns over 1,768 endpoints, open | sign-off `slack`, run 07 |
| Hold | no negative slack in either mode | func -11.0 ps at FF (133 endpoints); shift -23.8 ps at FF (159), open | sign-off `slack`, run 07 |
| Placed WNS at SS | -56 ps or better, ideal clocks | -23 ps | run 06 |
| Uncertainty, derates | 33 ps setup, 8 ps hold, 5% OCV, 10% on typical-only macros | in both modes' SDC | sign-off `sdc`, passes |
| Port budgets | parser 440 ps, transform 560, reconstruction 500, AXI 890 | in the SDC from the mean clock arrival; port registers within 48 ps of the mean | sign-off `sdc`, `clocks` |
| Clock tree | clock-pin slew at TT 60 ps at most | 90 ps on 45 registers behind one gate, open | sign-off `clocks`, run 07 |
| Electrical | Liberty's slew limit | 3,393 pins over at SS, nearly all on the scan enable tree, open | sign-off `electrical`, run 07 |
| Cells | about 50,000 (estimate); ceiling 100,000 | 81,594 after synthesis, 84,904 after the tree | sign-off `size`, run 07 |
| SLVT share | at most 32% of cells | 7.8% of the final standard cells | `make final-check-slvt`, run 07 |
| Utilization | 53% at the start | 52.91% at the floorplan, 53.38% placed | run 06 |
| Outline | 1.2:1 | 222.16 x 185.49 um die (41,208 um2), 1.198:1 | sign-off `placement`, run 07 |
| North-east keep-out | 24 x 24 um, nothing below M6 | no cell, pin, supply shape or signal wire below M6 | `make final-check-floorplan`, `final-keepout-wires`, run 07 |
| Routing | M1 to M7, supply on M8 and M9, DRC clean | no global overflow; 2,022 detailed-route violations, 1,325 deck markers in 88 of 437 windows, open | sign-off `routing`, `drc`, run 07 |
| Withdrawn 256x256 macro | none in the netlist | none | `make final-withdrawn-macro`, run 07 |
| Static IR drop | 3% per rail | 1.41% on VDD, 1.59% on VSS, an estimate: typical-only SRAM views | sign-off `ir`, run 07 |
| Power at TT | none set | 131.1 mW on the workload run, an estimate | sign-off `power`, run 07 |
| Unit rate | 384 cycles per 64x64 unit | 384 | bench run `workload` |
| Buffer read to transform port | 4 cycles at most | 3 in every run | every bench run |
| Bench runs | all pass, on RTL and netlists | 12 of 12 on RTL, synthesized and final netlists | sign-off `bench`, `gatesim` |
| Equivalence | final netlist against synthesis and RTL | both proved | sign-off `equiv`, `rtl` |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, and 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.1% lines, 98.5% branches | sign-off `coverage` |
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF OPEN: routing, drc, slack, clocks, electrical | whole run, run 07 |

## Status

Closed:

- specification, interface, design review table, and a document for each part;
- the Python reference model with its encoder, 44 tests, and the generated bench vectors;
- the whole RTL at full size with `LANES` = 16, frozen at commit 1c49101, and the project's models of the three macros;
- the top-level bench, twelve runs that pass on the RTL and, in the sign-off's gate-level check, on the synthesized and final netlists;
- the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, all in CI;
- the flow from synthesis to GDS: scan swap and stitching on 16 chains, the supply grid, a designed clock tree, global and detailed routing, fill and the stream, each stage with its own database and content-hash restarts;
- `make views` (GDS, LEF, netlist, SPEF, SDC and a Liberty view per corner) and `make signoff` (flow, views, whole sign-off run and the own checks on the final design).

Open:

- setup timing: -93.8 ps at SS after routing, worst from the context regfiles' read data, whose clock pins hang on leaves about 40 ps after the registers' mean; no timing ECO has been run on the routed database;
- hold: -11.0 ps at FF in func mode, and -23.8 ps at FF in shift mode, where the flow never repairs hold;
- routing and DRC: the detailed router's 2,022 violations and most of the deck's markers sit on the port pins (L-shaped jogs on M4 and M6); the deck also finds the grid's M6 straps wider than 640 nm;
- the scan enable tree: its root net reaches the branch buffers with 0.66 ns of slew, so 3,393 pins break the slew limit at SS;
- clock-pin slew of 90 ps at TT on the 45 registers behind one clock gate;
- the Liberty views carry no arc on ports timed by `axi_clk` (`write_timing_model` drops the generated clock's paths);
- `axi_aresetn` is named as an asynchronous reset crossing, but the functional SDC still times it as a synchronous AXI input, and the shift SDC has no hold exception on `rst_n`; both need the bound and hold exception that `rst_n` has in the functional SDC;
- the cell count, about 82,000 against the plan's estimate of 50,000 (see `runs/synthesis_lanes.rst`);
- CI takes about 40 minutes against the aim of 20, most of it synthesis and placement.

## Running it

The test command is `make ci`, which `.ci/run` calls after installing what it needs.
It runs the model's tests, the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the flow through placement, the placement gate, the floorplan check, and `signoff run --early` on the placed database, and ends with a line that counts the steps that passed and failed.
CI does not route; `make signoff` does.

| Command | What it does |
|---|---|
| `make model-test` | the reference model's tests (pytest) |
| `make cases` | writes the bench vectors in `tests/cases/` from the model |
| `make bench` | builds the top-level bench with Verilator and runs its twelve runs |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow stages; each saves its database in `build/flow/` and reruns only when its inputs' content changes |
| `make views` | the hand-off views in `build/views/` from the final database |
| `make signoff` | the flow to the GDS, the views, the whole sign-off run and the own checks on the final design |
| `make check-place`, `make check-place-cases` | the placement gate, and its planted faults |
| `make check-floorplan`, `make check-floorplan-cases` | the floorplan and scan targets, and their broken inputs |
| `make xcheck`, `make scan-shift`, `make check-slvt` | the project's own four-state, scan shift and SLVT checks |
| `make -C flow/unit entropy`, `make -C flow/unit binloop` | the entropy decoder and its bin loop placed alone |

`build/` is the build folder, empty in a fresh checkout.

## Tools

The project needs these tools installed on the machine:

- `signoff`, the sign-off command, configured in `signoff/rdec.toml` with the specification's limits in `signoff/rdec.limits.toml`; only its SIGNOFF PASS counts as signed off;
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD and Yosys with `read_slang`, and KLayout for the stream;
- Verilator 5 and Icarus Verilog 13;
- Python 3.11 with pytest.

## Documents

The specification is `doc/specification.rst`, with the interface in `doc/interface.rst` and one document for each part: residual coding and the model, the entropy decoder, the datapath, physical design, verification and the project's own checks.
`doc/design_review.rst` keeps the review table.
`runs/index.rst` lists every flow run with a record of each, and `runs/signoff.csv` holds the figures of the last recorded sign-off run.
Open items stand in `signoff/pending`.
