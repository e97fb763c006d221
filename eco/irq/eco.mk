# ----------------------------------------------------------------------------
# eco.mk
# Release 1.3 interrupt polarity ECO targets
# ----------------------------------------------------------------------------

IRQ_DIR    ?= build/eco_irq
IRQ_SRC    := $(IRQ_DIR)/src
IRQ_SYNTH  := $(IRQ_DIR)/synth
IRQ_PNR    := $(IRQ_DIR)/pnr
IRQ_START  ?= build/eco_spare/pnr

.PHONY: eco-irq-copy eco-irq-synth eco-irq-cone eco-irq eco-irq-layout eco-irq-bench eco-irq-check-layout \
        eco-irq-distance test-eco-irq-distance eco-irq-stale-chains eco-irq-mask-list \
        eco-irq-picture eco-irq-picture-stage test-mask-list eco-irq-paths

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The 1.3 patches apply on top of the 1.1 patches, to a copy of rtl/ and tb/.
eco-irq-copy:
	@rm -rf $(IRQ_SRC)
	@mkdir -p $(IRQ_SRC)
	@cp -r rtl tb model design.json $(IRQ_SRC)/
	@patch -s -p1 -d $(IRQ_SRC) < eco/count/rtl.patch
	@patch -s -p1 -d $(IRQ_SRC) < eco/count/tb.patch
	@patch -s -p1 -d $(IRQ_SRC) < eco/irq/rtl.patch
	@if [ -s eco/irq/tb.patch ]; then patch -s -p1 -d $(IRQ_SRC) < eco/irq/tb.patch; fi
	@sed -i -e 's#"\(rtl\|tb\|model\)/#"$(IRQ_SRC)/\1/#g' $(IRQ_SRC)/design.json
	@echo "eco-irq-copy: $(IRQ_SRC) patched"

# ----------------------------------------------------------------------------
# Synthesis of the patched copy with the 1.0 script and settings
# ----------------------------------------------------------------------------

eco-irq-synth: eco-irq-copy
	@mkdir -p $(IRQ_SYNTH)
	@files=$$(python3 -c 'import json; print(" ".join(json.load(open("$(IRQ_SRC)/design.json"))["files"]))'); \
	hash=$$(for file in flow/synth.tcl $$files constraints/*.sdc; do echo "$$file"; cat "$$file"; done | sha256sum | cut -d' ' -f1); \
	if [ -f $(IRQ_SYNTH)/synth.stamp ] && [ "$$(cat $(IRQ_SYNTH)/synth.stamp)" = "$$hash" ] && [ -f $(IRQ_SYNTH)/zlin_l2vc.synth.v ]; then \
	  echo "eco-irq-synth: up to date"; \
	else \
	  rm -f $(IRQ_SYNTH)/synth.stamp; \
	  OUT=$(IRQ_SYNTH) SYNTH_FILES="$$files" yosys -c flow/synth.tcl 2>&1 | tee $(IRQ_SYNTH)/synth.log > /dev/null || { tail -20 $(IRQ_SYNTH)/synth.log; exit 1; }; \
	  echo "$$hash" > $(IRQ_SYNTH)/synth.stamp; \
	fi

# ----------------------------------------------------------------------------
# Changed cones against the 1.1 synthesis
# ----------------------------------------------------------------------------

eco-irq-cone: eco-irq-synth
	@mkdir -p $(IRQ_DIR)/cone
	python3 eco/irq/cone.py --old $(ECO_SYNTH)/zlin_l2vc.synth.v --new $(IRQ_SYNTH)/zlin_l2vc.synth.v \
	  $(foreach lib,$(ECO_LIBS),--lib $(lib)) --work $(IRQ_DIR)/cone --report $(IRQ_DIR)/cone/cone.rpt

# ----------------------------------------------------------------------------
# Metal-only fix on the 1.2 routed database
# ----------------------------------------------------------------------------

# The patch opens the 1.2 final database, which counts among its inputs by
# its stamp. The route reads the held nets from a DEF in a session of its
# own, and the finish reads the spliced DEF.
KIT_LEF     := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
IRQ_LEFS    := $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/sg13g2_io.lef \
               $(KIT_LEF)/bondpad_70x70.lef \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
IRQ_INPUTS  = $(COMMON) eco/irq/eco.tcl eco/irq/patch.tcl eco/irq/hold.py eco/irq/splice.py \
              $(IRQ_START)/eco_spare.stamp $(CHAINS_IN)
OPENROAD_PY := openroad -python -no_init

eco-irq: eco-irq-cone
	@test -f $(IRQ_START)/eco_spare.stamp || { echo "eco-irq: no 1.2 layout in $(IRQ_START), run make eco-spare first"; exit 1; }
	$(MAKE) --no-print-directory eco-irq-layout PNR=$(IRQ_PNR) CHAINS_IN=$(PNR)/reports/5_1_stitch_chains.rpt

eco-irq-layout:
	$(call stage,eco_irq,{ ECO_STEP=patch START_DB=$(IRQ_START)/6_final.odb CHAINS_IN=$(CHAINS_IN) $(OPENROAD) eco/irq/eco.tcl && \
	  $(OPENROAD_PY) eco/irq/hold.py $(foreach lef,$(IRQ_LEFS),--lef $(lef)) --def-in $(PNR)/eco/patched.def \
	    --touched $(PNR)/eco/touched.txt --def-out $(PNR)/eco/held.def && \
	  ECO_STEP=route $(OPENROAD) eco/irq/eco.tcl && \
	  python3 eco/irq/splice.py --patched $(PNR)/eco/patched.def --routed $(PNR)/eco/routed.def \
	    --touched $(PNR)/eco/touched.txt --out $(PNR)/eco/spliced.def \
	    --report $(PNR)/reports/eco_irq_nets.rpt --start $(IRQ_START)/6_final.def && \
	  ECO_STEP=finish $(OPENROAD) eco/irq/eco.tcl; },$(IRQ_INPUTS))
	$(call stage,eco_irq_gds,PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/gds.py -rd def=$(PNR)/6_final.def -rd out=$(PNR)/zlin_l2vc.gds,flow/common.tcl flow/gds.py $(PNR)/eco_irq.stamp)

# ----------------------------------------------------------------------------
# Own checks of the 1.3 layout
# ----------------------------------------------------------------------------

eco-irq-bench: eco-irq-copy
	signoff run signoff/zlin_l2vc-irq.toml --only lock,design,bench -j $(THREADS) --out build/signoff/eco_irq_bench

eco-irq-check-layout:
	CHECK_DB=$(IRQ_PNR)/6_final.odb CHECK_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl

eco-irq-distance:
	SPARE_DB=$(IRQ_PNR)/6_final.odb REPORT=$(IRQ_PNR)/reports/spare_distance.rpt \
	  $(OPENROAD) eco/spare/spare_distance.tcl

test-eco-irq-distance:
	SPARE_DB=$(IRQ_PNR)/6_final.odb CASES_DIR=$(IRQ_DIR)/distance_cases bash eco/spare/test_spare_distance.sh

# The 1.2 chain table must fail on the 1.3 netlist, in chain 2 alone, whose
# length it gives one flop short.
STALE_CHAINS ?= build/pnr/reports/5_1_stitch_chains.rpt

eco-irq-stale-chains:
	@if SCAN_OUT=$(IRQ_DIR)/stale_chains bash scripts/scan_shift.sh $(IRQ_PNR)/zlin_l2vc.v $(STALE_CHAINS) \
	    > $(IRQ_DIR)/stale_chains.log 2>&1; then \
	  echo "eco-irq-stale-chains: the 1.2 chain table passed on the 1.3 netlist"; exit 1; \
	fi
	@grep -q "^scan_tb: 1 of 8 chains failed" $(IRQ_DIR)/stale_chains.log && \
	  grep -q "^chain 2 .* FAIL$$" $(IRQ_DIR)/stale_chains.log || \
	  { echo "eco-irq-stale-chains: the run did not fail in chain 2 alone (log $(IRQ_DIR)/stale_chains.log)"; exit 1; }
	@grep "^chain 2 " $(IRQ_DIR)/stale_chains.log | tail -1
	@echo "eco-irq-stale-chains: the 1.2 chain table fails on the 1.3 netlist in chain 2"

# Layers that differ between the 1.2 and 1.3 GDS; any layer below Metal1
# fails it
MASK_OUT ?= $(IRQ_DIR)/masks

test-mask-list:
	bash scripts/test_mask_list.sh $(IRQ_DIR)/mask_cases

eco-irq-mask-list:
	@mkdir -p $(MASK_OUT)
	klayout -b -r scripts/mask_list.py -rd old=$(IRQ_START)/zlin_l2vc.gds -rd new=$(IRQ_PNR)/zlin_l2vc.gds \
	  -rd out=$(MASK_OUT) -rd threads=4

# The fix region with the used spares and the changed nets
eco-irq-picture:
	$(MAKE) --no-print-directory eco-irq-picture-stage PNR=$(IRQ_PNR)

eco-irq-picture-stage:
	$(call stage,eco_irq_picture,$(OPENROAD) eco/irq/picture.tcl,eco/irq/picture.tcl eco/irq/patch.tcl $(PNR)/eco_irq.stamp)

# Timing of the fix's pins, the joined leaf's sinks and the reset arrivals in
# every mode and corner, on a sign-off run's parasitics
PATHS_DB  ?= $(IRQ_PNR)/6_final.odb
PATHS_OUT ?= $(IRQ_DIR)/paths

eco-irq-paths:
	@mkdir -p $(PATHS_OUT)
	@for mode in func shift bist; do for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  ODB=$(PATHS_DB) SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef MODE=$$mode CORNER=$$corner \
	    SDC_DIR=eco/count/constraints REPORT=$(PATHS_OUT)/$${mode}_$$corner.rpt \
	    $(OPENROAD) eco/irq/paths.tcl > $(PATHS_OUT)/$${mode}_$$corner.log 2>&1 || \
	    { tail -5 $(PATHS_OUT)/$${mode}_$$corner.log; exit 1; }; \
	done; done; echo "eco-irq-paths: 9 reports in $(PATHS_OUT)"
