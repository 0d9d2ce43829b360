# layouts of the macros for the GDS merge
export ADDITIONAL_GDS = $(foreach macro,$(macros),$(sram)/gds/$(macro).gds)
