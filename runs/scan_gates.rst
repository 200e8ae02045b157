Scan shift through inferred clock gates
=======================================

The first scan shift simulation of the placed netlists failed at every level. In the bank all
four chains gave unknown values at ``scan_out``; in the hub chains 2 to 5 failed while 0 and 1
passed; at the top every partition chain but the hub's first two failed, while the top's own
chains passed.

Synthesis infers clock gates (``ICGx4``) and ties their test enable (``SE``) low. The scan
stage connected only the flip-flops' scan enables, so in shift mode the inferred gates stayed
closed whenever their functional enable was unknown, and the flip-flops behind them did not
shift. 200 of 281 gates in the bank and 15 of 67 in the hub had ``SE`` tied low. The gates
of the clock-gate wrapper were already on ``scan_en``.

The scan stage now moves every clock gate's ``SE`` onto the level's ``scan_en`` net, which
joins the scan-enable buffer tree, and the floorplan check fails unless every gate's ``SE`` is
driven true by ``scan_en`` through buffers and inverter pairs. A copy of the bank's placed
layout with one ``SE`` disconnected fails that check.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Before
     - After (commit bb5030a)
   * - ``tl1_bank``
     - 4 of 1,263
     - 4 failed
     - all pass
   * - ``tl1_hub``
     - 6 of 1,121 or 1,122
     - 4 failed
     - all pass
   * - ``naartjie_tl1``
     - 26 (own 4 of 282 or 283)
     - 20 failed
     - all pass

The same results hold for the final revision. The shift mode is not yet timed by the flow,
so hold in shift mode is still open.
