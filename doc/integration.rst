Boulder-RDEC integration notes
==============================

``rdec`` is handed to the SoC as a hard macro of 222.16 x 185.49 um on ASAP7, closed flat at 900 MHz with 17 SRAM macros inside.
The parser abuts it on the west edge, the inverse transform faces it across a channel on the east edge, reconstruction sits on the south edge, and the AXI4-Lite registers, clock, resets and scan pins are on the north edge.
Releases 1.1, 1.2 and 1.3 are signed off; the main line is not (section Main line after release 1.3).
The figures in these notes come from run 14, the build of release 1.1, made with ``make signoff`` in a fresh clone of commit d6f5627 with an empty build folder.
Its RTL is that of commit d6f5627, which ends the entropy decoder's signs step from the sign mask's population count and keeps the next-step change of commit 47b01fe.
Three flow commits were taken into the build, each before the stage it changes:

* 9bdacad, with which the ECO swaps the flip-flops on failing paths, found from the timing pin.
* 5f5fa06, with which the clock tree moves a register off a branch net only onto a leaf nearer to it than the branch's buffer.
* b156531, which adds a last ECO session that buffers the nets whose routed wires come near the slew limit.

Run 14's whole sign-off run ended SIGNOFF PASS, with 28 checks passed and the others not applicable.
Setup in ``func`` mode is met at SS with almost no margin, and every register clock pin is within its slew limit (see Sign-off margins).

Release 1.2
-----------

Release 1.2 is release 1.1's layout with the return-position fix added by ECO (return-position ECO document).
Both of its sign-off configurations passed in run 21, one ``make signoff`` from a clean checkout of its commit, as they had in run 20.
A unit that ends before its first bitstream chunk is taken now returns ``prs_ad_bitpos`` on ``prs_ret_bitpos``; release 1.1 returns the start of that chunk.
Nothing else changes at the ports: the pins, their shapes and order, the outline and every placed cell of release 1.1 stay where they were, which sign-off's ``frozen`` check confirms (runs 20 and 21: 32 cells added, none moved, removed or resized).
Scan chain 0 is one stage longer (section Scan).
The views of release 1.2 are written from the ECO'd database into ``build/eco/views`` by ``make eco-views``; its pin table is release 1.1's.

Release 1.3
-----------

Release 1.3 has release 1.2's function, pins, pin order and outline, and a new layout from the scan stage on: the 16 scan chains are laid again on the clock tree, and global routing, hold repair, detailed routing and the ECO stages follow, with release 1.2's return-position fix added by ECO on top (physical design document, section Scan chain order on the clock tree; return-position ECO document).
Its base and its ECO were signed off together in run 27, one ``make signoff`` from a clean checkout of the commit tagged ``v1.3``, and ``--release`` passed on the ECO's configuration; runs 25 (the base) and 26 (the ECO, after a change to its cells) gave the same figures before it.
For the SoC, three things change against release 1.2:

* the scan chain order, which is now a view (section Scan); patterns generated for release 1.2 do not apply;
* the timing: setup at SS, hold at FF and the views' arcs are release 1.3's, from the views that ``make eco-views`` writes in ``build/eco/views``; hold at FF inside the block is +0.61 ps in run 27's base, on a scan hop between two registers, against +5.9 ps in release 1.2, and the ports' timing is in those views;
* 6,808 fewer placed cells (87,564 in run 27's base) and 490 um2 less cell area (11,317 um2); leakage at TT does not fall (2.354 mW against 2.351 mW, estimates, runs 27 and 28).

Main line after release 1.3
---------------------------

The main line mends five faults of releases 1.0 to 1.3 in the RTL, walks transform-skipped blocks apart from the others, and is laid out anew from synthesis on with release 1.3's flow and the placement, clock tree and routing changes that the physical design document describes.
No layout of it has signed off yet (README, Releases).
It has release 1.3's pins, pin order, outline and hand-off views, and its views come from ``make views`` in ``build/views``.
For the SoC, these change:

* a conforming stream now decodes as H.266 gives: the context initialization values are those of clause 9.3.2.2, and a transform-skipped block's residuals are its dequantized coefficients with ``bdShift`` 10 (residual coding document, sections Contexts and Dequantization);
* a unit with a TransCoeffLevel outside -32768 to 32767 raises ``ERROR.decode`` and sends no word on either port, and one with -32768 leaves in full (interface document, Reconstruction interface);
* the transform may hold a unit's residuals until it has taken the unit's last transformed word, or return them word by word, and it is fed while bypass words wait for the residuals before them (datapath document, section Transform-skipped blocks);
* ``COEF_STALL`` and ``REC_STALL`` read 0 after every core reset;
* the scan chain order and the timing are those of the main line's own layout, from its views; patterns and timing of release 1.3 do not apply.

The figures below are release 1.1's (run 14) unless a line names a later run.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
     - Clocks
   * - ``clk``
     - port ``clk``
     - 1,111 ps (900 MHz)
     - ``func``
     - the core domain and the 17 macros
   * - ``axi_clk``
     - output of the clock gate on ``clk`` that ``axi_clk_en`` enables
     - 2,222 ps
     - ``func``
     - the register block
   * - ``scan_clk``
     - port ``clk``
     - 10,000 ps (100 MHz)
     - ``shift``
     - every scan flip-flop

The SoC's AXI clock must be ``clk`` divided by two, with its rising edges on rising edges of ``clk``, because the constraints build ``axi_clk`` from edges 1, 2 and 5 of ``clk`` and the bench drives it that way.
``axi_clk_en`` gives its phase.
It is high in the ``clk`` cycle that ends with each rising edge of the AXI clock, so it toggles every cycle.
``axi_clk_en`` may stop and start again in ``func``, and events wait in the core domain until ``axi_clk`` runs.
Inside, ``axi_clk_en`` passes two registers without reset, the first at the pin, into the enable of the clock gate.
The gated clock therefore rises on the SoC's own AXI edges, one AXI period after the phase that opened the gate, and the first rising edge after ``axi_clk_en`` starts toggling is skipped.
Neither register has a reset, so a core reset never stops ``axi_clk``.
``axi_clk`` and ``clk`` share one tree and are timed as synchronous, with no synchronizer between them (Boulder-RDEC specification, Clocks and modes).

Every clock has 33 ps of setup and 8 ps of hold uncertainty.
Cells and nets take 5% early and late derates, and the macros take 10% because their views are typical-only.

The block's own tree delays the clock to its registers.
Each macro clock pin is given its own arrival, up to two buffer steps earlier or four later than the tree's, chosen from the setup and hold slack at that macro's pins (``build/flow/cts_macros.txt``).
The mean arrival of the registers in run 14, from the sign-off ``clocks`` check:

.. list-table::
   :header-rows: 1

   * - Clock (run 14)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 367.5
     - 274.0
     - 222.3
   * - ``axi_clk``
     - 363.3
     - 268.9
     - 216.8
   * - ``scan_clk``
     - 367.5
     - 273.9
     - 222.2

At SS every port register of ``clk`` lies within 48.1 ps of the mean and every port register of ``axi_clk`` within 2.2 ps (run 14).

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Synchronized on
     - First transfer after release
   * - ``rst_n``
     - core
     - ``clk``
     - fourth ``clk`` edge
   * - ``axi_aresetn``
     - registers
     - ``axi_clk``
     - fourth ``axi_clk`` edge

Both resets are active low and asynchronous at the pin.
Each must stay low for at least one period of its domain's clock plus the first stage's setup and hold (``rst_n`` 1.111 ns, ``axi_aresetn`` 2.222 ns with ``axi_clk_en`` toggling), and a shorter pulse may be ignored.
Each enters its own two-flop synchronizer, whose flip-flops have no asynchronous clear, so assertion and release both wait for edges of the domain's clock.
Every functional flip-flop that needs a reset takes it synchronously from the synchronizer, and every ready and valid output of the domain is ANDed with the synchronizer output after its pin register.
When a reset falls between two edges, transfers can still complete on the next two edges.
From the third edge no port of the domain takes or offers a transfer, and the domain's logic is reset on that edge.
After release the ports open on the edges in the table (Boulder-RDEC specification, Resets).

Because both directions need clock edges, ``clk`` must run while either reset is low, and ``axi_clk_en`` must toggle while ``axi_aresetn`` is low.
No order is required between the two resets.
Either can be asserted and released alone while the other domain runs on:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What the other domain sees
   * - core (``rst_n``)
     - ``STATUS`` bit 0 reads 1 and its other bits 0, the counters read 0 and no events arrive. ``CONTROL``, ``ERROR``, ``EVENT`` and ``SCRATCH`` keep their values, and the AXI port keeps working.
   * - registers (``axi_aresetn``)
     - The AXI handshakes are low and the registers return to their reset values. The core runs on, its counters keep counting, and events in the meantime are lost.

The sequence that was verified at power-up holds both resets low for the first 16 ``clk`` cycles with ``clk`` and ``axi_clk_en`` running, and judges no output before the twelfth edge, when the AXI side has taken its reset too (Boulder-RDEC verification, Bench structure).

In ``shift`` mode the tester holds both ``rst_n`` and ``axi_aresetn`` at 1.
The four synchronizer flip-flops are not on the chains and keep 1 through shift, so shifting resets neither domain and the port gating stays open.
A reset driven low during shift is outside the mode.
Its synchronizer takes it two clock edges later, the domain's ports close, and the next capture resets the domain's registers.

The constraints give the resets these checks:

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
   * - ``rst_n``
     - bounded to one ``clk`` period (1,111 ps) into the synchronizer's first stage, no hold check
     - the shift budget (5,000 ps) outside, bounded to one shift period (10,000 ps), no hold check
   * - ``axi_aresetn``
     - the AXI budget (890 ps on ``axi_clk``) outside, bounded to one ``axi_clk`` period (2,222 ps) into the first stage, no hold check
     - the shift budget (5,000 ps) outside, bounded to one shift period (10,000 ps), no hold check

No hold check is kept because the first stage may sample a reset in any phase, and a reset that does not move in shift has no hold window.
Run 14 was timed with these checks.

Port budgets
------------

Every ``prs_``, ``xfm_`` and ``rec_`` signal is registered at its pin, and a ready input feeds only its pin register's hold multiplexer and a registered copy.
The budget is the time the SoC may spend outside the block, as maximum input and output delay.
The minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside (ps)
     - Left inside (ps)
     - Output load (fF)
   * - Parser, west
     - ``prs_*``
     - ``clk``
     - 440
     - 638
     - 3
   * - Transform, east
     - ``xfm_*``
     - ``clk``
     - 560
     - 518
     - 8
   * - Reconstruction, south
     - ``rec_*``
     - ``clk``
     - 500
     - 578
     - 4
   * - Registers, north
     - ``axi_*`` but ``axi_clk_en``
     - ``axi_clk``
     - 890
     - 1,299
     - 4
   * - AXI phase
     - ``axi_clk_en``
     - ``clk``
     - 890
     - 188
     - input only
   * - Scan, ``func`` mode
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 555
     - not set
     - 4
   * - ``shift`` mode
     - every port but ``clk`` and ``scan_en``
     - ``scan_clk``
     - 5,000
     - not set
     - 4, ``xfm_*`` 8

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and ``clk`` by ``BUFx4_ASAP7_75t_R``.
The scan ports carry no data in ``func`` mode, but the scan inputs of the flip-flops are timed whatever ``scan_en`` is, so they get half a period each way and no path is left unconstrained.

Reference of the budgets
~~~~~~~~~~~~~~~~~~~~~~~~

A budget counts from the clock edge as it reaches the block's registers, not from the ``clk`` pin.
Both SDC files take their port delays from ``at_mean_arrival``, a procedure that the sign-off supplies for SDC files.
Before the clock tree it returns only the clock, and the budgets count from the ideal edge.
Once ``::clock_tree_built`` is 1, it measures the propagated arrival at the clock pin of every register of the clock (clock gates and macros are left out), takes their mean at each loaded corner, and returns the register whose arrival lies nearest that mean at every corner.
Every ``set_input_delay`` and ``set_output_delay`` is then given with ``-reference_pin`` on that register's clock pin, so the external delay starts at the block's mean register arrival.
In run 14's sign-off session at SS the references were ``recon_fifo.rec_data[24]`` for ``clk`` and ``axi_regs.axi_rdata[30]`` for ``axi_clk``.
The choice is made again in every session that reads the SDC, from that session's layout and corners.

For the SoC this means the neighbour's registers must take the clock at the time ``rdec``'s registers take it on average.
The SoC's tree should treat the ``clk`` pin of ``rdec`` as a sink with the insertion delay in the table above (367.5 ps at SS in run 14).
The timing views were written with propagated clocks, so their arcs include that insertion delay.

Scan
----

Scan is full.
Every flip-flop except the two stages of each reset synchronizer is a scan flip-flop on one of 16 chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``.
ASAP7's scan flip-flop has only QN, and each flip-flop's scan input takes QN of the one before, so every stage inverts and a chain of odd length returns its pattern inverted.

Chain order in release 1.3.
Placement divides the flip-flops into 16 strips of 608 from west to east, one a chain, and the flow lays each chain's walk again after the clock tree exists, so that neighbours share a clock leaf where they can and each hop between leaves runs in the direction that keeps its hold at FF without buffers (physical design document, section Scan chain order on the clock tree).
Both ends of every chain lie near the scan pins on the north edge.
The order is a hand-off view, written from the final database by ``make views`` (``make eco-views`` for the ECO'd design):

* ``rdec_scan_chains.txt``: one line a stage, chain, position from ``scan_in`` (0 first) and instance;
* ``rdec_scan.def``: a DEF ``SCANCHAINS`` section, each chain with its ``START PIN scan_in[n]``, its flip-flops in an ``+ ORDERED`` list (``( IN SI ) ( OUT QN )``) and its ``STOP PIN scan_out[n]``.

Patterns must be generated from these views.
Release 1.3's order differs from release 1.2's in almost every chain (7,854 scan inputs joined anew in run 25), so release 1.2's patterns do not apply to it; release 1.2's own order is the flow's chain list of its build (``build/flow/scan_chains.txt``), which has no view.
In run 25 the base's chains hold 9,728 flip-flops, 608 on each chain.
The ECO adds ``entropy.chunk_taken`` after ``entropy.return_valid`` in the chain that holds it, chain 0 at position 101 in run 25, so chain 0 has 609 stages and returns its pattern inverted, and the ECO'd chains hold 9,729.
The shift check simulates the ECO'd netlist through every chain of the view and checks each flip-flop's position (Checks outside sign-off).

The two modes clock every chain from one tree: in ``shift`` every clock gate passes the clock through its test enable and ``scan_clk`` on the ``clk`` port drives every flip-flop, ``axi_clk`` registers included, so no lock-up latch is needed and none is used.

Shift runs at 100 MHz on ``clk`` (``scan_clk``) with ``scan_en`` at 1 and both resets at 1.
Every clock gate then passes ``clk`` through its test enable.
In ``func`` mode ``scan_en`` must be 0.
Both modes hold ``scan_en`` by case analysis, so no constraint times it, and it must settle before the first shift edge and before capture.
Only ``func`` and ``shift`` are constrained, and capture has no mode of its own.

The shift path of run 25's final netlists, the base's and the ECO's, was simulated through all 16 chains of their views, without delays, with ``axi_clk_en`` held at 0: every ``scan_out`` bit returned its chain's pattern and every flip-flop stood at its position (Checks outside sign-off, On the final design).
In run 25's base the shift mode has 4,383.5 ps of setup slack at SS and 0.61 ps of hold slack at FF, its least hold at any corner, on a scan hop (``dequant.lane[3].dequant_lane.coefficient[14]`` to ``coef_buffer.macro_position[0]``).

Supplies
--------

The block has one supply domain, ``VDD`` and ``VSS``.
The timing views are written at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
Run 14's abstract gives each supply as its 22 M9 straps (1.6 um wide, north to south, the two nets alternating every 5 um).
In run 14 the grid below them has M8 straps east to west at 10.8 um pitch, M7 straps north to south at 10.8 um over the core and 4.0 um over the macros, M6 straps at 5.4 um, M5 straps at 1.8 um and the M1 and M2 rails on the rows.

The static drop analysis assumes this feed:

* The drop is judged at TT against 3% of 0.70 V (21 mV) on each rail.
* Bumps sit on M9 in a 50 um grid for each rail, with ``VSS`` 25 um north of ``VDD`` in the same columns, centred on the die with every 20 um pad on it.
* On run 14's outline each rail gets 5 columns of 3 bumps. The columns stand at x = 11.08, 61.08, 111.08, 161.08 and 211.08 um, the ``VDD`` rows at y = 30.25, 80.25 and 130.25 um, and the ``VSS`` rows at y = 55.25, 105.25 and 155.25 um.
* Each bump feeds the M9 straps of its net under its pad, modelled as source points every 2.5 um along each such strap (two straps and 18 points a bump, 270 points a rail).
* Each ``fakeram_256x64`` draws 4 mW and each other macro 3 mW (65 mW in all), added to the cells' power at TT. The sign-off takes the cells' activity from the workload run.
* M8 and M9 have 8.4e-3 and 8.9e-3 ohm per square, the extraction rules' values.

The bump positions move with the outline, since the pattern is centred on the die.
The SoC's bump map should feed the block's M9 straps at least this densely, or the figures below do not hold.

.. list-table::
   :header-rows: 1

   * - Figure (run 14 sign-off, estimate)
     - Value
   * - Static drop, ``VDD``
     - 9.73 mV (1.39%)
   * - Static drop, ``VSS``
     - 11.2 mV (1.60%)
   * - Power at TT, workload run
     - 132.2 mW

All three rest on the typical-only SRAM views and the specification's macro power, so they are estimates.

Keep-out
--------

The north-east corner, 24 x 24 um, is reserved for the SoC's process and temperature monitor.
On run 14's outline it runs from x = 198.16 um and y = 161.49 um to the die corner.
The block holds a hard placement blockage and routing obstructions on M1 to M5 there, the rows stop 1 um short of it, and the supply grid draws nothing below M6 in it.
The abstract cuts the keep-out out of every obstruction on the implant layers and M1 to M5, so the SoC can place the monitor and route to it there.
No pin lies beside it, because the north pins end 2 um west of it and the east pins 2 um below it.

On run 14's final design the floorplan check and the keep-out wire check found no cell, pin, supply shape or signal wire below M6 in the keep-out.
In run 14's routed DEF no signal wire on any layer enters it, and only the supply straps on M6 to M9 cross it.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final database and stream.
On run 14 it wrote every view, and its view check passed with 1,261 signal pins in the abstract, the netlist and each timing view.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
     - Contents
   * - Layout
     - ``rdec.gds``
     - 
     - the flow's stream, in which the SRAM macros are empty cells because the kit has no layout for them
   * - Abstract
     - ``rdec.lef``
     - 
     - 222.156 x 185.49 um, bloated obstructions with the keep-out cut out below M6, 1,261 signal pins and the two supplies on M9
   * - Netlist
     - ``rdec.v``
     - 
     - the final netlist without taps, fill and decaps
   * - Parasitics
     - ``rdec_SS.spef``, ``rdec_TT.spef``, ``rdec_FF.spef``
     - SS, TT and FF
     - extracted from the routed database with ASAP7's one extraction rule set, so the three files hold the same wires and the corners differ only in their cell libraries
   * - Constraints
     - ``rdec_func.sdc``, ``rdec_shift.sdc``
     - ``func``, ``shift``
     - each mode's SDC as committed
   * - Timing
     - ``rdec_SS.lib``, ``rdec_TT.lib``, ``rdec_FF.lib``
     - SS, TT and FF
     - one session a corner with only that corner's Liberty loaded, clocks propagated, no driving cell on the ports, every arc measured on the flat routed design
   * - Pin order
     - ``rdec_pins.csv``
     - 
     - every port by edge and order, with its layer, position and shape (see Pin order)
   * - Scan description
     - ``rdec_scan_chains.txt``, ``rdec_scan.def``
     - ``shift``
     - the 16 chains as traced in the final database, as a chain table (chain, position from ``scan_in``, instance) and as a DEF ``SCANCHAINS`` section (see Scan)

A reader of either SDC must set ``::clock_tree_built`` to 1 before reading it, and the files source the sign-off's SDC procedures (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``.

The timing views
~~~~~~~~~~~~~~~~

The AXI ports (every ``axi_*`` port but ``axi_clk_en``) are registered inside the block on ``axi_clk``, which the block's own clock gate makes from ``clk``.
``write_timing_model`` drops the ports of a clock made inside the block, so the views are written from a model SDC without ``axi_clk`` (``flow/views/model_sdc.py``, generated from the functional SDC).
``clk`` then reaches the AXI registers through the gate, and every AXI port gets ordinary arcs to ``clk``: setup and hold on the inputs and clock-to-output on the outputs, each including the gate and the AXI branch of the tree.
The arcs carry no cycle relationship.
The block takes and launches these ports only on the ``clk`` edges on which ``axi_clk`` rises, so the SoC must time them two ``clk`` periods apart (``set_multicycle_path -setup 2`` and ``-hold 1`` on the paths to the AXI inputs and from the AXI outputs) and drive ``axi_clk_en`` so that those edges are the SoC's own AXI edges.

``write_timing_model``'s own arcs were not kept.
Timed in a wrapper against the flat design, the first views written from run 07 were optimistic by up to 39 ps in setup at the inputs and 356 ps in hold at the outputs at SS, because the model took the late capture latency for setup and wrote only the late clock-to-output.
Each view session therefore measures every arc on the flat routed design and writes it into the pins that ``write_timing_model`` lays out:

* derates and the tree's insertion delay are inside the arcs, so the SoC propagates its clock to the ``clk`` pin and leaves the ``rdec`` instance out of its own cell derates;
* each output has two clock-to-output arcs, from the late and from the early paths, marked ``sdf_cond "late"`` and ``"early"`` because OpenSTA keeps only one of two otherwise equal arcs; a timer takes the larger for setup and the smaller for hold;
* the setup arc of ``rst_n`` leaves out the clock latency, as its ``set_max_delay -ignore_clock_latency`` budget does, and is pessimistic by the insertion delay under a plain setup check.

``make views-check`` times the block from each view in a one-instance wrapper with the same port constraints and compares every port's setup and hold slack with the flat run of that corner.
A port passes if the wrapper's slack lies within 1 ps above the flat one and no further below than the flat run's clock reconvergence credit plus 1 ps, which a view cannot hold.
On run 14's routed database (worst difference of each group, wrapper minus flat, in ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - ``axi_*`` inputs (62)
     - -31.26 / -31.26
     - -23.70 / -23.70
     - -19.30 / -19.30
   * - ``axi_*`` outputs (38)
     - -0.62 / +0.51
     - -0.41 / +0.35
     - -0.28 / +0.26
   * - ``prs_*`` outputs (50)
     - -0.55 / +0.46
     - -0.34 / +0.32
     - -0.25 / +0.23
   * - ``rec_*`` outputs (281)
     - -0.71 / +0.58
     - -0.47 / +0.40
     - -0.33 / +0.29
   * - ``xfm_*`` outputs (281)
     - -0.45 / +0.41
     - -0.34 / +0.31
     - -0.29 / +0.26
   * - ``scan_out`` (16)
     - -0.24 / +0.23
     - -0.16 / +0.15
     - -0.12 / +0.11
   * - every other input (512)
     - 0.00
     - 0.00
     - 0.00

The AXI inputs' differences are the flat run's reconvergence credit, because their budgets count from a register inside the block.
The input arcs are single values measured without an input transition, so the effect of the SoC's real input slew is not modelled.
Twenty ports have no arc because the flat run has no path through them either: ``scan_en`` (held by case analysis), ``prs_tu_data[63:54]`` (read by nothing), ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]`` (unconnected), and ``axi_bresp``, ``axi_rresp`` and ``xfm_coef_info[19]`` (tied).

The longest clock-to-output arc of run 14's timing views, tree insertion included, is 636.2 ps at FF, 831.6 ps at TT and 1,176.2 ps at SS.
It lies on ``prs_ad_ready`` at every corner, at the largest load of its table.

Pin order
---------

Each interface is placed on its own edge in the order of its data bits, spread evenly over the edge.
In run 14 every pin lies on a routing track and reaches 0.4 um into the die, 24 nm wide on M4 and M5 and 32 nm wide on M6:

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

``make views`` writes the pin order as ``rdec_pins.csv`` (columns ``edge``, ``order``, ``port``, ``direction``, ``layer``, ``x_um``, ``y_um``, ``width_um``, ``height_um``), and the same table follows.

.. include:: pin_table.rst

Sign-off margins
----------------

Every figure below is from run 14 and its whole sign-off run, in which every check passes or does not apply.
No item is open.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run 14)
     - What it means for the SoC
   * - Setup in ``func`` mode
     - +0.086 ps at SS after routing and the ECO, with no endpoint failing. The worst path runs from the read data of ``entropy.contexts.bank[1].regfile.macro`` to ``entropy.control.neighbours.rows[10]`` in the entropy decoder. Of the 86 endpoints with less than 5 ps at SS, 83 start or end at a macro pin, so they rest on the typical-only macro views and are estimates. Setup at TT (+67.0 ps) and FF (+91.3 ps) is least on the path from ``axi_clk_en``.
     - The block meets 900 MHz at SS with almost nothing to spare, so a change to its layout needs the whole ECO again. The ``axi_clk_en`` budget of 890 ps is met there, with 26.6 ps of setup slack on a path that carries four hold buffers (70.1 ps).
   * - Clock slew at TT, both modes
     - 33.1 ps at worst, at the clock pin of ``coef_buffer.expected_position[12]``, against a limit of 60 ps. None of the 9,732 register clock pins is over the limit.
     - The ``clocks`` check passes in both modes. The SoC's tree treats the ``clk`` pin as given in Reference of the budgets.

Hold passes in both modes at every corner in run 14, with +5.9 ps at FF as the least.
That path ends at the write data of ``coef_buffer.half0_slice3.macro``, so its figure is an estimate.
The hold misses of run 09 in ``shift`` mode on the AXI address inputs no longer occur.
