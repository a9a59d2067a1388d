# Cells added since the power grid (port and repair buffers) get their supply
# pins connected here. The stock flow only does this in its final report.
global_connect
