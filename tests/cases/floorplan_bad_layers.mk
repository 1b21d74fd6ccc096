# Flow settings with signal routing allowed up to M8, one layer above the
# specification's M7. The floorplan check must reject them.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT_RATIO = 4.5
export SCAN_CHAINS = 8
export SCAN_BUS_CHAIN = 7
export SCAN_PLAIN_FLOPS = u_reset_sync.*
export SCAN_SYNC_FIRST_STAGE = *.stage1*
export MACRO_CHANNEL_WIDTH = 8.1
