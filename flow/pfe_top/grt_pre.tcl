# Top global route settings

# Route the clock tree on M5 to M7
# The tree is built for wires on M5 (set_wire_rc -clock), but the third top
# routed 46% of its clock wire on M2 and M3, at twice the resistance. One
# branch net of 256 um (70 um on M3) then delayed a leaf by 85 ps at SS, which
# put its pose register 74 ps after the port registers' mean, and a leaf
# with 20 um on M2 and M3 read 72.7 ps of clock-pin slew at TT.
# From M4 up, the fifth base top still laid 56% of the wire of the nets that
# drive clock buffers on M4, whose horizontal wires extract at 18 ohm/um
# against 11.9 on M6. One branch net there, 107 um of M4 to twelve leaves,
# reached its far leaf 30 ps late at FF with 100 ps of slew. From M5 up, the
# horizontal wires of these nets go to M6. The router keeps the leaf nets on
# the signal layers whatever the range.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(PFE_CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
