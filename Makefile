SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

TOP := gangtok_hdr_top
LPF := constraints/gangtok_hdr.lpf
DEVICE := --85k --package CABGA554 --speed 8
SEED ?= 1

# IMAGES
# The shipping image builds into build/, the field update (IMAGE=update,
# FLICKER_UPDATE defined) into build/update/. Testbench builds keep their own
# folders under build/tb with an -update suffix.
IMAGE ?= shipping
ifeq ($(IMAGE),shipping)
IMAGE_DEFINES :=
BUILD := build
IMAGE_SUFFIX :=
else ifeq ($(IMAGE),update)
IMAGE_DEFINES := -DFLICKER_UPDATE
BUILD := build/update
IMAGE_SUFFIX := -update
else
$(error IMAGE must be shipping or update)
endif

# SOURCES
# Packages in the order that they import each other
PACKAGES := rtl/lane/lane_pkg.sv rtl/camera/camera_pkg.sv rtl/link/link_pkg.sv rtl/control/control_pkg.sv
PACKAGES += $(filter-out $(PACKAGES), $(sort $(wildcard rtl/*/*_pkg.sv)))
RTL := $(PACKAGES) $(filter-out $(PACKAGES), $(sort $(wildcard rtl/common/*.sv rtl/link/*.sv rtl/memory/*.sv \
    rtl/camera/*.sv rtl/lane/*.sv rtl/control/*.sv rtl/top/*.sv)))
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.v))

.PHONY: all lint pinplan synth pnr pack flash-image ooc release placement test-control clean ci pnr-ci pack-ci crossings-ci \
    test-top-flicker test-top-update test-top-update-ci growth growth-ci test-model test-common test-lane test-camera \
    test-tone test-guard test-memory \
    test-link-receiver test-link-output test-planted test-top test-flow test-pins ram-pins geometry-loads ebr-paths

all: lint pinplan synth

# LINT
lint:
	verilator --lint-only -Wall --timing -Irtl/tables --top-module $(TOP) $(IMAGE_DEFINES) \
	    flow/lint_waivers.vlt $(SIM_MODELS) $(RTL)

pinplan:
	python3 flow/pinplan.py --top rtl/top/$(TOP).sv --lpf $(LPF)

# SYNTHESIS
synth: $(BUILD)/synth/gangtok_hdr.json

$(BUILD)/synth/gangtok_hdr.json: $(RTL) flow/ecp5_cells.sv
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/yosys.log -p "read_slang $(IMAGE_DEFINES) --top $(TOP) flow/ecp5_cells.sv $(RTL); \
	    synth_ecp5 -nowidelut -top $(TOP); attrmvcp -copy -attr BEL; write_json $@; \
	    tee -q -o $(BUILD)/synth/stat.txt stat; write_verilog -noattr $(BUILD)/synth/gangtok_hdr.v"
	python3 flow/utilization.py --yosys $(BUILD)/synth/stat.txt

# PLACE AND ROUTE
# Every check runs even when an earlier one fails, so that each seed folder
# holds its full set of tables; the target then fails if any of them did.
SEED_DIR = $(BUILD)/pnr/seed$(SEED)
PLACER ?= static

pnr: $(BUILD)/synth/gangtok_hdr.json
	mkdir -p $(SEED_DIR)
	status=0; nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --placer $(PLACER) --seed $(SEED) \
	    --textcfg $(SEED_DIR)/gangtok_hdr.config --write $(SEED_DIR)/routed.json --sdf $(SEED_DIR)/routed.sdf \
	    --report $(SEED_DIR)/report.json -l $(SEED_DIR)/nextpnr.log -q || status=$$?; \
	python3 flow/timing_table.py --log $(SEED_DIR)/nextpnr.log --report $(SEED_DIR)/report.json \
	    | tee $(SEED_DIR)/timing.txt || status=1; \
	python3 flow/crossings.py --sdf $(SEED_DIR)/routed.sdf --routed $(SEED_DIR)/routed.json --synth $< \
	    | tee $(SEED_DIR)/crossings.txt || status=1; \
	python3 flow/utilization.py --nextpnr $(SEED_DIR)/report.json | tee $(SEED_DIR)/utilization.txt || status=1; \
	exit $$status

# Every control pin of every block RAM must come straight from a flop or a
# constant, so that no placement can put logic between them.
ram-pins: $(BUILD)/synth/gangtok_hdr.json
	python3 flow/ram_pins.py $< | tee $(BUILD)/synth/ram_pins.txt

# The merge_clk geometry crosses the die from the control unit, so it may
# only load the data input of a flop.
geometry-loads: $(BUILD)/synth/gangtok_hdr.json
	python3 flow/geometry_loads.py $< | tee $(BUILD)/synth/geometry_loads.txt

# Routed block RAM pin paths of one seed, for the record. It is not part of a
# seed's pass, because the flag at 15 % of the period is a margin of ours.
ebr-paths:
	python3 flow/ebr_paths.py --sdf $(SEED_DIR)/routed.sdf --routed $(SEED_DIR)/routed.json \
	    --json-out $(SEED_DIR)/block_ram_paths.json | tee $(SEED_DIR)/block_ram_paths.txt

RELEASE_JOBS ?= 4

release:
	$(MAKE) synth
	$(MAKE) -k -j$(RELEASE_JOBS) release-seed1 release-seed2 release-seed3 release-seed4; \
	    python3 flow/seed_summary.py $(BUILD)/pnr/seed1 $(BUILD)/pnr/seed2 $(BUILD)/pnr/seed3 $(BUILD)/pnr/seed4

release-seed%:
	$(MAKE) pnr SEED=$*

placement:
	python3 flow/placement_png.py $(BUILD)/pnr/seed$(SEED)/routed.json $(BUILD)/pnr/seed$(SEED)/placement.png

# BITSTREAM
# The shipping image sits at address 0 and names the update slot at 4 MiB as
# its multiboot address, so a PROGRAMN pulse loads the update and a failed
# update falls back to the shipping image. The update image sits in that
# slot and names no multiboot address.
BOOT_ADDRESS := 0x400000

# The bitstream's JTAG usercode carries HUB_VERSION (0x0103 or 0x0200).
ifeq ($(IMAGE),update)
USERCODE := 512
PACK_OPTIONS := --usercode $(USERCODE)
else
USERCODE := 259
PACK_OPTIONS := --usercode $(USERCODE) --bootaddr $(BOOT_ADDRESS)
endif

pack: $(BUILD)/pnr/seed$(SEED)/gangtok_hdr.config
	mkdir -p $(BUILD)/pack
	ecppack --compress --spimode fast-read --freq 38.8 $(PACK_OPTIONS) \
	    $< $(BUILD)/pack/gangtok_hdr.bit
	ls -l $(BUILD)/pack/gangtok_hdr.bit

$(BUILD)/pnr/seed$(SEED)/gangtok_hdr.config:
	$(MAKE) pnr SEED=$(SEED)

# FLASH IMAGE
# Both bitstreams are taken as packed, so the target builds neither of them.
SHIPPING_BIT ?= $(BUILD)/pack/gangtok_hdr.bit
UPDATE_BIT ?= $(BUILD)/update/pack/gangtok_hdr.bit

flash-image:
	python3 flow/flash_image.py --shipping $(SHIPPING_BIT) --update $(UPDATE_BIT) --boot-address $(BOOT_ADDRESS) \
	    --out $(BUILD)/flash/gangtok_hdr_flash.bin

# OUT OF CONTEXT
UNIT ?= control_unit
FREQ ?= 67
# IMAGE=update builds the unit of the update, for example
# make ooc IMAGE=update UNIT=merge_lane FREQ=120
OOC_PARAMETERS ?=

ooc:
	mkdir -p $(BUILD)/ooc/$(UNIT)
	yosys -q -l $(BUILD)/ooc/$(UNIT)/yosys.log -p "read_slang $(IMAGE_DEFINES) $(OOC_PARAMETERS) --top $(UNIT) flow/ecp5_cells.sv $(RTL); \
	    synth_ecp5 -nowidelut -top $(UNIT) -json $(BUILD)/ooc/$(UNIT)/unit.json; tee -q -o $(BUILD)/ooc/$(UNIT)/stat.txt stat"
	status=0; nextpnr-ecp5 $(DEVICE) --json $(BUILD)/ooc/$(UNIT)/unit.json --out-of-context --freq $(FREQ) \
	    --placer static --seed $(SEED) --report $(BUILD)/ooc/$(UNIT)/report.json \
	    -l $(BUILD)/ooc/$(UNIT)/nextpnr.log -q || status=$$?; \
	python3 flow/timing_table.py --out-of-context --log $(BUILD)/ooc/$(UNIT)/nextpnr.log \
	    --report $(BUILD)/ooc/$(UNIT)/report.json | tee $(BUILD)/ooc/$(UNIT)/timing.txt && exit $$status
	python3 flow/utilization.py --nextpnr $(BUILD)/ooc/$(UNIT)/report.json

# CONTROL UNIT TESTS
CAMERA_PKG ?= rtl/camera/camera_pkg.sv
CONTROL_RTL := rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/handshake_sync.sv rtl/common/async_fifo.sv \
    rtl/lane/lane_pkg.sv $(CAMERA_PKG) rtl/control/control_pkg.sv rtl/control/spi_slave.sv rtl/control/register_file.sv rtl/control/i2c_master.sv \
    rtl/control/exposure_sequencer.sv rtl/control/flash_bridge.sv rtl/control/control_unit.sv
CONTROL_TESTS := spi_read spi_restart commit register_range range_clamps i2c_sequence i2c_clear flash_reload flash_protect \
    domain_reset flicker_range

test-control: $(addprefix test-control-, $(CONTROL_TESTS))

# The flicker registers exist in the update image only and are tested alone.
test-control-flicker_range:
	mkdir -p $(BUILD)/control/flicker_range
	iverilog -g2012 -o $(BUILD)/control/flicker_range/sim -s flicker_range_tb rtl/lane/lane_pkg.sv \
	    rtl/control/flicker_registers.sv tb/unit/control/flicker_range_tb.sv 2> $(BUILD)/control/flicker_range/build.log
	vvp -n $(BUILD)/control/flicker_range/sim | tee $(BUILD)/control/flicker_range/sim.log
	grep -q "^PASS" $(BUILD)/control/flicker_range/sim.log

test-control-%:
	mkdir -p $(BUILD)/control/$*
	iverilog -g2012 -o $(BUILD)/control/$*/sim -s $*_tb $(CONTROL_RTL) tb/unit/control/control_models.sv tb/unit/control/$*_tb.sv
	vvp -n $(BUILD)/control/$*/sim $(PLUSARGS) | tee $(BUILD)/control/$*/sim.log
	grep -q "^PASS" $(BUILD)/control/$*/sim.log

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/pack $(BUILD)/flash $(BUILD)/ooc $(BUILD)/control

# CONTINUOUS INTEGRATION
# CI places and routes seed 1 to prove that the whole design fits, routes and
# packs, and checks its clock crossings. Its placement is not timing driven
# and it routes with router2, which together take about a quarter of the
# release setting's time. Timing is judged by the release runs, so a missed
# clock is only listed here, and any other nextpnr error fails.
# router2 runs with its alternative weights, because with the default ones
# the overuse of some netlists falls for about 30 iterations and then grows
# without end (see the CI time record).
CI_PNR := $(BUILD)/pnr/ci

ci:
	python3 flow/run_ci.py

pnr-ci: $(BUILD)/synth/gangtok_hdr.json
	mkdir -p $(CI_PNR)
	status=0; nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --placer static --no-tmdriv --router router2 \
	    --router2-alt-weights --seed $(SEED) --textcfg $(CI_PNR)/gangtok_hdr.config --write $(CI_PNR)/routed.json --sdf $(CI_PNR)/routed.sdf \
	    --report $(CI_PNR)/report.json -l $(CI_PNR)/nextpnr.log -q || status=$$?; \
	python3 flow/pnr_status.py --log $(CI_PNR)/nextpnr.log --exit-code $$status --config $(CI_PNR)/gangtok_hdr.config
	python3 flow/timing_table.py --misses-listed --log $(CI_PNR)/nextpnr.log --report $(CI_PNR)/report.json | tee $(CI_PNR)/timing.txt
	python3 flow/utilization.py --nextpnr $(CI_PNR)/report.json | tee $(CI_PNR)/utilization.txt

crossings-ci:
	python3 flow/crossings.py --sdf $(CI_PNR)/routed.sdf --routed $(CI_PNR)/routed.json \
	    --synth $(BUILD)/synth/gangtok_hdr.json | tee $(CI_PNR)/crossings.txt

pack-ci:
	mkdir -p $(BUILD)/pack
	ecppack --compress --spimode fast-read --freq 38.8 $(PACK_OPTIONS) \
	    $(CI_PNR)/gangtok_hdr.config $(BUILD)/pack/gangtok_hdr_ci.bit
	test -s $(BUILD)/pack/gangtok_hdr_ci.bit

test-model:
	python3 -m model.tables --check rtl/tables
	python3 -m pytest -q tests

test-common:
	bash tb/unit/common/run.sh

test-lane:
	IMAGE=$(IMAGE) bash tb/unit/lane/run.sh

test-camera:
	IMAGE=$(IMAGE) bash tb/unit/camera/run.sh all

test-tone:
	IMAGE=$(IMAGE) bash tb/unit/camera/run.sh tone

test-guard:
	bash tb/unit/guard/run.sh

test-memory:
	$(MAKE) -k -C tb/unit/memory test check-fails listed-misses

test-link-receiver:
	python3 tb/unit/link/receiver_test.py --image $(IMAGE)

test-link-output:
	python3 tb/unit/link/output_test.py
	mkdir -p $(BUILD)/link
	iverilog -g2012 -o $(BUILD)/link/output_idle.vvp -s output_idle_tb rtl/link/output_timing.sv tb/unit/link/output_idle_tb.sv
	vvp -n $(BUILD)/link/output_idle.vvp | tee $(BUILD)/link/output_idle.log
	grep -q "^PASS" $(BUILD)/link/output_idle.log

test-planted:
	python3 flow/mutants.py run

test-pins:
	bash tb/unit/top/run.sh

test-top:
	python3 flow/run_top_cases.py --image $(IMAGE)

# Every short case on the update image with the flicker rule enabled
test-top-flicker:
	python3 flow/run_top_cases.py --image update --flicker

# The cases of the flicker rule alone, on the update image
test-top-update:
	python3 flow/run_top_cases.py --image update $(UPDATE_CASES)

# CI runs three of them: the rule itself, the tone fallback and the map
# clear after a loss.
CI_UPDATE_CASES := top_flicker top_flicker_fallback top_flicker_loss

test-top-update-ci:
	python3 flow/run_top_cases.py --image update $(CI_UPDATE_CASES)

# Growth of the weighting and deghost unit from the shipping image to the
# update. CI accepts the listed misses of flow/unit_growth.py and no others.
growth:
	python3 flow/unit_growth.py --out build/growth

growth-ci:
	python3 flow/unit_growth.py --out build/growth --listed

test-flow:
	python3 flow/flow_selftest.py

# FULL-SIZE RUNS
# Each case is one Verilator process on one core, FULL_JOBS side by side.
# FULL_THREADS builds the simulation with that many threads per case. The
# update image also runs full_flicker, whose settings set the flicker enable,
# and starts it first because it is the only case of the rule at full size.
FULL := $(BUILD)/full
FULL_CASES := top_full full_tolerance full_stops full_restart full_cut_row0
ifeq ($(IMAGE),update)
FULL_CASES := full_flicker $(FULL_CASES)
endif
FULL_THREADS ?= 1
FULL_JOBS ?= 5
FULL_REPORT_OPTIONS := --vectors $(FULL) $(if $(filter full_flicker,$(FULL_CASES)),--flicker full_flicker)

# A threaded build keeps a folder of its own, so that it never relinks the
# binary of a single-threaded run still going.
FULL_BUILD := full$(IMAGE_SUFFIX)$(if $(filter-out 1,$(FULL_THREADS)),-threads$(FULL_THREADS))

.PHONY: full full-report

full:
	for name in $(FULL_CASES); do \
	    test -f tests/cases/$$name.json || { echo "full: tests/cases/$$name.json is missing"; exit 1; }; \
	done
	mkdir -p $(FULL)
	for name in $(FULL_CASES); do python3 -m model.vectors tests/cases/$$name.json $(FULL)/$$name || exit 1; done
	status=0; tb/top/run.sh $(addprefix $(FULL)/,$(FULL_CASES)) --out $(FULL)/runs --build $(FULL_BUILD) --jobs $(FULL_JOBS) \
	    --threads $(FULL_THREADS) --image $(IMAGE) --plusarg +progress || status=$$?; \
	python3 flow/full_report.py --runs $(FULL)/runs $(FULL_REPORT_OPTIONS) $(FULL_CASES) | tee $(FULL)/report.txt && exit $$status

full-report:
	python3 flow/full_report.py --runs $(FULL)/runs $(FULL_REPORT_OPTIONS) $(FULL_CASES) | tee $(FULL)/report.txt

# SHIPPING AND UPDATE IMAGES
# Both images must set every pin, I/O cell and PLL alike and make the same
# HyperRAM traffic. compare-images takes two routed configurations, by
# default seed 1 of each image.
SHIPPING_CONFIG ?= build/pnr/seed$(SEED)/gangtok_hdr.config
UPDATE_CONFIG ?= build/update/pnr/seed$(SEED)/gangtok_hdr.config
IMAGES := $(BUILD)/images

.PHONY: compare-images compare-packed compare-images-planted trace trace-compare trace-planted

compare-images:
	python3 flow/compare_images.py $(SHIPPING_CONFIG) $(UPDATE_CONFIG)

# The same comparison on two packed bitstreams, as ecpunpack reads them back.
# Compare unpacked with unpacked only, because the unpacker writes default
# settings that nextpnr leaves out. The boot address is allowed to differ,
# because only the shipping image names the update slot.
compare-packed:
	mkdir -p $(IMAGES)
	ecpunpack $(SHIPPING_BIT) $(IMAGES)/shipping_unpacked.config
	ecpunpack $(UPDATE_BIT) $(IMAGES)/update_unpacked.config
	python3 flow/compare_images.py --allow BOOTADDR $(IMAGES)/shipping_unpacked.config $(IMAGES)/update_unpacked.config

# One PIO setting and one bit of a PLL divider are changed in copies of a
# configuration, and a third copy names a setting that no kind covers. Each
# copy must fail against the original.
compare-images-planted:
	mkdir -p $(IMAGES)
	sed '0,/^enum: PIO\([A-D]\)\.PULLMODE UP$$/s//enum: PIO\1.PULLMODE DOWN/' $(SHIPPING_CONFIG) > $(IMAGES)/pio_changed.config
	sed '0,/^word: CLKFB_DIV \([01]*\)0$$/s//word: CLKFB_DIV \11/' $(SHIPPING_CONFIG) > $(IMAGES)/pll_changed.config
	sed '0,/^enum: PIOA\./s//enum: PIOX./' $(SHIPPING_CONFIG) > $(IMAGES)/unknown_setting.config
	! cmp -s $(SHIPPING_CONFIG) $(IMAGES)/pio_changed.config
	! cmp -s $(SHIPPING_CONFIG) $(IMAGES)/pll_changed.config
	python3 flow/compare_images.py $(SHIPPING_CONFIG) $(SHIPPING_CONFIG)
	! python3 flow/compare_images.py $(SHIPPING_CONFIG) $(IMAGES)/pio_changed.config > $(IMAGES)/pio_changed.txt
	grep "^DIFF pio" $(IMAGES)/pio_changed.txt
	! python3 flow/compare_images.py $(SHIPPING_CONFIG) $(IMAGES)/pll_changed.config > $(IMAGES)/pll_changed.txt
	grep "^DIFF pll" $(IMAGES)/pll_changed.txt
	! python3 flow/compare_images.py $(SHIPPING_CONFIG) $(IMAGES)/unknown_setting.config > $(IMAGES)/unknown_setting.txt
	grep "no kind for enum PIOX" $(IMAGES)/unknown_setting.txt

# The trace of one case in one image. The update image runs the case with
# the flicker rule enabled in every camera.
CASE ?= top_smoke
TRACES := build/traces
TRACE_JOBS ?= 1

trace:
	@grep -q FLICKER_UPDATE rtl/lane/lane_pkg.sv || [ "$(IMAGE)" = shipping ] || \
	    { echo "trace: no update image in this tree (FLICKER_UPDATE of lane_pkg)"; exit 1; }
	if [ "$(IMAGE)" = shipping ]; then \
	    python3 flow/run_top_cases.py $(CASE) --jobs $(TRACE_JOBS) --memory-trace $(TRACES)/shipping; \
	else \
	    python3 flow/run_top_cases.py $(CASE) --jobs $(TRACE_JOBS) --image update --flicker --memory-trace $(TRACES)/update; \
	fi

trace-compare:
	@grep -q FLICKER_UPDATE rtl/lane/lane_pkg.sv || \
	    { echo "trace-compare: no update image in this tree (FLICKER_UPDATE of lane_pkg)"; exit 1; }
	status=0; \
	$(MAKE) trace IMAGE=shipping || status=1; \
	$(MAKE) trace IMAGE=update || status=1; \
	python3 flow/compare_traces.py $(TRACES)/shipping/$(CASE).txt $(TRACES)/update/$(CASE).txt || status=1; \
	exit $$status

# Two runs of one case must give equal traces, and a copy of the trace with
# one address changed must fail.
trace-planted:
	python3 flow/run_top_cases.py $(CASE) --jobs $(TRACE_JOBS) --memory-trace $(TRACES)/first
	python3 flow/run_top_cases.py $(CASE) --jobs $(TRACE_JOBS) --memory-trace $(TRACES)/second
	python3 flow/compare_traces.py $(TRACES)/first/$(CASE).txt $(TRACES)/second/$(CASE).txt
	mkdir -p $(TRACES)/changed
	awk 'NR == 5 { digit = substr($$3, 12, 1); $$3 = substr($$3, 1, 11) (digit == "0" ? "1" : "0") } { print }' \
	    $(TRACES)/first/$(CASE).txt > $(TRACES)/changed/$(CASE).txt
	! cmp -s $(TRACES)/first/$(CASE).txt $(TRACES)/changed/$(CASE).txt
	! python3 flow/compare_traces.py $(TRACES)/first/$(CASE).txt $(TRACES)/changed/$(CASE).txt > $(TRACES)/changed/report.txt
	grep "DIFF port .* command" $(TRACES)/changed/report.txt

# NETLIST SIMULATION
NETLIST := $(BUILD)/netlist
# Verilator builds with this many jobs, 0 for every core
NETLIST_JOBS ?= 0

.PHONY: netlist-smoke

$(NETLIST)/gangtok_hdr.v: $(RTL) flow/ecp5_cells.sv
	mkdir -p $(NETLIST)
	yosys -q -l $(NETLIST)/yosys.log -p "read_slang $(IMAGE_DEFINES) --top $(TOP) flow/ecp5_cells.sv $(RTL); \
	    synth_ecp5 -nowidelut -top $(TOP); write_verilog -noattr $@"

netlist-smoke: $(NETLIST)/gangtok_hdr.v
	python3 -m model.vectors tests/cases/top_smoke.json $(NETLIST)/cases/top_smoke
	tb/top/run.sh $(NETLIST)/cases/top_smoke --netlist $< --image $(IMAGE) --jobs $(NETLIST_JOBS)

# SHIPPING NETLIST IDENTITY
# The shipping netlist of the working tree and that of a reference commit,
# both written by write_verilog -noattr, must have the same MD5. The
# reference is exported into the build folder and synthesized there.
REFERENCE ?= 742da17
IDENTITY_JOBS ?= 2

.PHONY: netlist-identity identity-ci

netlist-identity:
	mkdir -p build
	bash flow/netlist_identity.sh $(REFERENCE) build/identity $(IDENTITY_JOBS) | tee build/identity.txt

# CI compares the netlist of make synth with the sum of the shipping
# reference netlist, so that it needs no history. The sum was taken from
# make synth of the reference commit.
RELEASE_NETLIST_MD5 ?= $(shell cut -d ' ' -f 1 flow/release_netlist.md5)

identity-ci: $(BUILD)/synth/gangtok_hdr.json
	@[ "$(IMAGE)" = shipping ] || { echo "identity-ci: the shipping image only"; exit 1; }
	@[ -n "$(RELEASE_NETLIST_MD5)" ] || { echo "identity-ci: no release sum"; exit 1; }
	@sum=$$(md5sum < $(BUILD)/synth/gangtok_hdr.v | cut -d ' ' -f 1); \
	echo "shipping netlist $$sum, reference $(RELEASE_NETLIST_MD5)"; \
	[ "$$sum" = "$(RELEASE_NETLIST_MD5)" ]

# RELEASE CHECKS
# The four-state run and the coverage run use the short cases of CI except
# the listed misses. Coverage must reach 90 % of the RTL lines.
UPDATE_CASES := $(shell python3 -c "import sys; sys.path.insert(0, 'flow'); import run_top_cases as r; \
    print(' '.join(r.UPDATE_CASES))")
SHORT_CASES := $(shell python3 -c "import sys; sys.path.insert(0, 'flow'); import run_top_cases as r; \
    print(' '.join(c for c in r.cases_for('$(IMAGE)') if c not in r.read_listed()))")
CHECKS := $(BUILD)/checks
COVERAGE_JOBS ?= 8

.PHONY: fourstate coverage accuracy accuracy-update signoff

fourstate:
	python3 -m model.vectors tests/cases/top_smoke.json $(CHECKS)/fourstate/top_smoke
	tb/top/run.sh $(CHECKS)/fourstate/top_smoke --sim icarus --out $(CHECKS)/fourstate/runs --image $(IMAGE)

coverage:
	for name in $(SHORT_CASES); do python3 -m model.vectors tests/cases/$$name.json $(CHECKS)/coverage/$$name || exit 1; done
	tb/top/run.sh $(addprefix $(CHECKS)/coverage/,$(SHORT_CASES)) --coverage --jobs $(COVERAGE_JOBS) --out $(CHECKS)/coverage/runs \
	    --image $(IMAGE)
	awk '/^RTL line coverage/ { found = 1; if ($$(NF - 1) < 90.0) { print "coverage below 90 %"; exit 1 } } \
	    END { if (!found) { print "no coverage figure"; exit 1 } }' build/tb/verilator-rtl$(IMAGE_SUFFIX)-coverage/coverage.txt

accuracy:
	python3 -m model.run_accuracy --all --jobs 11 --out $(BUILD)/accuracy

# The pulsed-light bursts on their reporting seeds, then every shipping burst with the
# flicker rule off and on. The second run goes ahead when the first misses a bar.
UPDATE_JOBS ?= 3

accuracy-update:
	mkdir -p $(BUILD)/flicker $(BUILD)/flicker_shipping
	status=0; \
	python3 -m model.run_flicker --all --jobs $(UPDATE_JOBS) --out $(BUILD)/flicker \
	    | tee $(BUILD)/flicker/report.txt || status=1; \
	python3 -m model.run_flicker --shipping --jobs $(UPDATE_JOBS) --out $(BUILD)/flicker_shipping \
	    | tee $(BUILD)/flicker_shipping/report.txt || status=1; \
	exit $$status

# Every release result from committed files: timing on four seeds with the
# crossing and hold tables, the bitstream of seed 1, the netlist smoke test,
# the four-state run, coverage, the full-size runs and the accuracy figures.
signoff:
	$(MAKE) -k release pack netlist-smoke fourstate coverage full accuracy
