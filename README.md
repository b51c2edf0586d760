# Boulder-RDEC

Boulder-RDEC is the VVC residual decoder of the 8K TV decoder SoC.
It takes transform-unit descriptors, slice bitstream words and the arithmetic decoder's state from the CU parser, decodes the residual syntax at one context-coded bin a cycle, dequantizes 16 coefficients a cycle into a ping-pong buffer of eight 256x64 macros, sends 256-bit words to the inverse transform, takes the residuals back and writes them to a reconstruction FIFO of six macros.
It is one flat level, `rdec`, on ASAP7 at 900 MHz, with 17 SRAM macros.

![Routed layout](runs/final.png)

The picture is the routed layout of release 1.2, run 21 (cells grey, macros green, the north-east keep-out brown).

## Releases

**Release 1.2 is signed off** (tag `v1.2`, run 21). It is release 1.1's routed layout with one functional fix added by ECO: a transform unit that ends before its first 32-bit bitstream chunk is taken now returns `prs_ad_bitpos` on `prs_ret_bitpos`, where release 1.1 returns the start of that chunk (`doc/eco_return.rst`).
Run 21 (`runs/21_release_1_2_clean_build.rst`) is one uninterrupted `make signoff NUM_CORES=8` in a fresh clone of commit d450d60 with an empty build folder (2 h 34 min): it built release 1.1's design, signed it off, built the ECO on its routed database and signed that off.
Both configurations end SIGNOFF PASS in `func` and `shift` at SS, TT and FF: `signoff/rdec.toml` (release 1.1's design, 28 checks) and `signoff/rdec_eco.toml` (the ECO, 29 checks, `frozen` and the ECO's bounds among them), and every own check passes on both (10 and 11 steps).
`signoff run signoff/rdec_eco.toml --release` passed on run 21's build (30 checks).
The ECO added 32 cells and moved, removed or resized none, and 77 nets were rerouted; setup at SS stays at +0.086 ps and hold at FF at +5.9 ps.
Run 20 (`runs/20_release_1_2.rst`) had given the same figures in run 19's build, and run 21's ECO placed the same cells at the same places.
Tag `v1.2` is on the commit that carries run 21's records; commits after d450d60 change only documents, records and `runs/final.png`.

**Release 1.1 is signed off** (tag `v1.1` at 6a8ea84, run 14, rebuilt checksum for checksum by run 16 and again signed off by runs 19, 20 and 21), with one erratum: with a gap between a unit's `prs_ad` transfer and its first word, a unit that reads no bit returns the start of its first chunk (32 for 39). A parser that offers the first word in the cycle after the transfer does not meet it.
Release 1.0 is tagged `v1.0` at commit 36d7fac; its figures are run 09's (`runs/09_release_build.rst`), and it was not signed off.

The main line holds release 1.1's RTL, bench, constraints and flow (from commit baea18c), which `make` rebuilds, and release 1.2's fix as the patches and ECO scripts in `eco/`, which `make signoff` applies after the base.
The RTL change of the earlier main line (6f4b320) is `eco/rtl.patch`; no full rebuild with it closed setup (runs 15 and 18), and the two flow changes of runs 17 and 18 are not in the flow.

## Targets and results

The RTL was frozen at commit 1c49101 (specification, RTL freeze) and changed twice since for setup, keeping every register and cycle: at 47b01fe for the misses of run 11 on the entropy decoder's next-step loop, and at d6f5627 for those of run 13, where the signs step now ends from the sign mask's population count.
The outline stays as the freeze fixed it: 10,480 um2 of standard cells after scan replacement and 10,661 um2 of macros gave, at 53% utilization and 1.2:1, a core of 220.00 x 183.33 um and a die of 222.16 x 185.49 um (41,208 um2), which the netlist of d6f5627 fills to 52.76% at the floorplan.
Flow, sign-off and bench figures come from run 21, release 1.2, at commit d450d60, and equal run 20's; release 1.1's own figures (runs 14, 16, 19, and the bases of runs 20 and 21) differ only where the ECO's records say so.

| Target | Limit | Measured (run 21, release 1.2) | Source |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 900 MHz, no negative slack at sign-off | setup WNS +0.086 ps at SS, +66.7 ps at TT, +91.1 ps at FF; no failing endpoint | sign-off `slack`, passes |
| Hold | no negative slack in either mode | +5.9 ps at FF in both modes | sign-off `slack`, passes |
| Uncertainty, derates | 33 ps setup, 8 ps hold, 5% OCV, 10% on typical-only macros | in both modes' SDC | sign-off `sdc`, passes |
| Port budgets | parser 440 ps, transform 560, reconstruction 500, AXI 890 | in the SDC from the mean clock arrival; port registers within 48.2 ps of the mean at SS on `clk` (limit 55.6) | sign-off `sdc`, `clocks`, pass |
| Clock tree | clock-pin slew at TT 60 ps at most | 33.1 ps at worst | sign-off `clocks`, passes |
| Electrical | Liberty's slew and capacitance limits | no pin over | sign-off `electrical`, passes |
| Cells | about 50,000 (estimate); ceiling 100,000 | 94,404 placed at the end, release 1.1's 94,372 and the ECO's 32; 80,977 in the patched RTL's synthesis | sign-off `size`, passes |
| SLVT share | at most 32% of cells | 9.0% | `make eco-check-slvt` |
| Outline | 1.2:1, 41,200 to 41,215 um2 | 222.16 x 185.49 um die (41,208 um2), 1.198:1 | sign-off `placement`, `goals`, pass |
| Utilization | 53% at the start | 52.76% at the floorplan | `build/flow/floorplan_report.txt` |
| North-east keep-out | 24 x 24 um, nothing below M6 | no cell, pin, supply shape or signal wire below M6 | `make eco-check-floorplan`, `eco-keepout-wires` |
| Routing | M1 to M7, supply on M8 and M9, DRC clean | 0 detailed-route violations; no deck class beyond a stock block's | sign-off `routing`, `drc`, pass |
| LVS | every database shape in the GDS, no short or open | passes (ASAP7 has no LVS deck; the GDS is traced to the cells' pins, macros as black boxes) | sign-off `lvs` |
| Withdrawn 256x256 macro | none in the netlist | none | `make eco-withdrawn-macro` |
| Static IR drop | 3% per rail | 1.39% on VDD, 1.60% on VSS, an estimate: typical-only SRAM views | sign-off `ir`, passes |
| Power at TT | none set | 132.2 mW on the workload run, an estimate | sign-off `power` |
| Unit rate | 384 cycles per 64x64 unit | 384 | bench run `workload` |
| Buffer read to transform port | 4 cycles at most | 3 in every run | every bench run |
| Bench runs | all pass, on RTL and netlists | 12 of 12 on RTL, synthesized and final netlists (release 1.2's list) | sign-off `bench`, `gatesim` |
| Equivalence | final netlist against synthesis and RTL | both proved against the patched RTL | sign-off `equiv`, `rtl` |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, and 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.9% of branches | sign-off `coverage` |
| ECO: cells moved, added; nets rerouted | 0; 32 and 80 at most (ECO document, Bounds) | 0; 32; 77 | sign-off `frozen`, `goals`, pass |
| ECO: return-position erratum | gap runs fail on release 1.1's RTL, pass on release 1.2's | 19 returns wrong in the bit position alone on release 1.1; all pass on release 1.2 | `make eco-bench-erratum` |
| Timing views | every port, agreeing with flat timing | passes at every corner | `make eco-views-check` |
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS for both configurations, and `--release` on the ECO's | whole run, run 21 |

## Status

Closed:

- specification, interface, design review table, a document for each part, the rebank note and the integration notes;
- the Python reference model with its encoder and tests, and the generated bench vectors, among them aimed cases for all three bubble cases of the entropy decoder;
- the whole RTL at full size with `LANES` = 16, and the project's models of the three macros; the two timing changes since the freeze (47b01fe and d6f5627) were each proved equal to the RTL before them by a sequential equivalence check (the first but for a clear widened where the levels are zero), and the first was read case by case by a reviewer with no part in it;
- the top-level bench, twelve runs that pass on the RTL and, in the sign-off's gate-level check, on the synthesized and final netlists; release 1.2's bench (`eco/bench.patch`) with gaps before each unit's first word, leftover words on the `prs_ad` edge, stalled returns and a reset case whose first unit reads no bit, sixteen runs in `make eco-bench` and twelve in the ECO's configuration; the unit bench of the entropy decoder with word gaps and a check of the Rice-parameter wait;
- the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks on the base's configuration, and `lock`, `design` and `bench` on the ECO's, all in CI;
- the return-position ECO (`eco/`): the RTL patch reviewed against the documents alone with no fault found (review table, rows E1 to E9), 32 cells written by query on release 1.1's routed database before fill, the new register on an ungated leaf and in scan chain 0, hold checked in both modes, only the touched nets routed again, and no touched net within 10 ps of the release's margin;
- the flow from synthesis to GDS with content-hash restarts, every stage opening its database through one procedure (`open_stage`): scan swap and stitching on 16 chains, pins on their tracks at their layers' widths, the outline fixed at the freeze, a supply grid stepping through M7, a clock tree shaped around the macros' slacks and the late regions with no register left on a branch net far from its leaves, delay buffers on the leaves whose registers end short paths, global routing with repair, hold repair for each mode in sessions of their own with a setup guard at FF and the gated registers timed in shift, a scan enable tree from the leaves up, detailed routing without violations, an ECO of threshold swaps (flip-flops among them) on the extracted wires with a session at FF for each mode that undoes any swap costing hold and mends the hold that routing left short, a last ECO session that buffers routed nets near the slew limit, fill and the stream;
- every session from global routing on reads its SDC after its wires, as sign-off does, so the flow's and sign-off's slack agree (run 14: +0.1 ps in the ECO, +0.086 ps at sign-off);
- the resets' constraints as their synchronizers take them, with a bound and a written reason on every exception;
- `make views`, `make views-check` and `make signoff`, which builds the base, signs it off, then builds and signs off the ECO;
- sign-off: SIGNOFF PASS in both modes at every corner for release 1.1's design and for release 1.2 in one `make signoff` from a clean checkout (run 21, as in run 20 before it), with every own check passing, and `--release` on release 1.2;
- the interface's rule that a transform-skipped luma block is at most 32 samples wide and tall, with what the block does when it is broken (it never ends the unit);
- CI: `.ci/run` with an empty HOME passed in clean clones of 97e3c4f (1,108 s, while run 14's ECO and routing ran beside it), of 3463c55 (1,913 s, with nothing beside it), of 279dc4c (783 s, with nothing beside it), of 09ae312 (1,564 s, on a replaced machine, with nothing beside it) of f595d7e (1,420 s, while run 20's ECO sign-off ran beside it) and of 014cfc5 (1,303 s, with nothing beside it), 6 passed and 0 failed each time. Later commits change only the README.

Open:

- release 1.1 keeps its return-position erratum (above); release 1.2 corrects it;
- the ECO's coverage and mutants checks run in `make signoff` but not in CI, which is already over its aim;
- release 1.2's bench: a unit with neither luma nor chroma, which the specification allows, is reported out of order by the bench's `rec_info` check, so no case holds one (verification document, section Release 1.2 bench);
- CI's time against the aim of 20 minutes: met on 97e3c4f (1,108 s) and 279dc4c (783 s, placement 8.5 minutes), missed on 3463c55 (1,913 s), on 09ae312 (1,564 s), on f595d7e (1,420 s, with run 20 beside it) and on 014cfc5 (1,303 s, placement 15.4 minutes). The placements of 97e3c4f and 3463c55 gave the same database, line for line in the log, in 11.8 and 22.8 minutes, so the machine's speed per thread varies by about two to one, and the long pole is still global placement;
- repeatability: run 21's tree stage wrote a database that differs from run 19's (its detailed placer mirrored one more cell), and so did the global routing stages, though the routed database came out identical; the final DEF and netlist of both the base and the ECO equal run 19's and 20's, while the final databases differ byte for byte (run 21's record), so a byte-for-byte rebuild of every database, as run 16 gave, is not assured;
- setup margin: 0.086 ps at SS, so any change to the layout needs the whole ECO again, and the next-step loop's families read -15.1 ps at global routing against an aim of +20 ps there;
- the resizer's own setup repair on the routed database: it stopped with a segmentation fault on run 07's database and, on run 09's, with GRT-0013 at its first buffer removal; without buffer removal it ran but left -58.5 ps from -86.2 ps after 25 minutes (tool), so the ECO only swaps threshold flavours and buffers the few nets near the slew limit;
- the cell count, about 81,000 after synthesis against the plan's estimate of 50,000 (see `runs/synthesis_lanes.rst`), and 94,404 at the end with the hold buffers of both modes.

## Running it

The test command is `make ci`, which `.ci/run` calls after installing what it needs.
It runs the model's tests, the flow through placement, the placement gate, the floorplan check and `signoff run --early` on the placed database, and beside them the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks on the base's configuration and `lock`, `design` and `bench` on the ECO's, and ends with a line that counts the steps that passed and failed.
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
| `make signoff` | the base's flow to the GDS, its views, sign-off run and own checks (`signoff-base`), then the ECO's (`eco-signoff`) |
| `make eco-sources`, `eco-synth`, `eco-route`, `eco-final`, `eco-gds` | the patched copies in `build/eco/src`, their synthesis, the ECO on the routed base, fill and the stream, in `build/eco/` |
| `make eco-bench`, `make eco-bench-erratum`, `make eco-function` | release 1.2's bench, its gap runs on release 1.1's and 1.2's RTL, and CI's sign-off group on the ECO's configuration |
| `make eco-views`, `eco-views-check`, `eco-xcheck`, `eco-scan-shift`, `eco-check-slvt`, `eco-check-floorplan` | the views and own checks on the ECO'd design |
| `make check-place`, `make check-place-cases` | the placement gate, and its planted faults |
| `make check-floorplan`, `make check-floorplan-cases` | the floorplan and scan targets, and their broken inputs |
| `make xcheck`, `make scan-shift`, `make check-slvt` | the project's own four-state, scan shift and SLVT checks |
| `make -C flow/unit entropy`, `make -C flow/unit binloop` | the entropy decoder and its bin loop placed alone |

`build/` is the build folder, empty in a fresh checkout.

## Tools

The project needs these tools installed on the machine:

- `signoff`, the sign-off command, configured in `signoff/rdec.toml` (release 1.1's design) and `signoff/rdec_eco.toml` (release 1.2), which share `signoff/rdec.common.toml` and the specification's limits in `signoff/rdec.limits.toml`; only its SIGNOFF PASS counts as signed off;
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD and Yosys with `read_slang`, and KLayout for the stream;
- Verilator 5 and Icarus Verilog 13;
- Python 3.11 with pytest.

## Documents

The specification is `doc/specification.rst`, with the interface in `doc/interface.rst` and one document for each part: residual coding and the model, the entropy decoder, the datapath, physical design, verification and the project's own checks.
`doc/integration.rst` is the integration notes for the SoC, with the pin table in `doc/pin_table.rst`, and `doc/rebank.rst` the note on the coefficient buffer's rebank.
`doc/design_review.rst` keeps the review table, and `doc/eco_return.rst` describes release 1.2's ECO.
`runs/index.rst` lists every flow run with a record of each, and `runs/signoff.csv` holds the figures of the last recorded sign-off run of each configuration.
Open items stand in `signoff/pending`, which is empty.

