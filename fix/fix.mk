# RELEASE 1.2 FUNCTIONAL ECO
# The 1.2 RTL of each configuration is the released RTL with the patches of fix/rtl, built into the ECO's own folder.
# The release 1.1 layouts in build/lsu and build/lsu_150 stay the ECO's starting points.
FIX_BUILD := build/lsu_fix
GRADE_FIX_BUILD := build/lsu_150_fix
FIX_PATCHES := fix/rtl/lsu.patch
GRADE_FIX_PATCHES := $(sort $(wildcard grade/rtl/*.patch)) fix/rtl/lsu_150.patch

.PHONY: fix_sources

fix_sources:
	@fix/sources.sh $(FIX_BUILD) $(FIX_PATCHES)
	@fix/sources.sh $(GRADE_FIX_BUILD) $(GRADE_FIX_PATCHES)
