# Boulder-RDEC

Boulder-RDEC is the VVC residual decoder of the 8K TV decoder SoC.
It takes transform-unit descriptors, slice bitstream words and the arithmetic decoder's state from the CU parser, decodes the residual syntax at one context-coded bin a cycle, dequantizes 16 coefficients a cycle into a ping-pong buffer of eight 256x64 macros, sends 256-bit words to the inverse transform, takes the residuals back and writes them to a reconstruction FIFO of six macros.
It is one flat level, `rdec`, on ASAP7 at 900 MHz, with 17 SRAM macros.

![Routed layout](runs/final.png)

The picture is the routed layout of run 38 at commit ab223f1 (wires by layer, macros with their names, the north-east keep-out brown), which is not signed off.

## Releases

**The main line is not signed off.** Its RTL walks transform-skipped blocks apart from the others (below), and no `make signoff` of that RTL has passed: runs 32 to 36, each one `make signoff` from a clean checkout, stopped before the sign-off run, on setup after the tree (runs 32 and 34), on a clock net over the slew margin and 8 router markers (run 33), to restart with the mends of run 33's faults (run 35), and on a crash of the last setup stage (run 36, commit a876a4e), which commit a106484 mends; run 36's ECO also left hold at -6.0 ps at FF in both modes, which the stage after it does not allow.
Run 37's trials on run 36's databases mended that hold with delay buffers (0c1b481, 2620d25), found that the ECO's routing had left 53 router markers that no stage read (every net is now routed again on its guide, 83d3669) and that the four-state reset check could not compile the split walks (fa75e16), and ran sign-off on run 36's layout with the hold buffers: every check passed but `lock` (the worktree's design description was older) and `port_skew`, whose port registers were clocked up to 87.4 ps from their mean against 55.6 ps, and among the own steps the hold buffers were over their bounds (`signoff/pending`). Commits 19cf77f and ab223f1 rework the tree for that. Run 38, one `make signoff` from a clean checkout of ab223f1, ended with SIGNOFF FAIL: setup -22.6 ps at SS on the transform port's registers from `xfm_coef_ready`, hold -9.4 ps at SS on one scan hop, port registers up to 86.4 ps from their mean (28 of 1,624 over, against 141 in run 37's trial), and 6,376 hold buffers against the bound of 5,000; every other check and own step passed (`runs/38_reworked_tree_clean_build.rst`, `signoff/pending`).
Before that change, runs 29 and 30 gave SIGNOFF PASS for commit 15e2c64, but neither was one uninterrupted `make signoff` from a clean checkout of that commit, which is what signs a commit off: run 29 ran `make final` in a copy of the working tree and `make signoff` in that build, and run 30 was built in two pieces.
The main line mends five faults that releases 1.0 to 1.3 all carry, keeps the 384-cycle rate for units with transform-skipped blocks, and carries release 1.2's return-position change in `rtl/`, for a new layout from synthesis on with release 1.3's flow:

- the context initialization table now holds the values of H.266 clause 9.3.2.2, where 296 entries differed, so the earlier releases decode every conforming stream wrongly once a differing context is read;
- a transform-skipped block is scaled as H.266 clauses 8.7.3 and 8.7.2 give (`bdShift` 10, residual equal to the coefficient), where the earlier releases rounded twice and saturated a 4x4 block at 4096;
- the decode error is raised exactly when a TransCoeffLevel falls outside -32768 to 32767, in every coding mode, where the earlier releases dropped a conforming unit at -32768 and passed an out-of-range level under dependent quantization with its sign flipped;
- transform-skipped blocks are walked apart from the others and wait in a queue of their own, so neither a transform that returns a unit only after its last word (which hangs the earlier releases) nor one that returns word by word hangs the block, and the transform is fed while bypass words wait: 64x64 units with transform-skipped chroma leave every 384 cycles when they decode within 384 (`ts_sparse`), where commit 15e2c64 gave 406 in that case;
- `COEF_STALL` and `REC_STALL` read 0 after a one-cycle core reset, where the earlier releases read 1.

Run 29 (`runs/29_mended_block.rst`) built commit 15e2c64's RTL with `make final NUM_CORES=8` and then `make signoff` in the same build: at 9e04d3e every check passed but one input path at SS (-2.5 ps), and at 15e2c64, which adds a last setup stage on the wires of the ECO's result, SIGNOFF PASS with 28 checks in `func` and `shift` at every corner and all 13 own steps; `signoff run signoff/rdec.toml --release` then passed with 29 checks against the recorded figures.
Run 30 (`runs/30_main_line_clean_build.rst`) built it again from a clean checkout, at 9e04d3e up to the ECO stage and at 15e2c64 from the last setup stage on, and gave SIGNOFF PASS, all 13 own steps, run 29's figures and run 29's DEF.
The return-position ECO of releases 1.2 and 1.3 (`eco/`, `signoff/rdec_eco.toml`) is no longer built: the main line's make file does not include `eco/eco.mk`, and its patches are already in `rtl/` and `tb/`. They build and run at tag `v1.3` (59de5ec), where `make signoff` applies them after the base.

**Release 1.3 is signed off** (tag `v1.3` at 59de5ec, run 27). It is release 1.2's function on a new layout from the scan stage on, with the 16 scan chains laid again on the clock tree and release 1.2's return-position fix added by ECO on top, and recovers area against release 1.2: 87,564 placed cells against 94,372 and 11,317 um2 of cells against 11,807, with 4,456 hold buffers against 11,319 (physical design document, section Scan chain order on the clock tree). Run 27 is one `make signoff NUM_CORES=8` in a fresh clone of 59de5ec with SIGNOFF PASS for the base and its ECO and `--release` on the ECO; runs 25 and 26 gave the same figures before it.

**Release 1.2 is signed off** (tag `v1.2` at 659ae9d, run 21): release 1.1's routed layout with the return-position fix added by ECO (a transform unit that ends before its first 32-bit bitstream chunk is taken returns `prs_ad_bitpos` on `prs_ret_bitpos`, where release 1.1 returns the start of that chunk; `doc/eco_return.rst`).

**Release 1.1 is signed off** (tag `v1.1` at 6a8ea84, run 14, rebuilt checksum for checksum by run 16 and again signed off by runs 19, 20 and 21), with the return-position erratum that releases 1.2 and 1.3 correct.
Release 1.0 is tagged `v1.0` at commit 36d7fac; its figures are run 09's (`runs/09_release_build.rst`), and it was not signed off.
Each release builds from its tag with `make signoff`.

## Targets and results

The RTL was frozen at commit 1c49101 (specification, RTL freeze) and changed since for setup at 47b01fe and d6f5627, keeping every register and cycle, for the return position (release 1.2, in `rtl/` since 407a01d), for the five mends above (01a56b6) and to walk transform-skipped blocks apart.
The outline stays as the freeze fixed it: 10,480 um2 of standard cells after scan replacement and 10,661 um2 of macros gave, at 53% utilization and 1.2:1, a core of 220.00 x 183.33 um and a die of 222.16 x 185.49 um (41,208 um2).
The layout figures below are the main line's from run 38 (commit ab223f1, not signed off) and release 1.3's from run 27 (commit 59de5ec, tag `v1.3`); commit 15e2c64's, before the split walks, are in run 29's record. The unit rate and the bench rows are the main line's.

| Target | Limit | Main line, ab223f1 (run 38, not signed off) | Release 1.3 (run 27) | Source |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 900 MHz, no negative slack at sign-off | setup WNS -22.6 ps at SS (49 endpoints from `xfm_coef_ready`), +63.2 ps at TT, +90.7 ps at FF | +0.724 ps at SS, +69.0 at TT, +92.9 at FF with the ECO | sign-off `slack`: fails on the main line, passes in release 1.3 |
| Hold | no negative slack in either mode | +3.3 ps at FF in both modes; -9.4 ps at SS in both modes on one scan hop | +0.61 ps at FF in both modes, on a scan hop | sign-off `slack`: fails on the main line, passes in release 1.3 |
| Uncertainty, derates | 33 ps setup, 8 ps hold, 5% OCV, 10% on typical-only macros | in both modes' SDC | the same | sign-off `sdc`, passes |
| Port budgets | parser 440 ps, transform 560, reconstruction 500, AXI 890 | in the SDC from the mean clock arrival; port registers up to 86.4 ps from the mean at SS on `clk` (limit 55.6), 28 of 1,624 over | port registers within 34.2 ps of the mean at SS | sign-off `sdc`, passes; `clocks` (`port_skew`): fails on the main line, passes in release 1.3 |
| Clock tree | clock-pin slew at TT 60 ps at most | 50.6 ps at worst | 32.3 ps at worst in the base | sign-off `clocks`: fails on the main line (on `port_skew`), passes in release 1.3 |
| Electrical | Liberty's slew and capacitance limits | no pin over | no pin over | sign-off `electrical`, passes |
| Cells | about 50,000 (estimate); ceiling 100,000 | 93,262 placed; 84,190 after synthesis | 87,596 placed with the ECO; 80,977 after synthesis | sign-off `size`, passes |
| Placed cells (release 1.3's goal, raised by the split walks' cost) | at most 94,350 (88,500 in release 1.3) | 93,262 | 87,564 (base) | sign-off `goals` (`placed_cells`), passes |
| Cell area (release 1.3's goal, raised by the split walks' cost) | at most 12,350 um2 (11,450 in release 1.3) | 12,172.8 um2 | 11,317 um2 (base) | sign-off `goals` (`cell_area_um2`), passes |
| Hold buffers (release 1.3's target, kept) | at most 5,000 | 6,376, over | 4,456 (base) | `make final-hold-buffers` |
| Hold buffers feeding only scan inputs (release 1.3's target, kept) | at most 1,000 | 1,379, over | 627 (base) | `make final-hold-buffers` |
| SLVT share | at most 32% of cells | 9.3% (8,689 of 93,262) | 9.9% | `make final-check-slvt` |
| Outline | 1.2:1, 41,200 to 41,215 um2 | 222.16 x 185.49 um die (41,208 um2), 1.198:1 | the same | sign-off `placement`, `goals`, pass |
| Utilization | 53% at the start | 54.31% at the floorplan | 52.76% | `build/flow/floorplan_report.txt` |
| North-east keep-out | 24 x 24 um, nothing below M6 | no cell, pin, supply shape or signal wire below M6 | the same | `make final-check-floorplan`, `final-keepout-wires` |
| Routing | M1 to M7, supply on M8 and M9, DRC clean | 0 detailed-route violations; 0 deck violations; 665,938 um of wire | 0; 626,023 um with the ECO | sign-off `routing`, `drc`, pass |
| LVS | every database shape in the GDS, no short or open | passes (ASAP7 has no LVS deck; the GDS is traced to the cells' pins, macros as black boxes) | the same | sign-off `lvs` |
| Withdrawn 256x256 macro | none in the netlist | none | none | `make final-withdrawn-macro` |
| Static IR drop | 3% per rail | 1.68% at worst, an estimate: typical-only SRAM views | 1.39%, 1.60% in the base | sign-off `ir`, passes |
| Power at TT | none set | 133.6 mW, leakage 2.35 mW on the workload run, an estimate | 132.2 mW; leakage 2.35 mW | sign-off `power` |
| Unit rate | 384 cycles per 64x64 unit | main line: 384, and 384 for 64x64 units with transform-skipped chroma that decode within 384 (`ts_sparse`, transform latency 16); 522 for `ts_rate`, whose units decode in about 517 | 384 | bench run `workload` |
| Buffer read to transform port | 4 cycles at most | 3 in every run | 3 | every bench run |
| Bench runs | all pass, on RTL and netlists | sign-off `bench` 15 of 15 items and `gatesim` 24 of 24 on the synthesized and final netlists (run 38, and run 39 with the `joint_small` pass); `make bench`, 17 of 17 runs, and sign-off `bench` 15 of 15 items on the RTL of ab223f1 with the bench that adds the `joint_small` reset pass | 12 of 12 | sign-off `bench`, `gatesim` |
| Equivalence | final netlist against synthesis and RTL | both proved | the same | sign-off `equiv`, `rtl` |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, and 19 of 20 | 27 of 30, and 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.9% of branches | 99.3%, 98.9% | sign-off `coverage` |
| Scan chain order as a view | every chain traced, shifted and each flip-flop at its place | 16 chains of 688 stages, 11,008 flip-flops | 16 chains, 9,729 flip-flops | `make final-scan-shift` |
| Timing views | every port, agreeing with flat timing | passes at every corner | the same | `make views-check` |
| Sign-off | SIGNOFF PASS in both modes from one `make signoff` of a clean checkout | not signed off: run 38, one `make signoff` of a clean checkout, SIGNOFF FAIL on `slack` and `clocks` (`port_skew`) and the hold-buffer bound | SIGNOFF PASS for the base and its ECO from one clean build, `--release` on the ECO's | whole run |

## Status

Closed:

- specification, interface, design review table, a document for each part, the rebank note and the integration notes;
- the Python reference model with its encoder and tests, the context initialization values of H.266 clause 9.3.2.2 typed as literals in a model test for the rows that were found to differ, and the generated bench vectors, among them aimed cases for all three bubble cases of the entropy decoder, for the five mends, for a transform-skipped Cb between transformed luma and Cr up to 64x64, and for the rate of 64x64 units with transform-skipped chroma (`ts_sparse`);
- the context initialization table: every entry of `rdec_context_table.sv` and the model, the initValue of all three initialization types and the shiftIdx of all 225 contexts, equals the values of ITU-T H.266 clause 9.3.2.2 as FFmpeg's VVC decoder gives them (`libavcodec/vvc/cabac.c`, conformance-tested); that comparison was made outside this repository, since neither the standard nor that source is on this machine;
- the whole RTL at full size with `LANES` = 16, and the project's models of the three macros; the two timing changes since the freeze (47b01fe and d6f5627) were each proved equal to the RTL before them by a sequential equivalence check (the first but for a clear widened where the levels are zero), and the first was read case by case by a reviewer with no part in it;
- the reset of the reconstruction FIFO's hold register, tested at the ports: the third short-reset pass of both `core_reset` runs resets the block while the first Cr word of a joint Cb-Cr block waits inside it (case `joint_small`), and fails on a copy of the FIFO whose reset leaves the hold register's valid flag as it was (verification document, section Resets);
- the five mends (01a56b6), each with a bench test that fails on the RTL before it and passes after: the context table (every run fails before it), transform-skip scaling (`tools`), the decode error on TransCoeffLevel (`tools`, `malformed`), a transform-skipped Cb between transformed luma and Cr (`isp` through a whole-unit transform and a 16-word transform, and `backpressure` under random stalls), and the stall counters after a one-edge reset (both `core_reset` runs);
- the split walks of the coefficient buffer, with the bypass queue and a launch path for each walk: `ts_sparse_unit_cycles` in the `workload` run fails on the RTL before (406) and passes after (384), every bench run and the datapath unit bench pass, and the change has its rows in the design review table (section Split walks);
- the top-level bench, twelve runs in `design.json` that pass on the RTL and, in the sign-off's gate-level check, on the synthesized and final netlists (run 39, a `make final` of run 38's RTL and flow with the bench that adds the `joint_small` pass), seventeen in `make bench`, with the return-position runs of release 1.2's bench, a hang check that fails a run after 20,000 cycles without a transfer, and the unit benches of the entropy decoder and the datapath, which pass on the mended RTL (run by hand, not in CI);
- the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, in CI;
- the flow from synthesis to GDS with content-hash restarts, every stage opening its database through one procedure (`open_stage`): scan swap and stitching on 16 chains at placement, the chains ordered again on the clock tree after the useful-skew session and restitched behind the scan ports' buffers, pins on their tracks at their layers' widths, the outline fixed at the freeze, a supply grid stepping through M7, a clock tree shaped around the macros' slacks and the late regions, with its branch buffers moved to the centre of the buffers they drive and a repeater on each clock net over 250 ps, delay buffers on the leaves whose registers end short paths, global routing with two setup passes without gate cloning, hold repair for each mode in sessions of their own with the scan inputs repaired apart, a scan enable tree from the leaves up, detailed routing for up to 20 iterations, an ECO of threshold swaps on the extracted wires with a session at FF for each mode that undoes any swap costing hold, a last ECO session that buffers routed nets near the slew limit and puts delay buffers before the endpoints that the FF sessions leave under 8 ps of hold, and then routes every net again on its guide, a last setup stage on the wires of the ECO's result with hold checked at FF in both modes (15e2c64), fill and the stream;
- every session from global routing on reads its SDC after its wires, as sign-off does;
- the resets' constraints as their synchronizers take them, with a bound and a written reason on every exception;
- `make views`, `make views-check` and `make signoff`; the views include the scan chain order (`rdec_scan_chains.txt`, `rdec_scan.def`), which the scan shift check reads and compares with the flow's order;
- the hold buffer bounds as an own check (`make final-hold-buffers`, with three broken cases), and the chain order script's broken case (`make scan-order-cases`), both in CI;
- SIGNOFF PASS in both modes at every corner for commit 15e2c64 in run 29 and again in run 30, with every own check passing, and `--release` (neither one `make signoff` of a clean checkout);
- releases 1.1, 1.2 and 1.3 signed off at their tags (runs 14, 21 and 27), with release 1.3's area targets met in run 27 and kept as targets of the main line;
- leakage of releases 1.2 and 1.3 at TT (estimates): 2.3505 mW and 2.3540 mW (runs 28 and 27, `scripts/leakage_split.py`);
- the interface's rule that a transform-skipped luma block is at most 32 samples wide and tall, with what the block does when it is broken (it never ends the unit);
- CI: `.ci/run` with an empty HOME passed in clean clones of earlier commits from 97e3c4f to fc063f1 (runs 14 to 27's records), and of 9e04d3e, whose code, bench and flow up to placement are the main line's (1,923 s, with run 29's flow beside it), 7 passed and 0 failed. And of 882f6a4, which adds the last setup stage (15e2c64) and run 29's records (2,003 s, with run 30 and `--release` beside it), 7 passed and 0 failed; commits after 882f6a4 change only records and the README. And of 5e267c9, the split walks with the flow of runs 33 to 36 (2,392 s, beside run 36 at the lowest scheduling priority), 7 passed and 0 failed. And of ab223f1, the commit of run 38 (2,562 s, beside run 38 at the lowest scheduling priority), 7 passed and 0 failed. And of dc76df0, which adds the `joint_small` reset pass to the bench (2,038 s, run alone), 7 passed and 0 failed. The commits after it change records and documents only.

Open:

- clock-pin slew at TT: 50.6 ps at worst in run 38 against the limit of 60 ps (57.7 ps in run 29), where release 1.3 had 32.3 ps; the cause was not looked into;
- sign-off of the main line: no `make signoff` of its RTL has passed, so it is not signed off; run 38's figures are in the table above;
- setup and hold in run 38 (`signoff/pending`): -22.6 ps at SS on 49 transform port registers (`coef_buffer.xfm_coef_data`) from the input `xfm_coef_ready`, which global routing's estimate passed at +3.7 ps and the routed wires missed by about 140 ps before the ECO, and -9.4 ps of hold at SS on one scan hop, which the flow's hold sessions (FF only) do not time; the causes were not looked into further;
- port registers' clock spread (`signoff/pending`): up to 86.4 ps from their mean at SS against 55.6 ps in run 38, 28 of 1,624 over (141 over in run 37's trial of run 36's tree, the worst 87.4 ps); the worst, `coef_buffer.xfm_coef_data[239]`, is behind `clkbuf_3_5_0_clk_regs` with 10 loads;
- hold buffers (`signoff/pending`): 6,376 against the bound of 5,000, and 1,379 feeding only scan inputs against 1,000, in run 38;
- the rounds that route the detailed router's markers again (`flow/route_markers.tcl`) were not seen to clear a marker: in a trial on run 33's routed database the router stopped on a pin without an access point in each of its first three attempts, and the fourth was stopped unfinished (run 33's record); in run 37's trials no round was needed;
- the router's markers and sign-off: in run 37's trial A the ECO's router report listed 79 markers, and sign-off's `drc` and `routing` checks passed on that layout; which of the two is right was not looked into;
- run 30, the clean-checkout build of 15e2c64, ran in two pieces (9e04d3e to the ECO stage, then 15e2c64, whose flow up to the ECO is the same), and its global routing was started twice. Its routed and final databases differ in their bytes from run 29's while the DEF is identical, as in the repeatability item below;
- the retry after a pin without an access point (`flow/route_retry.tcl`): on run 24's database the router, run again, ended with 59 spacing and short violations near the slew session's new buffers, and the cause was not found; runs 25 to 29 did not need the retry;
- the ECO's undone swaps are listed without the endpoint that undid them, so a swap undone for a scan input is not told apart from one undone for data (review table, S9);
- the bench: a unit with neither luma nor chroma, or with a decode error, sends no words but takes a sequence number, and the locked `rec_info` check then reports the next unit out of order, so no case holds the first and the decode-error units close `malformed` (verification document, section Parser options);
- CI's time against the aim of 20 minutes: missed on 9e04d3e (1,923 s, with run 29 beside it), on 882f6a4 (2,003 s, with run 30 beside it) and on 5e267c9 (2,392 s, beside run 36), as on every clean clone since 014cfc5; the long pole is global placement, whose time per thread varies about two to one on this machine;
- repeatability: run 27 gave run 25's final database byte for byte, but four of its intermediate databases and its ECO's routed databases differ in their bytes from runs 25 and 26 (the ECO's DEF is the same), and what differs was not looked into;
- the resizer's own setup repair on the routed database stopped with a segmentation fault on run 07's database and with GRT-0013 on run 09's (tool), so the ECO only swaps threshold flavours and buffers the few nets near the slew limit;
- the cell count, 84,190 after synthesis and 93,262 placed (run 38), against the plan's estimate of 50,000 (see `runs/synthesis_lanes.rst`).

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
| `make bench` | builds the top-level bench with Verilator and runs its seventeen runs, the twelve of `design.json` and five more |
| `tests/unit/run_entropy.sh`, `tests/unit/run_datapath.sh` | the unit benches of the entropy decoder and of the datapath |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow stages; each saves its database in `build/flow/` and reruns only when its inputs' content changes |
| `make views`, `make views-check`, `make views-check-cases` | the hand-off views in `build/views/` from the final database, their check against flat timing, and its broken inputs |
| `make pin-doc` | copies the views' pin table into the integration notes |
| `make signoff` | the flow to the GDS, the views, the sign-off run and the own checks (`signoff-base`) |
| `make check-place`, `make check-place-cases` | the placement gate, and its planted faults |
| `make check-floorplan`, `make check-floorplan-cases` | the floorplan and scan targets, and their broken inputs |
| `make xcheck`, `make scan-shift`, `make check-slvt` | the project's own four-state, scan shift and SLVT checks |
| `make -C flow/unit entropy`, `make -C flow/unit binloop` | the entropy decoder and its bin loop placed alone |

`build/` is the build folder, empty in a fresh checkout.

## Tools

The project needs these tools installed on the machine:

- `signoff`, the sign-off command, configured in `signoff/rdec.toml` with `signoff/rdec.common.toml` and the specification's limits in `signoff/rdec.limits.toml`; only its SIGNOFF PASS counts as signed off. `signoff/rdec_eco.toml` configures release 1.3's return-position ECO, which builds at tag `v1.3` only;
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD and Yosys with `read_slang`, and KLayout for the stream;
- Verilator 5 and Icarus Verilog 13;
- Python 3.11 with pytest.

## Documents

The specification is `doc/specification.rst`, with the interface in `doc/interface.rst` and one document for each part: residual coding and the model, the entropy decoder, the datapath, physical design, verification and the project's own checks.
`doc/integration.rst` is the integration notes for the SoC, with the pin table in `doc/pin_table.rst`, and `doc/rebank.rst` the note on the coefficient buffer's rebank.
`doc/design_review.rst` keeps the review table, and `doc/eco_return.rst` describes the return-position ECO of releases 1.2 and 1.3.
`runs/index.rst` lists every flow run with a record of each, and `runs/signoff.csv` holds the figures of the last recorded sign-off run of each configuration.
Open items stand in `signoff/pending`.

