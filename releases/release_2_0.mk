# RELEASE 2.0
# The 133 MHz grade as released at commit d56d207. Its sources, flow scripts,
# settings and makefiles are restored in a copy of the tree by a committed
# reverse patch, and the copy's own Makefile builds its layout into a build
# folder of its own, which must carry release 2.0's digests.
.PHONY: release-2.0-patch release-2.0-tree release-2.0 release-2.0-check

ifeq ($(RELEASE_SUBMAKE),)
R20_COMMIT = d56d207c9aac68301d414b9b3185401b4b7622b7
R20_DIR = build/release_2_0
R20_PATCH = releases/release_2_0.patch
R20_TOOLS_PATCH = tools/release_2_0.patch
R20_TREE_DIGESTS = releases/release_2_0.tree.sha256
R20_TREE = $(R20_DIR)/tree
R20_ROUTED_DIR = $(R20_TREE)/build/layout/eco
R20_VIEWS_DIR = $(R20_DIR)/build/views

# The copy holds every file of the release but its documents, run records,
# README and CI script.
R20_OMIT = ^(doc|runs|\.ci)/|^(README\.rst|\.gitignore)$$
R20_PATHS = $(shell sed 's/^[0-9a-f]*  //' $(R20_TREE_DIGESTS))
R20_SOURCES = $(wildcard $(R20_PATHS))

# The copy's make sees the shell's environment but no variable of these
# makefiles, since a setting that the tree exports would reach the copy's
# layout scripts.
R20_ENV = env $(foreach variable,$(filter-out MAKEFLAGS MFLAGS MAKELEVEL,$(.VARIABLES)),$(if $(filter file override,$(origin $(variable))),-u $(variable)))
R20_MAKE = $(MAKE) --no-print-directory -C $(R20_TREE)

# THE PATCH
# Written with git whenever the tree's changes are final: the digest of every
# file that the copy takes from the release, and the reverse of the tree's
# changes to those files. A file added since the release is not copied, and
# one removed since is restored by the patch. The part for tools/ holds the
# tools' own commands and options, so it is written into tools/.
release-2.0-patch:
	git rev-parse --verify --quiet $(R20_COMMIT)^{commit} > /dev/null
	rm -rf $(R20_DIR)/release $(R20_DIR)/patch && mkdir -p $(R20_DIR)/release $(R20_DIR)/patch
	set -o pipefail; git ls-tree -r --name-only $(R20_COMMIT) | grep -v -E '$(R20_OMIT)' > $(R20_DIR)/patch/paths
	git archive $(R20_COMMIT) $$(cat $(R20_DIR)/patch/paths) | tar -x -C $(R20_DIR)/release
	cd $(R20_DIR)/release && sha256sum $$(cat ../patch/paths) > ../patch/tree.sha256
	git diff --no-ext-diff --no-textconv --no-renames --no-color --src-prefix=a/ --dst-prefix=b/ \
		-R $(R20_COMMIT) -- $$(cat $(R20_DIR)/patch/paths) > $(R20_DIR)/patch/tree.diff
	@! grep -E '^Binary files' $(R20_DIR)/patch/tree.diff || { echo "RELEASE 2.0 FAIL: a binary file differs from the release"; exit 1; }
	awk -v tools=$(R20_DIR)/patch/tools.patch -v rest=$(R20_DIR)/patch/release.patch \
		'BEGIN { header = "Written by make release-2.0-patch from git diff -R $(R20_COMMIT) on the files\n" \
			"of $(R20_TREE_DIGESTS); write it again with that command, never by hand.\n"; \
			printf "%s\n", header > tools; printf "%s\n", header > rest; out = rest } \
		/^diff --git / { out = ($$3 ~ /^[ab]\/tools\//) ? tools : rest } { print > out }' $(R20_DIR)/patch/tree.diff
	mv $(R20_DIR)/patch/tree.sha256 $(R20_TREE_DIGESTS)
	mv $(R20_DIR)/patch/release.patch $(R20_PATCH)
	mv $(R20_DIR)/patch/tools.patch $(R20_TOOLS_PATCH)
	@echo "release 2.0: $$(grep -c '^diff ' $(R20_DIR)/patch/tree.diff) of $$(wc -l < $(R20_TREE_DIGESTS)) files differ," \
		"$$(grep -c '^diff ' $(R20_TOOLS_PATCH)) of them in tools/"

# THE COPY
# After the patch every copied file must carry the release's digest, so a
# change to the tree without a new patch stops here.
$(R20_DIR)/tree.sha256: FORCE
	$(call content_stamp,$@,$(R20_PATCH) $(R20_TOOLS_PATCH) $(R20_TREE_DIGESTS) $(R20_SOURCES),patch)

$(R20_TREE)/Makefile: $(R20_DIR)/tree.sha256
	rm -rf $(R20_TREE) && mkdir -p $(R20_TREE) $(R20_DIR)/build
	cp -p --parents $(R20_SOURCES) $(R20_TREE)
	for file in $(R20_PATCH) $(R20_TOOLS_PATCH); do \
		! grep -q '^diff ' $$file || patch -p1 --quiet --no-backup-if-mismatch --fuzz=0 -d $(R20_TREE) < $$file || exit 1; \
	done
	cd $(R20_TREE) && sha256sum --check --strict --quiet $(CURDIR)/$(R20_TREE_DIGESTS)
	ln -s ../build $(R20_TREE)/build

release-2.0-tree: $(R20_TREE)/Makefile

# THE LAYOUT AND ITS DIGESTS
# The copy builds its own release 1.0 pins and layout from the release's own
# rules, since the tree's 1.0 layout is built with the tree's scripts.
release-2.0: release-2.0-tree
	@echo "$(R20_MAKE) synth route views"
	@$(R20_ENV) $(R20_MAKE) synth route views

release-2.0-check: release-2.0
	cd $(R20_ROUTED_DIR) && sha256sum --check $(CURDIR)/releases/release_2_0.sha256

# Any step of the release in the copy. The grade's sign-off starts from the
# routed 1.0 layout and compares its abstract with 1.0's, so the copy's 1.0 is
# built first.
release-2.0-step-%: release-2.0-tree
	@echo "$(R20_MAKE) release-1.0 && $(R20_MAKE) $*"
	@$(R20_ENV) $(R20_MAKE) release-1.0 && $(R20_ENV) $(R20_MAKE) $*
endif
