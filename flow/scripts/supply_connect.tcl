# Supply pins of added cells

# Connect the buffers that repair has added since the power grid
# The stock flow runs global_connect only in its final report, so without
# this every repair buffer has open supply pins until then.
global_connect
