# Top level, speed grade C0

include $(dir $(lastword $(MAKEFILE_LIST)))../rbs_top/config.mk
include $(FLOW_DIR)/c0.mk

# partition views
# The partitions are those of C0, unless the build names another grade.
PARTITION_GRADE ?= c0
C0_PARTITION_FOLDER = $(PARTITION_BUILD)/$(1)$(if $(PARTITION_GRADE),_$(PARTITION_GRADE))
export PARTITION_LEFS = $(foreach partition,rbs_slice rbs_pack,$(call C0_PARTITION_FOLDER,$(partition))/views/$(partition).lef)
export PARTITION_LIBS = $(foreach partition,rbs_slice rbs_pack,$(call C0_PARTITION_FOLDER,$(partition))/views/$(partition)_SS.lib)
export ADDITIONAL_GDS = $(foreach partition,rbs_slice rbs_pack,$(call C0_PARTITION_FOLDER,$(partition))/final.gds)
