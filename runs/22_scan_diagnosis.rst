Run 22: where release 1.2's hold buffers go, read from run 21's base
=====================================================================

Run 22 builds nothing.
It reads the databases of run 21's base (release 1.1's layout, built in a fresh clone of d450d60, the base of release 1.2) with three scripts committed for the purpose, on 2026-12-23:

* ``scripts/hold_buffers.py`` on ``6_final.v``: every hold buffer (an instance whose name starts with ``hold``) followed through any buffers to the pins it ends on;
* a one-line odb listing of the ``hold*`` instances in each stage's database (``5_cts.odb`` to ``6_final.odb``), to find the session that made each buffer;
* ``flow/scan_report.tcl``, one session for each mode at FF: for every scan input, the flip-flop or port behind any cells, the cells between, both clock pins' earliest arrival, leaf nets, clock gates and delay buffers, and the hold slack; it ran on ``6_final.odb`` with the views' ``rdec_FF.spef`` (extracted wires), on ``5_grt.odb`` with the global-route estimate (functional mode only), and on ``5_grt_skew.odb`` with the placement estimate at FF and at SS (functional mode only).

"Skew" below is the capture flip-flop's earliest clock arrival minus the launch flip-flop's, both at FF: positive skew costs hold on the hop.
The hold check itself takes the capture clock late (derate 1.05 against 0.95), less the common path's pessimism, so a hop between two far branches has less hold than its skew alone says.

Hold buffers by what they feed
------------------------------

.. code-block:: text

   hold_buffers 11319
   hold_buffers_scan_only 6973
   hold_buffers_scan_and_logic 1352
   hold_buffers_logic_only 2994
   hold_buffers_unloaded 0
   scan_inputs 9728
   scan_inputs_through_cells 6069

A buffer feeds scan inputs only when every pin that its output reaches, through further buffers, is a scan flip-flop's SI or a ``scan_out`` port.

Hold buffers by the session that made them
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Session (stage script)
     - Mode, corner, margin
     - Buffers made
     - Scan only
     - Scan and logic
     - Logic only
   * - tree repair (``cts_repair.tcl``)
     - func, SS, 5 ps
     - 958
     - 564
     - 100
     - 294
   * - global route (``grt.tcl``)
     - func, SS, 15 ps
     - 794
     - 455
     - 35
     - 304
   * - global route, fast corner (``grt_fast.tcl``)
     - func, FF, 20 ps
     - 9,484
     - 5,943
     - 1,207
     - 2,334
   * - global route, shift (``grt_shift.tcl``)
     - shift, FF, 20 ps
     - 83
     - 11
     - 10
     - 62
   * - ECO and fill (``eco*.tcl``, ``final.tcl``)
     - both, FF
     - 0
     -
     -
     -

The functional hold repair at FF made 84% of the buffers.
The shift session found little left, since the two modes time the scan inputs alike (below).

Scan hops at FF
---------------

.. code-block:: text

   == mode func, FF, extracted, release 1.2 base final
   class                                                        hops buffered  cells      skew p5/p50/p95 hold min
   between ungated leaves                                       3046     2450   2744  -10.5/  0.0/ 10.9      8.7
   within one leaf                                              4071     1675   1714   -0.3/  0.0/  0.3     13.7
   from a scan_in port                                            16       16     55    0.0/  0.0/  0.0     14.5
   between gated branches or a branch and the ungated tree      1884     1545   3455  -24.2/ -0.3/ 23.8      6.6
   between leaves behind one gate                                711      383    414   -3.8/ -0.0/  3.7     18.9
   buffered hops by capture-minus-launch skew: <=5 ps 5088 ; 5..15 635 ; >15 330
   cells on buffered hops with skew <= 5 ps 6029 of 8327
   hops whose two clock paths hold different numbers of delay buffers 1497 skew median -0.2
   skew > 5 ps: 998  > 10: 668  > 20: 157  max 43.4
   hops with skew > 10 ps by cause {'delay-buffer change': 109, 'same gate, other leaf': 67, 'gate change': 492}
   hop length (pin to pin, Manhattan) total 26011 um, mean 2.68

Shift mode gives the same table, line for line, but for the scan_in ports' worst hold (16.9 ps): every clock arrival is the same in both modes on every hop (largest difference 0.0 ps), since the same tree clocks both and each gate passes the clock, on its enable in ``func`` and on its test enable in ``shift``, and no hop's hold slack differs by more than 2.4 ps, shift being the better.

What the tables say:

* Placement's order, by location strips before the tree existed, puts 58% of the hops between two leaves (5,641 of 9,712 flip-flop hops) and 19% between gated branches or a branch and the ungated tree.
* The skew of those hops is small in most cases: 95% lie within 11 ps between ungated leaves. The large skews come from gated branches (492 of the 668 hops over 10 ps), then from leaves with more delay buffers on one side than the other (109: the tree stage's balancing buffers and the useful-skew buffers) and from other leaves behind the same gate (67).
* Yet 5,088 of the 6,069 buffered hops have 5 ps of skew or less, and they carry 6,029 of the 8,327 cells on scan hops. On the tree's database before any repair at FF (``5_grt_skew.odb``, placement wires), an unbuffered hop within one leaf had 16.4 to 30.6 ps of hold at FF (tenth to ninetieth percentile, median 20.1), and 5,917 of the 9,164 unbuffered hops had less than 20 ps. The functional repair at FF works to a margin of 20 ps on every input, so it buffered hops that already met hold, and most of the scan-only buffers are the margin's, not the skew's.
* At SS the same hops have 42.6 to 70.1 ps (median 48.7) and skews about 1.6 times those at FF, so SS binds only on hops of more than about 35 ps of skew; the tree repair's 564 scan-only buffers at SS are on such hops of placement's order.
* The margin covers the gap from the estimate to the extracted wires. On the 3,659 hops that had no cell at global routing and none at the end, the extracted hold at FF came out within -3.8 and +2.2 ps of the global-route estimate in 18 of 20 cases. The outliers (down to -36.9 ps) are hops whose capture branch moved after global routing, among them the return buffer's second output branch (``residual_return.output_second_clk``) by about 11 ps.

The worst hops
--------------

The eight hops of largest skew at FF are the reconstruction FIFO's hold registers (``recon_fifo.hold_data[*]``, ``hold_info[*]``) behind their clock gate, shifting from ungated registers, and one of the coefficient buffer's transform-skip registers.
The tool's path for the first, in shift mode (``scan_worst_shift.txt``; functional mode gives the same clock path):

.. code-block:: text

   Startpoint: recon_fifo.rec_data[97]$_DFFE_PP_
   Endpoint: recon_fifo.hold_data[4]$_DFF_P_
      Cap   Slew  Delay   Time   Description
     22.5   18.5   18.7  182.4 ^ clkbuf_6_11__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
      4.2    8.3   21.2  203.5 ^ clkbuf_leaf_719_clk_regs/Y (BUFx8_ASAP7_75t_L)
             8.4    0.3  203.8 ^ recon_fifo.rec_data[97]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      3.1   23.1   33.9  237.7 v recon_fifo.rec_data[97]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.5    5.3   16.7  254.4 v hold15962/Y (BUFx2_ASAP7_75t_R)
      ... four more hold buffers ...
      0.7    5.1   11.6  311.9 v hold13826/Y (BUFx2_ASAP7_75t_R)
             5.1    0.0  311.9 v recon_fifo.hold_data[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)

                    0.0    0.0   clock scan_clk (rise edge)
     19.8   38.4   34.6   34.6 ^ clk (in)
      6.8   11.0   33.2  114.5 ^ clkbuf_leaf_2_clk/Y (BUFx8_ASAP7_75t_L)
      1.5    6.1   16.0  130.5 ^ recon_fifo_hold_gate_gate_delay_013582/Y (BUFx12_ASAP7_75t_L)
      2.5    6.6   14.4  144.9 ^ recon_fifo_hold_gate_gate_delay_113583/Y (BUFx12_ASAP7_75t_L)
      1.6   11.8   13.2  158.0 ^ recon_fifo.hold_gate.gate/GCLK (ICGx1_ASAP7_75t_R)
     15.2   13.7   17.1  175.1 ^ clkbuf_0_recon_fifo.hold_clk/Y (BUFx12_ASAP7_75t_L)
     40.0   10.4   29.1  204.3 ^ clkbuf_2_0_0_recon_fifo.hold_clk/Y (BUFx12_ASAP7_75t_L)
      3.6   12.7   78.1  282.4 ^ clkbuf_leaf_35_recon_fifo.hold_clk/Y (BUFx8_ASAP7_75t_L)
            12.7    0.4  282.7 ^ recon_fifo.hold_data[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                    8.0  290.7   clock uncertainty
                    5.4  296.1   library hold time
                          15.8   slack (MET)

The hop leaves the ungated tree at its root for the FIFO's gated branch, whose two delay buffers in front of the gate (the tree stage's balancing) and whose leaf on a 40 fF branch net clock the capture 79 ps after the launch at the late capture edge; six hold buffers make up for it.
In placement's order the two registers are neighbours only because they sit in the same strip.

The useful-skew session
-----------------------

The session ahead of global routing (``grt_skew.tcl``) lists 135 leaves with a register more than 10 ps short of setup; it delayed 100, refused 7 on the setup of the paths they start, and refused 28 only on their inputs' hold at SS, which it reads over every input, scan inputs of placement's order among them (run 17 found those to be scan inputs).

Files
-----

The tables above were written by the scripts named at the top into a scratch folder outside the repository; none of their output is committed but these excerpts.
Not done here: the same hop tables at TT, and the hop table at FF on ``5_grt.odb`` in shift mode.
