Coefficient buffer rebank
=========================

The coefficient buffer holds two halves of 256 words, each word one 4x4 subblock of sixteen 16-bit coefficients (256 bits).
Dequantization fills one half while the read side sends the other to the inverse transform (Boulder-RDEC datapath, Coefficient buffer).
The plan put each half in one ``fakeram7_256x256``, a macro of 256 words by 256 bits, so the buffer had two macros.
The memory release withdrew that macro.
Each half now sits on four ``fakeram_256x64`` macros that share one address, and the block carries 17 macros instead of 11.

Four slices on one address
--------------------------

The eight macros are ``coef_buffer.half0_slice0.macro`` to ``coef_buffer.half1_slice3.macro``, each inside an ``rdec_sram_256x64`` wrapper.
Slice k of a half stores 64 bits of every word, which are four coefficients and one row of the subblock:

.. list-table::
   :header-rows: 1

   * - Slice
     - Word bits
     - Coefficients
     - Subblock row
   * - 0
     - 63 to 0
     - 0 to 3
     - 0
   * - 1
     - 127 to 64
     - 4 to 7
     - 1
   * - 2
     - 191 to 128
     - 8 to 11
     - 2
   * - 3
     - 255 to 192
     - 12 to 15
     - 3

The four macros of a half share the address, chip enable and write enable.
One multiplexer per half chooses between the write address of a dequantization beat and the launch address of the read side, and the word address inside the half is the one given in the datapath document.
The write side only writes a half that the read side does not hold, and the read side only walks a full half, so the macros of one half never see a read and a write in the same cycle.
A zero-filled word (outside the coded region, or with its bitmap bit clear) reads no macro. The half's enable stays low and the slice register loads zero.

The split leaves the read path as it was, because the half select is a 2:1 choice on each bit either way.
What it adds is fanout and clock load.
Each of the ten address and control nets of a half drives four macro pins instead of one, and eight macro clock pins hang on the tree instead of two.
The tree gives each of them its own arrival.
In run 14 the clock of all eight macros comes two buffer steps early.

Floorplan
---------

Each slice pairs its half 0 macro (MY, pins facing east) with its half 1 macro (R0, pins facing west) across a 10 um channel.
The read data of both halves for one 64-bit lane therefore meet in that channel, where the half select and the zero fill take one gate level in front of the slice register.
The four slices form a 2 x 2 array 20 um inside the east edge, just south of the north-east keep-out, because the word leaves on the east edge for the transform.
The 20 um band east of the array is left for the transform port registers and the ready buffer tree of ``xfm_coef``.
The gaps between the slices (4.12 um between columns and 1.97 um between rows in run 14) are narrower than 10 um and carry hard placement blockages (Boulder-RDEC physical design, Macros).

Macro positions in run 14, in um from the die's lower-left corner:

.. list-table::
   :header-rows: 1

   * - Slice
     - Half 0 (MY), x
     - Channel, x
     - Half 1 (R0), x
     - y
   * - 0
     - 111.16 to 127.88
     - 127.88 to 137.88
     - 137.88 to 154.60
     - 73.54 to 115.54
   * - 1
     - 158.72 to 175.44
     - 175.44 to 185.44
     - 185.44 to 202.16
     - 73.54 to 115.54
   * - 2
     - 111.16 to 127.88
     - 127.88 to 137.88
     - 137.88 to 154.60
     - 117.50 to 159.50
   * - 3
     - 158.72 to 175.44
     - 175.44 to 185.44
     - 185.44 to 202.16
     - 117.50 to 159.50

In run 14 the array measures 91.00 x 85.97 um.
Its east edge stands 20.00 um inside the die edge (x = 222.16 um) and its top 25.99 um below the die top, which keeps it 1.99 um clear of the keep-out (from x = 198.16 um and y = 161.49 um to the corner).

Placement did not keep the slice registers in the channels.
The ``xfm_coef`` pins take the lower half of the east edge (y = 2.12 to 80.59 um in run 14), because the east pins are spread in name order from the south and ``xfm_coef`` sorts before ``xfm_res``.
In run 14 the 256 port registers stand along the east edge beside the pins (x = 208.7 to 219.6 um, y = 13.0 to 80.7 um), and the slice registers were pulled towards them.
Of the 256 slice registers, 65 stand in the two channels, 94 in the band east of the array and 97 below the array.
The word therefore runs south-east from the macros rather than straight east beside the keep-out.
The timing below shows no cost, but nothing in the flow holds the slice registers in the channels.

Latency
-------

The latency is counted from the edge that launches the read address to the edge that launches the word at ``xfm_coef_data``.

.. list-table::
   :header-rows: 1

   * - Edge
     - At the edge
     - Path up to the next edge
   * - 0
     - the launch register takes the read address
     - address and enable multiplexer of the half, into the four macros
   * - 1
     - the macros take the address
     - read data (218 ps from the clock in the typical view), half select and zero fill
   * - 2
     - the slice register takes the word
     - the path to the port registers on the east edge
   * - 3
     - the transform port register takes the word, which appears at ``xfm_coef_data``
     - the transform's 560 ps outside the block

This gives 3 cycles against the limit of 4.
The fourth cycle stays unused, since the path from the slice register to the port register has 658.8 ps of setup slack at SS in run 14 and needs no register of its own.
When the transform stalls, the port register holds its word on the ready pin and the read side rewinds and reads the word again, so every word at the port was read exactly 3 cycles before and no skid buffer is needed (Boulder-RDEC datapath, Read side).

Bench figures from run 14's whole sign-off run:

.. list-table::
   :header-rows: 1

   * - Simulation
     - Runs
     - ``read_latency``
     - Words measured
   * - RTL with the project's macro models
     - 12
     - 3 in every run
     - 86 to 906 a run, 2,879 in all
   * - synthesized netlist
     - 48 (the 12 runs, four times each)
     - 3 in every run
     - not summed
   * - final netlist
     - 48
     - 3 in every run
     - not summed

The sign-off goal on ``bench_max_read_latency`` (at most 4) passed in run 14.
The probe records reads of the slice 0 macros only, so a word is measured through its slice 0 data (Boulder-RDEC verification, Measurements).
Slices 1 to 3 share that address register and enable, but no run measures them, and a word whose slice 0 data is zero is not measured.

Timing after routing
--------------------

These figures come from run 14's routed database, timed in OpenROAD with the Liberty files, the extracted parasitics and the functional constraints of run 14's whole sign-off run, one corner in each session.
For the endpoints compared, the slacks equal the sign-off's own.
Rows that start or end at a macro rest on the typical-only macro views (with their 10% derate) and are estimates.

.. list-table::
   :header-rows: 1

   * - Path (run 14, func)
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - macro read data to slice register (estimate)
     - 562.7 / 110.5
     - 652.8 / 113.7
     - 702.8 / 117.2
   * - slice register to port register
     - 658.8 / 69.6
     - 785.8 / 40.6
     - 849.4 / 20.2
   * - ``xfm_coef_ready`` to port registers
     - 8.2 / 148.7
     - 139.6 / 93.2
     - 214.0 / 61.1
   * - port register to ``xfm_coef_data``
     - 233.6 / 114.2
     - 330.6 / 75.2
     - 382.0 / 53.0
   * - any path to an ``xfm_coef`` output
     - 208.8 / 114.2
     - 309.8 / 75.2
     - 365.6 / 53.0
   * - into the macros, address (estimate)
     - 262.7 / 80.5
     - 484.5 / 37.2
     - 605.4 / 12.7
   * - into the macros, chip and write enable (estimate)
     - 417.2 / 124.4
     - 604.3 / 67.8
     - 709.5 / 34.6
   * - into the macros, write data (estimate)
     - 649.5 / 63.3
     - 773.4 / 27.7
     - 840.2 / 5.9

The word itself meets setup and hold at every corner.
The least hold margin on it is 20.2 ps, on the path from the slice register to the port register at FF.
The worst setup of an ``xfm_coef`` output (208.8 ps at SS) is ``xfm_coef_valid``, gated by the core reset synchronizer, not a data bit.

No path in the table misses in run 14.
The two misses of run 07 are closed:

* ``xfm_coef_ready`` reaches the hold multiplexers of the 279 data and info port registers through a buffer tree, after 560 ps of the period outside the block. At SS the tightest of them (``xfm_coef_data`` bit 103) keeps only 8.2 ps of setup slack in run 14, the smallest setup margin in the table.
* Hold into the macros holds at FF with 5.9 ps on the write data of slice 3 of half 0 (estimate), beyond the 50 ps of hold that the macro view asks for. The write data comes from the last stage of the dequantization lanes, whose registers sit behind their own clock gate. Run 14 gives each macro clock its own arrival and repairs hold after global routing with a margin for the extracted wires. In run 14 this path, from ``dequant.lane[13].dequant_lane.coefficient[0]``, is also the least hold of the whole block (Boulder-RDEC integration notes, Sign-off margins).

These figures include run 14's ECO after routing, with its threshold swaps and the nets that its slew session buffered.

Area and power against the withdrawn macro
------------------------------------------

The kit's macro views are typical-only placeholders, so every figure in this section is an estimate.
The two macros have the same timing in their Liberty views (218 ps from clock to output, 50 ps setup and hold), the same clock energy (1.345 pJ on each clock edge) and the same leakage (128.9 uW), while the area scales with the bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Four ``fakeram_256x64`` a half (built)
     - One ``fakeram7_256x256`` a half (withdrawn)
   * - Macro size, LEF
     - 16.72 x 42.00 um
     - 33.25 x 84.00 um
   * - Macro area of the buffer, LEF
     - 8 x 702.24 = 5,617.92 um2
     - 2 x 2,793.00 = 5,586.00 um2
   * - Cell area of a half, Liberty
     - 4 x 687.971 = 2,751.88 um2
     - 2,751.88 um2
   * - Macro area of the block
     - 10,660.67 um2 (run 14)
     - 10,628.75 um2, computed
   * - Leakage of the buffer, Liberty
     - 1.031 mW
     - 0.258 mW
   * - Power of the buffer macros at TT, workload activity
     - 20.40 mW, 2.551 mW each (run 14 sign-off ``power``)
     - 5.10 mW, computed from the Liberty
   * - Macro power of the buffer in the drop budget
     - 8 x 4 mW = 32 mW
     - no figure
   * - Macro clock pins on the tree
     - 8
     - 2

The macro area grows by 31.92 um2 (0.6%).
The power of the buffer's macros grows by 15.3 mW at TT, since almost all of it is clock-pin energy (2.422 mW of each macro's 2.551 mW in run 14), which these views charge per macro whatever its width.
No floorplan was drawn with the withdrawn macro, so the footprint of the array and its channels is not compared.

Checks
------

* The withdrawn-macro check fails on any netlist that instantiates ``fakeram7_256x256``. It runs on every synthesized netlist in the synthesis stage, and on the final netlist in ``make final-withdrawn-macro``. On run 14's final netlist it printed ``PASS: no withdrawn macro in 1 netlist(s)``. On ``tests/cases/withdrawn_macro.v``, which builds one half from the withdrawn macro, it prints the instance and ``FAIL: 1 instance(s) of withdrawn macros`` and exits with 1.
* The flow's platform copy leaves out every view of the withdrawn macro and stops if its name is left anywhere in the copy (Boulder-RDEC physical design, Flow).
* Every bench run checks that each coefficient word was read at most 4 cycles before it reaches the port, prints ``FIGURE read_latency``, and the sign-off goal holds the maximum to 4.
* The floorplan check counts 17 macros, each R0 or MY, and fails on a copy with a coefficient macro turned R180 (Boulder-RDEC physical design, The floorplan check). It passed on run 14's final database.

Not covered:

* the latency of slices 1 to 3, which no run measures
* the placement of the slice registers, which no constraint holds in the channels
* any timing of the withdrawn arrangement, which was never built
