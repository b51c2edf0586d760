Run 28: release 1.2's base built again for its leakage
=====================================================

Run 28 is ``make final NUM_CORES=8`` in a clean clone of tag v1.2 (commit 659ae9d) with an empty build folder, started at 15:21 UTC on 2026-12-23 and ended at 17:16 UTC, at the lowest scheduling priority beside run 27.
It was followed by three partial sign-off runs of ``signoff/rdec.toml`` on its database, each with its own ``--out``: ``--only power`` (SIGNOFF PARTIAL, ``power`` passed), ``--only size`` and ``--only placement``, and by ``make final-check-slvt``.
Only the base was built: the ECO, the views, the other checks and the whole sign-off run were not run here.
Its purpose is the figure that release 1.2's records lack: leakage before the scan chains were ordered on the clock tree.

The build is release 1.2's: the placement check read 94,372 placed cells and 11,807 um2 of cell area, the figures of run 21, and the netlist has 80,864 cells after synthesis, as in every build since the freeze.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure, base at TT on the workload run
     - Release 1.2 (run 28)
     - Release 1.3 (run 25)
   * - Total power
     - 132.24 mW
     - 132.20 mW
   * - Leakage (sign-off ``power``, macros included)
     - 2.3505 mW
     - 2.3540 mW
   * - Clock, sequential, combinational
     - 8.85, 8.17, 1.99 mW
     - 8.85, 8.17, 1.95 mW
   * - Macros
     - 113.22 mW
     - 113.22 mW
   * - SLVT cells (``make final-check-slvt``)
     - 8,459 of 94,372 (9.0%)
     - 8,668 of 87,564 (9.9%)

Power and leakage rest on the typical-only SRAM views and are estimates.

Where the leakage is
--------------------

``scripts/leakage_split.py`` splits the standard cells' leakage by threshold flavour, with each cell's Liberty leakage at TT averaged over its states (an estimate: sign-off weighs the states by activity).
The script stops when it finds no Liberty file for the corner or a standard cell without a leakage value; both stops were seen once, on a corner named ``XX`` and on a netlist holding a made-up ``FOO_ASAP7_75t_R``.
Run on the base's final netlists (``build/checks/6_final.v``) of run 28 and of run 27, whose base database ``6_final.odb`` is byte for byte run 25's:

.. code-block:: text

   release 1.2 (run 28)                 release 1.3 (run 27's base)
   LVT     18244 cells 0.0467 mW        LVT     18248 cells 0.0467 mW
   RVT     67669 cells 0.0091 mW        RVT     60648 cells 0.0081 mW
   SLVT     8459 cells 0.1267 mW        SLVT     8668 cells 0.1316 mW
   total   94372 cells 0.1825 mW        total   87564 cells 0.1865 mW

The standard cells hold about 0.18 mW of the 2.35 mW; the rest is the macros' Liberty leakage, which no layout change moves.
Release 1.3 removed 7,021 RVT cells, most of them ``BUFx2`` hold buffers, and saved about 1 uW with them, while 209 more SLVT cells cost about 5 uW: the net rise of about 4 uW matches sign-off's +3.5 uW.
So the area recovery did not lower leakage; the threshold ECO's SLVT swaps outweigh the RVT buffers removed.
Which stage added the 209 SLVT cells (the skew and setup repairs or the ECO's swaps) was not traced here.
