# Clock, tap and repair buffers from the tree stage get their supplies here,
# ahead of routing, because the stock flow connects them only in its final
# report.
global_connect

# The repair at global route fixes slew against global-route parasitics,
# which read low on long nets with many loads. In run r03 the worst pin
# (net6355, a BUFx6f driving 60 pins) read 288.9 ps at the slow corner by
# global-route parasitics of that database and 354.7 ps at sign-off after
# detailed routing, against a 320 ps limit: 1.23 times as much. A 30% margin
# repairs such a net to 224 ps, which leaves room for a ratio of 1.43. With a
# 20% margin the repair on r03's database changed 10 nets (19 buffers, 2
# resized cells), so the margin costs little area. The margin is set here,
# in the global route stage only, so that placement is not changed by it.
set ::env(SLEW_MARGIN) 30
