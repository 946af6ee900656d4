# Azurite-AME compact layout settings

# The Makefile reads this file after flow/config.mk, and the floorplan check reads both in the same order, so each
# setting that is not named here is that of releases 1.0 and 1.1.

# Outline
# The core is 712 rows of 0.27 um (89 steps of the 2.16 um snap) high and 1.6 times that wide on the 0.432 um
# grid, with the margin of release 1.0: die 311.904 x 196.560 um (61,308 um2, 84.3% of release 1.0's 72,702 um2).
export DIE_AREA = 0 0 311.904 196.560
export CORE_AREA = 2.16 2.16 309.744 194.400
# Starting utilization: 16,977 um2 of cells of the patched source and 19,663 um2 of macros over the core, which
# the floorplan check holds within one point
export CORE_UTILIZATION = 62.0

# Release that the views deliver
RELEASE = 2.0
