Checks outside sign-off
-----------------------

Three short checks cover what the sign-off run leaves to the project: unknown values on the control outputs after reset, the scan shift path through every chain, and the share of SLVT cells.
Each is a make target in ``scripts/checks.mk``, works in ``build/checks`` and uses at most two threads.
None of them starts the flow.
A check fails when its tool, an input file or its run is missing, crashes or times out, and it passes only when its run prints its pass line.

.. list-table::
   :header-rows: 1

   * - Target
     - Tool
     - Input
     - Passes when
   * - ``make xcheck``
     - Icarus Verilog 13 (``-g2012``)
     - ``rtl/`` and the macro and clock-gate models in ``tb/macros``
     - no control output is X or Z from cycle 8 to cycle 200
   * - ``make scan-shift``
     - OpenROAD, Yosys, Verilator 5 (``--binary --timing``)
     - placed database and chain list
     - every ``scan_out`` bit returns its chain's pattern
   * - ``make check-slvt``
     - Python 3
     - placed database, or any flat netlist
     - SLVT cells are at most 32% of the standard cells

Control outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We simulate ``rdec`` in four states with a small driver of our own (``scripts/xcheck/rdec_xcheck.sv``), not the top-level testbench.
No flip-flop or memory is initialized, so every register starts at X.
``clk`` runs at 1.111 ns, and ``axi_clk_en`` toggles every cycle, which is the phase of an AXI clock at half the core rate.
``rst_n`` and ``axi_aresetn`` are low for 16 cycles and rise 0.2 ns after an edge.
Every other input is 0, so no valid is raised and no ready is given.

From cycle 8, when both reset synchronizers have taken the reset, to cycle 200, the outputs below are sampled at every falling edge of ``clk``.
The first X or Z on each is printed with its cycle.

.. list-table::
   :header-rows: 1

   * - Group
     - Outputs
   * - Parser
     - ``prs_tu_ready``, ``prs_bs_ready``, ``prs_ad_ready``, ``prs_ret_valid``, ``prs_ret_flags``
   * - Transform and reconstruction
     - ``xfm_coef_valid``, ``xfm_res_ready``, ``rec_valid``
   * - Registers
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``, ``axi_arready``, ``axi_rvalid``, ``axi_rresp``, ``axi_irq``
   * - Scan
     - ``scan_out``, tied low until the chains are stitched

``XCHECK_SOURCES`` replaces the source list, for example with a copy of the RTL in which one file is changed.

Icarus 13 compiles the present RTL, and ``make xcheck`` passes on it (``XCHECK: 200 cycles, reset released at cycle 16, 0 unknown samples``).
Icarus only warns that ``always_comb`` blocks with constant selects are made sensitive to the whole vector, which costs time.

To see the check fail we took away the reset of ``return_valid`` in a copy of the RTL under ``build/checks/xbad`` and passed it in ``XCHECK_SOURCES``:

.. code-block:: text

   XCHECK: prs_ret_valid is x at cycle 18, after the release
   XCHECK: 200 cycles, reset released at cycle 16, 182 unknown samples
   XCHECK FAIL

Scan shift
~~~~~~~~~~

The netlist is written from the placed database (``CHECKS_ODB``, by default ``build/flow/4_place.odb``) with OpenROAD's ``write_verilog``.
``CHECKS_NETLIST`` may name a Verilog netlist instead.
The chain list (``SCAN_CHAINS``, by default ``build/flow/scan_chains.txt``) is the one that placement's stitching writes; on the final database the sign-off steps pass the views' scan description (``build/views/rdec_scan_chains.txt``), traced in that database, after checking that it equals the order that the flow laid on the tree (``build/flow/scan_order.txt``).
It has one line for each flip-flop, with the chain number, the position counted from ``scan_in`` and the instance name, and lines that start with ``#`` are comments:

.. code-block:: text

   0 0 tu_q\[13\]$_SDFFE_PN0P_
   0 1 tu_q\[23\]$_SDFFE_PN0P_

``scripts/scan_shift/chains.py`` compares the list with the netlist before anything is simulated.
It fails when one of the 16 chains is empty, a position is out of order, a listed instance is missing or is not a scan flip-flop, an instance is listed twice, or a scan flip-flop of the netlist is on no chain.
ASAP7's SDFH has only QN, so each stage inverts, and a chain of odd length returns its pattern inverted.
The script writes the lengths and polarities into a package for the testbench.

Cell models come from the slow-corner Liberty of the LVT, RVT and SLVT cells, read by Yosys without ``-lib`` so that every combinational cell, flip-flop and latch gets its function.
Yosys leaves out the clock gates, whose function is a state table, so ``ICGx1_ASAP7_75t_R`` takes its model from ``tb/macros``, as do the SRAM and register-file macros.
Taps and fill get empty modules.

Verilator builds the netlist with ``scripts/scan_shift/rdec_scan_shift.sv``.
``scan_en`` is held at 1, both resets at 1 and ``axi_clk_en`` at 0, so every clock gate passes ``clk`` through its test enable, and ``clk`` runs at 10 ns.
Each chain gets its own xorshift sequence on its ``scan_in`` bit for twice the longest chain plus 64 cycles.
From the edge count equal to its length on, each ``scan_out`` bit must equal the bit driven that many edges before, inverted where the chain inverts.
After the last edge every listed flip-flop's QN is read by its hierarchical name, and the flip-flop at position p must show the bit driven p edges before the last one, inverted p + 1 times, so the list's order is checked as well as its lengths (``rdec_scan_positions.svh``, written by ``chains.py``).
``make scan-shift-cases`` swaps positions 10 and 11 of chain 5 in a copy of the list, which keeps every length and polarity, and must see the check fail on the positions; on run 21's final database it did, with every ``scan_out`` bit still matching (``chain 5, 608 flops, 672 bits compared, 0 differ, 608 positions checked, 2 misplaced``).

The check first ran before the block was placed, and it failed on the missing database.
We then tested it on the scan-swapped floorplan database (``build/flow/2_floorplan.odb``), stitched into 16 chains in name order by ``scripts/scan_shift/stitch_sample.tcl``, which puts a buffer at each ``scan_out``.
Its database, netlist and chain list are named by ``SAMPLE_INPUT``, ``SAMPLE_NETLIST`` and ``SAMPLE_CHAINS``.
Once the flow had written ``build/flow/4_place.odb`` and its chain list, the check ran on them as well.
The bad inputs are changed copies of the name-order sample.

.. list-table::
   :header-rows: 1

   * - Netlist and chain list
     - Flip-flops
     - Result
   * - floorplan database, name order
     - 1,448 on chains of 83 to 91
     - pass, 155 to 163 bits compared on each chain
   * - placed database and the flow's chain list, stitched by location
     - 1,448 on chains of 90 and 91
     - pass, 155 or 156 bits compared on each chain
   * - floorplan database, reverse name order, so that chains cross from ``clk`` to ``axi_clk`` flip-flops and back
     - 1,448
     - pass
   * - bad input: last flip-flop of chain 3 moved to the end of chain 4 in the list
     - 1,448
     - fail, ``chain 3 differs first after 90 edges``, ``chain 4 differs first after 96 edges``
   * - bad input: one ``SI`` pin of chain 7 tied to 0 in the netlist
     - 1,448
     - fail, ``chain 7 differs first after 92 edges``

Verilator took 20 s to build a netlist of about 12,400 instances, taps included, and the run took under a second.

SLVT share
~~~~~~~~~~

``scripts/check_slvt.py`` counts the instances of a flat netlist whose cell name ends in ``_ASAP7_75t_SL`` against all ASAP7 standard-cell instances.
Macros (``fakeram*``, ``fakeregfile*``), taps (``TAPCELL*``) and the flow's fill cells (``FILLER*``, ``DECAP*``) are not counted, while ties, buffers and clock-tree cells are.
The check fails above 32%, and also on a netlist with cells that are neither ASAP7 cells nor macros, such as a hierarchical one.
It counts instances, not area or leakage.

On the netlist of ``build/flow/4_place.odb`` it printed ``341 SLVT of 7241 standard cells, 4.7%``.
As a bad input we changed every ``INVx1_ASAP7_75t_R`` of the sample netlist to the SLVT flavour:

.. code-block:: text

   check_slvt: 1993 SLVT of 5575 standard cells, 35.7% (limit 32%, without macros, taps and fill)
   check_slvt: FAIL, SLVT share above the limit

On the final design
~~~~~~~~~~~~~~~~~~~

``make signoff`` runs each check again once the flow has written the final design (Boulder-RDEC physical design, Whole sign-off run):

* ``xcheck`` runs on the RTL, as above, since it reads no database.
* ``scan-shift`` runs on the netlist of ``build/flow/6_final.odb`` (``CHECKS_ODB``), with the views' scan description, once that equals ``build/flow/scan_order.txt`` (``make final-scan-shift``); ``make views-scan-cases`` cuts one scan input of chain 3 in a copy of the database and the description must refuse it.
* ``scripts/hold_buffers.py`` counts the hold buffers of ``build/flow/6_final.v`` by what they feed, through any further buffers, and fails over 5,000 in all or 1,000 feeding scan inputs only (``make final-hold-buffers``). ``make final-hold-buffers-cases`` runs it on the three netlists of ``tests/cases/hold_buffers``, each with bounds of its own, and each must fail with the message it names (scan-only buffers over their bound, a hold cell that is an inverter, no scan flip-flop).
* ``check-slvt`` runs on the netlist of ``build/flow/6_final.odb``, whose fill and decaps are not counted.
* The floorplan check runs on ``build/flow/6_final.odb``, and the withdrawn-macro check on ``build/flow/6_final.v``.
* ``scripts/check_keepout_wires.py`` reads ``build/flow/6_final.def`` and fails on any routed signal wire or via on M1 to M5 that enters the 24 x 24 um keep-out. The floorplan check judges cells, pins and supply shapes there, and leaves signal wires to this script.

On the final design of the release build, run 09 (``make signoff`` from a clean checkout of commit 278ae18), the checks gave:

.. code-block:: text

   XCHECK: 200 cycles, reset released at cycle 16, 0 unknown samples
   XCHECK PASS
   SCAN: chain 0, 607 flops, 673 bits compared, 0 differ
   (chains 1 to 15 alike, 608 flops and 672 bits each)
   SCAN PASS
   check_slvt: 10164 SLVT of 98166 standard cells, 10.4% (limit 32%, without macros, taps and fill)
   check_floorplan: PASS
   check_keepout_wires: 1932335 routed pieces read, keep-out from (198.156, 161.490) um
   check_keepout_wires: PASS
   PASS: no withdrawn macro in 1 netlist(s)

On run 07's final design (commit 4525e42) they had given SLVT 7.8% of 89,929 cells and the same passes.

``make final-keepout-wires-cases`` adds one M3 segment inside the keep-out to a copy of the DEF (``tests/cases/keepout/wire_in_keepout.sed``), and the script fails on it:

.. code-block:: text

   check_keepout_wires: _000000_ on M3 at (210.000, 170.000) um
   check_keepout_wires: FAIL, 1 pieces below M6 in the keep-out

The netlist for ``scan-shift`` and ``check-slvt`` is named after the database's file (``build/checks/6_final.v``) and is written again whenever the database's content differs from the one it was written from, so a database copied in with an old date is not checked through the netlist of the one before.

Hold in the last setup stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_last_hold.tcl`` reads hold at FF in one mode on the wires of the ECO's result after the last setup swaps (physical design document, step 6 of the chain order's flow) and stops the flow when it falls under zero.
``tests/cases/eco_last/hold_bad.tcl`` swaps the three hold buffers on ``axi_clk_en``'s path of run 29 to SLVT in a copy of ``5_eco_last_input.odb``, written as ``5_eco_last_setup.odb`` in a folder of its own beside the extraction of ``flow/eco_last_extract.tcl``; there the check read -3.5 ps in ``func`` mode and stopped (run 29's record). The case names run 29's instances and is run by hand.

Not covered
~~~~~~~~~~~

* ``xcheck`` drives idle inputs only, so an X that needs traffic to reach a control output is not seen. An ``if`` on an X condition takes its ``else`` branch in RTL simulation, which can hide an X. Data outputs are not checked.
* ``scan-shift`` tests the shift path only, with no delays, so neither capture nor shift timing is checked. It reads lengths, polarity and every position from the chain list, and it rejects a lockup latch in the list.
* Only ``ICGx1_ASAP7_75t_R`` has a clock-gate model. A netlist with another clock-gate size fails to build.

Release 1.2 ECO
---------------

Two more checks come with the return-position ECO, both in ``eco/eco.mk``.

``eco/touched_nets.py`` reads the ECO's two timing reports, setup at SS on extracted wires of the start database and of the ECO'd one, and lists every net that the ECO routed again with its slack before and after.
It fails when a net that existed at the start carries a path within 10 ps of release 1.1's margin of 0.086 ps, since the ECO must stay off the paths that set it, or when a report is missing a figure or has a line it cannot read.
It fails on ``tests/cases/eco/timing_close.txt``, which gives one touched net 4.2 ps.

Both build and run at tag ``v1.3`` only. ``make eco-bench-erratum`` is described in the verification document (section Parser options).
