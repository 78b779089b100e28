# Cells kept out of every sizing step

# The stock floorplan and post-placement repair steps size cells without
# reading the flow's list, and took thousands of the small xp cells.
set_dont_use $::env(DONT_USE_CELLS)
