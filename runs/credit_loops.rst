Return credit loop and FIFO depths
==================================

The hub's unit bench, with stand-in banks that keep the specification's register stages,
returned 800 quads per 1,000 cycles for four-slot quads in distinct banks and 834 for
three-slot quads, against the goal of one quad a cycle.

The return credit loop is five cycles long: the hub's credit register, the bank's credit
input register, the data SRAM read, the bank's return register and the hub's FIFO write. With
four return FIFO entries a bank can therefore return only four chunks in five cycles. The
same bench against a copy of the package with five entries gave 1,000 quads per 1,000 cycles
for both quad shapes.

The package now has six return FIFO entries and five input FIFO entries in each bank, one
more than each loop needs, so that one repeater register on a bank link keeps full rate.
The top-level bench's workload run then printed ``FIGURE hit_quads_per_kcycle 1000`` and
``FIGURE hit_latency_cycles 10`` in both revisions.

.. list-table::
   :header-rows: 1

   * - Return FIFO entries
     - Quads per 1,000 cycles (four-slot)
     - Quads per 1,000 cycles (three-slot)
   * - 4
     - 800
     - 834
   * - 5
     - 1,000
     - 1,000

The deeper FIFOs raised the hub to about 6,700 flip-flops, which would have put about 1,680
on each of four chains. The hub has six chains for that reason.
