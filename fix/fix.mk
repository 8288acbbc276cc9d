# RELEASE 1.2 RTL
# The base's 1.2 RTL is the released RTL with fix/rtl/lsu.patch. The base of release 1.4 applies its own patches after
# it (base/rtl), and the grade its form of the change, fix/rtl/lsu_150.patch. The release 1.2 functional ECO on the
# release 1.1 layout builds from the release 1.2 commit.
FIX_BUILD := build/lsu_fix

.PHONY: fix_sources
fix_sources:
	@fix/sources.sh $(FIX_BUILD) fix/rtl/lsu.patch
