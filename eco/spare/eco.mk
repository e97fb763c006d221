# ----------------------------------------------------------------------------
# eco.mk
# Release 1.2 spare cluster ECO targets
# ----------------------------------------------------------------------------

SPARE_DIR    := build/eco_spare
SPARE_PNR    := $(SPARE_DIR)/pnr
SPARE_START  ?= build/eco_count/pnr

.PHONY: eco-spare eco-spare-layout eco-spare-reach eco-spare-distance test-eco-spare-distance \
        eco-spare-check-layout

# ----------------------------------------------------------------------------
# Spare clusters on the 1.1 routed database
# ----------------------------------------------------------------------------

# The ECO opens the 1.1 final database, which counts among its inputs by
# its stamp.
SPARE_SDC    := eco/count/constraints/func.sdc
SPARE_INPUTS = $(COMMON) flow/timing.tcl eco/spare/eco.tcl \
               $(wildcard constraints/*.sdc eco/count/constraints/*.sdc) \
               $(SPARE_START)/eco_count.stamp

# The 1.1 ECO is built first (make eco-count). Its target is not a
# prerequisite here, since it copies the patched sources again, which the
# 1.1 sign-off may be reading at the time.
eco-spare:
	@test -f $(SPARE_START)/eco_count.stamp || { echo "eco-spare: no 1.1 layout in $(SPARE_START), run make eco-count first"; exit 1; }
	$(MAKE) --no-print-directory eco-spare-layout PNR=$(SPARE_PNR)

eco-spare-layout:
	$(call stage,eco_spare,{ SDC=$(SPARE_SDC) ECO_STEP=patch START_DB=$(SPARE_START)/6_final.odb $(OPENROAD) eco/spare/eco.tcl && \
	  SDC=$(SPARE_SDC) ECO_STEP=report START_DB=$(SPARE_START)/6_final.odb $(OPENROAD) eco/spare/eco.tcl; },$(SPARE_INPUTS))
	$(call stage,eco_spare_gds,PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/gds.py -rd def=$(PNR)/6_final.def -rd out=$(PNR)/zlin_l2vc.gds,flow/common.tcl flow/gds.py $(PNR)/eco_spare.stamp)
	$(call stage,eco_spare_picture,{ PICTURE_STAGE=6_final $(OPENROAD) flow/picture.tcl && $(OPENROAD) eco/spare/picture.tcl; },flow/picture.tcl eco/spare/picture.tcl $(PNR)/eco_spare.stamp)

# ----------------------------------------------------------------------------
# Own checks of the spare layout
# ----------------------------------------------------------------------------

# Detour through a spare gate against distance (specification section 15.2)
eco-spare-reach:
	sta -no_init -exit eco/spare/reach.tcl

eco-spare-distance:
	SPARE_DB=$(SPARE_PNR)/6_final.odb REPORT=$(SPARE_PNR)/reports/spare_distance.rpt \
	  $(OPENROAD) eco/spare/spare_distance.tcl

test-eco-spare-distance:
	SPARE_DB=$(SPARE_PNR)/6_final.odb CASES_DIR=$(SPARE_DIR)/distance_cases bash eco/spare/test_spare_distance.sh

eco-spare-check-layout:
	CHECK_DB=$(SPARE_PNR)/6_final.odb CHECK_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl
