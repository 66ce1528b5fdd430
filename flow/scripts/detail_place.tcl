# Supplies of placed cells

# Connect the supplies of buffers added during placement
# The flow connects them only at a later stage, and the placed database is
# read on its own by the checks and the early sign-off.
global_connect
