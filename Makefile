# Digitizer firmware: lint, tests, synthesis, place and route, release runs

BUILD   ?= build
SEED    ?= 1
SEEDS   ?= 1 2 3 4
DEVICE  := --85k --package CABGA756 --speed 8
LPF     := constraints/dgtz.lpf
STAGE   := python3 flow/run_stage.py

PACKAGE_SRC := rtl/common/dgtz_pkg.sv
COMMON_SRC  := $(PACKAGE_SRC) $(filter-out $(PACKAGE_SRC),$(sort $(wildcard rtl/common/*.sv)))
SHELL_SRC   := $(COMMON_SRC) $(filter-out rtl/shell/dgtz_role_boundary.sv,$(sort $(wildcard rtl/shell/*.sv rtl/shell/*/*.sv)))
ROLE_A_SRC  := $(COMMON_SRC) $(sort $(wildcard rtl/role_a/*.sv rtl/role_a/*/*.sv))
ROLE_B_SRC  := $(COMMON_SRC) $(sort $(wildcard rtl/role_b/*.sv rtl/role_b/*/*.sv))
SIM_SRC     := $(sort $(wildcard rtl/sim/ecp5/*.sv))
ECP5_CELLS  := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
YOSYS_VERSION := $(shell yosys -V 2>/dev/null)

export BUILD

.PHONY: all lint test unit tb synth synth-a synth-b shell-digest pack pack-a pack-b pnr-a pnr-b reference placement \
        compare docs model coverage netlist-smoke netlist-images netlist-planted release clean

all: test

# Lint
lint:
	python3 tests/run_checks.py --only lint-verilator lint-icarus lint-verilator-b lint-icarus-b

# CI checks: lint, unit tests, top-level testbench, synthesis and packing
test:
	python3 tests/run_checks.py

# Synthesis: the shell alone with the role as a black box, each role alone, then joined
$(BUILD)/synth/shell.json: FORCE
	@mkdir -p $(BUILD)/synth
	SOURCES="$(SHELL_SRC) rtl/shell/dgtz_role_boundary.sv" OUTPUT=$@ ECP5_CELLS=$(ECP5_CELLS) \
	$(STAGE) synth-shell --inputs $(SHELL_SRC) rtl/shell/dgtz_role_boundary.sv flow/synth_shell.tcl flow/io_cells.v \
	  --outputs $@ --log $(BUILD)/synth/shell.log -- yosys -c flow/synth_shell.tcl

$(BUILD)/synth/role_%.json: FORCE
	@mkdir -p $(BUILD)/synth
	SOURCES="$(ROLE_$(shell echo $* | tr a-z A-Z)_SRC)" OUTPUT=$@ ECP5_CELLS=$(ECP5_CELLS) \
	$(STAGE) synth-role-$* --inputs $(ROLE_$(shell echo $* | tr a-z A-Z)_SRC) flow/synth_role.tcl \
	  flow/io_cells.v $(ECP5_CELLS) --key "$(YOSYS_VERSION)" \
	  --outputs $@ --log $(BUILD)/synth/role_$*.log -- yosys -c flow/synth_role.tcl

# Image B's role has its carry operand inverters folded into the carry cells, and its carry
# chains start with a half that ignores the carry in (flow/join.py)
JOIN_b := --fold-carry-inverters --start-carry-chains

$(BUILD)/synth/image_%.json: $(BUILD)/synth/shell.json $(BUILD)/synth/role_%.json FORCE
	$(STAGE) join-$* --inputs $(BUILD)/synth/shell.json $(BUILD)/synth/role_$*.json flow/join.py \
	  --key="$(JOIN_$*)" --outputs $@ -- python3 flow/join.py --shell $(BUILD)/synth/shell.json \
	  --role $(BUILD)/synth/role_$*.json --output $@ $(JOIN_$*)

# Keep each role netlist: make would delete it as an intermediate file, and the role stage
# would then rerun on every build
.PRECIOUS: $(BUILD)/synth/role_%.json

synth: synth-a
synth-a: $(BUILD)/synth/image_a.json
synth-b: $(BUILD)/synth/image_b.json

# Shell netlist of the last synthesis against the committed placement's; it synthesizes nothing,
# so a missing netlist fails
shell-digest:
	python3 flow/check_shell_digest.py --placement constraints/shell_placement.json \
	  --shell $(BUILD)/synth/shell.json --joined $(BUILD)/synth/image_a.json $(BUILD)/synth/image_b.json

# Packing only, for CI
pack: pack-a
pack-a pack-b: pack-%: $(BUILD)/synth/image_%.json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --log $(BUILD)/synth/pack_$*.log -q
	python3 flow/check_pack.py $(BUILD)/synth/pack_$*.log

# Place and route, one image and seed; the shell comes from the committed placement when it exists
PLACEMENT ?= $(wildcard constraints/shell_placement.json)
FLOORPLAN ?= constraints/floorplan.json

# A static pattern rule, because make applies no implicit rule to a phony target
pnr-a pnr-b: pnr-%: $(BUILD)/synth/image_%.json
	python3 flow/pnr.py --image $* --seed $(SEED) --json $< --lpf $(LPF) --floorplan $(FLOORPLAN) \
	  $(if $(PLACEMENT),--placement $(PLACEMENT)) --out $(BUILD)/pnr/$*_seed$(SEED)

# Reference build of image A, whose shell placement every later build applies
REFERENCE_SEED ?= 3
reference: $(BUILD)/synth/image_a.json
	python3 flow/pnr.py --image a --seed $(REFERENCE_SEED) --json $< --lpf $(LPF) --floorplan $(FLOORPLAN) \
	  --out $(BUILD)/pnr/reference

placement:
	python3 flow/placement.py extract --routed $(BUILD)/pnr/reference/shell_sites.json \
	  --summary $(BUILD)/pnr/reference/summary.json \
	  --shell-digest $(BUILD)/synth/image_a.json.shell_sha256 --output constraints/shell_placement.json

# Shell sites of two builds, each given as a folder under build/pnr
FIRST  ?= reference
SECOND ?= a_seed$(SEED)
compare:
	python3 flow/placement.py compare $(BUILD)/pnr/$(FIRST)/shell_sites.json $(BUILD)/pnr/$(SECOND)/shell_sites.json

# Protocol models
model:
	models/run

# Line coverage of the RTL by both top-level CI sets, at least 90%
coverage:
	tb/coverage/run

# Smoke case on both joined netlists, and on a copy of image A's with a planted fault that it
# must report; run with -j2 to build the three simulations side by side
netlist-smoke: netlist-images netlist-planted

# Both scripts synthesize when a netlist is out of date, so make does it first, once
netlist-images: $(BUILD)/synth/image_a.json $(BUILD)/synth/image_b.json
	tb/netlist/run a b

netlist-planted: $(BUILD)/synth/image_a.json
	tb/netlist/planted_fail.sh

# Full-size release runs from a clean checkout
# Simulation cases run two at a time in each set, so that the sets and the eight builds share the
# machine without the cases reaching their wall time limits
PNR_MINUTES ?= 180
SIM_JOBS    ?= 2
release:
	python3 flow/release.py --seeds $(SEEDS) --pnr-minutes $(PNR_MINUTES) --sim-jobs $(SIM_JOBS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/stamps $(BUILD)/checks

FORCE:

# Documents, built with docutils into build/docs; any warning fails
docs:
	@mkdir -p $(BUILD)/docs
	for document in doc/*.rst; do \
	  python3 -c "import sys; from docutils.core import publish_file; \
	    publish_file(source_path=sys.argv[1], destination_path=sys.argv[2], writer_name='html', \
	    settings_overrides={'halt_level': 2, 'report_level': 2})" \
	    $$document $(BUILD)/docs/$$(basename $$document .rst).html || exit 1; \
	done
