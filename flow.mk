# Partition flow: synthesis, floorplan, power grid, placement, clock tree and global route

FLOW_LEVELS := afd_lane afd_fairshare
FLOW_ROUTE_LEVELS := afd_lane afd_fairshare
FLOW_THREADS := 4
# Each level's stages run at a fixed thread count, since detailed routing and repair repeat exactly only at the
# count they ran with: the lane at 7 and the fair-share partition at 8, side by side on 15 cores, and the top at 8
# up to global route and 11 from detailed route on. A count given on make's command line overrides them all.
build/afd_lane/%: FLOW_THREADS := 7
build/afd_fairshare/%: FLOW_THREADS := 8
# The fair-share partition's slew repair, which routes the partition again where it adds a buffer, runs once the lane
# has finished its stages (the lane routes in about 55 minutes, this partition in about 80), so it takes 12 threads.
build/afd_fairshare/7_eco.odb: FLOW_THREADS := 12
build/jabiru_afd/%: FLOW_THREADS := 8
FLOW_KIT_LIB := build/kit_lib
FLOW_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

afd_lane_RTL ?= rtl/afd_pkg.sv $(sort $(wildcard rtl/afd_lane*.sv)) rtl/afd_sram_128x64.sv rtl/afd_clock_gate.sv
afd_fairshare_RTL ?= rtl/afd_pkg.sv $(sort $(wildcard rtl/afd_fairshare*.sv))

YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_ENV = LEVEL=$(1) OUT_DIR=build/$(1) KIT_LIB=$(FLOW_KIT_LIB) FLOW_THREADS=$(FLOW_THREADS) \
	OMP_NUM_THREADS=$(FLOW_THREADS)
FLOW_OPENROAD = $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS)

# Decompress the kit's Liberty at run time
FLOW_LIB_NAMES := $(foreach corner,SS FF,$(foreach vt,LVT RVT SLVT, \
	asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120 asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122 \
	asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120 asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120))
FLOW_LIBS := $(FLOW_LIB_NAMES:%=$(FLOW_KIT_LIB)/%.lib)

$(FLOW_KIT_LIB)/%.lib: $(FLOW_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.tmp && mv $@.tmp $@

# Rewrite a stamp only when the hash of the stage's inputs changes
# A stage hashes its files and its own section of the level's settings. Make compares the stamp's time with the
# stage's output, so a stage whose inputs are unchanged in content is not redone.
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); \
	  awk -v section='# $(2)' '/^# (Synthesis|Floorplan|Power grid|Placement|Clock tree|Global route|Detailed route|Finish|Views)$$/ { on = ($$0 == section) } on' \
	  flow/$(1).tcl | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $@ changed"; fi
endef

# Run one stage and report its time
FLOW_TIME = /usr/bin/time -f "flow: $(1) took %e s"

.PHONY: FORCE
FORCE:

# Stage rules for one partition
define flow_rules
build/$(1)/1_synth.stamp: flow/synth.tcl $$($(1)_RTL) FORCE
	$$(call flow_stamp,$(1),Synthesis)

build/$(1)/1_synth.v: build/$(1)/1_synth.stamp | $$(FLOW_LIBS)
	@mkdir -p build/$(1)/logs
	@echo "flow: synthesis of $(1)"
	$$(call FLOW_ENV,$(1)) RTL_FILES="$$($(1)_RTL)" $$(call FLOW_TIME,$(1) synthesis) $$(YOSYS) -q -l build/$(1)/logs/1_synth.log -c flow/synth.tcl

build/$(1)/2_floorplan.stamp: build/$(1)/1_synth.v flow/floorplan.tcl flow/kit.tcl flow/scan.tcl \
		constraints/$(1).func.sdc FORCE
	$$(call flow_stamp,$(1),Floorplan)

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.stamp
	@echo "flow: floorplan of $(1)"
	$$(call FLOW_ENV,$(1)) $$(call FLOW_TIME,$(1) floorplan) $$(FLOW_OPENROAD) -log build/$(1)/logs/2_floorplan.log flow/floorplan.tcl

build/$(1)/3_pdn.stamp: build/$(1)/2_floorplan.odb flow/pdn.tcl flow/kit.tcl FORCE
	$$(call flow_stamp,$(1),Power grid)

build/$(1)/3_pdn.odb: build/$(1)/3_pdn.stamp
	@echo "flow: power grid of $(1)"
	$$(call FLOW_ENV,$(1)) $$(call FLOW_TIME,$(1) power grid) $$(FLOW_OPENROAD) -log build/$(1)/logs/3_pdn.log flow/pdn.tcl

build/$(1)/4_place.stamp: build/$(1)/3_pdn.odb flow/place.tcl flow/kit.tcl flow/scan.tcl \
		constraints/$(1).func.sdc FORCE
	$$(call flow_stamp,$(1),Placement)

build/$(1)/4_place.odb: build/$(1)/4_place.stamp
	@echo "flow: placement of $(1)"
	$$(call FLOW_ENV,$(1)) $$(call FLOW_TIME,$(1) placement) $$(FLOW_OPENROAD) -log build/$(1)/logs/4_place.log flow/place.tcl

build/$(1)/4_place.png: build/$(1)/4_place.odb flow/image.py
	$$(call FLOW_ENV,$(1)) $$(PYTHON_EXE) flow/image.py build/$(1)/4_place.def $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-pdn: build/$(1)/3_pdn.odb
$(1)-place: build/$(1)/4_place.odb build/$(1)/4_place.png
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_rules,$(level))))

# Clock tree and global route for one partition
define flow_route_rules
build/$(1)/5_cts.stamp: build/$(1)/4_place.odb flow/cts.tcl flow/kit.tcl constraints/$(1).func.sdc FORCE
	$$(call flow_stamp,$(1),Clock tree)

build/$(1)/5_cts.odb: build/$(1)/5_cts.stamp
	@echo "flow: clock tree of $(1)"
	$$(call FLOW_ENV,$(1)) $$(call FLOW_TIME,$(1) clock tree) $$(FLOW_OPENROAD) -log build/$(1)/logs/5_cts.log flow/cts.tcl

build/$(1)/6_grt.stamp: build/$(1)/5_cts.odb flow/grt.tcl flow/kit.tcl constraints/$(1).func.sdc FORCE
	$$(call flow_stamp,$(1),Global route)

build/$(1)/6_grt.odb: build/$(1)/6_grt.stamp
	@echo "flow: global route of $(1)"
	$$(call FLOW_ENV,$(1)) $$(call FLOW_TIME,$(1) global route) $$(FLOW_OPENROAD) -log build/$(1)/logs/6_grt.log flow/grt.tcl

.PHONY: $(1)-cts $(1)-grt
$(1)-cts: build/$(1)/5_cts.odb
$(1)-grt: build/$(1)/6_grt.odb
endef

$(foreach level,$(FLOW_ROUTE_LEVELS),$(eval $(call flow_route_rules,$(level))))
