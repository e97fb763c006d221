# ----------------------------------------------------------------------------
# Makefile
# Zlin-L2VC build from RTL to placed layout
# ----------------------------------------------------------------------------

SHELL    := /bin/bash
.SHELLFLAGS := -o pipefail -c

SYNTH    ?= build/synth
PNR      ?= build/pnr
LOGS     := $(PNR)/logs

NETLIST  ?= $(SYNTH)/zlin_l2vc.synth.v
SDC      ?= constraints/func.sdc
export NETLIST SDC PNR

OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: ci model bench early all synth floorplan 2_1_floorplan pads macros scan pdn place congestion picture \
        stitch cts groute route eco fix finish check-floorplan test-check-floorplan check-layout test-check-layout \
        clock-tree test-clock-tree bus-transition test-bus-transition worst-paths scan-shift test-scan-shift signoff gds picture-final reset-x reset-x-synth test-reset-x ir ir-maps ir-report clock-cell-drop test-clock-cell-drop ci-flow clean-pnr \
        views test-views pad-list strict-antenna test-strict-antenna released-gds test-released-gds \
        count-proof count-saturate spare-reach spare-distance test-spare-distance clock-power test-clock-power \
        partner-reset test-partner-reset partner-reset-paths

all: place check-floorplan

# ----------------------------------------------------------------------------
# Function, models and landing checks
# ----------------------------------------------------------------------------

THREADS ?= 8
export THREADS

# Murphi models of the protocol and the tag pipeline, outside CI
model:
	bash model/run_models.sh

bench:
	signoff run signoff/zlin_l2vc.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench

early: place
	signoff run signoff/zlin_l2vc.toml --early $(PNR)/4_place.odb -j $(THREADS) --out build/signoff/early

# What every landing runs
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again only when the hash of its inputs differs from the one in
# its stamp. The previous stage counts through its own stamp.
# $(call stage,NAME,COMMAND,INPUTS)
define stage
	@mkdir -p $(LOGS)
	@hash=$$(for file in $(3); do echo "$$file"; cat "$$file"; done | sha256sum | cut -d' ' -f1); \
	if [ -f $(PNR)/$(1).stamp ] && [ "$$(cat $(PNR)/$(1).stamp)" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(PNR)/$(1).stamp; \
	  echo "$(1): running, log in $(LOGS)/$(1).log"; \
	  start=$$(date +%s); \
	  $(2) 2>&1 | tee $(LOGS)/$(1).log > /dev/null || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	  if grep -q '^FLOW-FAIL\|^\[ERROR' $(LOGS)/$(1).log; then grep '^FLOW-FAIL\|^\[ERROR' $(LOGS)/$(1).log; exit 1; fi; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  echo "$$hash" > $(PNR)/$(1).stamp; \
	fi
endef

COMMON   := flow/common.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth:
	@mkdir -p $(SYNTH)
	@hash=$$(for file in flow/synth.tcl $$(ls rtl/*.sv constraints/*.sdc design.json 2>/dev/null); do echo "$$file"; cat "$$file"; done | sha256sum | cut -d' ' -f1); \
	if [ -f $(SYNTH)/synth.stamp ] && [ "$$(cat $(SYNTH)/synth.stamp)" = "$$hash" ] && [ -f $(SYNTH)/zlin_l2vc.synth.v ]; then \
	  echo "synth: up to date"; \
	else \
	  rm -f $(SYNTH)/synth.stamp; \
	  OUT=$(SYNTH) yosys -c flow/synth.tcl 2>&1 | tee $(SYNTH)/synth.log > /dev/null || { tail -20 $(SYNTH)/synth.log; exit 1; }; \
	  echo "$$hash" > $(SYNTH)/synth.stamp; \
	fi

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

floorplan: macros

# The SDC sources its neighbours, so every constraint file counts.
$(PNR)/netlist.stamp: synth FORCE
	@mkdir -p $(PNR)
	@for file in $(NETLIST) $(SDC) $$(ls constraints/*.sdc 2>/dev/null); do echo "$$file"; cat "$$file"; done \
	  | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

2_1_floorplan: $(PNR)/netlist.stamp
	$(call stage,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl,$(COMMON) flow/floorplan.tcl flow/padring.tsv $(PNR)/netlist.stamp)

pads: 2_1_floorplan
	$(call stage,2_2_pads,$(OPENROAD) flow/pads.tcl,$(COMMON) flow/pads.tcl flow/padring.tsv $(PNR)/2_1_floorplan.stamp)

macros: pads
	$(call stage,2_3_macros,$(OPENROAD) flow/macros.tcl,$(COMMON) flow/macros.tcl $(PNR)/2_2_pads.stamp)

scan: macros
	$(call stage,2_4_scan,$(OPENROAD) flow/scan.tcl,$(COMMON) flow/scan.tcl $(PNR)/2_3_macros.stamp)

pdn: scan
	$(call stage,3_pdn,$(OPENROAD) flow/pdn.tcl,$(COMMON) flow/pdn.tcl flow/padring.tsv $(PNR)/2_4_scan.stamp)

place: pdn
	$(call stage,4_place,{ PLACE_STEP=global $(OPENROAD) flow/place.tcl && PLACE_STEP=repair $(OPENROAD) flow/place.tcl; },$(COMMON) flow/place.tcl flow/spares.tcl $(PNR)/3_pdn.stamp)

# Global route of the placed design for its congestion map, outside CI
congestion: place
	$(call stage,4_congestion,$(OPENROAD) flow/congestion.tcl,$(COMMON) flow/congestion.tcl $(PNR)/4_place.stamp)

picture: place
	$(call stage,4_picture,$(OPENROAD) flow/picture.tcl,flow/picture.tcl $(PNR)/4_place.stamp)

# Pictures of the routed chip and its grid
picture-final: finish
	$(call stage,6_picture,PICTURE_STAGE=6_final $(OPENROAD) flow/picture.tcl,flow/picture.tcl $(PNR)/6_final.stamp)

# Scan chains by placed location
stitch: place
	$(call stage,5_1_stitch,$(OPENROAD) flow/stitch.tcl,$(COMMON) flow/stitch.tcl $(PNR)/4_place.stamp)

# Clock trees and repair at both corners, reported in a fresh session
cts: stitch
	$(call stage,5_2_cts,{ $(OPENROAD) flow/cts.tcl && CTS_STEP=report $(OPENROAD) flow/cts.tcl; },$(COMMON) flow/cts.tcl flow/clock.tcl flow/timing.tcl $(PNR)/5_1_stitch.stamp)

# Global route, repair and antennas
groute: cts
	$(call stage,6_1_groute,ROUTE_STEP=global $(OPENROAD) flow/route.tcl,$(COMMON) flow/route.tcl flow/timing.tcl $(PNR)/5_2_cts.stamp)

# Fillers, detailed route on Metal1 to Metal5 and antennas, timed in a fresh
# session on extracted parasitics
route: groute
	$(call stage,6_2_route,{ ROUTE_STEP=detail $(OPENROAD) flow/route.tcl && ROUTE_STEP=report $(OPENROAD) flow/route.tcl; },$(COMMON) flow/route.tcl flow/timing.tcl $(PNR)/6_1_groute.stamp)

# Timing repair on the routed database, as an ECO on extracted parasitics,
# reported in a fresh session
eco: route
	$(call stage,6_3_eco,{ ECO_STEP=repair $(OPENROAD) flow/eco.tcl && ECO_STEP=report $(OPENROAD) flow/eco.tcl; },$(COMMON) flow/timing.tcl flow/clock.tcl flow/eco.tcl $(PNR)/6_2_route.stamp)

# Last timing fixes on the extracted parasitics of the ECO's layout, by
# sizing and delay cells, reported in a fresh session
fix: eco
	$(call stage,6_4_fix,{ FIX_STEP=repair $(OPENROAD) flow/fix.tcl && FIX_STEP=report $(OPENROAD) flow/fix.tcl; },$(COMMON) flow/timing.tcl flow/clock.tcl flow/fix.tcl $(PNR)/6_3_eco.stamp)

# Final database, DEF and netlists
finish: fix
	$(call stage,6_final,$(OPENROAD) flow/finish.tcl,$(COMMON) flow/finish.tcl $(PNR)/6_4_fix.stamp)

# GDS with the kit's cell layouts, seal ring and fill. The kit's seal ring
# script needs its technology loaded (-n sg13g2).
gds: finish
	$(call stage,6_gds,PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/gds.py -rd def=$(PNR)/6_final.def -rd out=$(PNR)/zlin_l2vc.gds,flow/common.tcl flow/gds.py $(PNR)/6_final.stamp)

# Sign-off from a clean build to GDS: the command on both power-virus
# workloads and the project's own checks (hours, outside CI)
signoff:
	bash scripts/signoff.sh

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each bad case must add a fault of its own to those of the layout itself.
# $(call check_cases,DATABASE,STAGE)
define check_cases
	@mkdir -p $(LOGS)
	@CHECK_DB=$(1) CHECK_STAGE=$(2) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | grep '^CHECK-FAIL' | grep -v ' faults$$' | sort > $(LOGS)/check_baseline_$(2).txt || true
	@for case in tests/cases/floorplan_*.tcl; do \
	  name=$$(basename $$case .tcl)_$(2); \
	  CHECK_DB=$(1) CHECK_STAGE=$(2) CHECK_CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/$$name.log 2>&1; \
	  grep '^CHECK-FAIL' $(LOGS)/$$name.log | grep -v ' faults$$' | sort > $(LOGS)/$$name.faults; \
	  found=$$(comm -13 $(LOGS)/check_baseline_$(2).txt $(LOGS)/$$name.faults | head -1); \
	  if [ -z "$$found" ]; then echo "$$case: no new fault, the check missed a bad input"; exit 1; fi; \
	  echo "$$case: $$found"; \
	done
endef

check-floorplan: place
	CHECK_DB=$(PNR)/4_place.odb CHECK_STAGE=placed $(OPENROAD) scripts/check_floorplan.tcl

test-check-floorplan: place
	$(call check_cases,$(PNR)/4_place.odb,placed)

# The same targets on the routed layout, fill cells left out
check-layout: finish
	CHECK_DB=$(PNR)/6_final.odb CHECK_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl

test-check-layout: finish
	$(call check_cases,$(PNR)/6_final.odb,final)

# ----------------------------------------------------------------------------
# Own checks of the final netlist and layout
# ----------------------------------------------------------------------------

# Core clock skew and insertion delay on the sign-off run's parasitics, at
# every corner and mode
clock-tree:
	ODB=$(PNR)/6_final.odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics REPORT=$(SIGNOFF_OUT)/clock_tree.rpt \
	  $(OPENROAD) scripts/clock_tree.tcl

test-clock-tree:
	ODB=$(PNR)/6_final.odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics bash scripts/test_clock_tree.sh

# Edge at the 40 bidirectional bus pins as the timer applies it, at every
# corner and mode, on the sign-off run's parasitics
BUS_SDC_DIR ?= constraints
BUS_EDGES   ?= bounded

bus-transition:
	ODB=$(PNR)/6_final.odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics REPORT=$(SIGNOFF_OUT)/bus_transition.rpt \
	  BUS_SDC_DIR=$(BUS_SDC_DIR) BUS_EDGES=$(BUS_EDGES) $(OPENROAD) scripts/bus_transition.tcl

test-bus-transition:
	ODB=$(PNR)/6_final.odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics CASES_DIR=$(SIGNOFF_OUT)/bus_transition_cases \
	  bash scripts/test_bus_transition.sh

# Worst path of each group, mode and corner of a sign-off run
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_OUT) --out $(SIGNOFF_OUT)/worst_paths.rst

# Scan shift through every chain of the final netlist, and the bad cases
# The ECO keeps the 1.0 chains, so its layout reads them from the 1.0 build.
CHAINS ?= $(PNR)/reports/5_1_stitch_chains.rpt

scan-shift:
	bash scripts/scan_shift.sh $(PNR)/zlin_l2vc.v $(CHAINS)

test-scan-shift:
	bash scripts/scan_shift/cases.sh $(PNR)/zlin_l2vc.v $(CHAINS)

# No control output unknown after reset, four-state, in Icarus
reset-x:
	scripts/reset_x.sh $(PNR)/zlin_l2vc.v

reset-x-synth: synth
	scripts/reset_x.sh $(SYNTH)/zlin_l2vc.synth.v

test-reset-x:
	scripts/reset_x.sh --cases $(PNR)/zlin_l2vc.v

# Power and static drop of both power-virus runs, their maps, and the drop
# at every clock buffer and clock gate. The full sign-off run gives the
# workload variant's folder.
SIGNOFF_OUT ?= build/signoff/zlin_l2vc
BIST_OUT    ?= build/signoff/zlin_l2vc-bist
IR_FOLDERS  := workload:$(SIGNOFF_OUT) bist:$(BIST_OUT)
IR_PREFIX   ?=

ir:
	signoff run signoff/zlin_l2vc.toml --only power,ir,goals -D pnr=$(PNR) --out $(SIGNOFF_OUT) -j $(THREADS)
	signoff run signoff/zlin_l2vc-bist.toml --only bench,placement,power,ir,goals -D pnr=$(PNR) --out $(BIST_OUT) -j $(THREADS)

ir-maps:
	for pair in $(IR_FOLDERS); do \
	  python3 scripts/ir_map.py $${pair#*:}/ir --name $(IR_PREFIX)$${pair%%:*} --odb $(PNR)/6_final.odb --out runs || exit 1; \
	done

# The report names the sign-off run that made the folders: make ir-report IR_RUN=17
IR_RUN     ?=
IR_FIGURES ?= build/signoff/ir_report.json

ir-report:
	python3 scripts/ir_report.py --run "$(IR_RUN)" --workload $(SIGNOFF_OUT) --bist $(BIST_OUT) \
	  --odb $(PNR)/6_final.odb --figures $(IR_FIGURES) --out doc/ir_report.rst

clock-cell-drop:
	status=0; for pair in $(IR_FOLDERS); do \
	  ODB=$(PNR)/6_final.odb IR_DIR=$${pair#*:}/ir REPORT=$${pair#*:}/clock_cell_drop.rpt \
	    $(OPENROAD) scripts/clock_cell_drop.tcl || status=1; \
	done; exit $$status

test-clock-cell-drop:
	ODB=$(PNR)/6_final.odb IR_DIR=$(SIGNOFF_OUT)/ir CASES_DIR=build/signoff/clock_cell_drop_cases bash scripts/test_clock_cell_drop.sh

# From a clean checkout through global placement
ci-flow:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) test-check-floorplan

clean-pnr:
	rm -rf $(PNR)/*.odb $(PNR)/*.stamp $(PNR)/reports $(LOGS)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Views of the final layout, each read back by the tool that uses it, with
# sign-off's parasitics where that run left them
VIEWS      ?= build/views
VIEW_CASES ?= build/viewsdev/cases

VIEW_SDC_DIR ?= constraints

views:
	VIEWS=$(VIEWS) SIGNOFF_OUT=$(SIGNOFF_OUT) VIEW_SDC_DIR=$(VIEW_SDC_DIR) $(OPENROAD) scripts/views.tcl

test-views:
	VIEWS=$(VIEWS) VIEW_CASES=$(VIEW_CASES) VIEW_STEP=cases $(OPENROAD) scripts/views.tcl

# Pad list of the final layout for the package; RUN names the run in its text
RUN ?=

pad-list:
	RUN=$(RUN) $(OPENROAD) scripts/pad_list.tcl

# The kit's antenna deck with only real diodes as protection, on one GDS
# (about 40 minutes; the deck runs mostly on one core), and its bad and good cases
STRICT_GDS ?= $(PNR)/zlin_l2vc.gds
STRICT_OUT ?= build/strict_antenna

strict-antenna:
	bash scripts/strict_antenna.sh $(STRICT_GDS) $(STRICT_OUT) 4

test-strict-antenna:
	bash scripts/test_strict_antenna.sh $(STRICT_OUT)/cases

# The GDS of every release in a build of make signoff against the MD5 of its
# release (signoff/released_gds.md5), and the check's bad and good cases
RELEASED_BUILD ?= build

released-gds:
	bash scripts/released_gds.sh $(RELEASED_BUILD)

test-released-gds:
	bash scripts/test_released_gds.sh build/released_gds_cases

# ----------------------------------------------------------------------------
# Register file counters and spare cells
# ----------------------------------------------------------------------------

# Counter rules proved on the register file, and failed on the 1.0 one
count-proof:
	bash scripts/count_proof/count_proof.sh rtl

# Partner reset status registered once in each receiving domain
# (specification section 6.1), and the check failing on its cases
partner-reset:
	bash scripts/partner_reset/partner_reset.sh

test-partner-reset:
	PARTNER_RESET_OUT=$(CURDIR)/build/partner_reset_cases bash scripts/partner_reset/partner_reset.sh --cases

# Slack from the two status registers and the pads' paths to them at slow,
# on the sign-off run's parasitics (figures of specification section 6.1)
partner-reset-paths:
	ODB=$(PNR)/6_final.odb SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  $(OPENROAD) scripts/partner_reset/paths.tcl > $(SIGNOFF_OUT)/partner_reset_paths.rpt; \
	  status=$$?; grep partner_reset_paths $(SIGNOFF_OUT)/partner_reset_paths.rpt; exit $$status

# Both counters driven to 0xFFFF by bus traffic (about a minute), too long
# for the runs of design.json
count-saturate:
	EXTRA=1 ONLY=count_saturate OUT=$(CURDIR)/build/count_saturate bash tb/run.sh

# Detour through a spare gate against distance (specification section 15.2)
spare-reach:
	sta -no_init -exit scripts/spare/reach.tcl

# Distance from every register to its nearest spare cluster, and the bad cases
spare-distance:
	SPARE_DB=$(PNR)/6_final.odb REPORT=$(PNR)/reports/spare_distance.rpt \
	  $(OPENROAD) scripts/spare/spare_distance.tcl

test-spare-distance:
	SPARE_DB=$(PNR)/6_final.odb CASES_DIR=build/spare_distance_cases bash scripts/spare/test_spare_distance.sh

# ----------------------------------------------------------------------------
# Clock power
# ----------------------------------------------------------------------------

# Clock network power by part, from a sign-off power run's activity
CLOCK_POWER_OUT ?= $(SIGNOFF_OUT)

clock-power:
	ODB=$(PNR)/6_final.odb SPEF=$(CLOCK_POWER_OUT)/parasitics/typ_1p20V_25C.spef \
	  ACTIVITY=$(CLOCK_POWER_OUT)/activity/activity.tcl PORTS=$(CLOCK_POWER_OUT)/power/ports.sdc \
	  REPORT=$(CLOCK_POWER_OUT)/clock_power.rpt TSV=$(CLOCK_POWER_OUT)/clock_power.tsv \
	  $(OPENROAD) scripts/clock_power.tcl

test-clock-power:
	CLOCK_POWER_OUT=$(SIGNOFF_OUT) ODB=$(PNR)/6_final.odb CASES_DIR=build/clock_power_cases bash scripts/test_clock_power.sh
