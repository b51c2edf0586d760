Closure trial: pins, grid, scan enable tree, tree shaping and the ECO stage
===========================================================================

Run 08 is a trial in ``build/flow`` on the frozen RTL (1c49101), from synthesis to the GDS with 8 threads, taken stage by stage while the scripts of each stage were being written.
Synthesis, floorplan, grid and placement ran through ``make`` on commit a01f5ce with the new pin shapes, grid and constraints of the working tree; the tree, global route, detailed route, ECO and fill ran by hand from the scripts of commits 7bbd9f4 to 90bb6b9.
Its figures decided the settings of the release build (run 09), which alone rebuilds everything from one commit.

What changed against run 07
---------------------------

* Pins drawn at their layer's minimum width along the layer's direction, on a track (run 07: 48 nm wide, across the track on M4 and M6).
* Core M7 straps in place of stacked vias from M8 to M5, whose M6 landings broke M6.W.2.
* The scan enable tree built from the leaves up, at most 24 loads a leaf and four a buffer above.
* The clock tree stage moves leaf buffers to their sinks, gives each macro a buffer of its own with an arrival chosen from its slacks, and balances the ungated leaves; repair runs in a second session.
* Shift-mode hold repair at FF in a session of its own.
* A threshold-swap ECO on the routed database with extracted wires.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - WNS -40.4 ps, TNS -3.73 ns at SS (run 07's placement: -23 ps, -14.7 ns); 81,973 cells, 53.39%, SLVT 7.7%
   * - Tree, before repair
     - -97 ps setup, -56 ps hold at SS on placement estimates
   * - Tree, after repair
     - -27.9 ps, -9.19 ns, hold +2.8 ps; 84,615 cells, 1,543 clock buffers (run 07: -89 ps, -95.7 ns)
   * - Global route
     - no overflow (22.68%), 748,468 um; -85 ps after routing, -47.9 ps and -23.4 ns after repair (run 07: -91 ps, -110.5 ns)
   * - Hold at FF
     - func -31 ps before repair, +4.8 ps after; shift +3 ps before, 78 cells added
   * - Detailed route
     - 0 violations after 7 iterations in 24 minutes, no antenna violation (run 07: 2,022 after 12)
   * - ECO
     - -38.1 ps and -2.94 ns extracted, -22.9 ps and -0.62 ns after 875 cells were swapped to SLVT (10.2% SLVT)

The pins explain the router: with shapes on the tracks at the layers' widths, the violations fell from 29,865 after the first pass to none by the seventh, where run 07 stayed between 2,000 and 2,400 at its port pins.

The tree
--------

The macros' slacks on both sides, read at SS before repair, set their arrival (``build/flow/cts_macros.txt``):

.. code-block:: text

   macro                                         arrival setup_in setup_out  hold_in hold_out  shift   target
   coef_buffer.half0_slice0.macro                  452.7    326.2    554.4    -35.8    290.5     -2    386.7
   coef_buffer.half0_slice1.macro                  412.3    300.0    640.6     15.1    204.2      0    412.3
   entropy.contexts.bank\[0\].regfile.macro        440.4    -11.3    -75.6     19.1    243.1     -1    407.4
   entropy.contexts.bank\[1\].regfile.macro        452.9    -29.4    -92.8     20.3    234.7     -1    419.9
   entropy.contexts.snapshot.macro                 413.5    500.6    631.8     40.4    117.1      1    434.5
   recon_fifo.bank\[2\].ram.macro                  439.6    221.0    311.1     -6.5    284.8     -1    406.6

The worst path of run 07 started at a context regfile's ``rclk``, clocked 93 ps after the register that took its read data; in run 08 the regfiles' read paths no longer lead the list, and the worst setup path after routing runs from ``entropy.control.bypass_used_q[1]`` through 30 SLVT cells into ``entropy.contexts.shift_one[3]``.

The ungated registers still spread from 369.4 to 477.4 ps at SS (run 07: 386.9 to 453.3 ps).
Sizing the late leaves up raised the load on their parents and made the spread wider, and a trial on run 08's placement that moved late leaves two or three levels up made it wider still (485 ps), so the release build feeds late leaves one level higher and first moves whole late regions (see run 09).

The ECO's extraction
--------------------

The first sign-off run on run 08 failed ``routing``, ``drc`` and ``lvs`` with markers the router had not reported: 22,536 Min_Area on M2, thousands of corner-spacing markers on M2 to M5, 20,763 V1 enclosure markers and 6 database shapes missing from the GDS.
The router's patches were gone: the DEF after the ECO held 1,282 ``RECT`` shapes, against 145,729 in ``5_route.odb``.
The ECO had written its database after ``extract_parasitics``, which rewrites the wires it reads, and sign-off's own note said so:

.. code-block:: text

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The extraction now runs in a session of its own that writes its database first (``flow/eco_extract.tcl``).
Run again that way, the ECO kept 145,724 patches and gave the same -22.9 ps, and a second sign-off run on the new database passed ``routing``, ``drc`` and ``lvs``.
Three of the six missing shapes came from the router itself: a DEF reader draws ``( 50730 * ) ( 50733 * 0 )`` with the stub's zero extension, while the database keeps the segment before it with its 9 nm extension.
``flow/stream_def.py`` drops such stubs from the DEF that the stream reads.

The resizer's own setup repair was tried first on run 07's routed database with extracted parasitics: it stopped with a segmentation fault at its first move in four tries (with and without an incremental global route, and without pin swaps), so the ECO only swaps threshold flavours.

Sign-off
--------

The second sign-off run (``--only routing,lvs,drc,electrical,clocks,slack``, after the ECO fix) and the first (every other check):

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  routing      (nothing fails under the pending row rdec:routing: remove the row)
   PASS  drc          (nothing fails under the pending row rdec:drc: remove the row)
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 6 pins over; worst place13875/A 0.3405 ns (at most 0.32)
   OPEN  slack        31 of 36 items passed
         fail setup/func/SS: -0.022928 ns, entropy.control.bypass_used_q[1]$_SDFFE_PN0P_/QN to
              entropy.contexts.shift_one[3]$_DFF_P_/D; 89 of 20864 endpoints miss, by 0.6147 ns in all
         fail hold/func/FF: -0.003988 ns; 47 endpoints
         fail hold/shift/FF: -0.013148 ns, axi_araddr[7] to axi_regs.read_address[7]$_DFFE_PP_/D; 70 endpoints
   OPEN  clocks       11 of 13 items passed
         fail port_skew/func/SS/clk: 0.062331 ns (at most 0.05555), recon_fifo.rec_data[235]$_DFFE_PP_/CLK
              at 0.4203, mean 0.358; 41 of 1614 port registers over
   FAIL  constrained  18 of 19 items passed
         fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an asynchronous
              one a set_max_delay): axi_aresetn, rst_n

Every other check passed: gatesim 24 of 24, ir 1.39% on VDD and 1.60% on VSS and power 131.9 mW (estimates on the typical-only SRAM views), mutants 27 of 30 and 19 of 20, coverage 99.3% of lines and 98.9% of branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - Setup WNS at SS, func
     - -93.8 ps
     - -22.9 ps
   * - Setup TNS at SS, func
     - -93.7 ns (1,768 endpoints)
     - -0.61 ns (89)
   * - Worst hold, func / shift
     - -11.0 / -23.8 ps at FF
     - -4.0 / -13.1 ps at FF
   * - Detailed-route violations
     - 2,022
     - 0
   * - Deck classes beyond a stock block's
     - M4.AUX.3, M6.AUX.3, M5.W.3, M6.W.2
     - none on the sampled windows
   * - Slew over the limit at SS
     - 3,393 pins
     - 6 pins
   * - Clock-pin slew at TT
     - 90 ps on 45 registers
     - within 60 ps
   * - Port skew at SS
     - 48 ps
     - 62 ps on 41 registers

Fixes taken into the release build
----------------------------------

* The ECO's extraction in its own session, and ``stream_def.py`` before the stream.
* A ``set_max_delay`` on each reset input whose hold check is cut (one AXI period for ``axi_aresetn``, one shift period for both in shift mode).
* Hold margins after global routing of 15 ps at SS, 20 ps at FF and 25 ps in shift mode, since the global route's estimate had shown 3 to 5 ps where the extracted wires missed by 4 to 15 ps, and a slew margin of 20% in ``repair_design``.
* Late regions of the tree fed one level higher, for the port skew.
* The ECO leaves delay buffers and every cell on a clock net alone (run 08 swapped a root delay buffer, ``delaybuf_28_clk``) and runs up to twenty rounds.

Not done in this run: the views, the own checks and the whole sign-off run in one piece, which run 09 does.
