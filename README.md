# Boulder-RDEC

Boulder-RDEC is the VVC residual decoder of the 8K TV decoder SoC.
It takes transform-unit descriptors, slice bitstream words and the arithmetic decoder's state from the CU parser, decodes the residual syntax at one context-coded bin a cycle, dequantizes 16 coefficients a cycle into a ping-pong buffer of eight 256x64 macros, sends 256-bit words to the inverse transform, takes the residuals back and writes them to a reconstruction FIFO of six macros.
It is one flat level, `rdec`, on ASAP7 at 900 MHz, with 17 SRAM macros.

![Routed layout](runs/final.png)

The picture is the routed layout of run 14, the build of release 1.1 (cells grey, macros green, the north-east keep-out brown).

## Builds

Release 1.1 is run 14 (`runs/14_release_build.rst`): `make signoff NUM_CORES=8` in a fresh clone of commit d6f5627 with an empty `build/`, every stage from synthesis on, with the RTL of d6f5627.
Three flow changes came in before the stages they change, with the earlier stages kept by their content hash: 9bdacad (the ECO swaps flip-flops too) before the ECO, 5f5fa06 (the tree's register moves) from the tree on, and b156531 (the ECO's slew session) from the ECO on.
On the release branch (`release-1.1`), the commits after b156531 change only the documents, the run records, `signoff/pending`, `runs/signoff.csv` and `runs/final.png`.
`signoff run signoff/rdec.toml --release` passed on f81290f, run 14's records, in the same build folder (29 checks, `record` among them), and release 1.1 is tagged `v1.1` at 6a8ea84, which adds the integration and rebank notes at run 14's figures.
Run 16 (`runs/16_release_rebuild.rst`) built the tag `v1.1` again in one `make signoff NUM_CORES=8` from a fresh clone with an empty `build/`, with no restart (2 h 2 min): its synthesized, placed, routed and final databases are those of run 14, checksum for checksum, it ends SIGNOFF PASS with the same figures, and `--release` passed on it too (29 checks).

The main line after release 1.1 adds one RTL change, the return-position fix of commit 6f4b320 (below), carries the same three flow changes as commits 3592fba, dfc011e and 97e3c4f, and two more flow changes: the useful-skew stage leaves the scan inputs out of its hold figure (012a15b) and each macro's clock buffer is a `BUFx16f` instead of a `BUFx8` (279dc4c).
Its clean build, run 15 (`runs/15_return_fix_build.rst`), missed setup at SS by 16.0 ps after the ECO.
Run 18 (`runs/18_macro_clock_buffers.rst`), `make signoff NUM_CORES=8` at 279dc4c in run 15's build from the tree on (synthesis and placement kept by their content hash), ends SIGNOFF OPEN: setup at SS misses by 3.1 ps on 8 level registers of the entropy decoder (-0.014 ns in all), and every other check, views-check and every own check pass.
So **the main line after the release is not signed off**; its miss stands in `signoff/pending`.

**Release 1.1 is signed off.** Run 14's sign-off run ends SIGNOFF PASS in `func` and `shift` at SS, TT and FF (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable), and every own check passes.
Setup at SS is met by 0.086 ps, which is all the margin there is, and hold by 5.9 ps at FF.
Release 1.0 is tagged `v1.0` at commit 36d7fac; its figures are run 09's (`runs/09_release_build.rst`), and it was not signed off.

## Targets and results

The RTL was frozen at commit 1c49101 (specification, RTL freeze) and changed twice since for setup, keeping every register and cycle: at 47b01fe for the misses of run 11 on the entropy decoder's next-step loop, and at d6f5627 for those of run 13, where the signs step now ends from the sign mask's population count.
The outline stays as the freeze fixed it: 10,480 um2 of standard cells after scan replacement and 10,661 um2 of macros gave, at 53% utilization and 1.2:1, a core of 220.00 x 183.33 um and a die of 222.16 x 185.49 um (41,208 um2), which the netlist of d6f5627 fills to 52.76% at the floorplan.
Flow, sign-off and bench figures come from run 14, the build of release 1.1 (tag `v1.1`, commit 6a8ea84), which run 16 built again from that commit with the same figures; run 18's figures for the main line at 279dc4c are in its record.

| Target | Limit | Measured (run 14) | Source |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 900 MHz, no negative slack at sign-off | setup WNS +0.086 ps at SS, +67.0 ps at TT, +91.3 ps at FF; no failing endpoint | sign-off `slack`, passes |
| Hold | no negative slack in either mode | +5.9 ps at FF in both modes | sign-off `slack`, passes |
| Uncertainty, derates | 33 ps setup, 8 ps hold, 5% OCV, 10% on typical-only macros | in both modes' SDC | sign-off `sdc`, passes |
| Port budgets | parser 440 ps, transform 560, reconstruction 500, AXI 890 | in the SDC from the mean clock arrival; port registers within 48.1 ps of the mean at SS on `clk` (limit 55.6) and 48.2 ps on `scan_clk` in shift | sign-off `sdc`, `clocks`, pass |
| Clock tree | clock-pin slew at TT 60 ps at most | 33.1 ps at worst | sign-off `clocks`, passes |
| Electrical | Liberty's slew and capacitance limits | no pin over, after the ECO's slew session buffered three routed nets | sign-off `electrical`, passes |
| Cells | about 50,000 (estimate); ceiling 100,000 | 80,864 after synthesis, 94,372 placed at the end (72,461 logic cells, buffers and ties aside) | sign-off `size`, passes |
| SLVT share | at most 32% of cells | 9.0% | `make final-check-slvt` |
| Outline | 1.2:1, 41,200 to 41,215 um2 | 222.16 x 185.49 um die (41,208 um2), 1.198:1 | sign-off `placement`, `goals`, pass |
| Utilization | 53% at the start | 52.76% at the floorplan | `build/flow/floorplan_report.txt` |
| North-east keep-out | 24 x 24 um, nothing below M6 | no cell, pin, supply shape or signal wire below M6 | `make final-check-floorplan`, `final-keepout-wires` |
| Routing | M1 to M7, supply on M8 and M9, DRC clean | 0 detailed-route violations; no deck class beyond a stock block's | sign-off `routing`, `drc`, pass |
| LVS | every database shape in the GDS, no short or open | passes (ASAP7 has no LVS deck; the GDS is traced to the cells' pins, macros as black boxes) | sign-off `lvs` |
| Withdrawn 256x256 macro | none in the netlist | none | `make final-withdrawn-macro` |
| Static IR drop | 3% per rail | 1.39% on VDD, 1.60% on VSS, an estimate: typical-only SRAM views | sign-off `ir`, passes |
| Power at TT | none set | 132.2 mW on the workload run, an estimate | sign-off `power` |
| Unit rate | 384 cycles per 64x64 unit | 384 | bench run `workload` |
| Buffer read to transform port | 4 cycles at most | 3 in every run | every bench run |
| Bench runs | all pass, on RTL and netlists | 12 of 12 on RTL, synthesized and final netlists | sign-off `bench`, `gatesim` |
| Equivalence | final netlist against synthesis and RTL | both proved | sign-off `equiv`, `rtl` |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, and 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.9% of branches | sign-off `coverage` |
| Timing views | every port, agreeing with flat timing | passes at every corner | `make views-check` |
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS | whole run, run 14 |

## Status

Closed:

- specification, interface, design review table, a document for each part, the rebank note and the integration notes;
- the Python reference model with its encoder and tests, and the generated bench vectors, among them aimed cases for all three bubble cases of the entropy decoder;
- the whole RTL at full size with `LANES` = 16, and the project's models of the three macros; the two timing changes since the freeze (47b01fe and d6f5627) were each proved equal to the RTL before them by a sequential equivalence check (the first but for a clear widened where the levels are zero), and the first was read case by case by a reviewer with no part in it;
- the top-level bench, twelve runs that pass on the RTL and, in the sign-off's gate-level check, on the synthesized and final netlists; the unit bench of the entropy decoder with word gaps and a check of the Rice-parameter wait;
- the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, all in CI;
- the flow from synthesis to GDS with content-hash restarts, every stage opening its database through one procedure (`open_stage`): scan swap and stitching on 16 chains, pins on their tracks at their layers' widths, the outline fixed at the freeze, a supply grid stepping through M7, a clock tree shaped around the macros' slacks and the late regions with no register left on a branch net far from its leaves, delay buffers on the leaves whose registers end short paths, global routing with repair, hold repair for each mode in sessions of their own with a setup guard at FF and the gated registers timed in shift, a scan enable tree from the leaves up, detailed routing without violations, an ECO of threshold swaps (flip-flops among them) on the extracted wires with a session at FF for each mode that undoes any swap costing hold and mends the hold that routing left short, a last ECO session that buffers routed nets near the slew limit, fill and the stream;
- every session from global routing on reads its SDC after its wires, as sign-off does, so the flow's and sign-off's slack agree (run 14: +0.1 ps in the ECO, +0.086 ps at sign-off);
- the resets' constraints as their synchronizers take them, with a bound and a written reason on every exception;
- `make views`, `make views-check` and `make signoff`, which stops when the flow fails;
- sign-off: SIGNOFF PASS in both modes at every corner (run 14), with every own check passing;
- the interface's rule that a transform-skipped luma block is at most 32 samples wide and tall, with what the block does when it is broken (it never ends the unit);
- CI: `.ci/run` with an empty HOME passed in clean clones of 97e3c4f (1,108 s, while run 14's ECO and routing ran beside it), of 3463c55 (1,913 s, with nothing beside it) of 279dc4c (783 s, with nothing beside it) and of 09ae312 (1,564 s, on a replaced machine, with nothing beside it), 6 passed and 0 failed each time. Commits after 279dc4c on the main line change only documents and run records.

Open:

- in release 1.1, a unit without a coded block returns its bit position at the start of its first 32-bit chunk when it ends before that chunk is taken, which happens when the parser leaves gaps before the unit's first word (unit bench with `GAP=80` and above, `sizes` case); the release's interface document lists it among the special cases. The main line fixes it (commit 6f4b320: the unit bench passes with `GAP` up to 99, and the sign-off command's bench, coverage and mutants checks pass), but no build of it closes setup: its clean build (run 15) missed by 16.0 ps after the ECO, ABC's mapping of the entropy decoder having moved against the next-step loop (-53.3 ps at global routing against -15.1 ps in run 14), and run 18, with the macro clocks on `BUFx16f` and the scan-input skew rule, misses by 3.1 ps (-39.6 ps at global routing). Its misses are reads of the second context regfile into level registers, with every cell of the worst paths in SLVT and the regfile's clock buffer in SLVT; two further ECO steps (a tree buffer one level above a leaf, and larger drives on the short paths) reached -0.3 ps on run 18's routed database in a session of their own, before any rerouting, and are not in the flow (run 18's record);
- CI's time against the aim of 20 minutes: met on 97e3c4f (1,108 s) and 279dc4c (783 s, placement 8.5 minutes), missed on 3463c55 (1,913 s) and on 09ae312 (1,564 s). The placements of 97e3c4f and 3463c55 gave the same database, line for line in the log, in 11.8 and 22.8 minutes, so the machine's speed per thread varies by about two to one, and the long pole is still global placement;
- setup margin: 0.086 ps at SS, so any change to the layout needs the whole ECO again, and the next-step loop's families read -15.1 ps at global routing against an aim of +20 ps there;
- the resizer's own setup repair on the routed database: it stopped with a segmentation fault on run 07's database and, on run 09's, with GRT-0013 at its first buffer removal; without buffer removal it ran but left -58.5 ps from -86.2 ps after 25 minutes (tool), so the ECO only swaps threshold flavours and buffers the few nets near the slew limit;
- the cell count, about 81,000 after synthesis against the plan's estimate of 50,000 (see `runs/synthesis_lanes.rst`), and 94,372 at the end with the hold buffers of both modes.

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
