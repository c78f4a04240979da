BUILD := build
TECH_DIR := $(BUILD)/tech
SLICE := $(BUILD)/fgp_slice
TOP := $(BUILD)/goldeye_fgp

export TMPDIR := /tmp
export TECH_DIR

YOSYS := yosys -m slang
OPENROAD := openroad -no_init -no_splash -exit

# a stage that fails leaves no checkpoint behind
.DELETE_ON_ERROR:

rtl_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

.PHONY: all tech synth floorplan place signoff own-checks scan-shift reset-x flat-timing pins-freeze power-map \
	synth-slice floorplan-slice place-slice abstract-slice \
	synth-top floorplan-top place-top \
	early early-slice early-top check-floorplan flow-check clean

all: place

tech: $(TECH_DIR)/asap7.tcl
synth: synth-slice synth-top
floorplan: floorplan-slice floorplan-top
place: place-slice place-top

synth-slice: $(SLICE)/1_scan.odb
floorplan-slice: $(SLICE)/3_pdn.odb
place-slice: $(SLICE)/4_placed.odb
abstract-slice: $(SLICE)/fgp_slice.lef

synth-top: $(TOP)/1_scan.odb
floorplan-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/4_placed.odb

# technology set-up from the installed kit
$(TECH_DIR)/asap7.tcl: flow/tech/setup.tcl flow/tech/rc_table.tcl
	tclsh flow/tech/setup.tcl $(TECH_DIR)

# slice
$(SLICE)/synth.v: $(TECH_DIR)/asap7.tcl flow/synth.tcl flow/synth.abc designs/fgp_slice.json $(call rtl_files,fgp_slice)
	mkdir -p $(SLICE)
	DESIGN=fgp_slice OUT_DIR=$(SLICE) RTL_FILES="$(call rtl_files,fgp_slice)" $(YOSYS) -c flow/synth.tcl > $(SLICE)/synth.log 2>&1 || (tail -20 $(SLICE)/synth.log; false)

$(SLICE)/1_scan.odb: $(SLICE)/synth.v flow/scan.tcl flow/views.tcl flow/cells.tcl
	DESIGN=fgp_slice OUT_DIR=$(SLICE) $(OPENROAD) flow/scan.tcl > $(SLICE)/1_scan.log 2>&1 || (tail -20 $(SLICE)/1_scan.log; false)

$(SLICE)/2_floorplan.odb: $(SLICE)/1_scan.odb flow/floorplan_slice.tcl flow/pins_fgp_slice.tcl flow/fgp_slice_pins.tcl flow/fgp_slice.cfg flow/outline.cfg
	DESIGN=fgp_slice OUT_DIR=$(SLICE) $(OPENROAD) flow/floorplan_slice.tcl > $(SLICE)/2_floorplan.log 2>&1 || (tail -20 $(SLICE)/2_floorplan.log; false)

$(SLICE)/3_pdn.odb: $(SLICE)/2_floorplan.odb flow/pdn_slice.tcl
	DESIGN=fgp_slice OUT_DIR=$(SLICE) $(OPENROAD) flow/pdn_slice.tcl > $(SLICE)/3_pdn.log 2>&1 || (tail -20 $(SLICE)/3_pdn.log; false)

$(SLICE)/4_placed.odb: $(SLICE)/3_pdn.odb flow/place.tcl flow/stitch.tcl flow/pins_fgp_slice.tcl flow/fgp_slice_pins.tcl flow/fgp_slice.cfg constraints/fgp_slice.func.sdc
	DESIGN=fgp_slice OUT_DIR=$(SLICE) $(OPENROAD) flow/place.tcl > $(SLICE)/4_place.log 2>&1 || (tail -20 $(SLICE)/4_place.log; false)

# abstract and timing views of the placed slice for the top, one corner a session
$(SLICE)/fgp_slice.lef: $(SLICE)/4_placed.odb flow/abstract.tcl flow/abstract_strip.tcl constraints/fgp_slice.func.sdc
	DESIGN=fgp_slice OUT_DIR=$(SLICE) CORNER=ss $(OPENROAD) flow/abstract.tcl > $(SLICE)/5_abstract_ss.log 2>&1 || (tail -20 $(SLICE)/5_abstract_ss.log; false)
	DESIGN=fgp_slice OUT_DIR=$(SLICE) CORNER=tt $(OPENROAD) flow/abstract.tcl > $(SLICE)/5_abstract_tt.log 2>&1 || (tail -20 $(SLICE)/5_abstract_tt.log; false)
	DESIGN=fgp_slice OUT_DIR=$(SLICE) CORNER=ff $(OPENROAD) flow/abstract.tcl > $(SLICE)/5_abstract_ff.log 2>&1 || (tail -20 $(SLICE)/5_abstract_ff.log; false)

# the slice's pin positions, from the routed slice, for the slice's later builds (flow/pins_freeze.tcl)
pins-freeze: $(TECH_DIR)/asap7.tcl
	DATABASE=$(SLICE)/final.odb $(OPENROAD) flow/pins_freeze.tcl

# top, with the slice as a hardened block
$(TOP)/synth.v: $(TECH_DIR)/asap7.tcl flow/synth.tcl flow/synth.abc designs/goldeye_fgp.json $(call rtl_files,goldeye_fgp)
	mkdir -p $(TOP)
	DESIGN=goldeye_fgp OUT_DIR=$(TOP) RTL_FILES="$(call rtl_files,goldeye_fgp)" $(YOSYS) -c flow/synth.tcl > $(TOP)/synth.log 2>&1 || (tail -20 $(TOP)/synth.log; false)

$(TOP)/1_scan.odb: $(TOP)/synth.v $(SLICE)/fgp_slice.lef flow/scan.tcl flow/views.tcl flow/cells.tcl
	DESIGN=goldeye_fgp OUT_DIR=$(TOP) SLICE_DIR=$(SLICE) $(OPENROAD) flow/scan.tcl > $(TOP)/1_scan.log 2>&1 || (tail -20 $(TOP)/1_scan.log; false)

$(TOP)/2_floorplan.odb: $(TOP)/1_scan.odb flow/floorplan_top.tcl flow/pins_goldeye_fgp.tcl flow/goldeye_fgp.cfg flow/outline.cfg
	DESIGN=goldeye_fgp OUT_DIR=$(TOP) SLICE_DIR=$(SLICE) $(OPENROAD) flow/floorplan_top.tcl > $(TOP)/2_floorplan.log 2>&1 || (tail -20 $(TOP)/2_floorplan.log; false)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/pdn_top.tcl
	DESIGN=goldeye_fgp OUT_DIR=$(TOP) SLICE_DIR=$(SLICE) $(OPENROAD) flow/pdn_top.tcl > $(TOP)/3_pdn.log 2>&1 || (tail -20 $(TOP)/3_pdn.log; false)

$(TOP)/4_placed.odb: $(TOP)/3_pdn.odb flow/place.tcl flow/stitch.tcl flow/goldeye_fgp.cfg constraints/goldeye_fgp.func.sdc flow/tech/rc_table_goldeye_fgp.tcl
	DESIGN=goldeye_fgp OUT_DIR=$(TOP) SLICE_DIR=$(SLICE) $(OPENROAD) flow/place.tcl > $(TOP)/4_place.log 2>&1 || (tail -20 $(TOP)/4_place.log; false)

# what CI holds the flow to: the slice placed and the top built to its power grid, sign-off's early
# checks and the floorplan check
flow-check: $(SLICE)/4_placed.odb $(TOP)/3_pdn.odb
	$(MAKE) early check-floorplan TOP_CHECK_STAGE=floorplan

# sign-off's constraint and tap checks before routing
early: early-slice early-top

early-slice: $(SLICE)/4_placed.odb
	signoff run signoff/fgp_slice.toml --early $(SLICE)/4_placed.odb

early-top: $(TOP)/synth.v
	signoff run signoff/goldeye_fgp.toml --early $(TOP)/synth.v

# The floorplan and scan check of the placed slice and of the top at TOP_CHECK_STAGE: placed, or
# floorplan (its power grid, which CI builds), where the items that need placement are listed as
# not judged. A missing database fails. The damaged copies run first and must fail.
TOP_CHECK_STAGE ?= placed
top_check_db = $(TOP_ROUTE)/$(if $(filter floorplan,$(TOP_CHECK_STAGE)),3_pdn,4_placed).odb

check-floorplan: $(TECH_DIR)/asap7.tcl
	LEVEL=fgp_slice STAGE=placed DATABASE=$(SLICE_ROUTE)/4_placed.odb DAMAGE=tests/cases/floorplan_bad/damage.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_slice_bad.log 2>&1; \
	  grep -q "^FAIL  pins on their edges" $(BUILD)/check_floorplan_slice_bad.log \
	  && grep -q "^FAIL  .* against the west edge, mirrored" $(BUILD)/check_floorplan_slice_bad.log \
	  && grep -q "^FAIL  no supply shape above M6" $(BUILD)/check_floorplan_slice_bad.log \
	  || (grep -v INFO $(BUILD)/check_floorplan_slice_bad.log; echo "the damaged slice was not failed"; false)
	LEVEL=goldeye_fgp STAGE=$(TOP_CHECK_STAGE) DATABASE=$(top_check_db) DAMAGE=tests/cases/floorplan_bad_top/damage.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_top_bad.log 2>&1; \
	  grep -q "^FAIL  keep-out in the south half, off centre" $(BUILD)/check_floorplan_top_bad.log \
	  && grep -q "^FAIL  no row in the keep-out" $(BUILD)/check_floorplan_top_bad.log \
	  || (grep -v INFO $(BUILD)/check_floorplan_top_bad.log; echo "the centred keep-out was not failed"; false)
	LEVEL=goldeye_fgp STAGE=$(TOP_CHECK_STAGE) DATABASE=$(top_check_db) DAMAGE=tests/cases/floorplan_bad_top/turned.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_top_turned.log 2>&1; \
	  grep -q "^FAIL  u_slice1 R0" $(BUILD)/check_floorplan_top_turned.log \
	  && grep -q "^FAIL  pins on their edges .*fg_" $(BUILD)/check_floorplan_top_turned.log \
	  && grep -q "^FAIL  no signal pin above M7" $(BUILD)/check_floorplan_top_turned.log \
	  && grep -q "^FAIL  ports of 4 chains" $(BUILD)/check_floorplan_top_turned.log \
	  || (grep -v INFO $(BUILD)/check_floorplan_top_turned.log; echo "the turned slice and moved pins were not failed"; false)
	status=0; \
	for level in fgp_slice goldeye_fgp; do \
	  if [ $$level = fgp_slice ]; then stage=placed; database=$(SLICE_ROUTE)/4_placed.odb; \
	  else stage=$(TOP_CHECK_STAGE); database=$(top_check_db); fi; \
	  log=$(BUILD)/check_floorplan_$$level.log; \
	  LEVEL=$$level STAGE=$$stage DATABASE=$$database $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(pass|FAIL|skip|info|floorplan check)" $$log || tail -5 $$log; \
	done; \
	exit $$status

# layout pictures for the run records
PICTURE_STAGE ?= 4_placed
lef_files = $(shell grep -o "/[^ }]*\.lef" $(TECH_DIR)/asap7.tcl)

pictures: $(TECH_DIR)/asap7.tcl
	DESIGN=fgp_slice OUT_DIR=$(SLICE) STAGE=$(PICTURE_STAGE) CORNER=ss $(OPENROAD) flow/def.tcl > $(SLICE)/def.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(SLICE)/$(PICTURE_STAGE).def runs/fgp_slice_$(PICTURE_STAGE).png $(lef_files)
	DESIGN=goldeye_fgp OUT_DIR=$(TOP) SLICE_DIR=$(SLICE) STAGE=$(PICTURE_STAGE) CORNER=ss $(OPENROAD) flow/def.tcl > $(TOP)/def.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(TOP)/$(PICTURE_STAGE).def runs/goldeye_fgp_$(PICTURE_STAGE).png $(lef_files) $(SLICE)/fgp_slice.lef

# function: the model's self-tests, the benches, and sign-off's function checks at both levels
SIGNOFF_JOBS ?= 6

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_spef_drop.py

bench:
	tb/run.sh

function: function-slice function-top

function-slice:
	signoff run signoff/fgp_slice.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function_fgp_slice

function-top:
	signoff run signoff/goldeye_fgp.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function_goldeye_fgp

# what CI runs on every landing; the two halves share the machine
ci:
	$(MAKE) model-test
	$(MAKE) -j 2 ci-function ci-flow

ci-function: function

ci-flow: flow-check

# the project's own sign-off scripts; STAGE picks the netlists (final after routing, 4_placed before)
STAGE ?= final

own-checks: scan-shift reset-x flat-timing power-map check-floorplan

scan-shift: $(TECH_DIR)/asap7.tcl
	LEVEL=fgp_slice STAGE=$(STAGE) tclsh scripts/scan_shift.tcl
	LEVEL=goldeye_fgp STAGE=$(STAGE) tclsh scripts/scan_shift.tcl
	LEVEL=fgp_slice STAGE=$(STAGE) OUT_DIR=$(SLICE)/scan_shift_bad DAMAGE=tests/cases/scan_shift_bad/damage.tcl \
	  tclsh scripts/scan_shift.tcl > $(SLICE)/scan_shift_bad.log 2>&1; \
	  grep -q "^scan shift: 1 of 8 chains fail" $(SLICE)/scan_shift_bad.log || (cat $(SLICE)/scan_shift_bad.log; echo "the broken chain passed"; false)

reset-x: $(TECH_DIR)/asap7.tcl $(SLICE)/synth.v $(TOP)/synth.v
	LEVEL=fgp_slice tclsh scripts/reset_x.tcl
	LEVEL=fgp_slice SOURCE=netlist tclsh scripts/reset_x.tcl
	LEVEL=goldeye_fgp tclsh scripts/reset_x.tcl
	LEVEL=goldeye_fgp SOURCE=netlist tclsh scripts/reset_x.tcl
	LEVEL=fgp_slice OUT_DIR=$(SLICE)/reset_x_bad DAMAGE=tests/cases/reset_x_bad/damage.tcl \
	  tclsh scripts/reset_x.tcl > $(SLICE)/reset_x_bad.log 2>&1; \
	  grep -q "^FAIL .*sr_in_ready is x" $(SLICE)/reset_x_bad.log || (cat $(SLICE)/reset_x_bad.log; echo "the register without reset passed"; false)

# the damaged cases run first, so that they are seen to fail even when the design fails
flat-timing: $(TECH_DIR)/asap7.tcl
	LEVEL=goldeye_fgp CORNER=ss STAGE=$(if $(filter final,$(STAGE)),routed,placed) DAMAGE=tests/cases/flat_timing_bad/damage.tcl \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(TOP)/flat_timing_bad.log 2>&1; \
	  grep -q "^flat timing: [1-9] of" $(TOP)/flat_timing_bad.log || (tail -5 $(TOP)/flat_timing_bad.log; echo "the skewed slice clock passed"; false)
	LEVEL=goldeye_fgp MODE=shift CORNER=ss STAGE=$(if $(filter final,$(STAGE)),routed,placed) DAMAGE=tests/cases/flat_timing_bad/cut_launch.tcl \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(TOP)/flat_timing_shift_bad.log 2>&1; \
	  target=$$(sed -n 's/^damage: .* alone feeds //p' $(TOP)/flat_timing_shift_bad.log); \
	  grep -q "^flat timing: [1-9][0-9]* endpoints without constraints" $(TOP)/flat_timing_shift_bad.log && [ -n "$$target" ] && grep -qxF "  $$target" $(TOP)/flat_timing_shift_bad.log \
	  || (tail -5 $(TOP)/flat_timing_shift_bad.log; echo "the D input behind the cut launch passed in shift mode"; false)
	for mode in func shift; do \
	  for corner in ss ff; do \
	    log=$(TOP)/flat_timing_$$corner.log; \
	    [ $$mode = func ] || log=$(TOP)/flat_timing_$${mode}_$$corner.log; \
	    LEVEL=goldeye_fgp MODE=$$mode CORNER=$$corner STAGE=$(if $(filter final,$(STAGE)),routed,placed) sta -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1; \
	    status=$$?; grep -E "^(pass|FAIL|info|flat timing)" $$log; \
	    [ $$status -eq 0 ] || exit 1; \
	  done; \
	done

# power map of the routed top in 20 um bins from sign-off's per-instance power; the damaged
# report must stop the script first
power-map: $(TECH_DIR)/asap7.tcl
	DATABASE=$(SLICE_ROUTE)/final.odb POWER=tests/cases/power_map_bad/instances.tsv OUT=$(BUILD)/power_map_bad.csv \
	  $(OPENROAD) scripts/power_map.tcl > $(BUILD)/power_map_bad.log 2>&1; \
	  grep -q "^power map: unparsed line" $(BUILD)/power_map_bad.log || (tail -5 $(BUILD)/power_map_bad.log; echo "the damaged power report passed"; false)
	DATABASE=$(TOP_ROUTE)/final.odb POWER=$(TOP_SIGNOFF_OUT)/power/instances.tsv OUT=$(TOP_ROUTE)/power_map.csv \
	  $(OPENROAD) scripts/power_map.tcl

# every level from a clean checkout to GDS, sign-off at both levels and the project's own checks;
# hours, outside CI. A level's sign-off that fails does not stop the other's or the project's own
# checks; a failed build stops what depends on it. The exit status is non-zero if anything failed,
# and the pending list names what is known to fail.
signoff:
	status=0; \
	$(MAKE) -k signoff-slice signoff-top || status=1; \
	$(MAKE) -k own-checks rc-check stage-margins || status=1; \
	exit $$status

clean:
	rm -rf $(TECH_DIR) $(SLICE) $(TOP)

include flow/backend.mk
include flow/correlation.mk
