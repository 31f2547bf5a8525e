# Picture of the assembled top

PICTURE_GDS        ?= $(BUILD)/sjp_top/6_final.gds
PICTURE_ASSEMBLED  ?= runs/sjp_top_assembled.png
PICTURE_CORNER     ?= $(PICTURE_ASSEMBLED:.png=_corner.png)
PICTURE_WIDTH      ?= 1600

# Draw the top's final GDS, which holds the partitions' GDS, and one
# partition corner at cell scale. The GDS is not made here, so that a
# picture never starts a layout run: make sjp_top-gds first.
picture-assembled:
	@test -f $(PICTURE_GDS) || { echo "picture-assembled: no GDS at $(PICTURE_GDS)"; exit 1; }
	@mkdir -p $(dir $(PICTURE_ASSEMBLED)) $(dir $(PICTURE_CORNER))
	$(PIN) $(PYTHON_EXE) scripts/gds_picture --gds $(PICTURE_GDS) --sram-lef $(SRAM_LEF) \
	  --out $(PICTURE_ASSEMBLED) --corner-out $(PICTURE_CORNER) --width $(PICTURE_WIDTH)

.PHONY: picture-assembled
