Layout through placement
========================

Every level of both revisions was taken from its synthesized netlist through floorplan,
power grid, scan flip-flop swap, global placement with scan stitching by location, and
detailed placement, with ``make layout`` on 8 threads (81 s for all six). The figures below
come from the run at commit c85c5c9, at the slow corner with estimated wires and ideal
clocks, 5% derates and 35 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization after scan
     - Utilization placed (rows)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (edges)
   * - ``tl1_bank`` base
     - 52.00%
     - 54.55% (72.08%)
     - +120.6
     - 0
     - −6.1
     - 15
   * - ``tl1_bank`` final
     - 54.80%
     - 57.38% (75.83%)
     - +141.6
     - 0
     - −9.0
     - 74
   * - ``tl1_hub`` base and final
     - 51.93%
     - 54.73% (57.31%)
     - +103.6
     - 0
     - −5.4
     - 159
   * - ``naartjie_tl1`` base
     - not applicable
     - 5.90% (11.50%)
     - −1.4
     - −1.4
     - −7.3
     - 1
   * - ``naartjie_tl1`` final
     - not applicable
     - 5.71% (11.13%)
     - −42.6
     - −153.6
     - −7.7
     - 0

Every level is within 5% of the period (59 ps). Hold is left for the clock tree stage.
Overflow counts tracks over the global router's adjusted capacity at placement, and is judged
again at global routing.

Worst paths
-----------

.. code-block:: text

   tl1_bank base   u_set_state.line_sector[207] -> scan_out[0] (output port)      +120.57
   tl1_bank base   u_data.ret_data[58] -> ret_data[58] (output port)              +132.15
   tl1_bank final  u_data.ret_data[84] -> ret_data[84] (output port)              +141.56
   tl1_hub         u_link.u_request.q[42] -> u_link.beats_q[11]                   +103.58
   tl1_hub         u_split.g_lookup[3].u_lookup.q[7] -> bk_lk_chunk[9] (output)   +107.69
   naartjie_tl1    u_event_capture.filter_stall_q ->
                   u_register_file.g_counter[11].u_counter.count_q[47]            -42.55

The partitions' worst paths are register-to-port paths under the 60% output budget. The
top's worst paths all end in the upper bits of counter 11 (``STALL_FILTER``). Its event
register stands at the south edge beside the filter port, and the counter at the north end
of the west strip beside the register file, so the path carries about 210 µm of wire (about
225 ps with its repeaters) ahead of a 48-bit increment whose carry synthesis built as a chain
of about 30 gates. Counters 5 to 7 follow at +21 to +40 ps.

At commit f424bf6 each counter registers its increment beside itself, so the long wire and
the increment fall in different cycles. The top then placed at +48.3 ps in the base revision
and +77.0 ps in the final, with no negative slack left, and its scan shift, floorplan and pin
checks passed again.

.. list-table::
   :header-rows: 1

   * - Top level
     - WNS before (ps)
     - WNS after (ps)
   * - base
     - −1.4
     - +48.3
   * - final
     - −42.6
     - +77.0

Streets beside the hub
----------------------

With the plan's streets of about 5 µm between the hub and the bank columns, the top's first
placement overflowed by about 7,000 tracks on the west side, where the west fill bus turns
down to bank 1 and the L2 link turns into the hub. With 10 µm on the west and 8 µm on the
east, and no cells in any street, the overflow fell to the figures above.

.. list-table::
   :header-rows: 1

   * - Hub streets
     - Top overflow at placement
   * - 5 and 5 µm
     - about 7,000 tracks
   * - 10 and 8 µm
     - 1 edge

Outlines
--------

The outlines are computed from the base netlists by the outline stage so that the base
revision is at 52%, and the final revision is placed in the same ones.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (µm)
     - Core (µm)
   * - ``tl1_bank``
     - 121.446 x 99.672
     - 119.286 x 97.512
   * - ``tl1_hub``
     - 34.830 x 209.304
     - 32.670 x 207.144
   * - ``naartjie_tl1``
     - 305.694 x 229.230 (aspect 1.334)
     - same as the die

Not run
-------

Clock tree, routing, extraction, GDS and sign-off of the layout were not run. Shift mode is
not timed by the flow yet. The timing views of the partitions are written from placement with
estimated wires, and are estimates only.
