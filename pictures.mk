# Pictures of the routed layout for the documents

# The build whose routed layout is drawn, the run named in the titles, and a folder for the intermediate images
PICTURES_FROM ?= $(BUILD)
RUN ?= unnamed
PICTURES_DIR ?= build/pictures
PICTURES_DEF = $(abspath $(PICTURES_FROM))/results/asap7/mxiq/base/6_final.def
PICTURES_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURES_ARGS = --def $(PICTURES_DEF) $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS)) --run "$(RUN)" \
  --work $(PICTURES_DIR)

# Channel of the north macro row in the close view, 1 at the west end
PICTURE_CHANNEL ?= 2

.PHONY: picture-units picture-channel

# The pictures are drawn from a finished build and never rebuild it, so run make gds first.
picture-units:
	@test -f $(PICTURES_DEF) || { echo "picture-units: no routed layout at $(PICTURES_DEF)"; exit 1; }
	@mkdir -p $(PICTURES_DIR)
	@$(PICTURES_PYTHON) flow/picture_units.py $(PICTURES_ARGS) --image doc/images/mxiq_units.png \
	  > $(PICTURES_DIR)/units.log 2>&1 || { tail -5 $(PICTURES_DIR)/units.log; exit 1; }
	@sed -n '/^unit /,$$p' $(PICTURES_DIR)/units.log
	@echo "picture: doc/images/mxiq_units.png ($(RUN))"

picture-channel:
	@test -f $(PICTURES_DEF) || { echo "picture-channel: no routed layout at $(PICTURES_DEF)"; exit 1; }
	@mkdir -p $(PICTURES_DIR)
	@$(PICTURES_PYTHON) flow/picture_channel.py $(PICTURES_ARGS) --channel $(PICTURE_CHANNEL) \
	  --image doc/images/mxiq_channel.png > $(PICTURES_DIR)/channel.log 2>&1 || \
	  { grep -v "^Warning: No mapping" $(PICTURES_DIR)/channel.log | tail -5; exit 1; }
	@echo "picture: doc/images/mxiq_channel.png ($(RUN))"
