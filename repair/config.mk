# ---------------------------------------------------------------------------
# config.mk    Layout settings of release 1.4.1
# ---------------------------------------------------------------------------

# The compact base's settings of release 1.4, with its spare plan and clock
# tree, on the outline and pins of the 1.4 base's final layout, as 1.5 has
# them
include $(dir $(lastword $(MAKEFILE_LIST)))../lowpower/config.mk
