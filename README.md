# Boulder-RDEC

Boulder-RDEC is the VVC residual decoder of the 8K TV decoder SoC.
It takes transform-unit descriptors, slice bitstream words and the arithmetic decoder's state from the CU parser, decodes the residual syntax at one context-coded bin a cycle, dequantizes 16 coefficients a cycle into a ping-pong buffer of eight 256x64 macros, sends 256-bit words to the inverse transform, takes the residuals back and writes them to a reconstruction FIFO of six macros.
It is one flat level, `rdec`, on ASAP7 at 900 MHz, with 17 SRAM macros.

![Routed layout](runs/final.png)

The picture is the routed layout of run 11, the latest build (cells grey, macros green, the north-east keep-out brown).

## Builds

The latest figures come from run 11 (`runs/11_eco_macro_and_hold.rst`): `make signoff NUM_CORES=8` at commit 8646055, in the build of runs 09 and 10.
Run 09 built synthesis to the clock tree from a fresh clone of 278ae18; run 10 (commit 9897a59, `runs/10_skew_and_guards.rst`) ran every stage from global routing on again, and run 11 the ECO and every step after it.
Each stage reran only where the content hash of its inputs changed, and each run went on through the stream, the views, the whole sign-off run with `--record` and the own checks.
Commits after 8646055 change only `signoff/pending`, the documents and the run records.

Release 1.0 is tagged `v1.0` at commit 36d7fac; its figures are run 09's (`runs/09_release_build.rst`), and the integration notes still give run 09's figures.
No release has been cut from run 11.

**The design is not signed off.** Run 11's sign-off run ends SIGNOFF OPEN with one open check, `slack`: setup at SS misses by 14.3 ps (48 endpoints, 0.25 ns in all), every miss on the entropy decoder's next-step loop. Hold passes in both modes at every corner, and every other check passes.

## Targets and results

The RTL is frozen at commit 1c49101 (specification, RTL freeze): 10,480 um2 of standard cells after scan replacement and 10,661 um2 of macros give, at 53% utilization and 1.2:1, a core of 220.00 x 183.33 um and a die of 222.16 x 185.49 um (41,208 um2).
Flow and sign-off figures come from run 11 (commit 8646055, RTL of 1c49101); bench figures from the same run.

| Target | Limit | Measured (run 11) | Source |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 900 MHz, no negative slack at sign-off | setup WNS -14.3 ps, TNS -0.25 ns over 48 endpoints, all on the entropy decoder's next-step loop, open (run 09: -84.3 ps over 731) | sign-off `slack` |
| Hold | no negative slack in either mode | +2.2 ps at FF in both modes | sign-off `slack`, passes |
| Uncertainty, derates | 33 ps setup, 8 ps hold, 5% OCV, 10% on typical-only macros | in both modes' SDC | sign-off `sdc`, passes |
| Port budgets | parser 440 ps, transform 560, reconstruction 500, AXI 890 | in the SDC from the mean clock arrival; port registers within 37.0 ps of the mean at SS | sign-off `sdc`, `clocks`, pass |
| Clock tree | clock-pin slew at TT 60 ps at most | 53.5 ps | sign-off `clocks`, passes |
| Electrical | Liberty's slew and capacitance limits | no pin over | sign-off `electrical`, passes |
| Cells | about 50,000 (estimate); ceiling 100,000 | 81,594 after synthesis, 96,119 placed at the end (73,268 logic cells, buffers and ties aside) | sign-off `size`, passes |
| SLVT share | at most 32% of cells | 9.3% | `make final-check-slvt` |
| Outline | 1.2:1, 41,200 to 41,215 um2 | 222.16 x 185.49 um die (41,208 um2), 1.198:1 | sign-off `placement`, `goals`, pass |
| Utilization | 53% at the start | 52.91% at the floorplan | run 09's floorplan, which runs 10 and 11 keep |
| North-east keep-out | 24 x 24 um, nothing below M6 | no cell, pin, supply shape or signal wire below M6 | `make final-check-floorplan`, `final-keepout-wires` |
| Routing | M1 to M7, supply on M8 and M9, DRC clean | 0 detailed-route violations; no deck class beyond a stock block's on 88 of 437 windows | sign-off `routing`, `drc`, pass |
| LVS | every database shape in the GDS, no short or open | passes (ASAP7 has no LVS deck; the GDS is traced to the cells' pins, macros as black boxes) | sign-off `lvs` |
| Withdrawn 256x256 macro | none in the netlist | none | `make final-withdrawn-macro` |
| Static IR drop | 3% per rail | 1.39% on VDD, 1.61% on VSS, an estimate: typical-only SRAM views | sign-off `ir`, passes |
| Power at TT | none set | 132.4 mW on the workload run, an estimate | sign-off `power` |
| Unit rate | 384 cycles per 64x64 unit | 384 | bench run `workload` |
| Buffer read to transform port | 4 cycles at most | 3 in every run | every bench run |
| Bench runs | all pass, on RTL and netlists | 12 of 12 on RTL, synthesized and final netlists | sign-off `bench`, `gatesim` |
| Equivalence | final netlist against synthesis and RTL | both proved | sign-off `equiv`, `rtl` |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, and 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.9% of branches | sign-off `coverage` |
| Timing views | every port, agreeing with flat timing | arcs on every port with a flat path; within 1 ps of flat timing, AXI inputs pessimistic by their reconvergence credit | `make views-check` |
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF OPEN: slack (setup only) | whole run, run 11 |

## Status

Closed:

- specification, interface, design review table, a document for each part, the rebank note and the integration notes (the latter with release 1.0's figures);
- the Python reference model with its encoder and tests, and the generated bench vectors, among them aimed cases for all three bubble cases of the entropy decoder;
- the whole RTL at full size with `LANES` = 16, frozen at commit 1c49101, and the project's models of the three macros;
- the top-level bench, twelve runs that pass on the RTL and, in the sign-off's gate-level check, on the synthesized and final netlists;
- the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, all in CI;
- the flow from synthesis to GDS with content-hash restarts: scan swap and stitching on 16 chains, pins on their tracks at their layers' widths, a supply grid stepping through M7, a clock tree shaped around the macros' slacks and the late regions, delay buffers on the leaves whose registers end short paths, global routing with repair, hold repair for each mode in sessions of their own with a setup guard at FF and the gated registers timed in shift, a scan enable tree from the leaves up, detailed routing without violations, an ECO of threshold swaps on the extracted wires (clock buffers, leaves, path cells and hold buffers) with a session at FF for each mode that undoes any swap costing hold and mends the hold that routing left short, fill and the stream;
- every session from global routing on reads its SDC after its wires, as sign-off does, so the flow's and sign-off's slack agree (run 11: -14.3 ps and -0.246 ns in both);
- the resets' constraints as their synchronizers take them, with a bound and a written reason on every exception;
- `make views` (GDS, LEF, netlist, SPEF for each corner, SDC for each mode, a Liberty view for each corner with arcs on every port, the pin order), `make views-check`, and `make signoff`, which stops when the flow fails;
- hold at every corner in both modes (run 11: +2.2 ps at FF), and the sign-off checks `routing`, `drc`, `lvs`, `clocks`, `electrical`, `constrained`, `ir` and every other check but `slack`.

Open:

- setup at SS: -14.3 ps over 48 endpoints (-0.25 ns), every one on the entropy decoder's next-step loop (the bypass flag into the contexts' slots and the second regfile's read address, the read data and the arithmetic decoder into the level and neighbour registers).
  The loop is short on both sides of each register and macro on it, so no clock move closes it, and its cells already run on SLVT.
  Attempts recorded: the tree's designed macro arrival (run 07 to 08), repair after global routing with the threshold-swap ECO (run 08: -22.9 ps), useful skew on the leaves with a setup guard for hold repair (run 10: -25.6 ps), and the macro clock balanced after the ECO's swaps (run 11: -14.3 ps).
  What is left is a change to the next-step logic in the RTL, which the freeze allows with a report, and which was not started;
- hold at FF has 2.2 ps in both modes, a thin margin for the SoC's flat timing, which was not run;
- the resizer's own setup repair on the routed database: it stopped with a segmentation fault on run 07's database and, on run 09's, with GRT-0013 at its first buffer removal; without buffer removal it ran but left -58.5 ps from -86.2 ps after 25 minutes (tool), so the ECO only swaps threshold flavours;
- the integration notes give release 1.0's (run 09's) figures; run 11's views passed the same checks, and no release has been cut from it;
- CI took 2,324 s on 091ff2e with the pinned threads, without the drop analyses and with its checks side by side, in a clean clone with an empty HOME beside a full build of 2704827, against an aim of 20 minutes.
  Its long pole is a buffer removal pass of the resizer in global placement's first timing-driven iteration, which runs on about one thread and took 18 minutes in CI and in the full build.
  The slow placement was not CI's doing. The full build placed in 31 minutes, against 26.5 in CI and 12.5 in run 09's build, all on 8 threads, and the same synthesis used 420 s of processor time in both runs against 211 s in run 09's build, so the machine was slower per thread.
  Leaving out the drop analyses saves 268 s by the full build's times (99 s and 169 s), and the checks ended after 260 s side by side where their times add up to 392 s, so CI gains about 400 s at the machine's present speed. CI's placed database matched run 09's byte for byte. Reaching 20 minutes needs a shorter global placement, which is the flow's and was not changed;
- the cell count, about 82,000 after synthesis against the plan's estimate of 50,000 (see `runs/synthesis_lanes.rst`), and 96,119 at the end with the hold buffers of both modes;
- the stage scripts repeat their session preambles (reading the database, the corners and the layers), which a shared procedure could carry.

## Running it

The test command is `make ci`, which `.ci/run` calls after installing what it needs.
It runs the model's tests, the flow through placement, the placement gate, the floorplan check and `signoff run --early` on the placed database, and beside them the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, and ends with a line that counts the steps that passed and failed.
CI pins the flow at 8 threads and the function group at 4 jobs, and prints the processor count.
Its flow leaves out the two drop analyses, whose figures none of its checks read, and its three checks of the placed database run side by side.
CI does not route; `make signoff` does.

| Command | What it does |
|---|---|
| `make model-test` | the reference model's tests (pytest) |
| `make cases` | writes the bench vectors in `tests/cases/` from the model |
| `make bench` | builds the top-level bench with Verilator and runs its twelve runs |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow stages; each saves its database in `build/flow/` and reruns only when its inputs' content changes |
| `make views`, `make views-check`, `make views-check-cases` | the hand-off views in `build/views/` from the final database, their check against flat timing, and its broken inputs |
| `make pin-doc` | copies the views' pin table into the integration notes |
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
`doc/integration.rst` is the integration notes for the SoC, with the pin table in `doc/pin_table.rst`, and `doc/rebank.rst` the note on the coefficient buffer's rebank.
`doc/design_review.rst` keeps the review table.
`runs/index.rst` lists every flow run with a record of each, and `runs/signoff.csv` holds the figures of the last recorded sign-off run.
Open items stand in `signoff/pending`.
