# DERIVATIVE AT CONTEXT DEPTH 8
# The planned depth. Only the depth and what follows from it differ from the base design.
CONTEXT_DEPTH := 8
BUILD_ROOT := build/ctx8
SIGNOFF_TILE := finkel_tile_ctx8
SIGNOFF_TOP := finkel_top_ctx8
TARGET_PREFIX := ctx8-
IMAGE_DIR := doc/images/ctx8
ECO_LISTS := eco/ctx8

# HAND-OFF NAMES
# The layouts keep the RTL's level names. The hand-off views add this suffix to them, so that an SoC can
# hold both designs in one library.
LEVEL_SUFFIX := _ctx8

# TILE OUTLINE
# Frozen as the base's was. The routed tile at the derived outline held 2,430 um2 of cells, so the core is
# sized for 54% of that after routing: 82.512 x 54.00 um core, 84.672 x 56.16 um die, 1.51:1 on the height grid.
TILE_DIE_WIDTH := 84.672
TILE_DIE_HEIGHT := 56.16

# IR MAPS
IR_MAP_GEOMETRY_TILE := --width 84.672 --height 56.16 --pixel 1.08 --scale 5
IR_MAP_GEOMETRY_TOP := --width 361.152 --height 178.2 --pixel 2.16 --scale 3

# SIGN-OFF
SIGNOFF_STEPS := tile signoff-tile signoff-tile-shift top crosstalk signoff-top signoff-top-shift own-checks ir-maps handoff \
  eco-proof signoff-tile-eco signoff-top-eco
