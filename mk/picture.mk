# LAYOUT PICTURE
# The README's picture of the routed top: M1 to M6 pale, M7 and above left
# out, the die, bank and SRAM outlines drawn.
picture_dir := $(BUILD)/picture

layout-picture: $(BUILD)/tpf/final.odb
	mkdir -p $(picture_dir)
	$${PYTHON_EXE:-python3} scripts/gds_image.py $(BUILD)/tpf/final.gds $(picture_dir)/tpf_routed.png --top-metal 6 --dim 0.25 --outlines

.PHONY: layout-picture
