Boulder-RDEC physical design
============================

The block is closed flat on ASAP7 as one level, ``rdec``, at 900 MHz.
Data enters from the parser on the west edge, passes the entropy decoder and dequantization, is buffered in front of the transform on the east edge, comes back from the transform on the lower east edge and leaves for reconstruction on the south edge.
The floorplan follows that path: the entropy decoder in the west third, dequantization in the middle, the coefficient buffer east of centre, and the reconstruction FIFO along the south edge.
The register interface runs along the north edge.

Outline
-------

The core is sized from the netlist after synthesis and scan replacement, at 53% utilization with standard cells, taps and macros counted over the core, as a rectangle of 1.2:1 (width to height).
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
     - measured on the scan netlist of the run below
     - 10,262 um2
   * - Taps and end caps
     - one per 25 um of row plus two, estimated before insertion
     - about 200 um2
   * - Core
     - (cells + taps + macros) / 0.53, at 1.2:1
     - 219.02 x 182.52 um
   * - Die
     - core + 2 x 1.08 um
     - 221.18 x 184.68 um

The plan's first estimate was 208 x 174 um from 8,500 um2 of cells.
The netlist came out 21% larger, so the die grew by 6% in each direction.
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
     - 0.544 / 4.0
     - over each macro and its 2 um halo
   * - M8
     - east-west
     - 1.6 / 10
     - everywhere
   * - M9
     - north-south
     - 1.6 / 10
     - everywhere, fed from the bumps

M6 and M8 both run east-west, so the M8/M9 mesh reaches the standard-cell grid through stacked vias from M8 down to the M5 straps.
M5 runs at a third of the kit's 5.4 um pitch, because the stacked vias from the rails and down from M8 set most of the drop under the cells (see the results).
Away from the macros no M7 is drawn, which leaves M7 to signal routing.
Via arrays between M5 and M8 and between M8 and M9 take a cut pitch of 0.114 um, and those between M6, M7 and M8 one of 0.078 um, because the default arrays break the cut spacing above M6.
Nothing below M6 is drawn in the keep-out.

Drop budget
~~~~~~~~~~~

The specification allows 3% of static drop on each rail at the typical corner (21 mV of 0.70 V).
The macros alone draw 65 mW over 0.041 mm2, 1.6 W/mm2 on average and about 4 W/mm2 over the macro groups, which is why M7 straps stand over the macros.

The drop is analysed with OpenROAD's ``analyze_power_grid`` at TT, at the pdn stage with the macros alone (cells are not placed yet) and again after placement with the cells.
Bumps sit on M9 in a 50 um grid for each rail, VSS offset from VDD by 25 um in both directions.
Each bump is modelled by source points every 2.5 um along every M9 strap of its net under its 20 um pad.
Each ``fakeram_256x64`` draws 4 mW and every other macro 3 mW, added to the cells' typical power from the timer at its default activity.
M8 and M9 are given 8.4e-3 and 8.9e-3 ohm per square, the extraction rules' values, since the platform leaves them without resistance.
The typical-only SRAM views make the figure an estimate.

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
* ``axi_aresetn`` is an ``axi_*`` port with the AXI budget, so it is timed as an input on ``axi_clk`` into its synchronizer and keeps its hold check.
* In shift mode both resets are ordinary inputs with the 5 ns budget.

There are no disabled arcs, clock groups or multicycle paths.

In functional mode the scan ports carry no data, but the flip-flops' scan-input checks do not depend on ``scan_en``.
They get half a period each way, so no path is left unconstrained.
False paths in their place match no path at sign-off, and missing delays leave the ports unconstrained there, so a delay is the only form that passes.
The specification gives these ports no budget in functional mode, so the sign-off configuration needs a ``[[timing.port]]`` entry for them (see the results).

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
     - ``rtl/*.sv``, ``constraints/rdec_func.sdc``
     - ``build/flow/rdec_synth.v``, ``1_synth.odb``, ``synth_cells.txt``
   * - ``make floorplan``
     - ``flow/floorplan.tcl``, ``flow/scan_replace.tcl``
     - ``1_synth.odb``
     - ``2_floorplan.odb``, ``floorplan_report.txt``
   * - ``make pdn``
     - ``flow/pdn.tcl``
     - ``2_floorplan.odb``
     - ``3_pdn.odb``, drop report in ``logs/pdn.log``
   * - ``make place``
     - ``flow/place.tcl``, ``flow/scan_stitch.tcl``
     - ``3_pdn.odb``
     - ``4_place.odb``, ``4_place.def``, ``scan_chains.txt``, ``place_timing.txt``, ``place.png``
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
The context initialization table is a 256 x 24 ROM, so ``SYNTH_MEMORY_MAX_BITS`` is raised to 8,192 to let the memory check pass it.

Placement is timing-driven and routability-driven at a target density of 0.60.
Ports are buffered after the chains are stitched.
``buffer_ports`` skips ``scan_en``, which the functional SDC holds at 0, so its buffer is inserted by hand.
The stage reports the slow corner's worst paths with scan flip-flops, clock gates, derates and uncertainty in, and clocks still ideal.

``flow/post_cts.tcl`` is ready for the clock tree stage: it sets ``::clock_tree_built``, reads the SDC again from ``RDEC_SDC`` and repairs timing, as ORFS's ``POST_CTS_TCL`` with ``SKIP_CTS_REPAIR_TIMING = 1``.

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

Results
-------

One run of the whole flow (``make place`` with 8 threads) gave the figures below.
Two RTL files changed after its synthesis started, so the run is one step behind the present RTL.
Synthesis took 10 minutes, the floorplan 20 s, the power grid with its drop analysis 3 minutes and placement 21 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Where
   * - Cells after synthesis
     - 81,564 with 17 macros and 9,160 flip-flops (6,600 of them ``BUFx2``), ``LANES`` = 16
     - ``build/flow/synth_cells.txt``
   * - SLVT share
     - 10.0% after synthesis, 3.4% of 93,117 placed cells
     - ``flow/cell_count.py``, placed database
   * - Utilization at the floorplan
     - 52.84%
     - ``build/flow/floorplan_report.txt``
   * - Outline
     - 221.18 x 184.68 um, 1.198:1
     - ``make check-floorplan``
   * - Scan
     - 9,156 scan flip-flops on 16 chains of 572 and 573, 4 synchronizer flip-flops left out
     - ``build/flow/scan_chains.txt``
   * - Setup at SS after placement, ideal clocks
     - WNS -1,268 ps, TNS -2,338 ns, 4,444 failing endpoints
     - ``build/flow/place_timing.txt``
   * - Static drop at the floorplan, macros only
     - VDD 1.45%, VSS 1.43%
     - ``build/flow/logs/pdn.log``
   * - Static drop after placement, 174 mW
     - VDD 4.80%, VSS 7.68%
     - ``build/flow/logs/place.log``
   * - Floorplan check
     - every rule passes on the placed design
     - ``make check-floorplan``
   * - Early sign-off on the placed database
     - lock, placement (taps), exceptions and constrained pass; sdc fails only on the functional delays of ``scan_in`` and ``scan_out``, for which the limits give no budget
     - ``build/signoff-early``

The cell count is 63% over the plan's 50,000, but under the specification's ceiling of 100,000.

Failing endpoints by unit after placement:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ps)
   * - ``entropy``
     - 2,340
     - -1,268
   * - flip-flops that synthesis left unnamed
     - 14
     - -769
   * - ``dequant``
     - 171
     - -554
   * - ``residual_return``
     - 847
     - -414
   * - ``recon_fifo``
     - 1,040
     - -321
   * - ``coef_buffer``
     - 15
     - -237
   * - ``axi_regs``
     - 17
     - -173

The worst path runs from the residual syntax state (``entropy.control``) through the context selection into the context table's shift registers and the regfiles' read addresses (``entropy.contexts``), about 2,300 ps of logic in one cycle.
At some 80 gates it is far beyond the 20 to 25 levels that the period allows, so it has to be pipelined in the RTL; placement cannot recover it.
The ``prs_ret_`` registers in ``entropy`` fail by 870 ps on a similar depth.
No repair of setup timing runs yet, so the other units' figures are upper bounds.

The drop after placement is over the 3% budget.
The cells' 109 mW come from the timer's default activity, which the sign-off workload will replace.
VSS is worse than VDD because the 25 um offset leaves VSS 12 bumps on this die against 20 for VDD.
We measured these grid variants on the first placed trial (VDD, 174 mW):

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

The denser M5 gives most of the gain, and M7 straps in the core add only 0.3 to 0.5 points for up to a fifth of M7's tracks, so M7 stays over the macros.
The grid still has to come down under 3%, and the bump pattern has to give VSS as many bumps as VDD.

The floorplan check was seen to fail on both broken copies of this run: ``macro_orientation`` on the R180 macro and ``pin_sides`` on the moved pin, each alone.
``scripts/check_no_withdrawn_macro.py`` passed the synthesized netlist and failed on ``tests/cases/withdrawn_macro.v``.
``flow/cell_count.py`` failed the same netlist when given a limit of 5%.

With a copy of the sign-off configuration that adds functional budgets of 0 to 0.555 ns for ``scan_in*`` and ``scan_out*``, the early run passed every check it judges (SIGNOFF PARTIAL).
An earlier early run also caught 3 fF loads on the ``prs_`` outputs in shift mode, where the specification asks for at least 4 fF, and the shift SDC now gives them 4 fF.

Not run yet: clock tree, routing, hold repair, and the drop with the sign-off workload's activity.
