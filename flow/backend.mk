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
define backend_stages
$(2)/5_cts.odb: $(2)/4_placed.odb flow/cts.tcl flow/stage.tcl constraints/$(1).func.sdc
	DESIGN=$(1) OUT_DIR=$(2) $(3) $$(OPENROAD) flow/cts.tcl > $(2)/5_cts.log 2>&1 || (tail -20 $(2)/5_cts.log; false)

$(2)/6_grt.odb: $(2)/5_cts.odb flow/grt.tcl
	DESIGN=$(1) OUT_DIR=$(2) $(3) $$(OPENROAD) flow/grt.tcl > $(2)/6_grt.log 2>&1 || (tail -20 $(2)/6_grt.log; false)

$(2)/7_route.odb: $(2)/6_grt.odb flow/route.tcl
	DESIGN=$(1) OUT_DIR=$(2) $(3) $$(OPENROAD) flow/route.tcl > $(2)/7_route.log 2>&1 || (tail -20 $(2)/7_route.log; false)

$(2)/8_eco.odb: $(2)/7_route.odb flow/eco.tcl
	DESIGN=$(1) OUT_DIR=$(2) $(3) $$(OPENROAD) flow/eco.tcl > $(2)/8_eco.log 2>&1 || (tail -20 $(2)/8_eco.log; false)

$(2)/final.gds: $(2)/8_eco.odb flow/finish.tcl flow/stream.py
	DESIGN=$(1) OUT_DIR=$(2) $(3) $$(OPENROAD) flow/finish.tcl > $(2)/9_finish.log 2>&1 || (tail -20 $(2)/9_finish.log; false)
endef

$(eval $(call backend_stages,fgp_slice,$(SLICE_ROUTE),))
$(eval $(call backend_stages,goldeye_fgp,$(TOP_ROUTE),SLICE_DIR=$(SLICE_ROUTE)))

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

$(SLICE_ROUTE)/fgp_slice_ff.lib: $(SLICE_ROUTE)/final.gds flow/abstract_routed.tcl constraints/fgp_slice.func.sdc
	for corner in ss tt ff; do \
	  DESIGN=fgp_slice OUT_DIR=$(SLICE_ROUTE) CORNER=$$corner $(OPENROAD) flow/abstract_routed.tcl \
	    > $(SLICE_ROUTE)/10_views_$$corner.log 2>&1 || (tail -20 $(SLICE_ROUTE)/10_views_$$corner.log; false) || exit 1; \
	done

# sign-off reads the committed configuration; a level finished elsewhere gets a copy whose files
# point there, with the same locked limits
ifeq ($(SLICE_ROUTE),$(SLICE))
SLICE_SIGNOFF := signoff/fgp_slice.toml
else
SLICE_SIGNOFF := $(SLICE_ROUTE)/fgp_slice.toml
endif

$(SLICE_ROUTE)/fgp_slice.toml: signoff/fgp_slice.toml
	sed 's|"$(SLICE)/|"$(SLICE_ROUTE)/|' $< > $@

signoff-slice: $(SLICE_ROUTE)/final.gds $(SLICE_SIGNOFF)
	signoff run $(SLICE_SIGNOFF) -j $(SIGNOFF_JOBS) --out $(BUILD)/so/slice_full

signoff-top: $(TOP_ROUTE)/final.gds
	signoff run signoff/goldeye_fgp.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/so/top_full
