Random start and the bank's checks
==================================

The top-level bench's reset runs, started from a random state of every register
(the simulator's random two-state start, and Verilator with ``--x-initial unique`` and
``+verilator+rand+reset+2``), failed at the first clock edge, 588 ps into the run, on the
bank's check that every LRU stack is a permutation. The runs from a zero start passed.

The bank's checks were enabled by its registered reset, which samples ``rst_n`` at each edge.
Before the first edge that register holds a random value, so the check could look at random
stacks before reset had acted. The design itself was not at fault: every stack is reset on
the first edge with ``rst_n`` low.

The checks are now enabled only while both the port's ``rst_n`` and the registered reset are
high. The reset runs then passed from random starts with seeds 3 and 4, and the random traffic
run with seed 3, with no check firing.
