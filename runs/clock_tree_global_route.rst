Clock tree and global route of the partitions
=============================================

The partitions were taken through the clock tree and global routing (``make route``, 26 s
for all four runs on 4 jobs), from the placement at commit c85c5c9, with the stages of commit
1721b74. Figures are at the slow corner with propagated clocks, estimated wires after the tree
and global-route wires after routing.

.. list-table::
   :header-rows: 1

   * - Level
     - Insertion (ps)
     - Register spread (ps)
     - Latest SRAM after the mean (ps)
     - Cells added
     - Tree WNS / TNS / hold (ps)
     - Global route WNS / TNS / hold (ps)
     - Overflow M2/M3/M4/M5/M6
   * - ``tl1_bank`` base
     - 299.3
     - 41.5
     - 40.9
     - 720
     - +88.1 / 0 / +8.5
     - +67.9 / 0 / +8.3
     - 0/0/0/0/1
   * - ``tl1_bank`` final
     - 299.0
     - 47.3
     - 55.3
     - 700
     - +118.2 / 0 / +9.6
     - +73.8 / 0 / +1.0
     - 0/0/0/0/1
   * - ``tl1_hub`` base and final
     - 230.9
     - 18.4
     - 64.9
     - 1,829
     - +44.1 / 0 / +8.3
     - −11.1 / −17.7 / −5.5
     - 0/1/0/2/5

SRAM clocks
-----------

The tree builder would put the SRAMs on a macro tree of their own. Their clock pins are taken
off before the tree and put back after it. Hung straight onto the nearest register leaf, each
SRAM added 25 fF to it and came 73 to 94 ps after the register mean. Each SRAM clock pin now
has a BUFx4 of its own, 3 µm from it, fed from the net of the nearest ungated leaf, and the
SRAMs arrive 26 to 65 ps after the mean.

Routing layers
--------------

With a flat capacity adjustment of 0.25, the hub overflowed by 253 tracks (78 on M3, 42 on
M5, 127 on M6) while M2 and M4 stayed under a third used. M3, M5 and M6 now take 0.15 and M2
keeps 0.25 for pin access. The hub's overflow fell to 8 tracks, and its setup slack at global
route from −22.1 to −11.1 ps.

The hub's narrowest cut
-----------------------

The design review asks for the hub's overflow at its narrowest horizontal cut. At
y = 149.9 µm, beside the window SRAMs, 15.95 µm is left for cells, and M3 uses 748 of 968
tracks and M5 465 of 726, with no overflow. The busiest cut is at y = 122.0 µm: M3 856 of 968
with none over, M5 606 of 726 with 2 over.

Open
----

The global route stage repairs nothing yet, so the hub misses setup by 11.1 ps and hold by
5.5 ps there; a repair with detailed placement and an incremental global route comes next.
The final bank's hold at global route is only +1.0 ps. Hold at the fast corner and the clock
slew were not measured, and the partitions' views are still written from placement, so the
top does not yet see the trees' insertion delay. Detailed routing was not started.
