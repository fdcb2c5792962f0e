# Clock, tap and repair buffers from the tree stage get their supplies here,
# ahead of routing, because the stock flow connects them only in its final
# report.
global_connect
