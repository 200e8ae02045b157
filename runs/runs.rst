Runs
====

Each row is one run of one level. Slack is at the slow corner with 5% derates and 35 ps of
setup uncertainty; before the clock tree, clocks are ideal and wires estimated. Area is the
standard-cell area after scan insertion, macros excluded. A dash marks a figure that the
stage does not give. The records beside this table describe the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (µm²)
   * - Trial synthesis, depth 16
     - ``tl1_bank`` final
     - synthesis
     - −
     - −
     - −
     - −
     - −
     - 15,381 cells
   * - Trial synthesis, depth 32
     - ``tl1_bank`` final
     - synthesis
     - +1
     - 0
     - −
     - −
     - −
     - 16,599 cells
   * - Hub unit bench, four return entries
     - ``tl1_hub``
     - RTL simulation
     - −
     - −
     - −
     - −
     - −
     - 800 quads per 1,000 cycles
   * - Layout, hub streets of 5 µm
     - ``naartjie_tl1`` base
     - detailed placement
     - −
     - −
     - −
     - about 7,000 tracks
     - −
     - −
   * - Layout at commit 9de5866
     - ``tl1_bank`` base
     - detailed placement
     - +151.6
     - 0
     - −6.7
     - 22 tracks
     - −
     - 2,982.8
   * - Layout at commit 9de5866
     - ``tl1_bank`` final
     - detailed placement
     - +90.2
     - 0
     - −
     - 61 tracks
     - −
     - 3,143.5
   * - Layout at commit 9de5866
     - ``tl1_hub`` base
     - detailed placement
     - +101.0
     - 0
     - −5.5
     - 171 tracks
     - −
     - 3,270.1
   * - Layout at commit 9de5866
     - ``naartjie_tl1`` final
     - detailed placement
     - −40.1
     - −153.9
     - −
     - 0
     - −
     - −
   * - Layout at commit c85c5c9
     - ``tl1_bank`` base
     - detailed placement
     - +120.6
     - 0
     - −6.1
     - 15 edges
     - −
     - 2,982.8
   * - Layout at commit c85c5c9
     - ``tl1_bank`` final
     - detailed placement
     - +141.6
     - 0
     - −9.0
     - 74 edges
     - −
     - 3,143.5
   * - Layout at commit c85c5c9
     - ``tl1_hub`` base and final
     - detailed placement
     - +103.6
     - 0
     - −5.4
     - 159 edges
     - −
     - 3,270.1
   * - Layout at commit c85c5c9
     - ``naartjie_tl1`` base
     - detailed placement
     - −1.4
     - −1.4
     - −7.3
     - 1 edge
     - −
     - −
   * - Layout at commit c85c5c9
     - ``naartjie_tl1`` final
     - detailed placement
     - −42.6
     - −153.6
     - −7.7
     - 0
     - −
     - −
   * - Clock tree and global route at commit 1721b74
     - ``tl1_bank`` base
     - global route
     - +67.9
     - 0
     - +8.3
     - 1 track (M6)
     - −
     - 2,982.8 before the tree
   * - Clock tree and global route at commit 1721b74
     - ``tl1_bank`` final
     - global route
     - +73.8
     - 0
     - +1.0
     - 1 track (M6)
     - −
     - 3,143.5 before the tree
   * - Clock tree and global route at commit 1721b74
     - ``tl1_hub`` base and final
     - global route
     - −11.1
     - −17.7
     - −5.5
     - 8 tracks
     - −
     - 3,270.1 before the tree
   * - Layout at commit f424bf6, event increments registered
     - ``naartjie_tl1`` base
     - detailed placement
     - +48.3
     - 0
     - −7.4
     - 0
     - −
     - −
   * - Layout at commit f424bf6, event increments registered
     - ``naartjie_tl1`` final
     - detailed placement
     - +77.0
     - 0
     - −7.7
     - 1 edge
     - −
     - −
   * - Routed at commit de07fe3, final stage (the same layout at fa3801f)
     - ``tl1_bank`` base
     - GDS, SIGNOFF PASS
     - +35.3
     - 0
     - +8.1 (FF)
     - 18 tracks at global route
     - 0 markers
     - 3,458.6 routed
   * - Routed at commit de07fe3, final stage
     - ``tl1_hub`` base
     - GDS
     - +68.7
     - 0
     - +5.6 (FF)
     - 30 tracks at global route
     - 0 markers
     - 4,141.3 routed
   * - Routed at commit de07fe3, final stage
     - ``naartjie_tl1`` base
     - GDS
     - +13.2
     - 0
     - +10.2 (FF)
     - 1 track at global route
     - 0 markers
     - 1,313.3 routed
   * - Routed at commit fa3801f, final stage (hub L2 loads of 60 fF, denser top grid)
     - ``tl1_hub`` base
     - GDS, SIGNOFF PASS
     - +104.1
     - 0
     - +10.0 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 4,150.4 routed
   * - Routed at commit fa3801f, final stage
     - ``naartjie_tl1`` base
     - GDS, SIGNOFF OPEN
     - +7.1
     - 0
     - +4.0 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 1,437.8 routed
   * - Scratch drop analysis of the partitions' power on candidate top grids
     - ``naartjie_tl1`` base
     - drop analysis
     - −
     - −
     - −
     - −
     - −
     - 2.90% to 1.52% (VDD)
   * - Routed at commit d1dbbd2 (top cells by function, new grid), clean ``make signoff``
     - ``tl1_bank`` base
     - GDS, SIGNOFF PASS; release PASS
     - +49.7
     - 0
     - +7.0 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 3,464.3 routed
   * - Routed at commit d1dbbd2, clean ``make signoff``
     - ``tl1_hub`` base
     - GDS, SIGNOFF PASS
     - +137.1
     - 0
     - +9.4 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 4,253.0 routed
   * - Routed at commit d1dbbd2, clean ``make signoff``
     - ``naartjie_tl1`` base
     - GDS, SIGNOFF OPEN (two slews)
     - +54.9
     - 0
     - +4.5 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 1,469.5 routed
   * - Routed at commit d1dbbd2
     - ``tl1_bank`` final
     - GDS, SIGNOFF PASS
     - +102.5
     - 0
     - +7.0 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 3,716.9 routed
   * - Routed at commit d1dbbd2
     - ``tl1_hub`` final
     - GDS, SIGNOFF PASS
     - +137.1
     - 0
     - +9.4 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 4,253.0 routed
   * - Top floorplan runs bay 1 to bay 4 (repeater bay, L2 link group), scratch
     - ``naartjie_tl1`` base and final
     - GDS, sign-off of slack, clocks and electrical only
     - +21.3 (base)
     - 0
     - +0.6 (base)
     - 0 markers after the detailed route
     - −
     - −
   * - Partitions with every port's wire held whole, scratch
     - all levels, base and final
     - GDS, sign-off of slack, clocks and electrical at the top
     - +23.4 (top base)
     - −
     - −7.9 (top base)
     - 0 markers after the detailed route
     - −
     - −
   * - Routed at commit 50769e1, clean ``make signoff``
     - ``tl1_bank`` base
     - GDS, SIGNOFF PASS; release PASS
     - +49.7
     - 0
     - +7.0 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 3,464.3 routed
   * - Routed at commit 50769e1, clean ``make signoff``
     - ``tl1_hub`` base
     - GDS, SIGNOFF PASS; release PASS
     - +137.1
     - 0
     - +9.4 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 4,253.0 routed
   * - Routed at commit 50769e1, clean ``make signoff``
     - ``naartjie_tl1`` base
     - GDS, SIGNOFF PASS; release PASS
     - +21.3
     - 0
     - +0.6 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 1,323.5 routed
   * - Routed at commit 50769e1, clean ``make signoff``
     - ``tl1_bank`` final
     - GDS, SIGNOFF PASS; release PASS
     - +102.5
     - 0
     - +7.0 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 3,716.9 routed
   * - Routed at commit 50769e1, clean ``make signoff``
     - ``tl1_hub`` final
     - GDS, SIGNOFF PASS; release PASS
     - +137.1
     - 0
     - +9.4 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 4,253.0 routed
   * - Routed at commit 50769e1, clean ``make signoff``
     - ``naartjie_tl1`` final
     - GDS, SIGNOFF OPEN (one slew); release FAIL
     - +24.1
     - 0
     - +5.0 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 1,274.0 routed
   * - Trunk run 1, ``--only slack,clocks,electrical``
     - ``naartjie_tl1`` base
     - GDS, slack, clocks, electrical pass
     - +30.7
     - 0
     - +8.8 (FF)
     - 0 markers after the detailed route
     - −
     - −
   * - Trunk run 1, ``--only slack,clocks,electrical``
     - ``naartjie_tl1`` final
     - GDS, slack, clocks, electrical pass
     - +44.8
     - 0
     - +14.3 (FF)
     - 0 markers after the detailed route
     - −
     - −
   * - Trunk run 2, ``--only slack,clocks,electrical``
     - ``naartjie_tl1`` base
     - GDS, slack, clocks, electrical pass
     - +0.5
     - 0
     - +7.2 (FF)
     - 0 markers after the detailed route
     - −
     - −
   * - Trunk run 2, ``--only slack,clocks,electrical``
     - ``naartjie_tl1`` final
     - GDS, slack, clocks, electrical pass
     - +60.0
     - 0
     - +4.6 (FF)
     - 0 markers after the detailed route
     - −
     - −
   * - Trunk run 3, ``--only slack,clocks,electrical``
     - ``naartjie_tl1`` base
     - GDS, slack, clocks, electrical pass; flat timing pass
     - +24.4
     - 0
     - +14.2 (FF)
     - 0 markers after the detailed route
     - −
     - −
   * - Trunk run 3, ``--only slack,clocks,electrical``
     - ``naartjie_tl1`` final
     - GDS, slack, clocks, electrical pass; flat timing fails on four 201.2 ps slews in the banks
     - +10.3
     - 0
     - +15.7 (FF)
     - 0 markers after the detailed route
     - −
     - −
   * - Trunk run 4, ``--only slack,clocks,electrical``
     - ``naartjie_tl1`` base
     - GDS, slack, clocks, electrical pass; flat timing pass
     - +19.2
     - 0
     - +15.5 (FF)
     - 0 markers after the detailed route
     - −
     - −
   * - Trunk run 4, ``--only slack,clocks,electrical``
     - ``naartjie_tl1`` final
     - GDS, slack, clocks, electrical pass; flat timing pass
     - 0.0 (a lockup latch borrowing time)
     - 0
     - +15.4 (FF)
     - 0 markers after the detailed route
     - −
     - −
   * - Routed at commit 7bd481a, clean ``make signoff``
     - ``tl1_bank`` base
     - GDS, SIGNOFF PASS; release PASS
     - +109.1
     - 0
     - +8.3 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 3,563.8 routed
   * - Routed at commit 7bd481a, clean ``make signoff``
     - ``tl1_hub`` base
     - GDS, SIGNOFF PASS; release PASS
     - +102.1
     - 0
     - +6.7 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 4,284.4 routed
   * - Routed at commit 7bd481a, clean ``make signoff``
     - ``naartjie_tl1`` base
     - GDS, SIGNOFF PASS; release PASS
     - +19.2
     - 0
     - +15.5 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 1,507.7 routed
   * - Routed at commit 7bd481a, clean ``make signoff``
     - ``tl1_bank`` final
     - GDS, SIGNOFF PASS; release PASS
     - +105.7
     - 0
     - +6.6 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 3,703.7 routed
   * - Routed at commit 7bd481a, clean ``make signoff``
     - ``tl1_hub`` final
     - GDS, SIGNOFF PASS; release PASS
     - +102.1
     - 0
     - +6.7 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 4,284.4 routed
   * - Routed at commit 7bd481a, clean ``make signoff``
     - ``naartjie_tl1`` final
     - GDS, SIGNOFF PASS; release PASS
     - 0.0 (a lockup latch borrowing time; +36.7 on flip-flops)
     - 0
     - +15.4 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 1,542.0 routed
   * - Routed with spares at commit 4ba898e, clean ``make signoff``
     - ``tl1_bank`` base
     - GDS, SIGNOFF PASS; release PASS
     - +119.4
     - 0
     - +8.8 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 3,586.6 routed
   * - Routed with spares at commit 4ba898e, clean ``make signoff``
     - ``tl1_hub`` base
     - GDS, SIGNOFF PASS; release PASS
     - +82.8
     - 0
     - +7.6 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 4,334.4 routed
   * - Routed with spares at commit 4ba898e, clean ``make signoff``
     - ``naartjie_tl1`` base
     - GDS, SIGNOFF PASS; release PASS
     - +7.8
     - 0
     - +12.3 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 1,533.2 routed
   * - Routed with spares at commit 4ba898e, clean ``make signoff``
     - ``tl1_bank`` final
     - GDS, SIGNOFF PASS; release PASS
     - +102.8
     - 0
     - +8.7 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 3,792.9 routed
   * - Routed with spares at commit 4ba898e, clean ``make signoff``
     - ``tl1_hub`` final
     - GDS, SIGNOFF PASS; release PASS
     - +82.8
     - 0
     - +7.6 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 4,334.4 routed
   * - Routed with spares at commit 4ba898e, clean ``make signoff``
     - ``naartjie_tl1`` final
     - GDS, SIGNOFF PASS; release PASS
     - +13.1
     - 0
     - +13.4 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 1,577.9 routed
   * - Routed with spares at commit 4ba898e, clean ``make signoff``
     - ``naartjie_tl1`` eco1
     - GDS, SIGNOFF PASS; release PASS
     - +9.7
     - 0
     - +10.6 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 1,577.9 routed, metal only
   * - Grade 950, first development layout
     - ``tl1_bank`` 950
     - GDS, SIGNOFF PASS
     - +46.5
     - 0
     - +9.7 (FF)
     - 31 edges at global route, 0 markers after the detailed route
     - 0 markers
     - 3,773.1 routed
   * - Grade 950, first development layout
     - ``tl1_hub`` 950
     - GDS, SIGNOFF PASS
     - +58.5
     - 0
     - +7.5 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 4,226.8 routed
   * - Grade 950, top attempt 1 (final RTL)
     - ``naartjie_tl1`` 950
     - GDS, sign-off slack only
     - −46.4
     - −
     - −
     - 0 markers after the detailed route
     - −
     - −
   * - Grade 950, top attempt 2 (register file)
     - ``naartjie_tl1`` 950
     - GDS, whole sign-off FAIL on the drop (VSS 2.17%)
     - +7.0
     - −
     - +6.2 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - −
   * - Grade 950, top attempt 3 (5 VSS straps)
     - ``naartjie_tl1`` 950
     - GDS, sign-off slack and drop (VSS 2.09%)
     - −23.9
     - −
     - +12.1 (FF)
     - −
     - −
     - −
   * - Grade 950, top attempt 4 (48 VSS straps)
     - ``naartjie_tl1`` 950
     - GDS, sign-off slack and drop (VSS 1.93%)
     - −9.9
     - −
     - +4.9 (FF)
     - −
     - −
     - −
   * - Grade 950, top attempt 5 (synthesis at 85 ps)
     - ``naartjie_tl1`` 950
     - GDS, sign-off slack only
     - +11.4
     - −
     - −24.1 (FF)
     - −
     - −
     - −
   * - Grade 950, top attempt 6 (hub padded to 25 ps)
     - ``naartjie_tl1`` 950
     - GDS, sign-off slack only
     - −336.8
     - −
     - +8.3 (FF)
     - −
     - −
     - −
   * - Grade 950, top attempt 7 (chain direction)
     - ``naartjie_tl1`` 950
     - GDS, sign-off slack only
     - +17.9
     - −
     - −1.0 (FF)
     - −
     - −
     - −
   * - Grade 950, top attempt 8 (hub padded to 35 ps)
     - ``naartjie_tl1`` 950
     - GDS, sign-off slack only; hub's slews fail
     - +5.2
     - −
     - +1.5 (FF)
     - −
     - −
     - −
   * - Grade 950, top attempt 9 (hub pads its address unit inputs)
     - ``naartjie_tl1`` 950
     - GDS, sign-off slack only
     - +14.4
     - −
     - +3.4 (FF)
     - −
     - −
     - −
   * - Grade 950 at commit c2f82ec, clean ``make signoff``
     - ``tl1_bank`` 950
     - GDS, SIGNOFF PASS
     - +46.5
     - 0
     - +9.7 (FF)
     - 31 edges at global route, 0 markers after the detailed route
     - 0 markers
     - 3,773.1 routed
   * - Grade 950 at commit c2f82ec, clean ``make signoff``
     - ``tl1_hub`` 950
     - GDS, SIGNOFF PASS
     - +70.2
     - 0
     - +7.5 (FF)
     - 9 edges at global route, 0 markers after the detailed route
     - 0 markers
     - 4,495.5 routed
   * - Grade 950 at commit c2f82ec, clean ``make signoff``
     - ``naartjie_tl1`` 950
     - GDS, SIGNOFF PASS
     - +14.4
     - 0
     - +3.4 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 1,394.2 routed
   * - Grade 950, the hub's address unit budget in its constraints
     - ``tl1_hub`` 950
     - GDS, SIGNOFF PASS; files as at c2f82ec
     - +70.2
     - 0
     - +7.5 (FF)
     - 9 edges at global route, 0 markers after the detailed route
     - 0 markers
     - 4,495.5 routed
   * - Grade 950, the hub's address unit budget in its constraints
     - ``naartjie_tl1`` 950
     - GDS, SIGNOFF PASS; files as at c2f82ec
     - +14.4
     - 0
     - +3.4 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 1,394.2 routed
   * - lp, first development layout
     - ``tl1_bank`` lp
     - GDS; every sign-off check passed but record
     - +140.6
     - 0
     - +10.6 (FF)
     - 1 edge at global route, 0 markers after the detailed route
     - 0 markers
     - 3,831.4 routed
   * - lp, first development layout
     - ``tl1_hub`` lp
     - GDS; every sign-off check passed but record
     - +101.1
     - 0
     - +8.8 (FF)
     - 12 edges at global route, 0 markers after the detailed route
     - 0 markers
     - 4,327.7 routed
   * - lp, first development layout
     - ``naartjie_tl1`` lp
     - GDS; every sign-off check passed but record and levels
     - +57.5
     - 0
     - +5.7 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 1,354.0 routed
   * - lp, clean make signoff at f4eed73
     - ``tl1_bank`` lp
     - GDS, SIGNOFF PASS
     - +140.6
     - 0
     - +10.6 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 3,831.4 routed
   * - lp, clean make signoff at f4eed73
     - ``tl1_hub`` lp
     - GDS, SIGNOFF PASS
     - +101.1
     - 0
     - +8.8 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 4,327.7 routed
   * - lp, clean make signoff at f4eed73
     - ``naartjie_tl1`` lp
     - GDS, SIGNOFF PASS
     - +57.5
     - 0
     - +5.7 (FF)
     - 0 markers after the detailed route
     - 0 markers
     - 1,354.0 routed
   * - eco1, clean make signoff at f4eed73, M1 held
     - ``naartjie_tl1`` eco1
     - GDS, SIGNOFF OPEN on the frozen table's M1 (129 via changes)
     - +9.7
     - 0
     - +10.6 (FF)
     - 0 markers
     - 0 markers
     - 1,577.9 routed
   * - Partitions at 0.6 period, first layouts at 603b9bb
     - ``naartjie_tl1`` final
     - GDS, sign-off timing only
     - +18.8
     - 0
     - +7.8 (FF)
     - 0 markers
     - −
     - −
   * - rst_n's hold budget added, 11885b0
     - ``naartjie_tl1`` final
     - ECO stage; extraction stopped on 115 nets without wires
     - −131 (layout, ``au_ready``)
     - −
     - −
     - −
     - −
     - −
   * - rst_n split for the port gates, 2583ff1
     - ``naartjie_tl1`` 950
     - detail placement, stopped (one gate found for three ports)
     - −
     - −
     - −
     - −
     - −
     - −
   * - Port gates split at 2583ff1 and f9381c3
     - ``naartjie_tl1`` base
     - GDS, sign-off timing only; slew 203.9 ps over 200
     - +8.5
     - 0
     - +8.5 (FF)
     - 0 markers
     - −
     - −
   * - Wires over 150 um buffered, ae47ab3
     - ``naartjie_tl1`` base
     - GDS, sign-off timing only
     - +38.7
     - 0
     - +9.0 (FF)
     - 0 markers
     - −
     - −
   * - Wires over 150 um buffered, ae47ab3
     - ``naartjie_tl1`` eco1
     - GDS, sign-off timing only; hold missed at the freeze register
     - +9.5
     - 0
     - −3.0 (FF)
     - 0 markers
     - −
     - −
   * - Freeze register's scan output buffered, aa92b74
     - ``naartjie_tl1`` eco1
     - GDS, sign-off timing only
     - +11.7
     - 0
     - +9.5 (FF)
     - 0 markers
     - −
     - −
   * - make signoff at 8667155, stopped after the partitions
     - ``tl1_bank`` lp
     - GDS, SIGNOFF FAIL on clock slew 75.7 ps at TT
     - −
     - −
     - −
     - 0 markers
     - 0
     - −
   * - make signoff at d086f62, clean run
     - ``tl1_bank`` final
     - GDS, SIGNOFF PASS
     - +54.7
     - 0
     - +8.0 (FF)
     - 0 markers
     - 0
     - 3,763.3 routed
   * - make signoff at d086f62, clean run
     - ``tl1_hub`` final
     - GDS, SIGNOFF PASS
     - +65.3
     - 0
     - +4.9 (FF)
     - 0 markers
     - 0
     - 4,517.3 routed
   * - make signoff at d086f62, clean run
     - ``naartjie_tl1`` base
     - GDS, SIGNOFF PASS
     - +38.7
     - 0
     - +9.0 (FF)
     - 0 markers
     - 0
     - 1,366.6 routed
   * - make signoff at d086f62, clean run
     - ``naartjie_tl1`` final
     - GDS, SIGNOFF PASS
     - +22.8
     - 0
     - +8.3 (FF)
     - 0 markers
     - 0
     - 1,417.3 routed
   * - make signoff at d086f62, clean run
     - ``naartjie_tl1`` lp
     - GDS, SIGNOFF PASS
     - +33.2
     - 0
     - +10.3 (FF)
     - 0 markers
     - 0
     - 1,374.8 routed
   * - make signoff at d086f62, clean run
     - ``naartjie_tl1`` 950
     - GDS, SIGNOFF PASS
     - +21.4
     - 0
     - +11.3 (FF)
     - 0 markers
     - 0
     - 1,458.5 routed
   * - make signoff at 401cbe7, clean run
     - ``tl1_bank`` final
     - GDS, SIGNOFF PASS
     - +52.6
     - 0
     - +7.9 (FF)
     - 0 markers
     - 0
     - 3,767.9 routed
   * - make signoff at 401cbe7, clean run
     - ``tl1_hub`` final
     - GDS, SIGNOFF PASS
     - +59.9
     - 0
     - +5.0 (FF)
     - 0 markers
     - 0
     - 4,523.5 routed
   * - make signoff at 401cbe7, clean run
     - ``naartjie_tl1`` base
     - GDS, SIGNOFF PASS
     - +44.0
     - 0
     - +10.5 (FF)
     - 0 markers
     - 0
     - 1,380.0 routed
   * - make signoff at 401cbe7, clean run
     - ``naartjie_tl1`` final
     - GDS, SIGNOFF PASS
     - +18.0
     - 0
     - +8.5 (FF)
     - 0 markers
     - 0
     - 1,471.4 routed
   * - make signoff at 401cbe7, clean run
     - ``naartjie_tl1`` lp
     - GDS, SIGNOFF PASS
     - +29.3
     - 0
     - +9.5 (FF)
     - 0 markers
     - 0
     - 1,359.4 routed
   * - make signoff at 401cbe7, clean run
     - ``naartjie_tl1`` 950
     - GDS, SIGNOFF PASS
     - +20.7
     - 0
     - +8.6 (FF)
     - 0 markers
     - 0
     - 1,359.9 routed
   * - make signoff at 401cbe7, clean run
     - ``naartjie_tl1`` eco1
     - GDS, SIGNOFF OPEN on frozen M1
     - +13.5
     - 0
     - +8.6 (FF)
     - 0 markers
     - 0
     - 1,471.4 routed

Records
-------

- Trial synthesis and the miss-queue depth
- Return credit loop and FIFO depths
- Layout through placement
- Scan shift through inferred clock gates
- Random start and the bank's checks
- Clock tree and global route of the partitions
- Routing to GDS and the first sign-off runs
- Top-level closure of the base revision
- Bench checks for the surviving mutants
- Clock trunk of the top and closure of the final revision
- Spare cells and the metal-only change eco1
- Speed grade 950 MHz
- Idle power of the final revision and lp
- Low-power stepping lp
- Partition budgets and checks in shift mode
