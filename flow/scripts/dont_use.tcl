# Barred cells for steps that repair

# The floorplan's sizing and the post-placement repair set no dont-use
# list of their own, so they would use every cell of the libraries.
set_dont_use $::env(DONT_USE_CELLS)
