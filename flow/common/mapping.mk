# ==============================================================================
# mapping.mk  flow scripts with the project's own ABC mapping
# ==============================================================================
# The flow's area script maps a slot to 5,307 logic cells where ABC's own
# choice mapping gives 1,938 in less area. Synthesis therefore runs with a
# folder of links to the flow's scripts in which abc_area.script is ours.

MAPPING_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/abc_map.script

# $(1) folder of links
define mapping_scripts
mkdir -p $(1) && for file in $(FLOW_HOME)/scripts/*; do ln -sfn $$file $(1)/; done && ln -sfn $(MAPPING_SCRIPT) $(1)/abc_area.script
endef
