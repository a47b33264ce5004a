# Partition flow: detailed route, finish and views

KLAYOUT ?= klayout
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_GDS_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef
FLOW_GDS_CELLS := $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit has no layout of the register-file macro, so its cell stays empty in the GDS.
FLOW_GDS_ALLOW_EMPTY := fake.*

# Final stages for one partition
define flow_finish_rules
build/$(1)/6_grt.guide: build/$(1)/6_grt.odb

build/$(1)/7_route.stamp: build/$(1)/6_grt.odb build/$(1)/6_grt.guide flow/route.tcl flow/kit.tcl FORCE
	$$(call flow_stamp,$(1),Detailed route)

build/$(1)/7_route.odb: build/$(1)/7_route.stamp
	@echo "flow: detailed route of $(1)"
	$$(call FLOW_ENV,$(1)) $$(call FLOW_TIME,$(1) detailed route) $$(FLOW_OPENROAD) -log build/$(1)/logs/7_route.log flow/route.tcl

# Split the slew misses that the flavour repair cannot take, and route again; extraction runs in a session of its own
build/$(1)/7_eco.stamp: build/$(1)/7_route.odb flow/part_eco.tcl flow/kit.tcl constraints/$(1).func.sdc FORCE
	$$(call flow_stamp,$(1),Detailed route)

build/$(1)/7_eco.odb: build/$(1)/7_eco.stamp
	@echo "flow: slew repair of $(1)"
	$$(call FLOW_ENV,$(1)) ECO_PASS=extract $$(call FLOW_TIME,$(1) extraction for slew repair) $$(FLOW_OPENROAD) \
		-log build/$(1)/logs/7_eco_extract.log flow/part_eco.tcl
	$$(call FLOW_ENV,$(1)) ECO_PASS=repair $$(call FLOW_TIME,$(1) slew repair) $$(FLOW_OPENROAD) \
		-log build/$(1)/logs/7_eco.log flow/part_eco.tcl
	$$(call FLOW_ENV,$(1)) ECO_PASS=route $$(call FLOW_TIME,$(1) route after slew repair) $$(FLOW_OPENROAD) \
		-log build/$(1)/logs/7_eco_route.log flow/part_eco.tcl

build/$(1)/8_final.stamp: build/$(1)/7_eco.odb flow/finish.tcl flow/eco_vt.tcl flow/kit.tcl \
		constraints/$(1).func.sdc FORCE
	$$(call flow_stamp,$(1),Finish)

# Fill and extract, then repair by threshold flavour on the extracted layout in a session of its own
build/$(1)/8_final.odb: build/$(1)/8_final.stamp
	@echo "flow: finish of $(1)"
	$$(call FLOW_ENV,$(1)) $$(call FLOW_TIME,$(1) finish) $$(FLOW_OPENROAD) -log build/$(1)/logs/8_fill.log flow/finish.tcl
	$$(call FLOW_ENV,$(1)) ECO_IN=build/$(1)/8_fill.odb ECO_SPEF=build/$(1)/8_final.spef ECO_OUT=build/$(1)/8_final \
		$$(call FLOW_TIME,$(1) flavour repair) $$(FLOW_OPENROAD) -log build/$(1)/logs/8_final.log flow/eco_vt.tcl

build/$(1)/8_final.def build/$(1)/8_final.v build/$(1)/8_final.spef: build/$(1)/8_final.odb

# Point the KLayout technology file's LEF paths at the DEF's folder
# KLayout reads them relative to the DEF, and a GDS streamed with paths from another folder loses its vias with
# only a warning.
build/$(1)/8_final.lyt: $$(FLOW_PLATFORM)/KLayout/asap7.lyt
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
		--lef-files $$(FLOW_GDS_LEFS) --reference-dir build/$(1)

build/$(1)/8_final.gds: build/$(1)/8_final.odb build/$(1)/8_final.def build/$(1)/8_final.lyt $$(FLOW_GDS_CELLS)
	@echo "flow: GDS of $(1)"
	GDS_ALLOW_EMPTY='$$(FLOW_GDS_ALLOW_EMPTY)' $$(call FLOW_TIME,$(1) GDS) $$(KLAYOUT) -zz -rd design_name=$(1) \
		-rd in_def=build/$(1)/8_final.def -rd in_files="$$(FLOW_GDS_CELLS)" -rd seal_file= \
		-rd out_file=build/$(1)/8_final.tmp.gds -rd tech_file=build/$(1)/8_final.lyt -rd layer_map= \
		-r $$(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/8_gds.log 2>&1 \
		|| { tail -20 build/$(1)/logs/8_gds.log; exit 1; }
	mv build/$(1)/8_final.tmp.gds $$@

# Write the hand-off views, one corner a session
# The corners run one after another, because each session takes all the flow's threads.
build/$(1)/views_final.stamp: build/$(1)/8_final.odb build/$(1)/8_final.spef flow/views.tcl \
		constraints/$(1).func.sdc FORCE
	$$(call flow_stamp,$(1),Views)

build/$(1)/views_final/$(1)_SS.lib: build/$(1)/views_final.stamp
	@echo "flow: SS hand-off views of $(1)"
	$$(call FLOW_ENV,$(1)) VIEW_CORNER=SS $$(FLOW_OPENROAD) -log build/$(1)/logs/views_final_SS.log flow/views.tcl

build/$(1)/views_final/$(1).lef: build/$(1)/views_final/$(1)_SS.lib

build/$(1)/views_final/$(1)_TT.lib: build/$(1)/views_final/$(1)_SS.lib
	@echo "flow: TT hand-off views of $(1)"
	$$(call FLOW_ENV,$(1)) VIEW_CORNER=TT $$(FLOW_OPENROAD) -log build/$(1)/logs/views_final_TT.log flow/views.tcl

build/$(1)/views_final/$(1)_FF.lib: build/$(1)/views_final/$(1)_TT.lib
	@echo "flow: FF hand-off views of $(1)"
	$$(call FLOW_ENV,$(1)) VIEW_CORNER=FF $$(FLOW_OPENROAD) -log build/$(1)/logs/views_final_FF.log flow/views.tcl

.PHONY: $(1)-route $(1)-final $(1)-gds $(1)-views-final
$(1)-route: build/$(1)/7_route.odb
$(1)-final: build/$(1)/8_final.odb build/$(1)/8_final.def build/$(1)/8_final.v build/$(1)/8_final.spef
$(1)-gds: build/$(1)/8_final.gds
# The GDS is part of the views, since every sign-off reads it.
$(1)-views-final: build/$(1)/views_final/$(1).lef build/$(1)/views_final/$(1)_SS.lib \
	build/$(1)/views_final/$(1)_TT.lib build/$(1)/views_final/$(1)_FF.lib build/$(1)/8_final.gds
endef

$(foreach level,$(FLOW_ROUTE_LEVELS),$(eval $(call flow_finish_rules,$(level))))
