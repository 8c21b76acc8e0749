Partition clock tree and first global route
===========================================

Run ``channel-r1`` took the placement of ``channel-p7`` through the clock tree
and into global routing, as a first look at the routed partition.

The tree was built with clusters of 8 and 100 um buffer distance. After it, the
constraints were read again with the tree built, and repair met setup at its
0.05 ns margin (the last endpoint at -0.000 against the margin was
``u_delay/line[3][21]/SCE``, a shift path). Hold repair found 213 endpoints
and fixed them with 224 buffers. Utilization rose from 52.7% to 55%.

Global routing then stopped::

    Metal2  53.67%   overflow 25
    Metal3  42.02%   overflow 2
    Metal4  28.56%   overflow 63
    Metal5   8.11%   overflow 5
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 92 congested tiles, 50 lie in the 40 um west corridor at y = 900 to
1,200 um and 42 at x = 700 to 1,000 um at the same height, which are the two
lower corners of the SRAM stack. The nets are the span pipelines' read words,
read addresses and write words (``u_span1/read_word[7]``,
``u_span0/memory_read_address[2]``, ``u_span0/write_word[0]``) and the
formatter's readout nets, which run from the channels between the macros down
to the logic south of the stack.

Not done yet: the fix. The outline has to grow at RTL freeze anyway (55% after
the tree against 52% after routing), and the next run should keep each span's
read-modify-write registers in its channel between the macros and give the
stack's lower corners more room, judged at global route before detailed
routing.
