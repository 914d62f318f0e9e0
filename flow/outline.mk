# Frozen outline of each release

# Die and core in um (width, then height), the utilization of cells and macros at the floorplan in
# %, and the window of the core ratio. The floorplan, outline, abstract and footprint checks read
# the outline of OUTLINE_RELEASE, so the figures stand here once. The die is exact on the DEF's
# grid, and the core sits centred in it.
OUTLINE_RELEASE ?= 5.0

# Release 3.2, on the outline of 1.0 to 3.1, sized at the specification's 54%
FROZEN_DIE_3.2 := 175.5 110.97
FROZEN_CORE_3.2 := 171.504 107.19
START_UTILIZATION_3.2 := 54
CORE_RATIO_3.2 := 1.5 1.7
FOOTPRINT_COMPARE_3.2 := size

# Release 4.0, 2,921 sites by 365 rows on 3.2's netlist. It starts at about 64% by design, and its
# abstract keeps 1.0's pins by edge, layer and order on a smaller die.
FROZEN_DIE_4.0 := 161.730 102.330
FROZEN_CORE_4.0 := 157.734 98.55
START_UTILIZATION_4.0 := 64
CORE_RATIO_4.0 := 1.55 1.63
FOOTPRINT_COMPARE_4.0 := order

# Release 5.0, 2,856 sites by 357 rows, with the tap tables in register-file slices. The macros
# take 1,239 um2 less, so the same free area as 4.0's starts at about 59%.
FROZEN_DIE_5.0 := 158.220 100.170
FROZEN_CORE_5.0 := 154.224 96.39
START_UTILIZATION_5.0 := 59
CORE_RATIO_5.0 := 1.55 1.65
FOOTPRINT_COMPARE_5.0 := order

ifeq ($(FROZEN_DIE_$(OUTLINE_RELEASE)),)
$(error no frozen outline for release $(OUTLINE_RELEASE) in flow/outline.mk)
endif
FROZEN_DIE = $(FROZEN_DIE_$(OUTLINE_RELEASE))
FROZEN_OUTLINE = --die $(FROZEN_DIE) --core $(FROZEN_CORE_$(OUTLINE_RELEASE)) \
	--start-utilization $(START_UTILIZATION_$(OUTLINE_RELEASE)) --core-ratio $(CORE_RATIO_$(OUTLINE_RELEASE))
FOOTPRINT_COMPARE = $(FOOTPRINT_COMPARE_$(OUTLINE_RELEASE))
