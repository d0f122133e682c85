# RTL file lists, leaves first
COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
TILE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/tile/*.v))
CLUSTER_RTL := $(TILE_RTL) $(sort $(wildcard rtl/cluster/*.v))
