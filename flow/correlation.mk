# layer RC table and the correlation and stage-margin checks on the routed levels. Included by the
# main Makefile, which sets BUILD, SLICE, TOP, OPENROAD and TECH_DIR.
SLICE_ROUTE ?= $(SLICE)
TOP_ROUTE ?= $(TOP)
RC_DIR := $(BUILD)/rc
RC_LEVELS ?= fgp_slice goldeye_fgp

.PHONY: rc-table rc-check stage-margins route-corners

# the ECO stage writes its own extraction only when it changed the layout
routed_db = $(if $(wildcard $(1)/8_eco.spef),$(1)/8_eco.odb,$(1)/7_route.odb)

# one table a level, each fitted on that level's routed database alone: the slice's
# flow/tech/rc_table.tcl, which the technology set-up names for every level, and the top's
# flow/tech/rc_table_goldeye_fgp.tcl, which flow/goldeye_fgp.cfg names in its place. Fitted on the
# slice, the table read the top's routed capacitance 6.6% high to 22.4% low on M3 to M7 and its
# estimate 36.5 ps optimistic on the 200 worst endpoints (route-top-4). RC_LEVELS picks the levels.

rc-table: $(TECH_DIR)/asap7.tcl
	mkdir -p $(RC_DIR)
	for level in $(RC_LEVELS); do \
	  dir=$$([ $$level = fgp_slice ] && echo $(SLICE_ROUTE) || echo $(TOP_ROUTE)); \
	  database=$$([ -f $$dir/8_eco.spef ] && echo $$dir/8_eco.odb || echo $$dir/7_route.odb); \
	  table=$$([ $$level = fgp_slice ] && echo flow/tech/rc_table.tcl || echo flow/tech/rc_table_$$level.tcl); \
	  LEVEL=$$level DATABASE=$$database RC_DIR=$(RC_DIR) TABLE=$$table SLICE_DIR=$(SLICE_ROUTE) \
	    $(OPENROAD) flow/tech/rc_fit.tcl > $(RC_DIR)/rc_fit_$$level.log 2>&1 || { tail -5 $(RC_DIR)/rc_fit_$$level.log; exit 1; }; \
	  head -1 $$table; \
	done

# the damaged table must fail first, then every level is judged, and a level without a routed
# database fails
rc-check: $(TECH_DIR)/asap7.tcl
	mkdir -p $(RC_DIR)
	LEVEL=fgp_slice DATABASE=$(call routed_db,$(SLICE_ROUTE)) TABLE=tests/cases/rc_bad/rc_table.tcl \
	  $(OPENROAD) scripts/rc_check.tcl > $(RC_DIR)/rc_check_bad.log 2>&1; \
	  grep -q "^FAIL  M3 C" $(RC_DIR)/rc_check_bad.log && grep -q "^FAIL  M4 R" $(RC_DIR)/rc_check_bad.log \
	  || (tail -5 $(RC_DIR)/rc_check_bad.log; echo "the damaged RC table passed"; false)
	status=0; \
	for level in $(RC_LEVELS); do \
	  dir=$$([ $$level = fgp_slice ] && echo $(SLICE_ROUTE) || echo $(TOP_ROUTE)); \
	  database=$$([ -f $$dir/8_eco.spef ] && echo $$dir/8_eco.odb || echo $$dir/7_route.odb); \
	  LEVEL=$$level DATABASE=$$database SLICE_DIR=$(SLICE_ROUTE) \
	    $(OPENROAD) scripts/rc_check.tcl > $(RC_DIR)/rc_check_$$level.log 2>&1 || status=1; \
	  grep -E "^(pass|FAIL|info|rc check)" $(RC_DIR)/rc_check_$$level.log || tail -5 $(RC_DIR)/rc_check_$$level.log; \
	done; \
	exit $$status

# the top's routed slack is read one corner a session (route-corners)
stage-margins: route-corners
	mkdir -p $(RC_DIR)
	LEVEL=fgp_slice OUT_DIR=tests/cases/margins_bad tclsh scripts/stage_margins.tcl > $(RC_DIR)/stage_margins_bad.log 2>&1; \
	  grep -q "^stage margins: 1 of 4 stages overrun" $(RC_DIR)/stage_margins_bad.log \
	  || (cat $(RC_DIR)/stage_margins_bad.log; echo "the overrun stage passed"; false)
	LEVEL=fgp_slice OUT_DIR=tests/cases/margins_bad_corner tclsh scripts/stage_margins.tcl > $(RC_DIR)/stage_margins_bad_corner.log 2>&1; \
	  grep -q "^stage margins: 3 of 4 stages overrun" $(RC_DIR)/stage_margins_bad_corner.log \
	  || (cat $(RC_DIR)/stage_margins_bad_corner.log; echo "the slack read one corner a session was not taken"; false)
	status=0; \
	for level in $(RC_LEVELS); do \
	  dir=$$([ $$level = fgp_slice ] && echo $(SLICE_ROUTE) || echo $(TOP_ROUTE)); \
	  LEVEL=$$level OUT_DIR=$$dir tclsh scripts/stage_margins.tcl || status=1; \
	done; \
	exit $$status

# routed timing of the top one corner a session (flow/corner.tcl) on its latest routed stage: its
# control clock mixes the corners when both are loaded, so the stage's own extraction report
# misreads paths into clk_ctrl (-151.7 ps on route-top-5 against -68.5 ps at SS alone).
# scripts/stage_margins.tcl takes the SS figure from these logs.
route-corners: $(TECH_DIR)/asap7.tcl
	stage=$$([ -f $(TOP_ROUTE)/8_eco.spef ] && echo 8_eco || echo 7_route); \
	for corner in ss ff; do \
	  log=$(TOP_ROUTE)/$${stage}_corner_$$corner.log; \
	  DESIGN=goldeye_fgp OUT_DIR=$(TOP_ROUTE) SLICE_DIR=$(SLICE_ROUTE) STAGE=$$stage CORNER=$$corner \
	    $(OPENROAD) flow/corner.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep " alone: " $$log || { echo "no figure in $$log"; exit 1; }; \
	done
