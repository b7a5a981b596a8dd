# ============================================================================
# connect.tcl : supply pins of cells added after the grid
# ============================================================================

# Repair and the clock tree add cells after the grid is built, and the flow
# joins their supply pins only in its final step. They are joined after
# every step that adds cells, so that each database has whole supplies.
global_connect
