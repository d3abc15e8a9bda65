# rbu block build

DESIGN      := rbu
ROOT        := $(CURDIR)
BUILD       := $(ROOT)/build
BLOCK_BUILD := $(BUILD)/$(DESIGN)
FLOW_BUILD  := $(BUILD)/flow

PYTHON   ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad
THREADS  ?= 8

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all help ci
all: place

# the checks that CI runs on every landing
ci: ci-flow

help:
	@echo "make synth | floorplan | global-place | place | ci | ci-flow | flow-selftest | flow-image | flow-congestion | flow-clean"
	@echo "variables: REPLAY_DEPTH=$(REPLAY_DEPTH) CORE_UTILIZATION=$(CORE_UTILIZATION) THREADS=$(THREADS)"

include flow/flow.mk
