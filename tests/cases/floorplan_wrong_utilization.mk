# Flow settings with the core sized for 70% utilization, which check_floorplan must reject
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk
export CORE_UTILIZATION = 70
