Boulder-RDEC physical design
============================

The block is closed flat on ASAP7 as one level, ``rdec``, at 900 MHz.
It has no partitions and no hardened sub-blocks, so there is no hierarchy whose views would have to be timed flat against the top: every timing run, the flow's and the sign-off's, already sees every cell and wire of the block.
Data enters from the parser on the west edge, passes the entropy decoder and dequantization, is buffered in front of the transform on the east edge, comes back from the transform on the lower east edge and leaves for reconstruction on the south edge.
The floorplan follows that path: the entropy decoder in the west third, dequantization in the middle, the coefficient buffer east of centre, and the reconstruction FIFO along the south edge.
The register interface runs along the north edge.

Outline
-------

The core was sized at the RTL freeze from the netlist after synthesis and scan replacement, at 53% utilization with standard cells, taps and macros counted over the core, as a rectangle of 1.2:1 (width to height), and the flow now sets it as 4,074 sites by 679 rows.
The RTL change of 47b01fe left fewer cells, and a core sized from them came out under the specification's outline (run 12), so the outline no longer follows the netlist.
A 1.08 um margin (four rows) separates core and die on every side.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Macro area
     - 14 x 16.72 x 42 + 2 x 8.36 x 28 + 16.72 x 21.6 um2
     - 10,661 um2
   * - Standard cells
     - measured on the scan netlist of the frozen RTL (run 06)
     - 10,480 um2
   * - Taps and end caps
     - one per 25 um of row plus two, estimated before insertion
     - about 200 um2
   * - Core
     - (cells + taps + macros) / 0.53, at 1.2:1
     - 220.00 x 183.33 um
   * - Die
     - core + 2 x 1.08 um
     - 222.16 x 185.49 um, 41,208 um2

The plan's first estimate was 208 x 174 um from 8,500 um2 of cells.
The netlist came out 23% larger, so the die grew by about 7% in each direction.
Every macro position below is measured from the die edges, so the floorplan follows the outline when the cell area moves.

Macros
------

Each macro has all its signal pins on its west edge, on M4, at orientation R0.
MY turns them east.
No other orientation is used, so the pins stay on a vertical edge where M5 can reach them.
Macros are found by their master and their hierarchical name, never by a list of instances.

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Place (from the die's lower-left corner)
     - Orientation
   * - Coefficient buffer
     - ``fakeram_256x64`` under ``coef_buffer.half0_slice*`` and ``coef_buffer.half1_slice*``
     - 2 x 2 array of slices, east edge 20 um inside the die, top 26 um below the die top
     - half 0 MY, half 1 R0
   * - Reconstruction FIFO
     - ``fakeram_256x64`` under ``recon_fifo``
     - three facing pairs from 8 um inside the east edge, bottom at 8 um
     - even banks MY, odd banks R0
   * - Context regfiles
     - ``fakeregfile_64x64`` under ``entropy``
     - x = 22 um and 60.4 um, centred on half the die height
     - bank 0 MY, bank 1 R0
   * - Snapshot
     - ``fakeram7_128x64`` under ``entropy``
     - x = 36 um, 24 um above half the die height
     - R0

A coefficient slice pairs the half 0 and half 1 macros of one 64-bit lane across a 10 um channel.
The channel holds the half select, the zero fill and the slice register, so the read word leaves the macros through one gate level before its first register.
The two slice columns stand 4.1 um apart and the two rows 2 um apart, back to back, and the 20 um band east of the array holds the port registers and the ready buffer tree of ``xfm_coef``.
The FIFO pairs face each other the same way, and the 8 um band below them holds the ``rec_`` output registers.
The residual return lies between the FIFO row and the coefficient buffer, next to the ``xfm_res_`` pins on the lower east edge.
The two context regfiles face each other across the arithmetic decoder, whose bin loop reads both.

Every channel narrower than 10 um between two macros gets a hard placement blockage.
Rows stop 2 um from every macro edge.

Keep-out
~~~~~~~~

The north-east corner, 24 x 24 um, is reserved for the SoC's process and temperature monitor.
It holds a hard placement blockage and routing obstructions on M1 to M5.
Rows that reach into it, or come within 1 um of it, are shortened before the taps go in.
The obstructions also stop the power grid's rails, straps and vias below M6 there.
Without the 1 um margin, the rail of the last row under the keep-out lost its vias to M5 at the obstruction's edge and was left floating.

Pins
~~~~

Each interface is placed on its edge in the order of its data bits (names sorted with their bit indices), spread evenly over the edge.
Every pin is drawn at its layer's minimum width (24 nm on M4 and M5, 32 nm on M6) along the layer's own direction, 0.4 um deep from the die edge, and centred on a routing track.
Run 07 drew them 48 nm wide and across the track direction on M4 and M6, which is not a width those layers allow, and the router left an L-shaped jog at each (2,016 Rect Only violations and the deck's M4.AUX.3, M6.AUX.3 and M5.W.3).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layers
   * - West
     - ``prs_*``
     - 271
     - M4
   * - East, below the keep-out
     - ``xfm_*``
     - 564
     - M4 and M6, alternating
   * - South
     - ``rec_*``
     - 282
     - M5
   * - North, west of the keep-out
     - ``axi_*``, ``clk``, ``rst_n``, ``scan_*``
     - 144
     - M5

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width / pitch (um)
     - Where
   * - M1, M2
     - east-west
     - 0.018 / 0.54, on the rows
     - core
   * - M5
     - north-south
     - 0.12 / 1.8
     - everywhere, meeting the macros' M4 supply pins
   * - M6
     - east-west
     - 0.288 / 5.4
     - everywhere
   * - M7
     - north-south
     - 0.544 / 10.8, and 0.544 / 4.0 over each macro and its 2 um halo
     - everywhere
   * - M8
     - east-west
     - 1.6 / 10.8
     - everywhere
   * - M9
     - north-south
     - 1.6 / 10
     - everywhere, fed from the bumps

Every layer connects to the next one up, so the current from the bumps steps down M9, M8, M7, M6 and M5 to the rails.
Up to run 07 the M8/M9 mesh reached the M5 straps through stacked vias from M8, without M7 in the core.
Each such stack left an M6 landing 54 nm wide and as tall as the M8 strap (1.54 um), against the deck's limit of 640 nm for M6 across its run, and sign-off found 847 of them (M6.W.2).
The core M7 straps (0.544 um, the widest M7 in the width table, on a 10.8 um pitch) replace the stacks and take about 12% of the M7 tracks.
On run 07's placement the static drop with the flow's default activity came to 2.7% on VDD and VSS alike with the new grid (a trial on the placed database, an estimate on typical-only SRAM views), against the 2.84% and 2.96% of run 06 with the stacks.
M5 runs at a third of the kit's 5.4 um pitch, because the vias from the rails set most of the drop under the cells (see Results).
Every strap width is taken from its layer's width table (0.12 um on M5, 0.288 um on M6, 0.544 um on M7).
Via arrays between M8 and M9 take a cut pitch of 0.114 um, and those between M6, M7 and M8 one of 0.078 um, because the default arrays break the cut spacing above M6.
Nothing below M6 is drawn in the keep-out.

Drop budget
~~~~~~~~~~~

The specification allows 3% of static drop on each rail at the typical corner (21 mV of 0.70 V).
The macros alone draw 65 mW over 0.041 mm2, 1.6 W/mm2 on average and about 4 W/mm2 over the macro groups, which is why M7 straps stand over the macros.

The drop is analysed with OpenROAD's ``analyze_power_grid`` at TT, at the pdn stage with the macros alone (cells are not placed yet) and again after placement with the cells.
Bumps sit on M9 in a 50 um grid for each rail.
VSS stands 25 um north of VDD in the same columns, so on this die each rail gets 5 columns of 3 bumps, and both rails have a column 10.6 um from the west edge, next to the entropy decoder.
The pattern is centred on the die with every 20 um pad on it (VDD rows at 29.84, 79.84 and 129.84 um, VSS rows 25 um higher, columns from 10.59 um every 50 um).
A stagger in both directions, as used before, left VSS 12 bumps against 20 for VDD, and one along x gives 4 columns of 4 to each rail but leaves VSS 48 um from the west edge.
Each bump is modelled by source points every 2.5 um along every M9 strap of its net under its 20 um pad.
The pdn stage writes these points for the drop analysis (``VDD.vsrc``, ``VSS.vsrc``) and in the form of the sign-off configuration's ``[power]`` sources (``build/flow/power_sources.toml``), so that sign-off judges the same feed.

Each ``fakeram_256x64`` draws 4 mW and every other macro 3 mW, added to the cells' typical power from the timer at its default activity.
M8 and M9 are given 8.4e-3 and 8.9e-3 ohm per square, the extraction rules' values, since the platform leaves them without resistance.
The typical-only SRAM views make the figure an estimate.

The default activity is propagated from 0.1 at the inputs, and through the XOR chains of the arithmetic decoder it grows to tens of transitions per cycle (6.97e10 per second on one net, 77 per cycle).
Cells there draw about 9 mW in 80 um2, which sets the worst drop of both rails after placement.
The flow keeps the default, since sign-off replaces it with the workload's activity, and we read the drop map beside the figure.

Constraints
-----------

Both SDC files are in ps and fF.
``constraints/rdec_func.sdc`` holds the functional mode and ``constraints/rdec_shift.sdc`` the scan shift mode.
Both can be read before and after the clock tree: before it, port delays are given against the clock, and once ``::clock_tree_built`` is 1 they are given against the register nearest the mean clock arrival (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``).

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Source
     - Period
     - Uncertainty, setup / hold
   * - ``clk``
     - func
     - port ``clk``
     - 1,111 ps
     - 33 / 8 ps
   * - ``axi_clk``
     - func
     - output of the AXI clock gate, edges 1, 2 and 5 of ``clk``
     - 2,222 ps
     - 33 / 8 ps
   * - ``scan_clk``
     - shift
     - port ``clk``
     - 10,000 ps
     - 33 / 8 ps

The AXI clock gate is found from ``axi_clk_en``: its enable is two registers behind that port.
The SDC stops with an error if it does not find exactly one such gate.
``axi_clk`` and ``clk`` share one tree, so paths between them are timed as synchronous.

Cells and nets take 5% early and late derates.
The three macros have only a typical view, so their lib cells take 10%.
Every input is driven by ``BUFx2_ASAP7_75t_R``, and ``clk`` by ``BUFx4_ASAP7_75t_R``.

Interfaces
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, max / min
     - Load
   * - ``prs_*``
     - ``clk``
     - 440 / 0 ps
     - 3 fF
   * - ``xfm_*``
     - ``clk``
     - 560 / 0 ps
     - 8 fF
   * - ``rec_*``
     - ``clk``
     - 500 / 0 ps
     - 4 fF
   * - ``axi_*`` but ``axi_clk_en``, ``axi_aresetn`` included
     - ``axi_clk``
     - 890 / 0 ps
     - 4 fF
   * - ``axi_clk_en``
     - ``clk``
     - 890 / 0 ps
     - 
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 555 / 0 ps
     - 4 fF
   * - every port but ``clk`` and ``scan_en``, shift mode
     - ``scan_clk``
     - 5,000 / 0 ps
     - 4 fF, ``xfm_*`` 8 fF

Exceptions
~~~~~~~~~~

* ``scan_en`` is held at 0 in functional mode and at 1 in shift mode by case analysis.
* ``rst_n`` enters a two-flop synchronizer without asynchronous clear.
  It has an input delay of 0 only to give it a clock, a ``set_max_delay -ignore_clock_latency`` of one period into the first stage, and no hold check (``set_false_path -hold``), because the synchronizer resolves any arrival.
* ``axi_aresetn`` enters the same kind of synchronizer on ``axi_clk``. It keeps the AXI input delay of 890 ps, a ``set_max_delay -ignore_clock_latency`` of one AXI period (2,222 ps) into the first stage, which leaves the block the same 1,332 ps as any AXI input, and no hold check (``set_false_path -hold``) for the same reason as ``rst_n``.
* In shift mode both resets are held at 1 (specification, Resets). Each keeps the 5 ns input delay, gets a ``set_max_delay -ignore_clock_latency`` of one shift period, and has no hold check, since an input that does not move has no hold window.
* Sign-off asks every input whose hold check is cut to carry a ``set_max_delay``; run 08 failed its ``constrained`` check on ``axi_aresetn`` and, in shift mode, ``rst_n`` before the bounds were added.

The hold exceptions on the resets lie inside one clock, so each rests on the following argument.
A reset input that changes inside the hold window of edge k is taken by the first stage either as the old value or as the new one at edge k, or the stage goes metastable and settles before edge k + 1, where the second stage takes it.
Taking the new value at edge k is what the first stage does when the input changes just before edge k, which the setup check allows, and taking the old value is what it does when the input changes just after the window.
Each outcome of a hold miss is therefore an outcome of a legal arrival, the block sees the reset one edge earlier or at the edge the setup check gives, and the specification's edge counts (Resets) hold from the edge at which the second stage changes.
The ``core_reset`` and ``axi_reset`` runs of the testbench check those counts for an arrival 0.6 ns after an edge.
In shift mode the argument is shorter: the specification requires both resets held at 1 through shift, so their inputs have no transition and no hold window, and the scan shift check's harness holds them at 1.

There are no disabled arcs, clock groups or multicycle paths.

In functional mode the scan ports carry no data, but the flip-flops' scan-input checks do not depend on ``scan_en``.
They get half a period each way, so no path is left unconstrained.
False paths in their place match no path at sign-off, and missing delays leave the ports unconstrained there, so a delay is the only form that passes.
The specification gives these ports no budget in functional mode, so the sign-off configuration holds a ``[[timing.port]]`` entry for them.

Scan
----

After the floorplan is sized, every ``DFFHQNx1`` to ``x3`` becomes the ``SDFHx1`` to ``x3`` of the same threshold flavour (``flow/scan_replace.tcl``).
Both have only QN, and SDFH gives QN = !D while ``scan_en`` is low, so the functional polarity is unchanged and no inverter is added.
odb cannot swap a master for one with more pins, so each flip-flop is rebuilt under its own name with its nets, and SE is tied to ``scan_en``.
The two stages of each reset synchronizer stay plain flip-flops and are found from the reset ports.
Any other flip-flop without a scan twin stops the stage.

After global placement the scan flip-flops are stitched into 16 chains by location (``flow/scan_stitch.tcl``).
They are cut into 16 strips of equal count from west to east, and each chain runs south along the western half of its strip and back north along the eastern half, so it starts and ends near the scan pins on the north edge.
SI of each flip-flop takes QN of the one before, so each stage inverts.
The tie-low buffers on ``scan_out`` are removed.
No chain can end on a synchronizer stage, since those are not scan flip-flops.
``build/flow/scan_chains.txt`` lists chain, position from ``scan_in`` and instance for the shift simulation.
From release 1.3 this order lives only until the tree exists: the chains are laid again on the tree (below), and ``build/flow/scan_order.txt`` and the views' scan description hold the order that the block is built with.

Scan chain order on the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's base carries 11,319 hold buffers, 7.0% of its cell area, and 6,973 of them feed scan inputs only (run 22).
Run 22 read where they come from on run 21's databases:

* 84% were made by the functional hold repair at FF after global routing, which works to a margin of 20 ps on every input;
* 58% of the hops in placement's order join two different leaves, 19% two gated branches or a branch and the ungated tree, and the gated branches give most of the large skews (492 of the 668 hops of more than 10 ps at FF);
* but 5,088 of the 6,069 buffered hops have 5 ps of skew or less: an unbuffered hop within one leaf has about 20 ps of hold at FF (16 to 31 ps, tenth to ninetieth percentile), and the 20 ps margin buffered hops that already met hold;
* at SS the same hops have about 48 ps, so SS binds only where skew passes about 35 ps;
* the two modes clock every register through the same tree and gates, with the same arrivals at FF on every hop (run 22), so the order can be judged in one mode.

Both causes are dealt with, in this order of the flow.

1. Synthesis, the floorplan, placement with its stitching by strips, the tree, the tree's repair and the useful-skew session stay as released (``4_place.odb`` to ``5_grt_skew.odb`` byte for byte), because the order needs none of them changed and the useful-skew session sets the entropy decoder's loop, whose margin at SS is 0.086 ps.
   The tree's repair at SS (margin 5 ps) therefore still runs before the order, on placement's chains, and the useful-skew session's hold figure still reads their scan inputs (it refused 28 leaves on hold at SS in run 21).
   Its buffers that fed only scan inputs are left driving nothing by the new order and are removed (step 3).
2. After the useful-skew session, two sessions, one a corner (SS, then FF), write every scan flip-flop's place, leaf net, gate and earliest clock arrival with the tree, its balancing buffers and the useful-skew buffers in place and the wires estimated from placement (``flow/scan_clocks.tcl``).
3. ``flow/scan_order.py`` keeps each chain's members as placement's strips gave them (16 chains of 608, both ends at the north edge, where the scan pins are), and lays the walk between them again by 2-opt, with the scan ports held at both ends, on a cost of Manhattan wire length, 2 um for each hop between two leaves, and 20 um for each picosecond of hold skew beyond 8 ps at FF or 35 ps at SS, with 25 candidates a flip-flop in the search. The hold skew is what the timer takes off the hop's hold: the capture clock's late arrival less the launch clock's early one, less the credit for the part of both clock paths that they share, read from the cells of each leaf's clock path and their early and late arrivals.
   The skew term has no part in a hop from a ``scan_in`` port or to a ``scan_out`` port, whose budgets count from the mean clock arrival, and the hops of the 384 flip-flops with less than 60 ps of setup at QN at SS may not grow over their length in placement's order (the charge is 50 um for each micron more), since placement's setup repair saw that load.
   ``flow/scan_restitch.tcl`` joins every scan input to the new previous stage, keeps the ports' buffers at both ends, and removes the buffers left driving nothing, into ``5_scan.odb``.
   A scan input joins its new previous stage at the net that fed that stage's old next stage, back through any hold buffers: placement's setup repair had put some scan inputs behind buffers of their own to keep them off critical outputs (``entropy.arith.range[1]`` read 9 ps slower at QN with the scan input on it directly). Buffers that still drive logic stay as they are.
   In run 25 (``5_grt_skew.odb`` as released) the order gave, against placement's: chain wire 25,959 um against 28,691 (scan ports included), 6,647 hops within a leaf against 4,071, 732 hops over 8 ps of hold skew at FF against 2,245, and 216 over 35 ps at SS against 1,202; 11 of the 384 setup-tight launches got a longer hop than placement's (``build/flow/scan_order_report.txt``). Run 23's first trial, which charged the raw skew with 10 candidates a flip-flop, had given 22,554 um.
4. The hold repairs that follow, at SS with global routing, at FF in functional mode and at FF in shift mode, repair the data inputs first at their released margins (15, 20 and 20 ps) with the scan inputs left out, and then the scan inputs with a margin of their own, 5 ps at SS and 10 ps at FF (``repair_hold_scan_apart`` in ``flow/mode_timing.tcl``).
   The 10 ps cover the estimate's error on scan hops, which lay between -3.8 and +2.2 ps in 18 of 20 cases in run 22, on the hops that had no cell at global routing and none at the end; its tail reached -36.9 ps, on hops whose capture branch moved after global routing. An unbuffered hop within one leaf needs no buffer at that margin, and one between leaves needs one only beyond about 5 to 10 ps of skew. The tail is why the ECO's hold sessions may slow the launching flip-flop of a scan hop (step 5).
5. The ECO stage keeps its steps: its swaps are undone where they cost hold on any input, scan inputs included, and a hold miss after routing is mended by slowing a data cell on its path by one threshold step. A scan hop without cells has no such cell, so on a scan input the launching flip-flop may be slowed instead, where neither its QN nor its D has less than 60 ps of setup on the derated paths (``flow/eco_hold.tcl``). Each run's record gives the scan hops' hold after routing.
6. A last setup stage reads the wires of the ECO's result, which the ECO's own sessions, timing on wires extracted before its slew buffers and the routing after them, never read (``flow/eco_last_extract.tcl``, ``flow/eco_last.tcl``). Each endpoint under 1 ps at SS gets the cells of its worst path swapped to SLVT from the endpoint back until it meets 1 ps, and a session at FF for each mode fails the stage if hold falls under zero (``flow/eco_last_hold.tcl``). In run 29 it swapped one hold buffer on ``axi_clk_en``'s path into ``axi_phase_pin``, from -2.5 ps to +8.6 ps, with hold at FF unchanged at +0.8 ps in both modes. The endpoints are listed before the first swap and each one's path is found afresh, since a swap frees the timer's path ends: reading one found before a swap stopped run 36 with an assertion in the timer.

Registers behind clock gates and on ``axi_clk``:

* In ``shift`` every gate passes the clock on its test enable and one clock, ``scan_clk`` on the ``clk`` port, drives every chain, so a hop into or out of a gated branch is an ordinary hop with the gate's delay in one clock path; no lock-up latch is needed, and none is used.
* In ``func`` the gated registers are timed through their gates as enabled, with the same arrivals, and an ``axi_clk`` register between two ``clk`` registers is timed against ``axi_clk``, the divided clock generated at the AXI gate's output: at the edges that both clocks share its hold relation is that of a ``clk`` hop with the AXI gate in the capture path, and at the others it has a full ``clk`` period more, so the order treats it like any gated branch and needs no lock-up latch.
* The order does not keep a branch's registers apart from the others; it charges every hop between leaves, and the skew limit steers the direction of a hop between an early and a late branch.

The chain order becomes a view: ``make views`` traces the chains in the final database (``flow/views/scan_chains.tcl``) and writes ``rdec_scan_chains.txt`` (chain, position, instance) and ``rdec_scan.def`` (a DEF ``SCANCHAINS`` section); the scan shift simulation reads that table and shifts through every chain, and the base's check compares it with ``scan_order.txt``.
The return-position ECO inserts its register after ``return_valid`` in whichever chain holds it, and drives that chain's ``scan_out`` buffer from it where ``return_valid`` ends its chain.
``scripts/hold_buffers.py`` counts the hold buffers of the final netlist by what they feed, and ``make final-hold-buffers`` holds them to this release's bounds (5,000 in all, 1,000 feeding scan inputs only); its broken cases are in ``tests/cases/hold_buffers``.

Result of the order (runs 24 to 26).
The first clean build with the order (run 24) showed three things that the plan had not foreseen, each mended before the release build: global routing's setup repair with gate cloning wandered to -87.7 ps and ended at -39.9 ps, so ``flow/grt.tcl`` now runs two passes without cloning (-20.3 ps, against -15.1 ps for placement's order in run 21); the timer in the ECO's leaf step read a required time of zero after a swap, so the ECO takes a full update whenever a reading falls 50 ps under its start; and the ECO's slew session stopped on a pin without an access point, so detailed routing after an ECO frees that pin's net and routes again (``flow/route_retry.tcl``; not needed in run 25).
Run 25, the clean build of those changes, signed the base off with setup +0.72 ps at SS and hold +0.61 ps at FF, on a scan hop, with 4,456 hold buffers of which 627 feed only scan inputs, 87,564 placed cells and 11,317 um2 of cells (release 1.2: +0.086 ps, +5.9 ps, 11,319, 6,973, 94,372 and 11,807 um2).
Its hold repairs made 248 and 84 cells at SS (data and scan inputs), 3,092 and 530 at FF in functional mode and 95 and 4 in shift mode; the ECO stage went from -42.5 ps to +0.7 ps with 17 leaves and 23 path cells swapped and undid no swap for hold.
The return-position ECO on that base missed setup at SS by 6.2 ps on its low return bits, and run 26 built it again with faster select cells (return-position ECO document).
Run 27, one clean ``make signoff`` of the commit tagged ``v1.3``, built the base and the ECO in one piece and signed both off with run 25's and run 26's figures; its base's final database is byte for byte run 25's.
Run 29 built the main line's RTL, with the return-position change and five functional mends, on this flow from synthesis on, and its sign-off found the input path that the last setup stage (step 6) now mends.

Flow
----

ORFS synthesizes the block, and the project's own OpenROAD scripts do the rest.
``flow/flow.mk`` is included by the top Makefile.
Each stage keeps its database in ``build/flow`` and restarts only when the hash of its inputs' content and settings changes (``build/flow/stamps``), so a new date on an unchanged file starts nothing.
Runs on the whole design use 8 threads (``NUM_CORES``), experiments 4.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Inputs
     - Output
   * - ``make platform``
     - ``flow/platform.sh``
     - ``$FLOW_HOME/platforms/asap7``
     - ``build/platform/asap7``
   * - ``make synth``
     - ORFS ``synth`` with ``flow/config.mk``
     - ``rtl/*.sv`` (or the commit ``RTL_COMMIT``), ``constraints/rdec_func.sdc``
     - ``build/flow/rdec_synth.v``, ``1_synth.odb``, ``synth_cells.txt``, ``run_info.txt``
   * - ``make floorplan``
     - ``flow/floorplan.tcl``, ``flow/scan_replace.tcl``
     - ``1_synth.odb``
     - ``2_floorplan.odb``, ``floorplan_report.txt``
   * - ``make pdn``
     - ``flow/pdn.tcl``
     - ``2_floorplan.odb``
     - ``3_pdn.odb``, ``VDD.vsrc``, ``VSS.vsrc``, ``power_sources.toml``, drop report in ``logs/pdn.log``
   * - ``make place``
     - ``flow/place.tcl``, ``flow/scan_stitch.tcl``
     - ``3_pdn.odb``
     - ``4_place.odb``, ``4_place.def``, ``scan_chains.txt``, ``place_timing.txt``, ``place_units.txt``, ``place_summary.txt``, ``place.png``
   * - ``make congestion``
     - ``flow/congestion.tcl``
     - ``4_place.odb``
     - ``place_congestion.txt``, overflow in ``logs/congestion.log``
   * - ``make cts``
     - ``flow/cts.tcl``
     - ``4_place.odb``
     - ``5_cts.odb``, ``cts_arrivals.txt``, ``cts_clock.txt``, ``cts_timing.txt``, ``cts_summary.txt``
   * - ``make grt``
     - ``flow/grt_skew.tcl``, ``flow/scan_clocks.tcl`` (SS, then FF), ``flow/scan_order.py``, ``flow/scan_restitch.tcl``, ``flow/grt.tcl``, ``flow/grt_fast.tcl``, ``flow/grt_shift.tcl``
     - ``5_cts.odb``, ``scan_chains.txt``
     - ``5_grt_skew.odb``, ``grt_skew.txt``, ``scan_clocks_SS.txt``, ``scan_clocks_FF.txt``, ``scan_order.txt``, ``scan_order_report.txt``, ``5_scan.odb``, ``scan_restitch_removed.txt``, ``5_grt.odb``, ``route.guide``, ``grt_timing.txt``, ``grt_fast_timing.txt``, ``grt_summary.txt``
   * - ``make route``
     - ``flow/drt.tcl``, ``flow/scan_enable_tree.tcl``
     - ``5_grt.odb``
     - ``5_route.odb``, ``route_drc.rpt``, ``route_antennas.txt``
   * - ``make final``, ``make gds``
     - ``flow/final.tcl``, the flow's klayout merge
     - ``5_route.odb``
     - ``6_final.odb``, ``6_final.v``, ``6_final.def``, ``final.png``, ``6_final.gds``
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.tcl``
     - ``4_place.odb`` (or ``CHECK_INPUT``) and ``2_floorplan.odb``
     - pass or fail, rule by rule

The platform copy leaves out the withdrawn ``fakeram7_256x256`` (LEF, Liberty, Verilog and any GDS) and its entry in any memory list, and the script fails if the name is left anywhere in the copy.
The stock ``fakeram.cfg`` and ``ram/cva6.cfg`` do not list that shape, so no list changes today.
``PLATFORM_DIR`` points every stage at the copy.
``scripts/check_no_withdrawn_macro.py`` fails on any netlist that instantiates the withdrawn macro, and it runs on every synthesized netlist.

Synthesis uses the slang front end, the slow corner (``CORNER = WC``), LVT, RVT and SLVT cells (LVT first, which gives the flip-flops and clock buffers), no adder map and ``SYNTH_ARGS = -noabc``.
``DFFHQx4`` is added to the don't-use list on make's command line, because the platform's own list would replace it from the configuration file, so every flip-flop is a ``DFFHQN`` with a scan twin.
``flow/cell_count.py`` counts the cells by threshold flavour and fails above 32% SLVT.
The RTL moves while the flow runs, so synthesis reads a copy in ``build/flow/rtl``.
``run_info.txt`` records the commit, ``git status --short rtl`` and the hash of every file read.
When the checkout holds half-edited RTL, ``make place RTL_COMMIT=<commit>`` synthesizes that commit instead, and the stamp then follows the commit rather than the files.
The context initialization table is a 256 x 24 ROM, so ``SYNTH_MEMORY_MAX_BITS`` is raised to 8,192 to let the memory check pass it.

Placement is timing-driven and routability-driven at a target density of 0.60, with a quarter of the nets weighted by their slack (the default is a tenth) and a weight of at most three.
With the default weighting the placer drew the entropy decoder's bin loop around the context regfile across the core once the split walks had added their registers near the coefficient buffer (run 32: -146 ps before repair); with this weighting the same netlist read -99 ps there, in a placement trial on run 32's power-grid database.
Ports are buffered after the chains are stitched.
``buffer_ports`` skips ``scan_en``, which the functional SDC holds at 0, so its buffer is inserted by hand.
After ``repair_design``, ``repair_timing -setup`` works on the global placement with a margin of 20 ps and all failing endpoints in scope (``-repair_tns 100``), with all three threshold flavours free.
The margin covers what legalization and the clock tree usually take back.
Setup is judged at SS; the TT corner is loaded for the drop analysis and never binds.
Hold is not repaired here, because the clocks are still ideal.
Detailed placement follows the repair.
Legalization moves the cells that the repair sized up or added: in run 32 it took setup from -6 ps back to -83.9 ps.
A second ``repair_timing -setup`` with the same margin therefore runs on the legal placement, and a second detailed placement legalizes the cells that it changed; in a placement trial on run 32's power-grid database, with the default tenth of the nets weighted, this gave +20.6 ps after the second legalization.
The stage reports the slow corner's worst paths with scan flip-flops, clock gates, derates and uncertainty in, and clocks still ideal.
``place_summary.txt`` holds the worst setup and hold slack, the total negative slack, the cell count by flavour, the cell area and the utilization, and the stage stops if SLVT exceeds 32% of the standard cells.
``make congestion`` routes the placed design globally, without writing it back, for its overflow and its slack with routed wires.

Clock tree
~~~~~~~~~~

``make cts`` (``flow/cts.tcl``) builds the tree on the placed database with the stock tree builder, and then corrects what it does with this design.

* The tree's wires are estimated on M5 (``set_wire_rc -clock -layer M5``), the middle of its routing layers M4 to M7, instead of the platform's clock default, which is about three times as resistive.
* Buffers are ``BUFx4``, ``BUFx8`` and ``BUFx12`` in LVT, with sink clustering and level balancing, and without non-default rules or dummy loads (the builder found no layout for its dummy ``INVx3``).
* The 17 macros' clock pins are taken off ``clk`` before the tree is built, since the builder would give them a tree of their own, clocked apart from the flip-flops around them.
* The builder times the AXI clock gate as a plain sink of ``clk``, because ``axi_clk`` is built as a clock of its own, and puts a chain of 17 delay buffers in front of it. That clocked the AXI registers about 330 ps after the core registers, so every delay chain in front of a clock gate is removed.
* A register that the builder hung straight on a branch net, beside the leaf buffers that net drives, is moved onto the net of the nearest of those leaves when that leaf is nearer to it than the branch's buffer (run 13: a register of a gated dequantizer branch 49 um from its branch buffer had 84.1 ps of clock slew at TT against 60). Run 14 moved three and left one whose nearest leaf was farther.
* Every leaf buffer more than 5 um from the centre of its sinks is moved there. In run 07 the builder left the leaves behind the coefficient buffer's macro gate up to 40 um from their registers, which gave those 45 registers 90 ps of clock slew at TT against the limit of 60.
* Every branch buffer 20 um or more from the centre of the buffers it drives is moved there, children before parents. The builder leaves branch buffers where their parents stand: in run 36's tree ``clkbuf_6_58__f_clk_regs`` stood at (156, 162) um and its 14 leaf buffers around (217, 95), and 25 more branch buffers stood 60 um or more from their children; behind that one ``clkbuf_leaf_542_clk_regs`` took 207 ps at SS. On run 36's placement the step moved 97 branch buffers, and the tree stage then read +11.4 ps setup and +1.3 ps hold after its repair, against +10.6 and -9.6 ps in run 36 (a trial of the tree stage alone, outside the build).
* Each macro gets a ``BUFx16f`` of its own beside its clock pins, fed from the input net of the nearest ungated leaf buffer. In run 07 the macros hung on the nearest leaf net, whose load they raised, and a context regfile's ``rclk`` arrived 93 ps after the register that took its read data. Up to run 15 the buffer was a ``BUFx8``, which arrived 57 ps after its tap at a context regfile (58.5 ps of slew on its clock pins at SS) while the regfile's read paths missed and its inputs had room; on run 15's placement the ``BUFx16f`` brings every macro's clock about 20 ps earlier.
* The SDC is read again with ``::clock_tree_built`` set, so the clocks are propagated and the port budgets count from the tree's mean arrival.
* Each macro's arrival is then chosen from the slack on both of its sides (see Macro clock arrival below).
* Each gated branch whose registers are then more than 15 ps early against the ungated registers' mean gets delay buffers (``BUFx12``, about 21 ps each at SS) in front of its gate.
* The highest buffer of ``clk`` whose registers, 30 or more, arrive more than 20 ps after the ungated mean on average is fed from one level higher in the tree.
* Each ungated leaf whose registers arrive more than 15 ps before the ungated mean gets such delay buffers in front of it, and each one more than 15 ps after the mean is fed from one level higher in the tree where the driver one level up stands within 50 um of it.

``build/flow/cts_arrivals_unbalanced.txt`` and ``build/flow/cts_arrivals.txt`` list the arrival at every register, gate and macro pin, grouped by the gate in front of it, before and after the last two steps.

Feeding a late leaf from one level higher hangs it and its wire on the upper net, so a leaf moves only where the upper driver stands within 50 um.
In run 36 the 120 leaves moved stood 90 um from their new drivers at the median, and the registers' latest arrival stayed at 541 ps.
In run 33, 23 late leaves under ``clkbuf_6_59__f_clk_regs`` went onto ``clknet_5_29_0_clk_regs``, whose driver stood 120 to 154 um away, and that net reached them with 300 ps of slew at SS with the tree's wire estimate, 339 ps with the global route's wires and 343 ps extracted, over the Liberty limit of 320 ps; the ECO's slew session then stopped the run, since it does not repair the tree.
A session of its own (``flow/cts_repeaters.tcl``) therefore opens the tree's database, gives each clock net with an input pin over 250 ps at SS a ``BUFx12`` at the centre of its far loads (those more than half the farthest load's distance from the driver), which then drives them, and legalizes it; on run 33's tree that gave 95 ps on the long net and 54 ps behind the repeater. In run 36 the repeater's path took 96 ps, and in a sign-off trial of run 36's layout the port registers behind it were clocked 87 ps after the port registers' mean at SS (limit 55.6 ps); with the two rules above, the trial of the tree stage on run 36's placement repeated no net.
The repair session, which opens the database fresh, stops on any clock pin still over 250 ps.
Each check of clock slew is in a session that opened its database fresh, because after a repeater was made by odb in the same session the timer gave its loads' slews from before the edit (300 ps) and 0 ps at its output.

Macro clock arrival
~~~~~~~~~~~~~~~~~~~

A macro clocked ``d`` later gains ``d`` of setup on the paths into it and loses ``d`` on the paths out of it, and the reverse for hold.
The tree stage reads, for each macro, the worst setup and hold slack at SS on its inputs and on its outputs, with the tree in place and the wires estimated from placement, and moves the macro by half the difference of the two setup slacks.
The move is limited so that at least 25 ps of hold at SS stay on the macro's inputs, because the fast corner, which the session does not load, has less.
A later arrival is made with ``BUFx12`` delay buffers in front of the macro's own buffer (about 21 ps each at SS, at most four), and an earlier one by feeding the macro's buffer from one or two levels higher in the tree (about 33 ps a level).
``build/flow/cts_macros.txt`` lists each macro's slacks, its move and its target.
The groups came out as follows on run 07's placement, in a trial of the stage before repair:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst setup in / out (ps)
     - Worst hold in (ps)
     - Move
     - Reason
   * - Context regfiles (2)
     - -20 / -96
     - -4
     - one level earlier
     - the read data into the bin loop's registers is the worst path of the block, and the address and write data into the regfile come next
   * - Coefficient buffer slices (8)
     - 259 / 526 or more
     - -44 to -20
     - one or two levels earlier
     - setup is loose on both sides, and the write data from the dequantization lanes missed hold at FF in run 07
   * - Context snapshot (1)
     - 492 / 636
     - 44
     - one buffer later
     - setup is loose on both sides, and the later clock gives the reads more room
   * - Reconstruction FIFO banks (6)
     - 131 to 216 / 248 to 342
     - 15 to 40
     - none or one buffer later
     - setup is loose on both sides

The same rule runs in every flow run on that run's own slacks, so the figures of each run are in its own ``cts_macros.txt``.

Setup and hold are then repaired at SS, setup for at most 400 iterations on the worst fifth of the failing endpoints, because beyond that the repair only traded the worst paths among themselves here.
Each stage loads one corner in a session.
With SS and FF loaded together, ``axi_clk`` took the other corner's latency up to its gate, and hold repair chased 2,709 misses between ``clk`` and ``axi_clk`` that exist at neither corner.

Routing
~~~~~~~

``make grt`` routes globally on M2 to M7 (clock nets on M4 to M7) with an adjustment of 0.25, repairs design rules and timing with the routed wires at SS, and legalizes the changed cells with an incremental route (``flow/grt.tcl``).
Before it, a session of its own (``flow/grt_skew.tcl``, wires estimated from placement as in the tree stage) gives each leaf of the ungated tree whose registers end paths more than 10 ps short one ``BUFx12`` delay buffer (about 21 ps at SS) ahead of it, when the paths that its registers start keep 40 ps after it and their inputs have 30 ps of hold at SS; ``grt_skew.txt`` lists every such leaf, delayed or not. The hold figure reads every input, scan inputs of placement's order among them. In run 15 the leaves of the entropy decoder's neighbour registers, whose registers started paths with 144 to 225 ps to spare, were refused on 18 to 29 ps of hold at SS, each time on a scan input; run 17 left the scan inputs out of the figure and delayed 162 leaves instead of 122 on run 15's tree, but that change is not in the flow (the main line went back to release 1.1's flow), and in run 21 the session refused 28 leaves on hold. Those refusals rest on hops of placement's order, which the chain order after this session removes; the session is left as released so that the useful skew, and with it setup at SS, stays as signed off.
The buffers are made and connected by odb and legalized by the detailed placer: ``insert_buffer`` stopped the global-route session with a floating-point exception in the placer's legal-position search, and buffers made by odb inside that session left its parasitics inconsistent (EST-0104 at the next ``repair_design``).
In run 09 the failing setup endpoints at sign-off sat on 170 leaves, and on most of them the paths that the registers start had 150 to 250 ps to spare.
A second session loads only FF and repairs hold in functional mode (``flow/grt_fast.tcl``), and a third loads FF with the shift SDC and repairs hold in shift mode (``flow/grt_shift.tcl``).
The sessions share ``flow/mode_timing.tcl``, which does three things that the stock steps do not.

* Each session reads its SDC only once the wires are estimated.
  The port budgets count from the register nearest the mean clock arrival, which ``at_mean_arrival`` chooses when the SDC is read; sign-off reads its parasitics first.
  Read before, the choice fell on another register, and one AXI input's hold in shift mode read -10.9 ps instead of sign-off's -1.5 ps on run 09's layout; the ECO's view of setup was 14 ps better than sign-off's there.
* In shift mode ``scan_en`` at 1 also holds every clock gate's test enable at 1, and OpenSTA then passes no rising edge through the gate, so the registers behind the 13 gates went untimed in the flow's shift session, while sign-off times them.
  Run 09's global-route database shows the AXI address inputs untimed there; sign-off then found 15 of them 1.5 ps short.
  The shift session holds the flip-flops' scan enables at 1 instead of the port, and leaves the gates' test enables free with their paths from ``scan_en`` untimed, since they are constant in the mode.
  The sign-off constraints are unchanged.
* The FF session cannot see SS setup, so its hold repair used to guard setup on FF delays only; in run 09 that let six hold buffers (172 ps at SS) onto ``axi_clk_en``'s path, whose port budget leaves about 117 ps inside the block at SS.
  The FF session now derates its late data paths (cells and wires, not clocks and not early paths) by the median ratio of the SS to FF data path delays over the 500 worst register inputs on ``clk`` at SS, which the SS session writes, and the hold repair keeps 25 ps of that derated setup.
  On a trial with run 09's global-route database the ratio was 1.64 and the worst derated slack read -65.5 ps against -110.3 ps at SS, hence the 25 ps.
  The shift session leaves the register inputs within 40 ps of that derated setup (``grt_setup_critical.txt``) to the functional repair, since both modes clock them from the same tree and drive them from the same input delays, and its own margin is 20 ps like the functional one.

Up to run 07 the flow never repaired shift hold, and sign-off found 159 endpoints short at FF in that mode, the AXI address inputs among them.
``make route`` first builds the scan enable tree (``flow/scan_enable_tree.tcl``).
Both modes hold ``scan_en`` by case analysis, so no repair sees its net, and the port buffer drives all 9,727 scan flip-flops and the 13 clock gates' test enables.
With the case lifted, ``repair_design`` ran for over seven minutes on that net without a result, so the script builds the tree itself from the leaves up.
The loads are cut in two at the median across the longer side of their group until no group holds more than 24, and each group gets a ``BUFx4`` at its centre.
The leaves are grouped the same way by at most four under ``BUFx12`` buffers, and those under ``BUFx16f`` buffers above the second level, until one is left, which the port buffer (``BUFx16f``, placed at the ``scan_en`` pin) drives.
Run 07's tree had one ``BUFx16f`` driving 20 branch buffers across the die, and its root net reached them with 0.66 ns of slew against the limit of 0.32 ns.
On run 07's routed placement the new tree has 512 leaves and five levels above them, and its worst input slew is 150 ps at SS with wires estimated from placement.
It then runs the detailed router on M2 to M7, checks antennas and repairs them with jumpers where needed, since the kit has no diode cell (``flow/drt.tcl``).
The router stops after 20 iterations; each signal net named in a marker that it leaves then loses its wires and is routed again with every other wire in place, for at most three rounds, and a marker that names no signal net, a report line that can't be read or a marker after the third round stops the stage (``flow/route_markers.tcl``).
In run 33, when the router stopped after 12 iterations, it left 8 markers (shorts and spacing on M3 between signal wires and the supply vias at x 215 to 218 um, y 109 to 117 um), with the count falling from 89 over its last four iterations.
``make eco`` (``flow/eco_extract.tcl``, ``flow/eco.tcl``, ``flow/eco_hold.tcl``, ``flow/eco_slew.tcl``, ``flow/eco_hold_buffers.tcl``) takes the routed database and extracts its wires with the platform's extraction rules, which have a single model, so the same parasitics serve SS and FF (sign-off's three SPEF files are identical too).
Its sessions at SS and FF swap cells to other threshold flavours of themselves, which share their footprints and pins, so no wire moves; only its last session adds buffers, and it then routes every net again.
At SS, in order:

* each macro whose read paths have less setup than the paths into it gets its clock buffer in a faster flavour while the worse side improves (``eco_macro_clocks.txt``); the step runs again after the other swaps, which change both sides (run 10's second context regfile read -25.3 ps in and -34.3 ps out before them, +8.5 and -25.6 ps after, and on run 10's routed database the second pass took the worst setup from -25.6 to -14.3 ps);
* each leaf of the ungated tree whose registers end failing paths gets a slower flavour (LVT to RVT, about 11 ps later at SS and 4 ps at FF) when that raises the total negative slack and keeps the worst, and then so does the delay buffer that global routing put ahead of it, if any;
* the cells on failing paths, hold buffers and flip-flops among them, go to their SLVT twins round by round while the SLVT share stays under 30%; clock tree cells, clock gates and macros keep their flavour.
  Up to run 13 the stage found each cell by its timing name, which missed every cell whose name has brackets, so no flip-flop was swapped; it now takes the cell from the timing pin. On run 13's routed database (``make eco`` alone, 4 threads) that took the stage from -7.9 ps to -0.4 ps, with 178 swaps and hold unchanged at 4.8 ps at FF; the launching ``SDFHx1`` of run 13's worst path had taken 78.9 ps from clock to output in LVT.

Then one session at FF for each mode undoes, round by round, any swap that leaves less than 5 ps of hold on its data pins (for a flip-flop, on the paths it ends as well as those it starts), or for a clock buffer on its registers' inputs, one swap per failing endpoint at a time (``eco_undone_func.txt``, ``eco_undone_shift.txt``).
Each session then mends the hold that the global route's estimate left and the extracted wires miss: each endpoint under 0.5 ps gets one data cell on its worst hold path slowed by a flavour step (SLVT to LVT, LVT to RVT), nearest the endpoint first, in up to three rounds (``eco_slowed_func.txt``, ``eco_slowed_shift.txt``).
No cell is slowed whose output has less than 60 ps of functional setup on late data paths derated towards SS as at global route (``eco_setup_tight.txt``, written by the functional session).
Run 10 ended its ECO with one such endpoint, a coefficient buffer macro's write data at -1.35 ps at FF in both modes, where the global-route sessions at FF had left no endpoint under 19.0 ps.
Each session then lists every endpoint still under 8 ps (``eco_hold_short_func.txt``, ``eco_hold_short_shift.txt``) for the last session's hold buffers. In run 36 the sessions left 14 endpoints at down to -6.0 ps in both modes; the worst were in the residual return, whose capture clock arrived about 70 ps after the launching flip-flops' at FF, behind hold buffers already in RVT or flip-flops with tight setup, so no flavour step was left to take.
``eco_swaps.txt`` lists every swap with its kind, and ``eco_summary.txt`` the counts and slacks.
Last, one session with SS and FF loaded reads the slew of the extracted wires against 90% of the Liberty limit of 320 ps (``flow/eco_slew.tcl``, ``eco_slew.txt``). Each signal net with a pin over it gets a ``BUFx12f`` at the centre of its loads, legalized with every other cell locked; a clock net over the margin, more than 20 such nets or an unread report line stop the stage. In the same routing pass each endpoint that the FF sessions listed gets a chain of ``BUFx2`` in RVT between its net and the pin, placed at the pin, one buffer for each 10 ps that it lacks of 12 ps (``flow/eco_hold_buffers.tcl``, ``eco_hold_buffers.txt``); a pin with less than 50 ps of setup for each buffer gets none where its hold is not under zero (listed in the table) and stops the stage where it is, and more than 200 pins stop it too. Then every net loses its wires and is routed again on its guide, as in the routing stage: 20 iterations, antenna jumpers and up to three rounds on the markers left, and a marker, an antenna violation or an unrouted net after them stops the stage. Routed alone among the other nets' wires, the changed nets had not routed clean: run 36's session left 53 markers after 12 iterations, most on the 102-load net ``net8339`` beside its new slew buffer, which nothing read. The chains are timed by the last setup stage, whose FF sessions fail the flow on hold under zero. Run 14's first sign-off run failed ``electrical`` at FF on 24 pins of one routed net (``entropy.arith.pointer[1]`` buffered to 92 loads about 30 um from its ``BUFx10``: 336 ps at FF, 319 ps at SS, 18 ps at the buffer's output), which nothing before sign-off had read; the session buffered that net and two more near the limit (108 and 54 loads), and routing ended with no violation.
On run 09's routed database the stage took setup at SS from -100.0 ps (total -19.9 ns) to -20.8 ps (-0.39 ns) with 193 leaves, one macro clock buffer, 1,001 path cells and 7 hold buffers swapped, and the FF sessions undid none (hold 6.5 ps in functional mode, -0.9 ps in shift mode, the latter on the AXI inputs that the new shift session at global route times).
The resizer's own setup repair on the routed database, with the extracted parasitics and an incremental global route, stopped with a segmentation fault in each of four tries on run 07.
Tried again on run 09's routed database with the same OpenROAD, it stopped with GRT-0013 at its first buffer removal; without buffer removal it ran, but after 786 iterations in about 25 minutes the worst slack stood at -58.5 ps against -86.2 ps before, and it is not used.
``make final`` fills the rows with decaps and fillers and writes ``6_final.odb``, ``6_final.v`` and ``6_final.def`` (``flow/final.tcl``), and ``make gds`` streams the DEF with the flow's klayout merge and the platform's layer map.
The macros have no layout in the kit and stay empty cells in the GDS.
The keep-out's routing obstructions stay in ``6_final.odb`` but leave the DEF that the GDS is streamed from.

The floorplan check
~~~~~~~~~~~~~~~~~~~

``make check-floorplan`` holds the placed design to these rules and prints one line for each:

* utilization at the floorplan within 1.5 points of 53%, judged on ``2_floorplan.odb``;
* die outline 1.2:1 within 0.02;
* no instance, no pin below M6 and no supply shape or via below M6 in the keep-out;
* ``prs_`` pins on the west edge, ``xfm_`` on the east, ``rec_`` on the south and all others on the north;
* 17 macros, each R0 or MY;
* 16 chains, traced from ``scan_in`` through SI and QN and across port and repair buffers to ``scan_out``, and every flip-flop on one, the synchronizer stages aside;
* the flow's signal layers ending at M7, and its supply mesh on M8 and M9 with wires on both.

Signal wires in the keep-out are not judged yet, because the placed design has none.
``make check-floorplan-cases`` writes two broken copies of the placed design (``tests/cases/floorplan_bad_cases.tcl``), one with a coefficient macro turned R180 and one with ``prs_tu_valid`` moved to the south edge, and passes only if the check fails each on the expected rule.

Hand-off views
--------------

``make views`` (``flow/views.mk``) writes the views that the SoC integrates into ``build/views``, from ``build/flow/6_final.odb`` and ``6_final.gds``.
It never starts the flow, so a missing database, stream or SDC stops the view that needs it.
As in the flow, each view is rebuilt only when the hash of its inputs' content changes (``build/views/stamps``).
Each OpenROAD session uses 4 threads and writes its log to ``build/views/logs``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
     - What was run to check it
   * - Layout
     - ``rdec.gds``
     - copy of ``build/flow/6_final.gds``
     - copied from run 07; checked by the sign-off run's ``drc`` and ``lvs`` on the flow's stream, not on this copy
   * - Netlist
     - ``rdec.v``
     - ``write_verilog`` without taps, fill and decaps (``flow/views/netlist.tcl``)
     - ports compared with the abstract and the timing views
   * - Abstract
     - ``rdec.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the keep-out cut out of every obstruction below M6 (``flow/views/abstract.tcl``)
     - 1,261 signal pins and the supply pins, compared with the netlist; obstructions read by eye
   * - Constraints
     - ``rdec_func.sdc``, ``rdec_shift.sdc``
     - copies of the two modes' committed SDC
     - byte for byte equal to the sources
   * - Parasitics
     - ``rdec_SS.spef``, ``rdec_TT.spef``, ``rdec_FF.spef``
     - ``extract_parasitics`` with ``$FLOW_HOME/platforms/asap7/rcx_patterns.rules`` (``flow/views/extract.tcl``), one extraction copied for each corner
     - stops, as it must, on a database without routed wires
   * - Timing
     - ``rdec_SS.lib``, ``rdec_TT.lib``, ``rdec_FF.lib``
     - one OpenROAD session for each corner (``flow/views/timing_model.tcl``): ``write_timing_model`` lays out the pins, and every arc is then measured on the flat design (``flow/views/liberty_arcs.py``)
     - ``check_views.py`` for pins and the order of the corners, and ``make views-check`` against flat timing
   * - Pin order
     - ``rdec_pins.csv``, ``pin_table.rst``
     - every port by edge and order with its layer, position and shape (``scripts/pin_order.tcl``)
     - counted by edge against the database by ``check_views.py``
   * - Scan description
     - ``rdec_scan_chains.txt``, ``rdec_scan.def``
     - every chain traced in the database from its ``scan_in`` port through any buffers to its ``scan_out`` port (``flow/views/scan_chains.tcl``), as a chain table and as a DEF ``SCANCHAINS`` section with ``+ ORDERED`` lists
     - the scan shift simulation reads the table and checks every flip-flop's position (``make final-scan-shift``), and the base's table is compared with the flow's order (``scan_order.txt``), the ECO's with its own list

Each timing view is written in a session with only its own corner's Liberty loaded.
With several corners loaded, the fast view gets the slow corner's clock-to-output, which would hide hold misses at the top.
The session reads the parasitics and a model SDC with ``::clock_tree_built`` set to 1, so the clocks are propagated and the arcs include the tree's insertion delay.
The model SDC (``flow/views/model_sdc.py``) is the functional SDC without its ``set_driving_cell`` lines, because ``write_timing_model`` would add the clock port's driving cell to every arc, and without ``axi_clk``, because ``write_timing_model`` drops the ports of a clock made inside the block (124 pins had no arc in run 07's views).
``clk`` then reaches the AXI registers through their gate, and the AXI ports get arcs to ``clk``, which the SoC times two ``clk`` periods apart (integration notes, The timing views).
The make rule fails if a driver is left in either SDC, for example one that follows a semicolon.

``write_timing_model``'s own arcs were not kept: timed in a wrapper, run 07's first views were up to 39 ps optimistic in setup at the inputs and 356 ps in hold at the outputs at SS, because the model took the late capture latency for setup and wrote only the late clock-to-output.
Each arc is measured on the flat routed design instead, with an early and a late clock-to-output for every output.
``make views-check`` times the block from each view in a one-instance wrapper and compares every timed port's setup and hold slack with the flat run; a port passes within 1 ps above the flat slack and the flat run's clock reconvergence credit plus 1 ps below it.
``make views-check-cases`` shows it failing on five broken copies of the views (a port without arcs, an optimistic arc, an obstructed keep-out, a pin on the wrong layer and a driver left in the SDC), kept as sed scripts in ``tests/cases/views/``.

ASAP7 has one extraction rule set, so the three SPEF files hold the same wires, and the views differ only in their cell libraries.

The SDC views are the committed files, not ones written by ``write_sdc``.
We tried ``write_sdc`` on a placed database, after reading the SDC with ``::clock_tree_built`` set to 1.
It dropped the comments that the sign-off's exception check asks for, repeated the macro derates once for each loaded corner, and froze the reference pin of every port budget to the register chosen in that session.
The committed files choose that register from the reader's own layout and corners.
A reader must set ``::clock_tree_built`` to 1 before reading them, and they source ``/opt/signoff/sdc.tcl``.

The bloated abstract covers the whole block on every layer.
The north-east keep-out is reserved for the SoC's monitor below M6, so ``abstract.tcl`` replaces the full-block rectangle on the implant layers and M1 to M5 with rectangles around the keep-out, taken from the database's routing obstructions, and states the keep-out in a comment line.
It stops if the database has no such obstruction, or if an obstruction below M6 is not the full block.

``check_views.py`` runs at the end of ``make views``.
It fails when the pins of the abstract, the netlist, the pin-order file and any timing view differ, when a pin's layer or shape in the abstract differs from the database's, when M1 to M7 are not fully obstructed outside the keep-out, or when a corner's clock-to-output on any output is not above the faster corner's (FF, TT, SS).
It prints the pins that have no timing arc as a note.

``VIEWS_DIR``, ``VIEWS_ODB``, ``VIEWS_GDS`` and ``VIEWS_SPEF`` may name another folder, database, stream and parasitics, which is how the scripts were tried before the release build.
On run 07's final database the views passed ``check_views.py`` and ``make views-check`` (figures in the integration notes, The timing views); twenty ports have no arc because the flat run has no path through them either.

Whole sign-off run
~~~~~~~~~~~~~~~~~~

``make signoff`` runs these steps in order, each as its own make call, and every step runs even after one has failed, except that a failed ``gds`` step ends the target, since the later steps would read an older database:

.. list-table::
   :header-rows: 1

   * - Step
     - What it runs
     - Passes when
   * - ``gds``
     - the flow from synthesis to ``build/flow/6_final.gds``
     - every stage ends
   * - ``views``
     - ``make views``
     - every view is written and ``check_views.py`` passes
   * - ``views-check``
     - ``make views-check``
     - every timed port of each timing view agrees with flat timing within the bound
   * - ``signoff-run``
     - ``signoff run signoff/rdec.toml -j 12 --record --out build/signoff``
     - the verdict is SIGNOFF PASS or SIGNOFF OPEN, with exit 0; the figures go to ``runs/signoff.csv``
   * - ``xcheck``
     - ``make xcheck``
     - ``XCHECK PASS``
   * - ``final-scan-shift``
     - ``make scan-shift CHECKS_ODB=build/flow/6_final.odb``
     - ``SCAN PASS``
   * - ``final-check-slvt``
     - ``make check-slvt CHECKS_ODB=build/flow/6_final.odb``
     - SLVT at most 32%
   * - ``final-check-floorplan``
     - ``scripts/check_floorplan.tcl`` on ``build/flow/6_final.odb``, without the placed database as a prerequisite
     - ``check_floorplan: PASS``
   * - ``final-keepout-wires``
     - ``scripts/check_keepout_wires.py`` on ``build/flow/6_final.def``
     - no signal wire or via below M6 in the keep-out
   * - ``final-withdrawn-macro``
     - ``scripts/check_no_withdrawn_macro.py build/flow/6_final.v``
     - no withdrawn macro

The sign-off step prints its verdict line, and the target ends with one line for each step and the count of steps that passed and failed.
SIGNOFF OPEN counts as passed because its open items stand in ``signoff/pending``.
``SIGNOFF_ODB`` and ``SIGNOFF_NETLIST`` name another database and netlist for the own checks.

Results
-------

The runs are listed in the run records (Runs of the top-level flow), one page for each run that decided something.
Run 14, the build of release 1.1, is the latest: ``make signoff`` in a fresh clone of commit d6f5627 with 8 threads, every stage from synthesis on, with the tree run again after commit 5f5fa06 and the ECO and later steps after commit b156531 (4 h 8 min in all with the stops). It ended SIGNOFF PASS.
Run 16 built the tag v1.1 again in one uninterrupted ``make signoff`` from a fresh clone with an empty build folder and gave the same placed, routed and final databases and the same sign-off figures as run 14, so the table below stands for both.
Run 18 was a build of the earlier main line (commit 279dc4c, which added the return-position fix, the scan-input rule of the useful skew and the ``BUFx16f`` macro clock buffers): it ended SIGNOFF OPEN with setup at SS 3.1 ps short on 8 endpoints, and none of its changes is in the flow now.
Run 19 built release 1.1's design again from a clean checkout, and run 20 added release 1.2's return-position ECO to it (return-position ECO document); both end SIGNOFF PASS, and the ECO changes none of the figures below beyond what run 20's record lists.
Run 21 did both in one ``make signoff`` from a clean checkout of the release 1.2 commit, with the same sign-off figures, the same routed database and the same final DEF and netlist; its tree and global routing databases differ from run 19's (one more cell mirrored by the detailed placer), so not every database repeats byte for byte as it did in run 16.
Run 11 was the last build of the frozen RTL, and run 09, the build of release 1.0, its last clean one.

.. list-table::
   :header-rows: 1

   * - Figure (run 14)
     - Value
     - Where
   * - Setup at SS, func, extracted
     - WNS +0.086 ps on ``entropy.contexts.bank[1].regfile.macro/rdata_out[25]`` into ``entropy.control.neighbours.rows[10]``, no failing endpoint; +67.0 ps at TT, +91.3 ps at FF
     - sign-off ``slack``
   * - Hold, func and shift
     - +5.9 ps at FF, +15.4 ps at TT, +24.7 ps at SS, in each mode
     - sign-off ``slack``
   * - Clock arrival, mean at SS
     - 367.5 ps (``clk``), 363.3 ps (``axi_clk``), port registers within 48.1 ps of the mean on ``clk`` (limit 55.6 ps)
     - sign-off ``clocks``
   * - Clock-pin slew at TT
     - 33.1 ps at worst (``coef_buffer.expected_position[12]``), limit 60 ps
     - sign-off ``clocks``
   * - Cells
     - 83,075 after the tree with 1,567 clock buffers, 94,372 at the end
     - ``build/flow/cts_summary.txt``, sign-off figures
   * - Cell area, final
     - 11,807 um2
     - sign-off figures
   * - SLVT share, final
     - 9.0% of 94,372 standard cells
     - ``make final-check-slvt``
   * - Global route
     - no overflow, 22.89% of the resources on M2 to M7
     - ``build/flow/logs/grt.log``
   * - Detailed route
     - 0 violations after 4 optimization iterations
     - ``build/flow/logs/drt.log``
   * - ECO
     - 1 macro clock buffer, 33 leaves and delay buffers, 188 path cells and 4 hold buffers swapped; no cell slowed for hold; none undone; 3 nets buffered for slew
     - ``build/flow/eco_summary.txt``, ``build/flow/eco_slew.txt``
   * - Wire length
     - 632,847 um
     - sign-off figures
   * - Power at TT, workload run
     - 132.2 mW (estimate, typical-only SRAM views)
     - sign-off ``power``
   * - Static drop, workload activity
     - 1.39% on VDD, 1.60% on VSS (estimate)
     - sign-off ``ir``

The placement figures of run 02 follow as the record of the first placed netlist.
A later run on commit 1bc7500 reached -304 ps and -275 ns, with a drop of 25.7 mV (VDD) and 25.8 mV (VSS) at a peak that has not been analysed yet; its figures are in its run record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Where
   * - Cells after synthesis
     - 77,640 with 17 macros and 9,626 flip-flops, ``LANES`` = 16
     - ``build/flow/synth_cells.txt``
   * - SLVT share
     - 11.1% after synthesis, 6.3% of 82,118 placed cells
     - ``flow/cell_count.py``, ``build/flow/place_summary.txt``
   * - Utilization
     - 52.89% at the floorplan, 54.22% after placement
     - ``build/flow/floorplan_report.txt``, ``build/flow/place_summary.txt``
   * - Outline
     - 220.21 x 183.87 um, 1.198:1
     - ``make check-floorplan``
   * - Scan
     - 9,622 scan flip-flops on 16 chains of 601 and 602, 4 synchronizer flip-flops left out
     - ``build/flow/scan_chains.txt``
   * - Setup at SS after placement, ideal clocks
     - WNS -417 ps, TNS -188 ns (-572 ps and -370 ns before setup repair)
     - ``build/flow/place_timing.txt``
   * - Hold after placement, ideal clocks
     - +11.8 ps
     - ``build/flow/place_summary.txt``
   * - Static drop at the floorplan, macros only
     - VDD 1.33%, VSS 1.47%
     - ``build/flow/logs/pdn.log``
   * - Static drop after placement, default activity
     - VDD 23.7 mV (3.39%), VSS 20.3 mV (2.9% of 0.70 V)
     - ``build/flow/logs/place.log``
   * - Floorplan check
     - every rule passes on the placed design
     - ``make check-floorplan``
   * - Early sign-off on the placed database
     - lock, placement (taps), exceptions, constrained and sdc pass
     - ``build/signoff-early``

The cell count is 55% over the plan's 50,000, but under the specification's ceiling of 100,000.

Failing endpoints by unit after placement:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ps)
   * - ``entropy``
     - 1,663
     - -417
   * - ``recon_fifo``
     - 201
     - -196
   * - flip-flops that synthesis left unnamed
     - 9
     - -129
   * - ``residual_return``
     - 245
     - -98
   * - ``coef_buffer``
     - 31
     - -93

The worst path is the entropy decoder's bin loop, from the read data of a context regfile through 35 levels back to its read address.
Setup repair swaps thresholds and sizes, but stops (RSZ-0062) once the worst endpoints stop improving, and leaves RVT cells on some of the other units' failing paths.

The drop after placement is over the 3% budget on VDD only at the arithmetic decoder, where the default activity propagates to tens of transitions per cycle (see Drop budget).
With a uniform activity of 0.1 transitions per cycle on every net, run 01's placement dropped 1.68% (VDD) and 1.56% (VSS).
The next area on VDD is the band below the FIFO banks (17.7 mV), which has no VDD M8 strap of its own.

Before the M8 pitch was moved, these grid variants were measured on the first placed trial (VDD, 174 mW):

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - M7 in the core
     - Drop
   * - 5.4 um
     - none
     - 8.0%
   * - 5.4 um
     - 0.544 um every 10 um
     - 6.5%
   * - 2.7 um
     - 0.544 um every 5 um
     - 4.5%
   * - 1.8 um
     - 0.544 um every 10 um
     - 3.8%
   * - 1.8 um
     - 0.544 um every 5 um
     - 3.6%
   * - 1.8 um (chosen)
     - none
     - 4.1%

At the time most stacks from M5 to M8 were missing (see Power grid), so these figures overstate what the denser M5 and the core M7 straps buy.
They have not been measured again.

The floorplan check was seen to fail on both broken copies of run 01: ``macro_orientation`` on the R180 macro and ``pin_sides`` on the moved pin, each alone.
``scripts/check_no_withdrawn_macro.py`` passed the synthesized netlist and failed on ``tests/cases/withdrawn_macro.v``.
``flow/cell_count.py`` failed the same netlist when given a limit of 5%.

An earlier early run caught 3 fF loads on the ``prs_`` outputs in shift mode, where the specification asks for at least 4 fF, and the shift SDC now gives them 4 fF.

Not run yet: a timing ECO on the routed database, and hold repair in shift mode.
