Run 23: two trials of the scan chain order to global routing
============================================================

Run 23 ran the global-route stage of the new flow twice on run 21's ``5_cts.odb``, in a copy of run 21's build, on 2026-12-23, before the flow was committed.
Both trials first ran the useful-skew session again, whose ``5_grt_skew.odb`` came out byte for byte as run 21's (md5 compared), then the order, the restitching and the three repair sessions of ``make grt``.
The machine that ran them was replaced before their builds could be kept, so the figures below are those read from the sessions' logs and from ``scripts/hold_buffers.py`` while the builds stood; the logs themselves are lost.
Neither trial was routed in detail.

Trial 1 ordered on the raw skew of the earliest arrivals (capture minus launch) with 10 neighbours a flip-flop in the 2-opt search.
Trial 2 is the order of the committed flow: hold skew taken as the timer takes it (late capture less early launch less the common path's credit), limits of 8 ps at FF and 35 ps at SS, 25 neighbours, and the setup guard on flip-flops with under 60 ps at QN.

.. list-table::
   :header-rows: 1

   * - Figure, at ``5_grt.odb``
     - Run 21 (placement's order)
     - Trial 1
     - Trial 2
   * - Setup at SS after the repair of ``grt.tcl``
     - -15.1 ps
     - -22.1 ps
     - -40.2 ps (total -8.32 ns)
   * - Hold buffers made at SS, data and scan inputs
     - not split
     - not recorded
     - 248 and 84
   * - Hold buffers made at FF, functional mode, data and scan inputs
     - not split (84% of all, run 22)
     - 3,230 and 1,063
     - 3,081 and 531
   * - Hold buffers made at FF, shift mode, data and scan inputs
     - not split
     - not recorded
     - 95 and 4
   * - Hold buffers in all, of those feeding scan inputs only
     - 11,319 and 6,973 at the end of the flow (run 22)
     - 5,378 and 1,390
     - not counted
   * - Scan inputs reached through cells
     - 6,069 at the end of the flow
     - 943
     - not counted

In trial 1, hops that crossed from one clock gate's branch to another's gave most of the scan hold buffers (882 hops, 1,030 cells), which is why trial 2 charges the hold skew with the clock paths' common part.
Trial 2 cut the scan inputs' buffers by half again, but its setup repair at SS ran from -51.5 ps through -87.7 ps to -39.9 ps and ended with 1,055 failing endpoints, against -15.1 ps in run 21.
Its chains were 25,959 um long, against 22,554 um in trial 1 and 28,691 um in placement's order (scan ports included); whether the setup loss comes from the order's loads on QN or from the repair's path, run 23 did not show. The placement estimate on trial 2's restitched database, before any repair, gave the same setup as run 21's (WNS -31.64 ps, TNS -4.379 ns).
