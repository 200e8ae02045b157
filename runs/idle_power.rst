Idle power of the final revision and lp
=======================================

``make idle-power-final`` and ``make idle-power-lp`` ran on the final revision's released
build and on lp's first layouts, whose sign-off runs are in ``build/so-lp-bank``,
``build/so-lp-hub`` and ``build/so-lp-top``. Each level's routed netlist was simulated from
reset with its ports idle: no quad, lookup, fill, credit or AXI4-Lite access, with ``flt_ready``
and the AXI4-Lite response readies high. The VCD of the 400 cycles that start 200 cycles after
the resets rise was read at TT with the sign-off run's database, TT parasitics and the
functional constraints. Every pin had activity in the VCD. The pins that the analysis cannot
reach from it, the SRAMs' read data with their loads and at the top the partitions' outputs,
held one value throughout.

Sign-off's power check adds the limits' ``power.macro_mw`` to each macro instance as a fixed
figure. It comes on top of the power that the macro's Liberty view gives at the simulated
activity, and does not scale with that activity. The final bank's 64.609 mW are 24.609 mW from
Liberty, 19.445 mW of them in the SRAMs, and 40 mW for four 256x128 and four 32x46 SRAMs. The
top counts each partition with the total of the partition's own run, so its 287.144 mW are
3.675 mW of its own cells, four banks at 64.609 mW and the hub at 25.032 mW. The idle figures
below are added up in the same way. The workload figures are sign-off's, split by instance into
the groups of report_power.

.. list-table:: Power at TT, mW, the top with its partitions
   :header-rows: 1

   * - Level
     - Idle, final
     - Idle, lp
     - Workload, final
     - Workload, lp
   * - ``tl1_bank``
     - 61.443
     - 43.046
     - 64.609
     - 52.745
   * - ``tl1_hub``
     - 16.185
     - 6.997
     - 25.032
     - 20.728
   * - ``naartjie_tl1``, own cells
     - 1.029
     - 0.967
     - 3.675
     - 3.292
   * - ``naartjie_tl1``
     - 262.987
     - 180.147
     - 287.144
     - 235.001

.. list-table:: The top with its partitions by group, mW
   :header-rows: 1

   * - Group
     - Idle, final
     - Idle, lp
     - Workload, final
     - Workload, lp
   * - Macros, Liberty
     - 82.347
     - 0.000
     - 82.817
     - 31.373
   * - Macros, fixed per instance
     - 166.000
     - 166.000
     - 166.000
     - 166.000
   * - Clock
     - 6.078
     - 5.579
     - 7.895
     - 7.601
   * - Sequential
     - 4.102
     - 4.096
     - 10.878
     - 10.910
   * - Combinational
     - 0.000
     - 0.000
     - 15.098
     - 14.651
   * - Leakage
     - 4.460
     - 4.472
     - 4.456
     - 4.466

Idle power falls from 263.0 mW to 180.1 mW at the top. The whole fall is the SRAMs' Liberty
power, which their views charge on every rising clock edge whether the macro is enabled or
not. The 166 mW that the specification fixes per SRAM instance stay, and they are 92% of lp's
idle figure. Nothing but the clock networks and the registers' clock pins toggles while the
cache is idle, so the combinational group is zero in both revisions. Under the workload the
SRAMs' Liberty power falls from 82.8 mW to 31.4 mW, and the top from 287.1 mW to 235.0 mW. Each
bank's SRAMs save 11.8 mW, against the 6.9 mW that the specification estimates for the data
SRAMs alone at one hit quad per cycle.

The simulation has no cell delays, so glitches are not counted. Registers without a reset
start unknown and stay constant through the window. The figures rest on the SRAM views and on
the specification's fixed figures, so they are estimates. lp's three sign-off runs end SIGNOFF
FAIL on the record check, and the top's also on the levels check. Their power checks pass.

Clean run
---------

In the clean ``make signoff`` at f4eed73 the idle power steps did not start, because their rule
named the routed netlists by full path and make found no rule for them in a build that had not
made them yet. With the rule corrected at dcad2f9, ``make idle-power-final idle-power-lp
idle-power-compare`` ran on that clean run's build, reading its sign-off runs in
``build/signoff/LEVEL-REVISION``, and passed in 156 s. Every figure above came out the same to
the last digit, since the clean run's routed DEFs of final and lp equal those of these runs.
