# ============================================================================
# a1.mk : revision 2 as a metal-only ECO on the kit-update ECO
# ============================================================================

# ---------------------------------------------------------------- patched copy
# The frozen RTL and testbench stay as released. Revision 2 is applied to a
# copy, which the level's design description lists.
A1_SOURCE      := build/a1/src
A1_PATCHES     := eco/revision2_rtl.patch $(wildcard eco/revision2_tb.patch)

.PHONY: a1-source
a1-source:
	rm -rf $(A1_SOURCE).new
	mkdir -p $(A1_SOURCE).new
	cp -r rtl tb $(A1_SOURCE).new/
	for patch_file in $(A1_PATCHES); do \
	  patch -p1 -s -d $(A1_SOURCE).new < $$patch_file || exit 1; \
	done
	find $(A1_SOURCE).new -name '*.orig' -delete
	rm -rf $(A1_SOURCE)
	mv $(A1_SOURCE).new $(A1_SOURCE)
