# ----------------------------------------------------------------------------
# eco.mk
# Release 1.1 counter ECO targets
# ----------------------------------------------------------------------------

ECO_DIR    := build/eco_count
ECO_SRC    := $(ECO_DIR)/src
ECO_SYNTH  := $(ECO_DIR)/synth
ECO_PNR    := $(ECO_DIR)/pnr
ECO_START  ?= build/pnr
ECO_OUT    ?= build/signoff/zlin_l2vc-count-workload
ECO_BIST   ?= build/signoff/zlin_l2vc-count-bist

KIT_LIB    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBS   := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
              $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
              $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: eco-count-copy eco-count-synth eco-count-cone eco-count eco-count-layout eco-count-gds \
        eco-count-bench eco-count-saturate eco-count-proof eco-count-check-layout

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The patches apply to a copy, never to rtl/ or tb/. Paths in the copy's
# design.json are made to point into the copy.
eco-count-copy:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model design.json $(ECO_SRC)/
	@patch -s -p1 -d $(ECO_SRC) < eco/count/rtl.patch
	@patch -s -p1 -d $(ECO_SRC) < eco/count/tb.patch
	@sed -i -e 's#"\(rtl\|tb\|model\)/#"$(ECO_SRC)/\1/#g' $(ECO_SRC)/design.json
	@echo "eco-count-copy: $(ECO_SRC) patched"

# ----------------------------------------------------------------------------
# Synthesis of the patched copy with the 1.0 script and settings
# ----------------------------------------------------------------------------

eco-count-synth: eco-count-copy
	@mkdir -p $(ECO_SYNTH)
	@files=$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))'); \
	hash=$$(for file in flow/synth.tcl $$files constraints/*.sdc; do echo "$$file"; cat "$$file"; done | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_SYNTH)/synth.stamp ] && [ "$$(cat $(ECO_SYNTH)/synth.stamp)" = "$$hash" ] && [ -f $(ECO_SYNTH)/zlin_l2vc.synth.v ]; then \
	  echo "eco-count-synth: up to date"; \
	else \
	  rm -f $(ECO_SYNTH)/synth.stamp; \
	  OUT=$(ECO_SYNTH) SYNTH_FILES="$$files" yosys -c flow/synth.tcl 2>&1 | tee $(ECO_SYNTH)/synth.log > /dev/null || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }; \
	  echo "$$hash" > $(ECO_SYNTH)/synth.stamp; \
	fi

# ----------------------------------------------------------------------------
# Changed cones and the ECO on the 1.0 database
# ----------------------------------------------------------------------------

eco-count-cone: eco-count-synth synth
	@mkdir -p $(ECO_DIR)/cone
	python3 eco/count/cone.py --old $(SYNTH)/zlin_l2vc.synth.v --new $(ECO_SYNTH)/zlin_l2vc.synth.v \
	  $(foreach lib,$(ECO_LIBS),--lib $(lib)) --work $(ECO_DIR)/cone \
	  --tcl $(ECO_DIR)/cone/edits.tcl --report $(ECO_DIR)/cone/cone.rpt

# The ECO opens the 1.0 final database, which counts among its inputs by
# its stamp.
ECO_SDC    := eco/count/constraints/func.sdc
ECO_INPUTS = $(COMMON) flow/timing.tcl eco/count/eco.tcl $(ECO_DIR)/cone/edits.tcl \
             $(wildcard constraints/*.sdc eco/count/constraints/*.sdc) \
             $(ECO_START)/6_final.stamp

eco-count: gds eco-count-cone
	$(MAKE) --no-print-directory eco-count-layout PNR=$(ECO_PNR)

eco-count-layout:
	$(call stage,eco_count,{ SDC=$(ECO_SDC) ECO_STEP=patch START_DB=$(ECO_START)/6_final.odb EDITS=$(ECO_DIR)/cone/edits.tcl $(OPENROAD) eco/count/eco.tcl && \
	  SDC=$(ECO_SDC) ECO_STEP=report START_DB=- EDITS=- $(OPENROAD) eco/count/eco.tcl; },$(ECO_INPUTS))
	$(call stage,eco_count_gds,PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/gds.py -rd def=$(PNR)/6_final.def -rd out=$(PNR)/zlin_l2vc.gds,flow/common.tcl flow/gds.py $(PNR)/eco_count.stamp)
	$(call stage,eco_count_picture,{ PICTURE_STAGE=6_final $(OPENROAD) flow/picture.tcl && $(OPENROAD) eco/count/picture.tcl; },flow/picture.tcl eco/count/picture.tcl $(PNR)/eco_count.stamp)

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

eco-count-bench: eco-count-copy
	signoff run signoff/zlin_l2vc-count.toml --only lock,design,bench -j $(THREADS) --out build/signoff/eco_count_bench

# Both counters driven to 0xFFFF by bus traffic on the patched RTL (about a
# minute), too long for the runs of design.json
eco-count-saturate: eco-count-copy
	EXTRA=1 ONLY=count_saturate OUT=$(CURDIR)/$(ECO_DIR)/tb bash $(ECO_SRC)/tb/run.sh

# Counter rules proved on the patched register file, and failed on 1.0's
eco-count-proof: eco-count-copy
	bash eco/count/count_proof.sh $(ECO_SRC)/rtl

# The layout check on the ECO's database. The check-layout target would
# first build the 1.0 flow's stages in the ECO's folder.
eco-count-check-layout:
	CHECK_DB=$(ECO_PNR)/6_final.odb CHECK_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl
