# Drivers of the partitions' pins at the top

# The partition's constraints time its inputs as driven by an sg13g2_buf_4.
# The port buffers into its front-end pins were sg13g2_buf_1, which took
# 0.54 ns at the slow corner into the partition's wire and slowed its first
# buffer by 0.17 ns, so that the flat chip missed setup into the frame
# number by up to 0.227 ns (top-v5-eco1). Placement's buf_1 repeaters on the
# register file's nets to the partitions' north pins then came out at 303.8
# and 302.6 fF against their 0.3 pF limit after routing (top-v6-eco1 and
# top-v6-eco2). Every buffer or inverter that drives a partition pin gets
# that drive at the resize step, and again in the top's ECO round for the
# buffers that repair added after placement. The top's flow configuration
# and its ECO round in flow/flow.mk read this file.
PARTITION_INPUT_DRIVER = sg13g2_buf_4
PARTITION_INPUT_WEAKER = sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2
