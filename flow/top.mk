# Top flow: partition views, synthesis, floorplan, power grid and placement

TOP_PARTITIONS := afd_lane afd_fairshare
TOP_VIEW_STAGE ?= 4_place
TOP_VIEW_PROPAGATED ?= 0
OPENROAD_PY ?= $(OPENROAD) -python -exit -no_init
jabiru_afd_RTL ?= rtl/afd_pkg.sv $(filter-out rtl/afd_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Write one partition's views, one corner a session
# The corners run one after another, because each session takes all the flow's threads.
define top_view_rules
build/$(1)/views/$(1)_SS.lib: build/$(1)/$(TOP_VIEW_STAGE).odb flow/abstract.tcl constraints/$(1).func.sdc
	@mkdir -p build/$(1)/logs
	@echo "flow: SS views of $(1)"
	$$(call FLOW_ENV,$(1)) VIEW_CORNER=SS VIEW_STAGE=$(TOP_VIEW_STAGE) VIEW_PROPAGATED=$(TOP_VIEW_PROPAGATED) \
		$$(FLOW_OPENROAD) -log build/$(1)/logs/views_SS.log flow/abstract.tcl

build/$(1)/views/$(1).lef: build/$(1)/views/$(1)_SS.lib

build/$(1)/views/$(1)_TT.lib: build/$(1)/views/$(1)_SS.lib
	@echo "flow: TT views of $(1)"
	$$(call FLOW_ENV,$(1)) VIEW_CORNER=TT VIEW_STAGE=$(TOP_VIEW_STAGE) VIEW_PROPAGATED=$(TOP_VIEW_PROPAGATED) \
		$$(FLOW_OPENROAD) -log build/$(1)/logs/views_TT.log flow/abstract.tcl

build/$(1)/views/$(1)_FF.lib: build/$(1)/views/$(1)_TT.lib
	@echo "flow: FF views of $(1)"
	$$(call FLOW_ENV,$(1)) VIEW_CORNER=FF VIEW_STAGE=$(TOP_VIEW_STAGE) VIEW_PROPAGATED=$(TOP_VIEW_PROPAGATED) \
		$$(FLOW_OPENROAD) -log build/$(1)/logs/views_FF.log flow/abstract.tcl

.PHONY: $(1)-views
$(1)-views: build/$(1)/views/$(1).lef build/$(1)/views/$(1)_FF.lib
endef

$(foreach partition,$(TOP_PARTITIONS),$(eval $(call top_view_rules,$(partition))))

TOP_VIEWS := $(foreach partition,$(TOP_PARTITIONS),build/$(partition)/views/$(partition).lef \
	build/$(partition)/views/$(partition)_SS.lib build/$(partition)/views/$(partition)_FF.lib)

# Synthesize the top with the partitions as black boxes
build/jabiru_afd/1_synth.stamp: flow/synth.tcl $(jabiru_afd_RTL) FORCE
	$(call flow_stamp,jabiru_afd,Synthesis)

build/jabiru_afd/1_synth.v: build/jabiru_afd/1_synth.stamp | $(FLOW_LIBS)
	@mkdir -p build/jabiru_afd/logs
	@echo "flow: synthesis of jabiru_afd"
	$(call FLOW_ENV,jabiru_afd) RTL_FILES="$(jabiru_afd_RTL)" $(call FLOW_TIME,jabiru_afd synthesis) $(YOSYS) -q -l build/jabiru_afd/logs/1_synth.log \
		-c flow/synth.tcl

# Floorplan the top around the placed partitions
build/jabiru_afd/2_floorplan.stamp: build/jabiru_afd/1_synth.v flow/top_floorplan.tcl flow/kit.tcl flow/scan.tcl \
		$(TOP_VIEWS) FORCE
	$(call flow_stamp,jabiru_afd,Floorplan)

build/jabiru_afd/2_floorplan.odb: build/jabiru_afd/2_floorplan.stamp
	@echo "flow: floorplan of jabiru_afd"
	$(call FLOW_ENV,jabiru_afd) $(call FLOW_TIME,jabiru_afd floorplan) $(FLOW_OPENROAD) \
		-log build/jabiru_afd/logs/2_floorplan.log flow/top_floorplan.tcl

build/jabiru_afd/3_pdn.stamp: build/jabiru_afd/2_floorplan.odb flow/top_pdn.tcl flow/kit.tcl FORCE
	$(call flow_stamp,jabiru_afd,Power grid)

build/jabiru_afd/3_pdn.odb: build/jabiru_afd/3_pdn.stamp
	@echo "flow: power grid of jabiru_afd"
	$(call FLOW_ENV,jabiru_afd) $(call FLOW_TIME,jabiru_afd power grid) $(FLOW_OPENROAD) \
		-log build/jabiru_afd/logs/3_pdn.log flow/top_pdn.tcl

build/jabiru_afd/4_place.stamp: build/jabiru_afd/3_pdn.odb flow/top_place.tcl flow/kit.tcl flow/scan.tcl \
		constraints/jabiru_afd.func.sdc $(TOP_VIEWS) FORCE
	$(call flow_stamp,jabiru_afd,Placement)

build/jabiru_afd/4_place.odb: build/jabiru_afd/4_place.stamp
	@echo "flow: placement of jabiru_afd"
	$(call FLOW_ENV,jabiru_afd) $(call FLOW_TIME,jabiru_afd placement) $(FLOW_OPENROAD) \
		-log build/jabiru_afd/logs/4_place.log flow/top_place.tcl

build/jabiru_afd/4_place.png: build/jabiru_afd/4_place.odb flow/image.py
	$(call FLOW_ENV,jabiru_afd) $(PYTHON_EXE) flow/image.py build/jabiru_afd/4_place.def $@

.PHONY: jabiru_afd-synth jabiru_afd-floorplan jabiru_afd-pdn jabiru_afd-place
jabiru_afd-synth: build/jabiru_afd/1_synth.v
jabiru_afd-floorplan: build/jabiru_afd/2_floorplan.odb
jabiru_afd-pdn: build/jabiru_afd/3_pdn.odb
jabiru_afd-place: build/jabiru_afd/4_place.odb build/jabiru_afd/4_place.png

# Hold the placed top to the floorplan and scan targets
.PHONY: check-floorplan-top
check-floorplan-top: build/jabiru_afd/4_place.odb
	$(OPENROAD_PY) tests/check_floorplan.py jabiru_afd build/jabiru_afd/4_place.odb

# Show that the check fails on a keep-out wider than the floorplan's
check-floorplan-fault: build/afd_lane/4_place.odb
	@mkdir -p build/afd_lane/reports
	@echo "check: expecting keep-out failures with a 6 um macro halo"
	! $(OPENROAD_PY) tests/check_floorplan.py afd_lane build/afd_lane/4_place.odb --set macro_halo=6.0 \
		> build/afd_lane/reports/check_floorplan_fault.txt
	grep "FAIL keep-outs" build/afd_lane/reports/check_floorplan_fault.txt
