# ==========================================================================
# ci.mk : the test command run on every landing
# ==========================================================================

CI_THREADS ?= 8

.PHONY: test

test:
	THREADS=$(CI_THREADS) scripts/ci.sh

# --------------------------------------------------------------------------
# Layout picture of the README, from the final database
# --------------------------------------------------------------------------
.PHONY: picture

picture: $(BUILD)/final.odb
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl
	convert $(BUILD)/ipu_layout_full.png -resize 640x -colors 64 -strip PNG8:doc/ipu_layout.png
