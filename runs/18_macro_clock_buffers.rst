Run 18: macro clock buffers of larger drive, from the tree on
============================================================

Run 18 is ``make signoff NUM_CORES=8`` in run 15's build after checking out commit 279dc4c, the main line's head, started at 05:50:33 UTC on 2026-12-22 and ended at 07:30:17 UTC.
Its RTL is run 15's (release 1.1's with the return-position fix of 6f4b320); synthesis and placement were kept by their content hash, and every stage from the tree on ran, with the scan-input rule of run 17 and the macro clock buffers below.
It ran beside run 16.

Cause
-----

On run 15's ECO database every failing path started at a context regfile's read data, whose clock arrived late: the second regfile's ``rclk`` at 407.9 ps at SS against 357.8 ps at the neighbour register that took the worst path.
Its clock buffer, a ``BUFx8`` in SLVT beside the macro, fed from the input of the nearest ungated leaf buffer (345.3 ps there), arrived 57 ps after that tap with 58.5 ps of slew on the two clock pins.
The ECO's macro clock step had made it SLVT and could go no faster, while the regfile's inputs kept setup to spare: at the end of the ECO the reads were 16.0 ps (second regfile) and 9.7 ps (first) short, the read addresses had 19.8 and 13.0 ps and the write data 13.5 and 14.1 ps.

Change
------

Each macro's clock buffer is a ``BUFx16f`` (commit 279dc4c, ``flow/cts.tcl``); the tree's step that moves a macro's arrival from its slacks is unchanged.
Tried on run 15's placement in a session of its own, the tree stage brought every macro's clock about 20 ps earlier (second regfile 434.9 to 414.8 ps, slacks in/out -43.1/-63.3 to -61.6/-43.2 ps, no arrival step either way).

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 15
     - Run 18
   * - Placement (kept)
     - -9.6 ps, -0.26 ns, 81,242 cells
     - the same database
   * - Tree, after its setup repair
     - -58.3 ps, -28.3 ns, hold +3.3 ps; 83,736 cells, 1,540 clock buffers
     - -38.2 ps, -15.0 ns, hold +3.2 ps; 83,955 cells, 1,544 clock buffers
   * - Leaves delayed ahead of global routing
     - 122 of 224 with registers more than 10 ps short
     - 148 of 164
   * - Global routing, after its setup repair
     - -53.3 ps, -25.3 ns, hold +14.3 ps, no overflow, 23.00%
     - -39.6 ps, -8.36 ns, hold +14.6 ps, no overflow, 23.01%
   * - Detailed routing (ECO's extraction)
     - -56.9 ps, -14.9 ns
     - -48.8 ps, -2.19 ns, 0 violations
   * - ECO
     - -16.0 ps, -0.600 ns; 2 macro clock buffers, 212 leaves and delay buffers, 762 path cells, 7 hold buffers swapped
     - -3.1 ps, -0.014 ns; 2 macro clock buffers, 40 leaves and delay buffers, 201 path cells, 4 hold buffers swapped; 2 nets buffered for slew
   * - Hold after the ECO, FF
     - +6.5 ps (func), +7.9 ps (shift)
     - +7.7 ps (func), +9.2 ps (shift)
   * - Sign-off
     - not run
     - SIGNOFF OPEN, 27 checks pass; open: slack

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 249 s
           fail setup/func/SS: -0.003085 ns (at least 0), entropy.contexts.bank[1].regfile.macro/rdata_out[57]
           to entropy.control.levels.level[172]$_SDFFE_PP0P_/D; 8 of 20866 endpoints miss, by 0.01381 ns in all
           [open: ... the pending row, which then described run 15]
   SIGNOFF OPEN rdec (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 10 passed, 0 failed

The fail line is folded here, and the pending row's text, quoted by the tool in brackets, is shortened.

The ``make signoff`` steps (views, views-check, the sign-off run and the own checks) all passed; the sign-off run is OPEN, not PASS, because setup misses under the pending row ``rdec:slack``.
Other sign-off figures: hold +7.9 ps at FF in both modes (``axi_clk_en`` into ``axi_phase_pin``), clock-pin slew 42.3 ps at TT, port registers within 37.6 ps of the mean arrival, power 132.7 mW at TT and drop 1.39% / 1.60% (both estimates, typical-only SRAM views), 95,750 placed cells, 11,949 um2 of cells, 635,512 um of wire.

The 8 misses are level registers of the entropy decoder, every one from the second regfile's read data.
Three sit on an RVT leaf (``clkbuf_leaf_405_clk_regs``) whose registers start paths with 17.8 ps to spare, three on another RVT leaf, and two (``level[94]``, ``level[110]``) on an LVT leaf where another register (``level[106]``) starts a path with only 3.9 ps; the regfile's inputs kept 11.6 ps.
Every cell on the worst paths was already in SLVT.

What was tried after it, and not committed
------------------------------------------

Two further ECO steps were run on this build's routed database in sessions of their own (the ECO's setup session alone, not the hold sessions, the routing or sign-off):

* one level up the tree, the buffer feeding an RVT leaf with failing registers made slower, or the one feeding an SLVT macro clock buffer made faster, under the leaf step's rule: one swap kept (the buffer that feeds ``clkbuf_leaf_405_clk_regs`` and five other leaves, LVT to RVT), -3.1 to -2.7 ps;
* the next larger drive of the data cells on paths within 2 ps: four cells kept, -2.7 to -0.3 ps. A larger cell needs a legalizing placement and routing of its nets, which the slew session would have had to do.

A ``BUFx24`` or ``BUFx12f`` in place of the second regfile's ``BUFx16f`` made its reads later, not earlier (-2.3 and -1.2 ps against -0.3 ps).
With the best of these at -0.3 ps before any rerouting, no build was made with them, and they are not in the flow.
