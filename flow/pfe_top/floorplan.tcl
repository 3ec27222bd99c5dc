# Top floorplan additions

# Swap in scan flip-flops and drive the clock gates' test enables
source $::env(SCAN_SWAP_TCL)
