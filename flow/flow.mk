# Physical design flow, included by the top Makefile

FLOW_BUILD := build/flow
LIB_DIR := build/lib
FLOW_THREADS := 8
PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
YOSYS := yosys
KIT := $(FLOW_HOME)/platforms/asap7
LEVELS := wge_partition wge_top

# Flops without a scan twin
FLOW_DONT_USE := $(foreach flavor,R L SL,DFFHQx4_ASAP7_75t_$(flavor) DFFLQx4_ASAP7_75t_$(flavor))

include flow/wge_partition.mk
include flow/wge_top.mk

.PHONY: libs libs-selftest flow audit audit-selftest check-floorplan check-floorplan-selftest FORCE
.DELETE_ON_ERROR:

FORCE:

flow: wge_partition-place

# Restricted cell views
libs: $(LIB_DIR)/manifest.txt

$(LIB_DIR)/derive.key: FORCE
	@flow/stamp.sh $@ scripts/derive_libs.py $(sort $(foreach group,AO OA SIMPLE INVBUF SEQ,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_*VT_*_nldm_*.lib*)))

$(LIB_DIR)/manifest.txt: $(LIB_DIR)/derive.key
	$(PYTHON) scripts/derive_libs.py --out $(LIB_DIR)

# derive_libs must stop on a kit whose asynchronous flop has lost its clear and preset attributes
SEQ_VIEW := asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

libs-selftest:
	@rm -rf $(LIB_DIR)/selftest
	@mkdir -p $(LIB_DIR)/selftest/kit
	@ln -s $(KIT)/lib/NLDM/asap7sc7p5t_* $(LIB_DIR)/selftest/kit/
	@rm $(LIB_DIR)/selftest/kit/$(SEQ_VIEW)
	@sed -e '/^ *clear : /d' -e '/^ *preset : /d' $(KIT)/lib/NLDM/$(SEQ_VIEW) > $(LIB_DIR)/selftest/kit/$(SEQ_VIEW)
	@if $(PYTHON) scripts/derive_libs.py --kit $(LIB_DIR)/selftest/kit --out $(LIB_DIR)/selftest/out; then \
		echo "libs-selftest: FAIL, derive_libs accepted the doctored view"; exit 1; \
	fi
	@echo "libs-selftest: PASS, derive_libs stopped where attributes and names disagree"

# Stage settings that enter each stage's key and environment
STAGE_SETTINGS.synth := BLACKBOX SYNTH_FLAVOR SYNTH_ADDER SYNTH_KEEP CLOCK_PERIOD MACROS
STAGE_SETTINGS.floorplan := UTILIZATION ASPECT CORE_MARGIN MACRO_ROW MACRO_HALO MIN_ROW_WIDTH PIN_ORDER PIN_LAYER ROUTING_LAYERS RESERVED_LAYER RESERVED_EVERY MACROS \
	BLOCK_LEF CHANNEL SPINE_UTILIZATION SPINE_ROUTE_LAYERS PIN_SIDES
STAGE_SETTINGS.pdn := RESERVED_EVERY MACROS
STAGE_SETTINGS.taps := TAP_CELL TAP_DISTANCE MACRO_HALO MIN_ROW_WIDTH MACROS
STAGE_SETTINGS.scan := MACROS
STAGE_SETTINGS.place := PLACE_DENSITY PORT_CELLS PORT_REGION PORT_REGISTER_DEPTH PIN_ORDER MAX_FANOUT SETUP_MARGIN MAX_UTILIZATION SCAN_CHAINS SCAN_ORDER SCAN_ENDS SCAN_NOT_LAST MACROS BLOCK_LIBS
STAGE_SETTINGS.cts := CLOCK_LAYER BLOCK_CLOCK CTS_MACRO_INSERTION CTS_BALANCE_LEVELS CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
	TRUNK_BUFFER TRUNK_SEGMENT CTS_PAD_BUFFER CTS_BALANCE_TOLERANCE CTS_BRANCH_TOLERANCE SETUP_MARGIN HOLD_MARGIN SETUP_REPAIR_ITERATIONS MAX_UTILIZATION MACROS BLOCK_LIBS
STAGE_SETTINGS.groute := CLOCK_LAYER CLOCK_ROUTE_LAYERS CLOCK_LEAF_SPAN ROUTE_ADJUST BLOCK_CLOCK CTS_PAD_BUFFER CTS_BALANCE_TOLERANCE CTS_ROUTED_TOLERANCE CTS_ROUTED_QUANTILE MAX_FANOUT SETUP_MARGIN HOLD_MARGIN SETUP_REPAIR_ITERATIONS MAX_UTILIZATION MACROS BLOCK_LIBS
STAGE_SETTINGS.droute := DROUTE_PASSES MACROS BLOCK_LIBS
STAGE_SETTINGS.eco := ECO_SETUP_MARGIN ECO_CLEAR_RING BLOCK_CLOCK CTS_PAD_BUFFER CTS_BALANCE_TOLERANCE CTS_ROUTED_TOLERANCE \
	CTS_ROUTED_QUANTILE HOLD_MARGIN HOLD_BUFFER PORT_BUFFER ECO_PORT_SKEW MAX_FANOUT SETUP_REPAIR_ITERATIONS MAX_UTILIZATION DROUTE_ITERATIONS ECO_ROUTE ECO_ROUTE_ROUNDS ROUTE_ADJUST \
	BLOCK_LEF MACROS BLOCK_LIBS
STAGE_SETTINGS.final := FINAL_SOURCE FILL_CELLS PHYSICAL_CELLS MACROS BLOCK_LIBS

# A setting of one stage: LEVEL.STAGE.NAME where the level gives it, else LEVEL.NAME
setting = $(if $(filter undefined,$(origin $(1).$(2).$(3))),$($(1).$(3)),$($(1).$(2).$(3)))
block_libs = $(foreach entry,$(call setting,$(1),$(2),BLOCK_LIBS),$(lastword $(subst :, ,$(entry))))
settings = $(foreach name,$(STAGE_SETTINGS.$(2)),'$(name)=$(call setting,$(1),$(2),$(name))')
macro_libs = $(foreach name,$($(1).MACROS),$(KIT)/lib/NLDM/$(name).lib)
macro_lefs = $(foreach name,$($(1).MACROS),$(KIT)/lef/$(name).lef)
flow_env = LEVEL=$(1) TOP=$(1) STAGE=$(2) BUILD=$(FLOW_BUILD)/$(1) LIB_DIR=$(LIB_DIR) THREADS=$(FLOW_THREADS) \
	'FLOW_DONT_USE=$(FLOW_DONT_USE)' 'MACRO_LIBS=$(call macro_libs,$(1))' 'MACRO_LEFS=$(call macro_lefs,$(1))' \
	SDC=$($(1).SDC) 'RTL=$($(1).RTL)' TMPDIR=/tmp $(call settings,$(1),$(2))

# Each stage of a level: a key of its inputs' content, then the stage when the key changes
# $(1) level, $(2) stage, $(3) output, $(4) script, $(5) inputs
define stage
$(FLOW_BUILD)/$(1)/$(3).key: FORCE $(5) $(LIB_DIR)/manifest.txt
	@flow/stamp.sh $$@ $(4) $(if $(filter synth,$(2)),,flow/common.tcl) $(5) $(LIB_DIR)/manifest.txt $$(call settings,$(1),$(2)) 'DONT_USE=$(FLOW_DONT_USE)'

$(FLOW_BUILD)/$(1)/$(3).$(if $(filter synth,$(2)),v,odb): $(FLOW_BUILD)/$(1)/$(3).key
	@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	@echo "flow: $(1) $(2)"
	@set -o pipefail; env $$(call flow_env,$(1),$(2)) $(if $(filter synth,$(2)),$(YOSYS) -c,$(OPENROAD)) $(4) \
		2>&1 | tee $(FLOW_BUILD)/$(1)/logs/$(3).log > /dev/null || { tail -20 $(FLOW_BUILD)/$(1)/logs/$(3).log; exit 1; }
	@flow/log_check.sh $(FLOW_BUILD)/$(1)/logs/$(3).log
	@test -s $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(FLOW_BUILD)/$(1)/$(3).$(if $(filter synth,$(2)),v,odb)
endef

define level
$(call stage,$(1),synth,1_synth,flow/synth.tcl,$($(1).RTL))
$(call stage,$(1),floorplan,2_floorplan,$($(1).FLOORPLAN),$(FLOW_BUILD)/$(1)/1_synth.v $($(1).BLOCK_LEF))
$(call stage,$(1),pdn,3_pdn,$($(1).PDN),$(FLOW_BUILD)/$(1)/2_floorplan.odb)
$(call stage,$(1),taps,4_taps,flow/taps.tcl,$(FLOW_BUILD)/$(1)/3_pdn.odb)
$(call stage,$(1),scan,5_scan,flow/scan.tcl,$(FLOW_BUILD)/$(1)/4_taps.odb)
$(call stage,$(1),place,6_place,flow/place.tcl,$(FLOW_BUILD)/$(1)/5_scan.odb flow/paths.tcl $($(1).SDC) $(call block_libs,$(1),place))
$(call stage,$(1),cts,7_cts,flow/cts.tcl,$(FLOW_BUILD)/$(1)/6_place.odb flow/clock_balance.tcl flow/paths.tcl $($(1).SDC) $(call block_libs,$(1),cts) $(call setting,$(1),cts,BLOCK_CLOCK))
$(call stage,$(1),groute,8_groute,flow/groute.tcl,$(FLOW_BUILD)/$(1)/7_cts.odb flow/clock_balance.tcl flow/paths.tcl $($(1).SDC) $(call block_libs,$(1),groute) $(call setting,$(1),groute,BLOCK_CLOCK))
$(call stage,$(1),droute,9_droute,flow/droute.tcl,$(FLOW_BUILD)/$(1)/8_groute.odb $($(1).SDC) $(call block_libs,$(1),droute))
$(call stage,$(1),eco,10_eco,flow/eco.tcl,$(FLOW_BUILD)/$(1)/9_droute.odb flow/spef.tcl flow/clock_balance.tcl flow/eco_route.tcl flow/eco_check.tcl flow/eco_def.py $($(1).SDC) $(call block_libs,$(1),eco) $(call setting,$(1),eco,BLOCK_CLOCK))
$(call stage,$(1),final,11_final,flow/final.tcl,$(FLOW_BUILD)/$(1)/$($(1).FINAL_SOURCE).odb flow/port_nets.tcl)
endef

$(foreach name,$(LEVELS),$(eval $(call level,$(name))))

# Hand-off views of a routed level: GDS, abstract LEF, netlist, SPEF, the SDC of each mode, and
# Liberty at each corner, each corner in a session of its own. As with the stages, a view is
# made again when the content of its scripts changes, not their dates.
VIEW_CORNERS := slow:SS typical:TT fast:FF
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
KIT_GDS := $(foreach flavor,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

define views
$(FLOW_BUILD)/$(1)/klayout.lyt: $(KIT)/KLayout/asap7.lyt $($(1).BLOCK_LEF)
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
		--lef-files $(KIT_LEFS) $(call macro_lefs,$(1)) $($(1).BLOCK_LEF) --reference-dir $(FLOW_BUILD)/$(1)

# The SRAMs have no layout in the kit, so their cells stay empty in the stream.
$(FLOW_BUILD)/$(1)/11_final.gds: $(FLOW_BUILD)/$(1)/11_final.odb $(FLOW_BUILD)/$(1)/klayout.lyt $($(1).BLOCK_GDS)
	@echo "flow: $(1) gds"
	@cd $(FLOW_BUILD)/$(1) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=11_final.def \
		-rd in_files="$(KIT_GDS) $(abspath $($(1).BLOCK_GDS))" -rd seal_file= -rd out_file=11_final.gds \
		-rd tech_file=klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > logs/11_gds.log 2>&1 \
		|| { tail -20 logs/11_gds.log; rm -f 11_final.gds; exit 1; }
	@if grep -E "^\[ERROR\]" $(FLOW_BUILD)/$(1)/logs/11_gds.log; then rm -f $$@; exit 1; fi

$(FLOW_BUILD)/$(1)/views/$(1).gds: $(FLOW_BUILD)/$(1)/11_final.gds
	@mkdir -p $$(@D)
	@cp $$< $$@

$(FLOW_BUILD)/$(1)/views/$(1).v: $(FLOW_BUILD)/$(1)/11_final.odb
	@mkdir -p $$(@D)
	@cp $(FLOW_BUILD)/$(1)/11_final.v $$@

$(FLOW_BUILD)/$(1)/views/$(1).%.sdc: constraints/$(1).%.sdc
	@mkdir -p $$(@D)
	@cp $$< $$@

$(FLOW_BUILD)/$(1)/views/spef.key: FORCE flow/spef.tcl flow/common.tcl
	@flow/stamp.sh $$@ flow/spef.tcl flow/common.tcl

$(FLOW_BUILD)/$(1)/views/$(1).spef: $(FLOW_BUILD)/$(1)/11_final.odb $(FLOW_BUILD)/$(1)/views/spef.key
	@mkdir -p $$(@D)
	@echo "flow: $(1) spef"
	@env $$(call flow_env,$(1),final) SPEF_DB=$$< SPEF_OUT=$$@ $(OPENROAD) flow/spef.tcl > $(FLOW_BUILD)/$(1)/logs/12_spef.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/logs/12_spef.log; exit 1; }
	@flow/log_check.sh $(FLOW_BUILD)/$(1)/logs/12_spef.log

$(FLOW_BUILD)/$(1)/views/abstract.key: FORCE flow/abstract.tcl flow/common.tcl
	@flow/stamp.sh $$@ flow/abstract.tcl flow/common.tcl $$(call settings,$(1),floorplan)

# The abstract is drawn from the floorplan's pins, obstructions and straps alone, so it is written
# from the database that the level above starts on (PLAN_SOURCE), which has the same floorplan.
$(FLOW_BUILD)/$(1)/views/$(1).lef: $(FLOW_BUILD)/$(1)/$(or $($(1).PLAN_SOURCE),11_final).odb $(FLOW_BUILD)/$(1)/views/abstract.key
	@mkdir -p $$(@D)
	@echo "flow: $(1) abstract"
	@env $$(call flow_env,$(1),floorplan) VIEW_DB=$$< VIEW=$$@ $(OPENROAD) flow/abstract.tcl > $(FLOW_BUILD)/$(1)/logs/12_abstract.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/logs/12_abstract.log; exit 1; }
	@flow/log_check.sh $(FLOW_BUILD)/$(1)/logs/12_abstract.log

.PHONY: $(1)-views $(1)-gds
$(1)-gds: $(FLOW_BUILD)/$(1)/11_final.gds
$(1)-views: $(foreach kind,gds v spef lef func.sdc shift.sdc,$(FLOW_BUILD)/$(1)/views/$(1).$(kind)) \
	$(foreach entry,$(VIEW_CORNERS),$(FLOW_BUILD)/$(1)/views/$(1)_$(word 1,$(subst :, ,$(entry))).lib)
endef

# $(1) level, $(2) view name, $(3) corner, $(4) folder, $(5) database stage
define view_lib
$(FLOW_BUILD)/$(1)/$(4)/$(2).key: FORCE flow/timing_model.tcl flow/view_tables.py flow/common.tcl $($(1).SDC) $($(1).VIEW_DERATE_SDCS) $(LIB_DIR)/manifest.txt
	@flow/stamp.sh $$@ flow/timing_model.tcl flow/view_tables.py flow/common.tcl $($(1).SDC) $($(1).VIEW_DERATE_SDCS) $(LIB_DIR)/manifest.txt $$(call settings,$(1),final)

$(FLOW_BUILD)/$(1)/$(4)/$(1)_$(2).lib: $(FLOW_BUILD)/$(1)/$(5).odb $(FLOW_BUILD)/$(1)/$(4)/$(1).spef $(FLOW_BUILD)/$(1)/$(4)/$(2).key
	@mkdir -p $$(@D)
	@echo "flow: $(1) $(2) view in $(4)"
	@env $$(call flow_env,$(1),final) CORNER=$(3) VIEW_NAME=$(1)_$(2) VIEW_DB=$$< VIEW_SPEF=$(FLOW_BUILD)/$(1)/$(4)/$(1).spef VIEW=$$@ \
		'VIEW_DERATE_SDCS=$($(1).VIEW_DERATE_SDCS)' \
		$(OPENROAD) flow/timing_model.tcl > $(FLOW_BUILD)/$(1)/logs/12_$(4)_$(2)_view.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/12_$(4)_$(2)_view.log; exit 1; }
	@flow/log_check.sh $(FLOW_BUILD)/$(1)/logs/12_$(4)_$(2)_view.log
	@test -s $$@

# The mean clock arrival at the level's registers, written beside the Liberty view
$(FLOW_BUILD)/$(1)/$(4)/$(1)_$(2).clock: $(FLOW_BUILD)/$(1)/$(4)/$(1)_$(2).lib
	@test -s $$@
endef

# Timing views of a level's routed database ahead of its ECO (PLAN_SOURCE), on which the level above
# is placed, clock-balanced and routed while the level's ECO runs. The level above reads the final
# views from its own ECO on.
define plan_views
$(FLOW_BUILD)/$(1)/plan/spef.key: FORCE flow/spef.tcl flow/common.tcl
	@flow/stamp.sh $$@ flow/spef.tcl flow/common.tcl

$(FLOW_BUILD)/$(1)/plan/$(1).spef: $(FLOW_BUILD)/$(1)/$($(1).PLAN_SOURCE).odb $(FLOW_BUILD)/$(1)/plan/spef.key
	@mkdir -p $$(@D)
	@echo "flow: $(1) spef in plan"
	@env $$(call flow_env,$(1),final) SPEF_DB=$$< SPEF_OUT=$$@ $(OPENROAD) flow/spef.tcl > $(FLOW_BUILD)/$(1)/logs/12_plan_spef.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/logs/12_plan_spef.log; exit 1; }
	@flow/log_check.sh $(FLOW_BUILD)/$(1)/logs/12_plan_spef.log
endef

$(foreach name,$(LEVELS),$(eval $(call views,$(name))))
$(foreach name,$(LEVELS),$(foreach entry,$(VIEW_CORNERS),$(eval $(call view_lib,$(name),$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))),views,11_final))))
$(foreach name,$(LEVELS),$(if $($(name).PLAN_SOURCE),$(eval $(call plan_views,$(name)))))
$(foreach name,$(LEVELS),$(if $($(name).PLAN_SOURCE),$(foreach entry,$(VIEW_CORNERS),$(eval $(call view_lib,$(name),$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))),plan,$($(name).PLAN_SOURCE))))))

# Netlist and placement-estimated parasitics of the top's global routing database, on which the
# partitions' views are compared with flat timing before detailed routing (scripts/boundary_timing.sh)
.PHONY: wge_top-estimate
wge_top-estimate: $(FLOW_BUILD)/wge_top/8_groute.odb flow/estimate.tcl flow/port_nets.tcl
	@mkdir -p $(FLOW_BUILD)/wge_top/estimate
	@env $(call flow_env,wge_top,groute) ESTIMATE_DB=$< ESTIMATE_OUT=$(FLOW_BUILD)/wge_top/estimate/wge_top \
		'PHYSICAL_CELLS=$(wge_top.PHYSICAL_CELLS)' $(OPENROAD) flow/estimate.tcl > $(FLOW_BUILD)/wge_top/logs/estimate.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/wge_top/logs/estimate.log; exit 1; }

# A small picture of each placed level
define picture
$(FLOW_BUILD)/$(1)/$(1)_placed.png: $(FLOW_BUILD)/$(1)/6_place.odb flow/picture.tcl flow/picture.py
	@echo "flow: $(1) picture"
	@env $$(call flow_env,$(1),place) VIEW_DB=$$< OUTLINES=$(FLOW_BUILD)/$(1)/outlines.txt $(OPENROAD) flow/picture.tcl \
		> $(FLOW_BUILD)/$(1)/logs/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/picture.log; exit 1; }
	@$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/$(1)/outlines.txt $$@

.PHONY: $(1)-picture
$(1)-picture: $(FLOW_BUILD)/$(1)/$(1)_placed.png
endef

$(foreach name,$(LEVELS),$(eval $(call picture,$(name))))

# The routed level's layout, drawn from its GDS
$(FLOW_BUILD)/%/layout.png: $(FLOW_BUILD)/%/11_final.gds flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $< $@ --layers $(KIT)/KLayout/asap7.lyp --width 1000

# Cell audit of each level's netlist and placed database
audit: $(LIB_DIR)/manifest.txt $(foreach name,$(LEVELS),$(FLOW_BUILD)/$(name)/1_synth.v $(FLOW_BUILD)/$(name)/6_place.odb \
	$(FLOW_BUILD)/$(name)/11_final.odb $(FLOW_BUILD)/$(name)/11_final.v)
	$(PYTHON) scripts/audit_cells.py --withdrawn $(LIB_DIR)/withdrawn.txt $(filter %.v %.odb,$^)

# The audit must fail on each bad case and pass on the good one, as netlist and as database
AUDIT_BAD := $(sort $(filter-out tests/cases/audit_good.v,$(wildcard tests/cases/audit_*.v)))

audit-selftest: $(LIB_DIR)/manifest.txt
	@mkdir -p $(FLOW_BUILD)/audit
	@for case in good withdrawn; do \
		NETLIST=tests/cases/audit_$$case.v TOP=audit_$$case ODB=$(FLOW_BUILD)/audit/audit_$$case.odb \
			$(OPENROAD) flow/netlist_db.tcl > $(FLOW_BUILD)/audit/audit_$$case.log 2>&1 || { echo "audit-selftest: no database for $$case"; exit 1; }; \
	done
	@for bad in $(AUDIT_BAD) $(FLOW_BUILD)/audit/audit_withdrawn.odb; do \
		if $(PYTHON) scripts/audit_cells.py --withdrawn $(LIB_DIR)/withdrawn.txt $$bad; then \
			echo "audit-selftest: FAIL, the audit passed $$bad"; exit 1; \
		fi; \
	done
	@$(PYTHON) scripts/audit_cells.py --withdrawn $(LIB_DIR)/withdrawn.txt tests/cases/audit_good.v $(FLOW_BUILD)/audit/audit_good.odb \
		|| { echo "audit-selftest: FAIL, the audit failed the good case"; exit 1; }
	@echo "audit-selftest: PASS, the audit failed every bad case and passed the good one"

# The boundary comparison must pass the good pair and fail a view 12 ps better than flat timing at
# hold, a path in one analysis only, and a pin that flat timing left unsearched
BOUNDARY_CASES := tests/cases/boundary

.PHONY: boundary-selftest
boundary-selftest:
	@$(PYTHON) scripts/boundary_compare.py $(BOUNDARY_CASES)/view.tsv $(BOUNDARY_CASES)/flat.tsv --tolerance 5 --screen all \
		> /dev/null || { echo "boundary-selftest: FAIL, the comparison failed the good pair"; exit 1; }
	@for bad in optimistic one_sided unsearched; do \
		if $(PYTHON) scripts/boundary_compare.py $(BOUNDARY_CASES)/view.tsv $(BOUNDARY_CASES)/flat_$$bad.tsv --tolerance 5 --screen all \
			> /dev/null; then echo "boundary-selftest: FAIL, the comparison passed flat_$$bad.tsv"; exit 1; fi; \
	done
	@echo "boundary-selftest: PASS, the comparison failed every bad case and passed the good one"

# Floorplan and scan targets of each level, on its placed database or, with CHECK_STAGE=11_final, its routed one
CHECK_STAGE ?= 6_place
CHECK_SETTINGS := START_UTILIZATION MAX_UTILIZATION OUTLINE_ASPECT MACRO_ROW MACRO_HALO CHANNEL CHANNEL_MAX REQUIRED_PIN_SIDES PIN_SIDES \
	ROUTING_LAYERS ROUTING_LAYER_MAX RESERVED_TRACKS SCAN_CHAINS SCAN_ENDS SCAN_NOT_LAST
check_env = $(foreach name,$(CHECK_SETTINGS),'$(name)=$($(1).$(name))') 'PIN_LAYERS=$($(1).PIN_LAYER)'

.PHONY: check-floorplan-top check-floorplan-top-selftest

check-floorplan: $(FLOW_BUILD)/wge_partition/$(CHECK_STAGE).odb $(FLOW_BUILD)/wge_partition/2_floorplan.odb
	@env CHECK_DB=$< FLOORPLAN_DB=$(word 2,$^) CHECK_CHAINS=1 $(call check_env,wge_partition) $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
		| grep -E "check_floorplan|^Error"; \
		exit $${PIPESTATUS[0]}

check-floorplan-top: $(FLOW_BUILD)/wge_top/$(CHECK_STAGE).odb
	@env CHECK_DB=$< CHECK_CHAINS=1 $(call check_env,wge_top) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | grep -E "check_floorplan|^Error"; \
		exit $${PIPESTATUS[0]}

# The check must fail on a placed partition with a macro unmirrored, a pin moved north, a chain cut, a
# wire and a via on two reserved M6 tracks, a tenth of the M6 reserves removed, the core cut by a tenth,
# the die widened by a quarter, and routing opened up to M7 with a wire there
check-floorplan-selftest: $(FLOW_BUILD)/wge_partition/6_place.odb $(FLOW_BUILD)/wge_partition/2_floorplan.odb
	@mkdir -p $(FLOW_BUILD)/check
	@env GOOD_DB=$< BAD_DB=$(FLOW_BUILD)/check/bad.odb $(OPENROAD) flow/check_floorplan_bad.tcl > $(FLOW_BUILD)/check/bad.log 2>&1 \
		|| { echo "check-floorplan-selftest: no bad database"; exit 1; }
	@if env CHECK_DB=$(FLOW_BUILD)/check/bad.odb FLOORPLAN_DB=$(word 2,$^) CHECK_CHAINS=1 $(call check_env,wge_partition) $(OPENROAD) flow/check_floorplan.tcl \
		> $(FLOW_BUILD)/check/check.log 2>&1; then \
		grep check_floorplan $(FLOW_BUILD)/check/check.log; echo "check-floorplan-selftest: FAIL, the check passed a bad database"; exit 1; \
	fi
	@grep "check_floorplan: FAIL" $(FLOW_BUILD)/check/check.log
	@for expected in "is R0, not MY" "pins off their side" "does not reach scan_out" ", 2 of them used" "fewer than one in 3" \
		"is outside 51% to 53%" "not about 2:1" "routing layers M2 to M7, not M2 to M6" "signal wire shapes above M6"; do \
		grep -q "$$expected" $(FLOW_BUILD)/check/check.log || { echo "check-floorplan-selftest: FAIL, no failure '$$expected'"; exit 1; }; \
	done
	@echo "check-floorplan-selftest: PASS, the check failed the bad database on each planted fault"

# The top's check must pass the placed top and fail a copy with a partition moved into its neighbour's
# channel, a partition moved 15 um from its neighbour, a partition turned and unfixed, a cell in a channel,
# a pin on the wrong side, an M8 wire, chain 0 cut, P5's last scan_out cut from the top's, and the die
# raised by a quarter
check-floorplan-top-selftest: $(FLOW_BUILD)/wge_top/6_place.odb
	@mkdir -p build/check_top
	@env CHECK_DB=$< CHECK_CHAINS=1 $(call check_env,wge_top) $(OPENROAD) flow/check_floorplan.tcl > build/check_top/good.log 2>&1 \
		|| { grep -E "check_floorplan|^Error" build/check_top/good.log; echo "check-floorplan-top-selftest: FAIL, the check failed the good database"; exit 1; }
	@env GOOD_DB=$< BAD_DB=build/check_top/bad.odb $(OPENROAD) flow/check_floorplan_top_bad.tcl > build/check_top/bad.log 2>&1 \
		|| { echo "check-floorplan-top-selftest: no bad database"; exit 1; }
	@if env CHECK_DB=build/check_top/bad.odb CHECK_CHAINS=1 $(call check_env,wge_top) $(OPENROAD) flow/check_floorplan.tcl \
		> build/check_top/check.log 2>&1; then \
		grep check_floorplan build/check_top/check.log; echo "check-floorplan-top-selftest: FAIL, the check passed a bad database"; exit 1; \
	fi
	@grep "check_floorplan: FAIL" build/check_top/check.log
	@for expected in "channel between P0 and P1 is" "g_partition[6].u_partition is R0, not MX" "g_partition[6].u_partition is not fixed" \
		"channel between P4 and P5 is 15.000 um, more than 12 um" "not about 3:1" \
		"1 cells lie outside the spine" "1 pins off their side" "signal wire shapes above M7" \
		"chain 0 from scan_in[0] does not reach g_partition[0].u_partition/scan_in[0]" "chain 5: scan_out[3] of g_partition[5].u_partition is open"; do \
		grep -qF "$$expected" build/check_top/check.log || { echo "check-floorplan-top-selftest: FAIL, no failure '$$expected'"; exit 1; }; \
	done
	@echo "check-floorplan-top-selftest: PASS, the check passed the placed top and failed its copy on each planted fault"

# The bumps' feed points in the top's sign-off configuration, written again from the routed
# top's grid and compared with the committed ones
.PHONY: check-bumps
check-bumps: $(FLOW_BUILD)/wge_top/11_final.odb scripts/bump_sources.tcl
	@mkdir -p $(FLOW_BUILD)/bumps
	@env BUMP_DB=$< BUMP_OUT=$(FLOW_BUILD)/bumps/wge_top.bumps.toml $(OPENROAD) scripts/bump_sources.tcl > $(FLOW_BUILD)/bumps/bumps.log 2>&1 \
		|| { grep -E "^bumps|BUMPS-ERROR|^Error" $(FLOW_BUILD)/bumps/bumps.log; exit 1; }
	@diff -q signoff/wge_top.bumps.toml $(FLOW_BUILD)/bumps/wge_top.bumps.toml > /dev/null \
		|| { echo "check-bumps: FAIL, signoff/wge_top.bumps.toml differs from the grid's (diff it with $(FLOW_BUILD)/bumps/wge_top.bumps.toml)"; exit 1; }
	@echo "check-bumps: PASS, the committed feed points match the routed top's grid"
