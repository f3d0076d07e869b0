# Back-end commands of the layout tool

# Repair timing on the extracted routes, routing again where cells change
ROUTED_REPAIR := repair_routed_timing -rounds 3
