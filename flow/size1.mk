# Layout at the lower bound of the size parameter (CHANNELS = 1), in a build
# folder of its own, through detailed placement and scan stitching

SIZE1_DIR := build/size1

.PHONY: size1
size1:
	JSE_CHANNELS=1 $(MAKE) place check-scan BUILD_DIR=$(SIZE1_DIR) CHECK_DIR=$(SIZE1_DIR)/checks SCAN_CHANNELS=1
	$(PYTHON) scripts/check_floorplan.py --def $(SIZE1_DIR)/detail_place/jse.def --settings flow/settings.tcl --channels 1
