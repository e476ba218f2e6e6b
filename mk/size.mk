# Flip-flops and cells by unit, from the flat and the unit-kept synthesis of rtl/
SIZE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIZE_WORK ?= $(SIZE_ROOT)/build/size

.PHONY: size
size:
	SIZE_WORK=$(SIZE_WORK) FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) bash $(SIZE_ROOT)/scripts/size_by_unit.sh
