# clock tree to GDS, views and sign-off of a placed level. Included by the main Makefile, which
# sets SLICE, TOP, OPENROAD and TECH_DIR. A level can be finished in a folder of its own (for
# example a copy of a placed database) by setting SLICE_ROUTE or TOP_ROUTE.
SLICE_ROUTE ?= $(SLICE)
TOP_ROUTE ?= $(TOP)

# the image writer needs no display
export QT_QPA_PLATFORM := offscreen

.PHONY: cts-slice grt-slice route-slice final-slice views-slice signoff-slice \
	cts-top grt-top route-top final-top signoff-top

# stages of one level: $(1) design, $(2) build folder, $(3) further environment
define tree_stages
$(2)/5_cts.odb: $(2)/4_placed.odb flow/cts.tcl flow/stage.tcl constraints/$(1).func.sdc
	DESIGN=$(1) OUT_DIR=$(2) $(3) $$(OPENROAD) flow/cts.tcl > $(2)/5_cts.log 2>&1 || (tail -20 $(2)/5_cts.log; false)

$(2)/6_grt.odb: $(2)/5_cts.odb flow/grt.tcl
	DESIGN=$(1) OUT_DIR=$(2) $(3) $$(OPENROAD) flow/grt.tcl > $(2)/6_grt.log 2>&1 || (tail -20 $(2)/6_grt.log; false)
endef

# routing to GDS: $(1) design, $(2) build folder, $(3) further environment
define route_stages
$(2)/7_route.odb: $(2)/6_grt.odb flow/route.tcl
	DESIGN=$(1) OUT_DIR=$(2) $(3) $$(OPENROAD) flow/route.tcl > $(2)/7_route.log 2>&1 || (tail -20 $(2)/7_route.log; false)

$(2)/8_eco.odb: $(2)/7_route.odb flow/eco.tcl flow/reroute.tcl
	DESIGN=$(1) OUT_DIR=$(2) $(3) $$(OPENROAD) flow/eco.tcl > $(2)/8_eco.log 2>&1 || (tail -20 $(2)/8_eco.log; false)

$(2)/final.gds: $(2)/8_eco.odb flow/finish.tcl flow/stream.py
	DESIGN=$(1) OUT_DIR=$(2) $(3) $$(OPENROAD) flow/finish.tcl > $(2)/9_finish.log 2>&1 || (tail -20 $(2)/9_finish.log; false)
endef

# Extraction reads the slice's hold about 8 ps below the global-route estimate. The slice repairs
# hold to 20 ps there, so that it keeps the top's 5 ps after routing without an ECO.
$(eval $(call tree_stages,fgp_slice,$(SLICE_ROUTE),HOLD_MARGIN=20))
$(eval $(call route_stages,fgp_slice,$(SLICE_ROUTE),HOLD_MARGIN=20))

# The top repairs hold in sessions of one corner each (flow/hold.tcl), first SS and then FF,
# after the tree and after global route; after the global route a second round repairs setup at
# SS and hold at FF again.
$(TOP_ROUTE)/5_1_cts.odb: $(TOP_ROUTE)/4_placed.odb flow/cts.tcl flow/cts_top.tcl flow/stage.tcl constraints/goldeye_fgp.func.sdc $(SLICE_ROUTE)/fgp_slice_ff.lib
	DESIGN=goldeye_fgp OUT_DIR=$(TOP_ROUTE) SLICE_DIR=$(SLICE_ROUTE) $(OPENROAD) flow/cts.tcl > $(TOP_ROUTE)/5_1_cts.log 2>&1 || (tail -20 $(TOP_ROUTE)/5_1_cts.log; false)

$(TOP_ROUTE)/5_cts.odb: $(TOP_ROUTE)/5_1_cts.odb flow/hold.tcl
	for corner in ss ff; do \
	  DESIGN=goldeye_fgp OUT_DIR=$(TOP_ROUTE) SLICE_DIR=$(SLICE_ROUTE) STAGE=cts CORNER=$$corner $(OPENROAD) flow/hold.tcl \
	    > $(TOP_ROUTE)/5_hold_$$corner.log 2>&1 || (tail -20 $(TOP_ROUTE)/5_hold_$$corner.log; false) || exit 1; \
	done

$(TOP_ROUTE)/6_1_grt.odb: $(TOP_ROUTE)/5_cts.odb flow/grt.tcl
	DESIGN=goldeye_fgp OUT_DIR=$(TOP_ROUTE) SLICE_DIR=$(SLICE_ROUTE) $(OPENROAD) flow/grt.tcl > $(TOP_ROUTE)/6_1_grt.log 2>&1 || (tail -20 $(TOP_ROUTE)/6_1_grt.log; false)

$(TOP_ROUTE)/6_grt.odb: $(TOP_ROUTE)/6_1_grt.odb flow/hold.tcl
	for step in grt:ss grt:ff grt2:ss grt2:ff; do \
	  log=$(TOP_ROUTE)/6_hold_$${step%:*}_$${step#*:}.log; \
	  DESIGN=goldeye_fgp OUT_DIR=$(TOP_ROUTE) SLICE_DIR=$(SLICE_ROUTE) STAGE=$${step%:*} CORNER=$${step#*:} $(OPENROAD) flow/hold.tcl \
	    > $$log 2>&1 || (tail -20 $$log; false) || exit 1; \
	done

$(eval $(call route_stages,goldeye_fgp,$(TOP_ROUTE),SLICE_DIR=$(SLICE_ROUTE)))

# The top's ECO repairs timing in sessions of one corner each, SS, FF, SS and FF again
# (flow/eco_session.tcl), and flow/eco.tcl then routes their result again.
$(TOP_ROUTE)/8_4_eco.odb: $(TOP_ROUTE)/7_route.odb flow/eco_session.tcl flow/eco_clock.tcl flow/spef_drop.py flow/reroute.tcl flow/chain_end.tcl
	for step in 1:ss 2:ff 3:ss 4:ff; do \
	  DESIGN=goldeye_fgp OUT_DIR=$(TOP_ROUTE) SLICE_DIR=$(SLICE_ROUTE) ECO_STEP=$${step%:*} CORNER=$${step#*:} \
	    $(OPENROAD) flow/eco_session.tcl > $(TOP_ROUTE)/8_eco_$${step%:*}.log 2>&1 \
	    || (tail -20 $(TOP_ROUTE)/8_eco_$${step%:*}.log; false) || exit 1; \
	done

$(TOP_ROUTE)/8_eco.odb: $(TOP_ROUTE)/8_4_eco.odb

cts-slice: $(SLICE_ROUTE)/5_cts.odb
grt-slice: $(SLICE_ROUTE)/6_grt.odb
route-slice: $(SLICE_ROUTE)/8_eco.odb
final-slice: $(SLICE_ROUTE)/final.gds views-slice

cts-top: $(TOP_ROUTE)/5_cts.odb
grt-top: $(TOP_ROUTE)/6_grt.odb
route-top: $(TOP_ROUTE)/8_eco.odb
final-top: $(TOP_ROUTE)/final.gds

# abstract and timing views of the routed slice, one corner a session
views-slice: $(SLICE_ROUTE)/fgp_slice_ff.lib

$(SLICE_ROUTE)/fgp_slice_ff.lib: $(SLICE_ROUTE)/final.gds flow/abstract_routed.tcl flow/abstract_strip.tcl constraints/fgp_slice.func.sdc
	for corner in ss tt ff; do \
	  DESIGN=fgp_slice OUT_DIR=$(SLICE_ROUTE) CORNER=$$corner $(OPENROAD) flow/abstract_routed.tcl \
	    > $(SLICE_ROUTE)/10_views_$$corner.log 2>&1 || (tail -20 $(SLICE_ROUTE)/10_views_$$corner.log; false) || exit 1; \
	done

# sign-off reads the committed configuration, whose files lie in build/fgp_slice; a level finished
# elsewhere gets a copy whose files point there, with the same locked limits
SLICE_HOME := $(BUILD)/fgp_slice
TOP_HOME := $(BUILD)/goldeye_fgp
SLICE_SIGNOFF_OUT ?= $(BUILD)/signoff/fgp_slice
TOP_SIGNOFF_OUT ?= $(BUILD)/signoff/goldeye_fgp

ifeq ($(SLICE_ROUTE),$(SLICE_HOME))
SLICE_SIGNOFF := signoff/fgp_slice.toml
else
SLICE_SIGNOFF := $(SLICE_ROUTE)/fgp_slice.toml
endif

$(SLICE_ROUTE)/fgp_slice.toml: signoff/fgp_slice.toml
	sed 's|"$(SLICE_HOME)/|"$(SLICE_ROUTE)/|' $< > $@

signoff-slice: $(SLICE_ROUTE)/final.gds views-slice $(SLICE_SIGNOFF)
	signoff run $(SLICE_SIGNOFF) -j $(SIGNOFF_JOBS) --out $(SLICE_SIGNOFF_OUT)

ifeq ($(TOP_ROUTE)$(SLICE_ROUTE),$(TOP_HOME)$(SLICE_HOME))
TOP_SIGNOFF := signoff/goldeye_fgp.toml
else
TOP_SIGNOFF := $(TOP_ROUTE)/goldeye_fgp.toml
endif

$(TOP_ROUTE)/goldeye_fgp.toml: signoff/goldeye_fgp.toml
	sed -e 's|"$(TOP_HOME)/|"$(TOP_ROUTE)/|' -e 's|slice_dir = "$(SLICE_HOME)"|slice_dir = "$(SLICE_ROUTE)"|' $< > $@

signoff-top: $(TOP_ROUTE)/final.gds $(SLICE_ROUTE)/fgp_slice_ff.lib $(TOP_SIGNOFF)
	signoff run $(TOP_SIGNOFF) -j $(SIGNOFF_JOBS) --out $(TOP_SIGNOFF_OUT)
