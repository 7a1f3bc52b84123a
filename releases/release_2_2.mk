# RELEASE 2.2
# Release 2.2's routed layout is the tree's last stage (final); its release
# commit is named in the README. A change to the flow after it must leave
# that layout as it was, or be a release of its own.
.PHONY: release-2.2-check

# The rebuilt routed netlist and DEF must carry the digests that release 2.2
# recorded.
release-2.2-check: layout-final
	cd $(LAYOUT_DIR)/final && sha256sum --check $(CURDIR)/releases/release_2_2.sha256
