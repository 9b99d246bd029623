# ============================================================================
# connect_supplies.tcl - supply pins of cells added by the stage
# ============================================================================

# Buffers and resized cells from placement and repair come without supply
# connections, so the grid's rules are applied again before the stage is
# saved.
global_connect
