# BASE DESIGN
# Context depth 12, the top of the accepted range.
CONTEXT_DEPTH := 12
BUILD_ROOT := build
SIGNOFF_TILE := finkel_tile
SIGNOFF_TOP := finkel_top
TARGET_PREFIX := 
IMAGE_DIR := doc/images
ECO_LISTS := eco

# HAND-OFF NAMES
# The base's views keep the RTL's level names.
LEVEL_SUFFIX :=

# TILE OUTLINE
# Frozen with the RTL. The routed tile at the derived outline held 2,707 um2 of cells, so the core is sized
# for 54% of that after routing: 92.88 x 54.00 um core, 95.04 x 56.16 um die, 1.69:1 on the height grid.
TILE_DIE_WIDTH := 95.04
TILE_DIE_HEIGHT := 56.16

# IR MAPS
# Die sizes, one pixel for each placement row at the tile and two at the top
IR_MAP_GEOMETRY_TILE := --width 95.04 --height 56.16 --pixel 1.08 --scale 5
IR_MAP_GEOMETRY_TOP := --width 402.624 --height 178.2 --pixel 2.16 --scale 3

# SIGN-OFF
# The release run also proves the metal-only ECO stage and writes the hand-off views.
SIGNOFF_STEPS := tile signoff-tile signoff-tile-shift top crosstalk signoff-top signoff-top-shift own-checks ir-maps handoff \
  eco-proof signoff-tile-eco signoff-top-eco
