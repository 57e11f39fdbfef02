# The routed top after its ECO stage (flow/scripts/top_eco_*.tcl), in a build
# folder of its own, with the top's settings.
include $(dir $(lastword $(MAKEFILE_LIST)))../scp_top/config.mk
