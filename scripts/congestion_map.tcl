# GUIDES OF THE ROUTE STAGE
# The routed database keeps the global route as guides, one box per net, layer and run of GCells.
read_db $::env(CONGESTION_DB)
write_guides $::env(CONGESTION_GUIDES)
