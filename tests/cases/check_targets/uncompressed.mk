# ----------------------------------------------------------------------------
# uncompressed.mk  Slice scan without compression, eight chains
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
SLICE_UTILIZATION   := 0.54
SLICE_ASPECT        := 2
SLICE_PLACED_UTILIZATION := 0.50
SLICE_CORE_WIDTH    := 149.904
SLICE_CORE_HEIGHT   := 299.7
SLICE_LAYERS        := M1-M6
SLICE_SCAN_PORTS    := 8
SLICE_CHAINS        := 8
SLICE_CHAIN_LENGTH  := 1200
SLICE_CHAIN_BALANCE := 2
SLICE_SYNCHRONIZERS :=

