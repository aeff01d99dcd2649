ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/memory
BINARY  := $(BUILD)/sim/Vframe_store_tb
CASES   := basic basic_narrow delay_step eye mem_reset merge_reset first_cycle bandwidth train_overflow \
           round_trip reset_width eye_noisy_edge

SOURCES := $(ROOT)/sim/ecp5/oddrx1f.v $(ROOT)/sim/ecp5/iddrx1f.v $(ROOT)/sim/ecp5/delayf.v \
           $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/reset_sync.sv $(ROOT)/rtl/common/async_fifo.sv \
           $(ROOT)/rtl/memory/skid_buffer.sv $(ROOT)/rtl/memory/burst_ram.sv $(ROOT)/rtl/memory/hyperram_phy.sv $(ROOT)/rtl/memory/hyperram_controller.sv \
           $(ROOT)/rtl/memory/frame_store_streams.sv $(ROOT)/rtl/memory/frame_store.sv \
           hyperram_model.sv frame_store_tb.sv

.PHONY: all test check-fails listed-misses sweep timing equivalence clean

all: test check-fails listed-misses

$(BINARY): $(SOURCES)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module frame_store_tb -Mdir $(BUILD)/sim -o Vframe_store_tb $(SOURCES)

test: $(BINARY)
	./run_cases.sh $(BINARY) $(BUILD)/logs $(CASES)

# A corrupted stored byte and a missing case file must both fail.
check-fails: $(BINARY)
	./run_cases.sh --expect-fail $(BINARY) $(BUILD)/logs bad_corrupt missing_case

# With burst jitter the sampling rule itself leaves less than the setup and
# hold floor at some round trips near either end of the chain. The case must
# fail on that floor alone, with every sampling tap on the rule.
listed-misses: $(BINARY)
	./run_cases.sh --listed-miss 'capture keeps setup [0-9]+ ps and hold [0-9]+ ps, below [0-9]+ ps$$' \
	    $(BINARY) $(BUILD)/logs eye_noisy_edge_floor

# Every round trip from 2.00 to 8.15 ns in steps of 0.05 ns, each from power-up.
# Kept out of CI for its length.
JOBS ?= 4

sweep: $(BINARY)
	JOBS=$(JOBS) ./round_trip_sweep.sh $(BINARY) $(BUILD)/sweep 2.00 8.15 0.05

SEED ?= 1

timing:
	./timing.sh $(BUILD)/timing/seed$(SEED) $(SEED)

# The streams of the tree against those of a commit, cycle for cycle.
REFERENCE ?= HEAD

equivalence:
	./streams_equivalence.sh $(REFERENCE) 14 $(BUILD)/equivalence

clean:
	rm -rf $(BUILD)/sim $(BUILD)/logs
