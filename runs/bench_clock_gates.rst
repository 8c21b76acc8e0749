Template clock gates and bench speed
====================================

To save the 1,536 hold multiplexers of the template store, each tap was given
its own clock gate (128 gates a partition). The bench's eight runs then took
55 to 65 s together against the 40 s that sign-off allows, because Verilator
evaluates the logic behind every gated clock at each time step.

The same workload run was built twice from one checkout, differing only in the
template store (Verilator 5.046, ``-j 6``, one run at a time)::

    A (gate per tap)   6.03 s
    B (gate per echo)  1.43 s

The store went back to one gate per echo with a hold multiplexer on each tap.
All eight runs then passed in 14 s together, against 55 to 65 s before. The
cost is about 1,536 two-input multiplexers a partition, which the placed area
includes.
