# Layout picture of the placed database

PICTURE_ODB ?= $(BUILD)/flow/results/7_place.odb
PICTURE_PNG ?= doc/layout_placed.png

.PHONY: picture
picture: $(PICTURE_ODB) flow/layout_dump.tcl flow/layout_picture.py
	@mkdir -p $(BUILD)/picture
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=$(BUILD)/picture/boxes.txt \
		openroad -no_init -no_splash -exit flow/layout_dump.tcl > $(BUILD)/picture/dump.log 2>&1
	klayout -zz -r flow/layout_picture.py -rd boxes_path=$(BUILD)/picture/boxes.txt \
		-rd out_path=$(PICTURE_PNG) -rd width=900 -rd height=600
