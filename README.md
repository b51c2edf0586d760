# Boulder-RDEC

Boulder-RDEC is the VVC residual decoder of the 8K TV decoder SoC.
It takes transform-unit descriptors, slice bitstream words and the arithmetic decoder's state from the CU parser, decodes the residual syntax at one context-coded bin a cycle, dequantizes 16 coefficients a cycle into a ping-pong buffer of eight 256x64 macros, sends 256-bit words to the inverse transform, takes the residuals back and writes them to a reconstruction FIFO of six macros.
It is one flat level, `rdec`, on ASAP7 at 900 MHz, with 17 SRAM macros.

![Routed layout](runs/final.png)

The picture is the routed layout of release 1.3's ECO, run 26, which run 27 drew again byte for byte (wires by layer, macros with their names, the north-east keep-out brown).

## Releases

**Release 1.3 is signed off** (tag `v1.3` at 59de5ec, run 27). It is release 1.2's function on a new layout from the scan stage on: the same RTL, synthesis, floorplan, placement, clock tree and useful-skew session as release 1.2, then the 16 scan chains laid again on the clock tree (each chain keeps placement's flip-flops and its ends at the north edge, and its walk is ordered so that neighbours share a leaf and hops between leaves keep their hold without buffers), global routing, hold repair, detailed routing and the ECO stages, and release 1.2's return-position fix added by ECO on top. It recovers area: 87,564 placed cells against 94,372 and 11,317 um2 of cells against 11,807, with 4,456 hold buffers against 11,319 (physical design document, section Scan chain order on the clock tree). The chain order is a new hand-off view (`rdec_scan_chains.txt`, `rdec_scan.def`; integration notes, section Scan), and release 1.2's scan patterns do not apply to it.
Run 27 (`runs/27_release_1_3_clean_build.rst`) is one `make signoff NUM_CORES=8` in a fresh clone of 59de5ec, the tagged commit, with an empty build folder (3 h 13 min): SIGNOFF PASS for the base (`signoff/rdec.toml`, 28 checks) and its ECO (`signoff/rdec_eco.toml`, 29 checks) in `func` and `shift` at every corner, all 13 own steps of the base and 12 of the ECO passing, and then `signoff run signoff/rdec_eco.toml --release` passing with 30 checks; `runs/signoff.csv`, written with `--record`, came out unchanged.
Its figures equal those of the two runs before it: run 25 (`runs/25_release_1_3_clean_build.rst`), a clean build of 34f7e40 whose base passed but whose ECO missed setup at SS by 6.2 ps on its return bits, and run 26 (`runs/26_release_1_3_eco.rst`), which built the corrected ECO of a64e95e (two select gates as `NAND3x2` in SLVT, the low bits' cells in SLVT) in run 25's build; the base's final database of run 27 is byte for byte run 25's, and its ECO's layout is run 26's (the same DEF).
The flow, ECO scripts and configurations of 59de5ec are those of a64e95e. Later commits change only documents and records, and add `scripts/leakage_split.py`, an analysis that no build step or check runs.

**Release 1.2 is signed off** (tag `v1.2` at 659ae9d, run 21): release 1.1's routed layout with one functional fix added by ECO (a transform unit that ends before its first 32-bit bitstream chunk is taken returns `prs_ad_bitpos` on `prs_ret_bitpos`, where release 1.1 returns the start of that chunk; `doc/eco_return.rst`). Run 21 is one uninterrupted `make signoff NUM_CORES=8` in a fresh clone of d450d60 (2 h 34 min) with SIGNOFF PASS for both configurations and `--release` on the ECO. Release 1.2 stays buildable: `git checkout v1.2` (or 659ae9d) and `make signoff` build it; the main line now builds release 1.3.

**Release 1.1 is signed off** (tag `v1.1` at 6a8ea84, run 14, rebuilt checksum for checksum by run 16 and again signed off by runs 19, 20 and 21), with one erratum: with a gap between a unit's `prs_ad` transfer and its first word, a unit that reads no bit returns the start of its first chunk (32 for 39). A parser that offers the first word in the cycle after the transfer does not meet it.
Release 1.0 is tagged `v1.0` at commit 36d7fac; its figures are run 09's (`runs/09_release_build.rst`), and it was not signed off.

The main line holds release 1.1's RTL, bench and constraints, release 1.3's flow, and release 1.2's fix as the patches and ECO scripts in `eco/`, which `make signoff` applies after the base.
The RTL change of an earlier main line (6f4b320) is `eco/rtl.patch`; no full rebuild with it closed setup (runs 15 and 18), and the two flow changes of runs 17 and 18 are not in the flow.

## Targets and results

The RTL was frozen at commit 1c49101 (specification, RTL freeze) and changed twice since for setup, keeping every register and cycle: at 47b01fe for the misses of run 11 on the entropy decoder's next-step loop, and at d6f5627 for those of run 13, where the signs step now ends from the sign mask's population count.
The outline stays as the freeze fixed it: 10,480 um2 of standard cells after scan replacement and 10,661 um2 of macros gave, at 53% utilization and 1.2:1, a core of 220.00 x 183.33 um and a die of 222.16 x 185.49 um (41,208 um2), which the netlist of d6f5627 fills to 52.76% at the floorplan.
Flow, sign-off and bench figures of release 1.3 come from run 27, the clean build of commit 59de5ec (tag `v1.3`), and equal runs 25 and 26; release 1.2's are run 21's, at commit d450d60.

| Target | Limit | Release 1.3 (run 27) | Release 1.2 (run 21) | Source |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 900 MHz, no negative slack at sign-off | setup WNS +0.724 ps at SS, +69.0 ps at TT, +92.9 ps at FF with the ECO; base +0.724, +69.2, +92.5 ps | +0.086 ps at SS, +66.7 at TT, +91.1 at FF | sign-off `slack`, passes |
| Hold | no negative slack in either mode | +0.61 ps at FF in both modes with the ECO; base +0.61 ps, on a scan hop | +5.9 ps at FF in both modes | sign-off `slack`, passes |
| Uncertainty, derates | 33 ps setup, 8 ps hold, 5% OCV, 10% on typical-only macros | in both modes' SDC | the same | sign-off `sdc`, passes |
| Port budgets | parser 440 ps, transform 560, reconstruction 500, AXI 890 | in the SDC from the mean clock arrival; port registers within 34.2 ps of the mean at SS on `clk` (limit 55.6) in the base | within 48.2 ps | sign-off `sdc`, `clocks`, pass |
| Clock tree | clock-pin slew at TT 60 ps at most | 32.3 ps at worst in the base | 33.1 ps | sign-off `clocks`, passes |
| Electrical | Liberty's slew and capacitance limits | no pin over | no pin over | sign-off `electrical`, passes |
| Cells | about 50,000 (estimate); ceiling 100,000 | 87,596 placed with the ECO, the base's 87,564 and the ECO's 32; 80,977 in the patched RTL's synthesis | 94,404 placed (94,372 and 32) | sign-off `size`, passes |
| Placed cells, base (this release's target) | at most 88,500 | 87,564 | 94,372 | sign-off `goals` (`placed_cells`), passes |
| Cell area, base (this release's target) | at most 11,450 um2 | 11,317 um2 | 11,807 um2 | sign-off `goals` (`cell_area_um2`), passes |
| Hold buffers, base (this release's target) | at most 5,000 | 4,456 | 11,319 | `make final-hold-buffers` |
| Hold buffers feeding only scan inputs, base (this release's target) | at most 1,000 | 627 | 6,973 | `make final-hold-buffers` |
| SLVT share | at most 32% of cells | 9.9% with the ECO (8,684 of 87,596), 9.9% in the base | 9.0% | `make eco-check-slvt` |
| Outline | 1.2:1, 41,200 to 41,215 um2 | 222.16 x 185.49 um die (41,208 um2), 1.198:1 | the same | sign-off `placement`, `goals`, pass |
| Utilization | 53% at the start | 52.76% at the floorplan | the same | `build/flow/floorplan_report.txt` |
| North-east keep-out | 24 x 24 um, nothing below M6 | no cell, pin, supply shape or signal wire below M6 | the same | `make eco-check-floorplan`, `eco-keepout-wires` |
| Routing | M1 to M7, supply on M8 and M9, DRC clean | 0 detailed-route violations; no deck class beyond a stock block's; 626,023 um of wire with the ECO (base 625,465) | 0; 633,390 um | sign-off `routing`, `drc`, pass |
| LVS | every database shape in the GDS, no short or open | passes (ASAP7 has no LVS deck; the GDS is traced to the cells' pins, macros as black boxes) | the same | sign-off `lvs` |
| Withdrawn 256x256 macro | none in the netlist | none | none | `make eco-withdrawn-macro` |
| Static IR drop | 3% per rail | 1.39% on VDD, 1.60% on VSS in the base, an estimate: typical-only SRAM views | 1.39%, 1.60% | sign-off `ir`, passes |
| Power at TT | none set | 132.2 mW on the workload run with the ECO, an estimate; leakage 2.35 mW | 132.2 mW; leakage 2.35 mW (run 28, the base rebuilt from tag `v1.2`) | sign-off `power` |
| Unit rate | 384 cycles per 64x64 unit | 384 | 384 | bench run `workload` |
| Buffer read to transform port | 4 cycles at most | 3 in every run | 3 | every bench run |
| Bench runs | all pass, on RTL and netlists | 12 of 12 on RTL, synthesized and final netlists (release 1.2's list) | the same | sign-off `bench`, `gatesim` |
| Equivalence | final netlist against synthesis and RTL | both proved against the patched RTL | the same | sign-off `equiv`, `rtl` |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, and 19 of 20 (base) | the same | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.9% of branches | the same | sign-off `coverage` |
| ECO: cells moved, added; nets rerouted | 0; 32 and 80 at most (ECO document, Bounds) | 0; 32; 72 (no cell removed or resized) | 0; 32; 77 | sign-off `frozen`, `goals`, pass |
| ECO: return-position erratum | gap runs fail on release 1.1's RTL, pass on the patched RTL | 19 returns wrong in the bit position alone on release 1.1; all pass on the patched RTL | 19 wrong on release 1.1; all pass | `make eco-bench-erratum` |
| Scan chain order as a view | every chain traced, shifted and each flip-flop at its place | 16 chains, 608 stages (609 in chain 0 with the ECO), 9,729 flip-flops | no view | `make eco-scan-shift`, `final-scan-shift` |
| Timing views | every port, agreeing with flat timing | passes at every corner | the same | `make eco-views-check` |
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS for the base and its ECO from one clean build, and `--release` on the ECO's (run 27) | SIGNOFF PASS for both and `--release`, run 21 | whole run |

## Status

Closed:

- specification, interface, design review table, a document for each part, the rebank note and the integration notes;
- the Python reference model with its encoder and tests, and the generated bench vectors, among them aimed cases for all three bubble cases of the entropy decoder;
- the whole RTL at full size with `LANES` = 16, and the project's models of the three macros; the two timing changes since the freeze (47b01fe and d6f5627) were each proved equal to the RTL before them by a sequential equivalence check (the first but for a clear widened where the levels are zero), and the first was read case by case by a reviewer with no part in it;
- the top-level bench, twelve runs that pass on the RTL and, in the sign-off's gate-level check, on the synthesized and final netlists; release 1.2's bench (`eco/bench.patch`) with gaps before each unit's first word, leftover words on the `prs_ad` edge, stalled returns and a reset case whose first unit reads no bit, sixteen runs in `make eco-bench` and twelve in the ECO's configuration; the unit bench of the entropy decoder with word gaps and a check of the Rice-parameter wait;
- the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks on the base's configuration, and `lock`, `design` and `bench` on the ECO's, all in CI;
- the return-position ECO (`eco/`): the RTL patch reviewed against the documents alone with no fault found (review table, rows E1 to E9), 32 cells written by query on release 1.1's routed database before fill, the new register on an ungated leaf and in scan chain 0, hold checked in both modes, only the touched nets routed again, and no touched net within 10 ps of the release's margin;
- the flow from synthesis to GDS with content-hash restarts, every stage opening its database through one procedure (`open_stage`): scan swap and stitching on 16 chains at placement, the chains ordered again on the clock tree after the useful-skew session and restitched behind the scan ports' buffers (release 1.3), pins on their tracks at their layers' widths, the outline fixed at the freeze, a supply grid stepping through M7, a clock tree shaped around the macros' slacks and the late regions with no register left on a branch net far from its leaves, delay buffers on the leaves whose registers end short paths, global routing with two setup passes without gate cloning, hold repair for each mode in sessions of their own with the scan inputs repaired apart at their own margin with a setup guard at FF and the gated registers timed in shift, a scan enable tree from the leaves up, detailed routing without violations, an ECO of threshold swaps (flip-flops among them) on the extracted wires, with a full timing update whenever the timer's reading falls 50 ps under the stage's start, with a session at FF for each mode that undoes any swap costing hold and mends the hold that routing left short, a last ECO session that buffers routed nets near the slew limit, detailed routing after each ECO that routes again a net whose pin lost its access point, fill and the stream;
- every session from global routing on reads its SDC after its wires, as sign-off does, so the flow's and sign-off's slack agree (run 14: +0.1 ps in the ECO, +0.086 ps at sign-off);
- the resets' constraints as their synchronizers take them, with a bound and a written reason on every exception;
- `make views`, `make views-check` and `make signoff`, which builds the base, signs it off, then builds and signs off the ECO; the views include the scan chain order (`rdec_scan_chains.txt`, `rdec_scan.def`), which the scan shift check reads and compares with the flow's order;
- the hold buffer bounds of release 1.3 as an own check (`make final-hold-buffers`, `eco-hold-buffers`, with three broken cases), and the chain order script's broken case (`make scan-order-cases`), both in CI;
- sign-off: SIGNOFF PASS in both modes at every corner for release 1.3's base and its ECO in one `make signoff` from a clean checkout of the tagged commit (run 27), with every own check passing, and `--release` on release 1.3's ECO; release 1.2 likewise in run 21;
- release 1.3's targets: placed cells 87,564 (at most 88,500), cell area 11,317 um2 (at most 11,450), hold buffers 4,456 (at most 5,000), of which 627 feed only scan inputs (at most 1,000), in run 27's base (the same as run 25's);
- leakage before and after, at TT on the workload run (estimates, typical-only SRAM views): release 1.2's base 2.3505 mW (run 28, built again from tag `v1.2` with the figures of run 21), release 1.3's 2.3540 mW (run 27); the area recovery did not lower it, since the standard cells hold about 0.18 mW of it and 209 more SLVT cells outweigh the 7,021 RVT cells removed (`scripts/leakage_split.py`, run 28's record);
- the interface's rule that a transform-skipped luma block is at most 32 samples wide and tall, with what the block does when it is broken (it never ends the unit);
- CI: `.ci/run` with an empty HOME passed in clean clones of 97e3c4f (1,108 s, while run 14's ECO and routing ran beside it), of 3463c55 (1,913 s, with nothing beside it), of 279dc4c (783 s, with nothing beside it), of 09ae312 (1,564 s, on a replaced machine, with nothing beside it) of f595d7e (1,420 s, while run 20's ECO sign-off ran beside it) and of 014cfc5 (1,303 s, with nothing beside it), 6 passed and 0 failed each time; and of a64e95e (1,582 s, while run 26's ECO ran beside it), 7 passed and 0 failed, with the own checks' broken cases (`make own-cases`) as the new step; and of fc063f1 (1,658 s, with nothing beside it), 7 passed and 0 failed. Commits after fc063f1 change only the README.

Open:

- hold margin: +0.61 ps at FF in both modes in release 1.3's base, on a scan hop whose launching flip-flop sits in the dequantizer (runs 25 and 27), against +5.9 ps in release 1.2; the flow's margins at global routing (10 ps on scan inputs) did not hold on that hop after routing;
- setup margin: +0.72 ps at SS in release 1.3, so any change to the layout needs the whole ECO again;
- the retry after a pin without an access point (`flow/route_retry.tcl`): on run 24's database the router, run again, ended with 59 spacing and short violations near the slew session's new buffers, and the cause was not found; runs 25 to 27 did not need the retry;
- the ECO's undone swaps are listed without the endpoint that undid them, so a swap undone for a scan input is not told apart from one undone for data (review table, S9);
- release 1.1 keeps its return-position erratum (above); releases 1.2 and 1.3 correct it;
- the ECO's coverage and mutants checks run in `make signoff` but not in CI, which is already over its aim;
- release 1.2's bench: a unit with neither luma nor chroma, which the specification allows, is reported out of order by the bench's `rec_info` check, so no case holds one (verification document, section Release 1.2 bench);
- CI's time against the aim of 20 minutes: met on 97e3c4f (1,108 s) and 279dc4c (783 s, placement 8.5 minutes), missed on 3463c55 (1,913 s), on 09ae312 (1,564 s), on f595d7e (1,420 s, with run 20 beside it), on 014cfc5 (1,303 s, placement 15.4 minutes) on a64e95e (1,582 s, with run 26 beside it) and on fc063f1 (1,658 s, with nothing beside it). The placements of 97e3c4f and 3463c55 gave the same database, line for line in the log, in 11.8 and 22.8 minutes, so the machine's speed per thread varies by about two to one, and the long pole is still global placement;
- repeatability: run 21's tree stage wrote a database that differs from run 19's (its detailed placer mirrored one more cell), though the routed database came out identical, so a byte-for-byte rebuild of every database is not assured; release 1.3's `5_grt_skew.odb` was compared byte for byte with run 21's only in run 23, on the machine that built run 21; run 27 gave run 25's final database byte for byte, but four of its intermediate databases (`5_cts`, `5_grt_fast`, `5_grt_slow`, `5_grt`) and its ECO's routed databases differ in their bytes from runs 25 and 26 (the ECO's DEF is the same), and what differs was not looked into;
- the resizer's own setup repair on the routed database: it stopped with a segmentation fault on run 07's database and, on run 09's, with GRT-0013 at its first buffer removal; without buffer removal it ran but left -58.5 ps from -86.2 ps after 25 minutes (tool), so the ECO only swaps threshold flavours and buffers the few nets near the slew limit;
- the cell count, about 81,000 after synthesis against the plan's estimate of 50,000 (see `runs/synthesis_lanes.rst`), and 87,596 at the end of release 1.3 with the ECO.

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

- `signoff`, the sign-off command, configured in `signoff/rdec.toml` (the base: release 1.1's RTL on the main line's layout) and `signoff/rdec_eco.toml` (the base with the return-position ECO, release 1.3 on the main line), which share `signoff/rdec.common.toml` and the specification's limits in `signoff/rdec.limits.toml`; only its SIGNOFF PASS counts as signed off;
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD and Yosys with `read_slang`, and KLayout for the stream;
- Verilator 5 and Icarus Verilog 13;
- Python 3.11 with pytest.

## Documents

The specification is `doc/specification.rst`, with the interface in `doc/interface.rst` and one document for each part: residual coding and the model, the entropy decoder, the datapath, physical design, verification and the project's own checks.
`doc/integration.rst` is the integration notes for the SoC, with the pin table in `doc/pin_table.rst`, and `doc/rebank.rst` the note on the coefficient buffer's rebank.
`doc/design_review.rst` keeps the review table, and `doc/eco_return.rst` describes release 1.2's ECO.
`runs/index.rst` lists every flow run with a record of each, and `runs/signoff.csv` holds the figures of the last recorded sign-off run of each configuration.
Open items stand in `signoff/pending`, which is empty.

