# Bench at the accepted replay-queue depths

BENCH_DEPTHS ?= 24 32 41 48
DEPTHS_DIR   ?= build/bench-depths
DEPTHS_TOP   ?= rtl/rbu.sv

.PHONY: bench-depths

# Each depth runs every bench run on its own copy of the top under $(DEPTHS_DIR)/DEPTH/, and
# the target fails if any run fails or the full-queue run finds another depth.
bench-depths:
	@mkdir -p $(DEPTHS_DIR) && set -o pipefail && \
	  BENCH_DEPTHS="$(BENCH_DEPTHS)" DEPTHS_DIR=$(DEPTHS_DIR) DEPTHS_TOP=$(DEPTHS_TOP) SIGNOFF=$(SIGNOFF) \
	  SIGNOFF_JOBS=$(SIGNOFF_JOBS) PYTHON=$(PYTHON) tb/bench_depths.sh 2>&1 | tee $(DEPTHS_DIR)/bench_depths.log
